set previous_stage scan_swap
source flow/g130/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets of cells, SRAMs and pads
# The pad ring's abutted rails came in as nets of their own (*_RING); they are
# the same supplies, so their pins go back to VDD, VSS, IOVDD and IOVSS.
foreach net [$block getNets] {
    if {[string match *_RING [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
# the bond pads of the supply pads carry their pad's supply
add_global_connection -net VDD -inst_pattern {IO_BOND_u_pad_vdd_.*} -pin_pattern {^pad$}
add_global_connection -net VSS -inst_pattern {IO_BOND_u_pad_vss_.*} -pin_pattern {^pad$}
add_global_connection -net IOVDD -inst_pattern {IO_BOND_u_pad_iovdd_.*} -pin_pattern {^pad$}
add_global_connection -net IOVSS -inst_pattern {IO_BOND_u_pad_iovss_.*} -pin_pattern {^pad$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: ring fed by the supply pads, TopMetal1/TopMetal2 mesh, Metal1 rails
# TopMetal2 lines wider than 5 um keep 5 um from their neighbours, so ring
# and mesh use that spacing. The ring starts with VSS next to the core, which
# leaves VDD as the outer line.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -spacing $ring_spacing \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -spacing $ring_spacing \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2.0}] -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 VDD!, VDDARRAY! and VSS! pins,
# joined to the TopMetal1 mesh above
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX R180 MY} \
    -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# straps from the core supply pads to the ring, drawn here because the ring
# does not reach the pads' supply rails, which lie 20 um inside the pad cells
# (vss nearest the core, on TopMetal1 only). VDD is the outer ring line, so a
# VDD strap leaves its pad on TopMetal2 and ends on that line. A VSS strap
# crosses the VDD line on the other layer, and on the east and west sides it
# gets a TopMetal1 patch on the rail for its via. The second pass adds the
# vias between TopMetal1 and TopMetal2.
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

proc pad_rail {inst pin layer} {
    set rail {}
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $layer} continue
            set box [odb::Rect]
            $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $box
            if {min([$box dx], [$box dy]) >= 5 * [[ord::get_db_block] getDbUnitsPerMicron]} {
                set rail $box
            }
        }
    }
    if {$rail eq ""} {
        error "pdn: no [$layer getName] supply rail in [plain_name $inst]"
    }
    return $rail
}

# ring line of a net on one side: the ring shape nearest the core on that side
proc ring_line {net side layer} {
    set core [[ord::get_db_block] getCoreArea]
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            switch $side {
                south { set hit [expr {[$box yMax] <= [$core yMin] && [$box dx] > [$core dx]}] }
                north { set hit [expr {[$box yMin] >= [$core yMax] && [$box dx] > [$core dx]}] }
                west { set hit [expr {[$box xMax] <= [$core xMin] && [$box dy] > [$core dy]}] }
                east { set hit [expr {[$box xMin] >= [$core xMax] && [$box dy] > [$core dy]}] }
            }
            if {$hit} {
                set found $box
            }
        }
    }
    if {$found eq ""} {
        error "pdn: no [$layer getName] ring line of [$net getName] on the $side side"
    }
    return $found
}

foreach {pad_master pin net_name} {sg13g2_IOPadVdd vdd VDD sg13g2_IOPadVss vss VSS} {
    set net [$block findNet $net_name]
    set terminal [odb::dbBTerm_create $net $net_name]
    $terminal setIoType INOUT
    $terminal setSigType [$net getSigType]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_master} continue
        set pad [$inst getBBox]
        if {[$pad yMax] < [$core yMin]} {
            set side south
        } elseif {[$pad yMin] > [$core yMax]} {
            set side north
        } elseif {[$pad xMax] < [$core xMin]} {
            set side west
        } else {
            set side east
        }
        set upright [expr {$side in {south north}}]
        set ring_layer [expr {$upright ? $top_metal2 : $top_metal1}]
        set rail_layer [expr {$net_name eq "VDD" ? $top_metal2 : $top_metal1}]
        set rail [pad_rail $inst $pin $rail_layer]
        if {$net_name eq "VDD"} {
            set layer $top_metal2
        } else {
            set layer [expr {$upright ? $top_metal1 : $top_metal2}]
            if {!$upright} {
                odb::dbSBox_create $wire $top_metal1 [$rail xMin] [$rail yMin] [$rail xMax] [$rail yMax] STRIPE
            }
        }
        set line [ring_line $net $side $ring_layer]
        # slide the strap along the pad until it clears the other net's
        # shapes on its layer, such as the mesh ends at the ring
        set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
        set width [expr {round($pad_strap_width * $dbu)}]
        set clearance [expr {round($ring_spacing * $dbu) - 1}]
        set along_low [expr {$upright ? [$rail xMin] : [$rail yMin]}]
        set along_high [expr {($upright ? [$rail xMax] : [$rail yMax]) - $width}]
        set strap {}
        for {set along $along_low} {$along <= $along_high && $strap eq ""} {incr along [expr {$dbu / 2}]} {
            switch $side {
                south { set candidate [list $along [$rail yMin] [expr {$along + $width}] [$line yMax]] }
                north { set candidate [list $along [$line yMin] [expr {$along + $width}] [$rail yMax]] }
                west { set candidate [list [$rail xMin] $along [$line xMax] [expr {$along + $width}]] }
                east { set candidate [list [$line xMin] $along [$rail xMax] [expr {$along + $width}]] }
            }
            lassign $candidate x0 y0 x1 y1
            set clear 1
            foreach other_wire [$other getSWires] {
                foreach box [$other_wire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] < $x1 + $clearance
                        && [$box xMax] > $x0 - $clearance && [$box yMin] < $y1 + $clearance
                        && [$box yMax] > $y0 - $clearance} {
                        set clear 0
                    }
                }
            }
            if {$clear} {
                set strap $candidate
            }
        }
        if {$strap eq ""} {
            error "pdn: no clear place for the $net_name strap of [plain_name $inst]"
        }
        odb::dbSBox_create $wire $layer {*}$strap STRIPE
        set bpin [odb::dbBPin_create $terminal]
        odb::dbBox_create $bpin $rail_layer [$rail xMin] [$rail yMin] [$rail xMax] [$rail yMax]
        $bpin setPlacementStatus FIRM
    }
}

# the I/O supplies are fed at their own pads only: a pin on each pad's rail,
# on the highest layer that carries one
foreach {pad_master pin net_name} {sg13g2_IOPadIOVdd iovdd IOVDD sg13g2_IOPadIOVss iovss IOVSS} {
    set net [$block findNet $net_name]
    set terminal [odb::dbBTerm_create $net $net_name]
    $terminal setIoType INOUT
    $terminal setSigType [$net getSigType]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_master} continue
        set rail {}
        foreach layer_name {TopMetal2 TopMetal1 Metal5 Metal4 Metal3} {
            set layer [[ord::get_db_tech] findLayer $layer_name]
            if {![catch {pad_rail $inst $pin $layer} rail]} {
                break
            }
            set rail {}
        }
        if {$rail eq ""} {
            error "pdn: no $pin rail in [plain_name $inst]"
        }
        set bpin [odb::dbBPin_create $terminal]
        odb::dbBox_create $bpin $layer [$rail xMin] [$rail yMin] [$rail xMax] [$rail yMax]
        $bpin setPlacementStatus FIRM
    }
}

# second pass with Metal5 turned north to south, against its preferred
# direction, for straps that must cross east-west shapes: the Metal4 pins of
# the turned SRAMs (staging, twiddle, starboard line memory) and the Metal1
# rails of the engine. Metal5 is turned back before anything routes on it.
pdngen -reset
set metal5 [[ord::get_db_tech] findLayer Metal5]
$metal5 setDirection VERTICAL
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name finished -existing
add_pdn_connect -grid finished -layers {TopMetal1 TopMetal2}
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270 MXR90 MYR90} \
    -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram_turned -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram_turned -layers {Metal4 Metal5}
add_pdn_connect -grid sram_turned -layers {Metal5 TopMetal2}

# engine: straps over the bank quad and its channel, where the butterfly logic
# draws most current
set quad_left 1e9
set quad_right -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_bank?/u_macro [plain_name $inst]]} {
        set box [$inst getBBox]
        set quad_left [expr {min($quad_left, [$box xMin])}]
        set quad_right [expr {max($quad_right, [$box xMax])}]
    }
}
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
define_pdn_grid -name engine -voltage_domains CORE
add_pdn_stripe -grid engine -layer Metal5 -width $engine_strap_width -pitch $engine_strap_pitch \
    -offset [expr {double($quad_left) / $dbu - $core_left}] \
    -number_of_straps [expr {int(double($quad_right - $quad_left) / $dbu / $engine_strap_pitch)}]
add_pdn_connect -grid engine -layers {Metal1 Metal5}
add_pdn_connect -grid engine -layers {Metal5 TopMetal2}

pdngen
$metal5 setDirection HORIZONTAL

# The TopMetal1 to TopMetal2 connection of the finished grid also drops vias
# into the core supply pads' bond pads, whose pins carry both layers. The
# kit's packaging rules forbid TopVia2 under a pad opening (Pad.kR, Pad.gR),
# and a bond pad meets its pad cell without them, so they are taken out.
set bond_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        lappend bond_boxes [$inst getBBox]
    }
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
            foreach bond $bond_boxes {
                if {[$box xMax] > [$bond xMin] && [$box xMin] < [$bond xMax]
                    && [$box yMax] > [$bond yMin] && [$box yMin] < [$bond yMax]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn: $removed TopVia2 arrays removed from bond pads"

# The same connection drops a TopVia2 array onto the vdd rail of each VDD pad,
# where the pin has a TopMetal1 and a TopMetal2 shape one over the other. The
# pad cell joins the shapes of one pin itself, with TopVia2 cuts of its own
# that its LEF does not show; the grid's cuts fall beside and over them, and
# the merged cuts break the kit's TopVia2 width and space rules (TV2.a,
# TV2.b). A via of the supply nets that lies within one pin's shapes on both
# of its layers, in a pad cell, is therefore taken out: it joins nothing that
# the cell does not join. A via onto a shape of the flow's own, such as the
# TopMetal1 patch under a VSS strap, stays.
proc pin_covers {inst layer box} {
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        set covered 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $layer} continue
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                if {[$rect xMin] <= [$box xMin] && [$rect yMin] <= [$box yMin]
                    && [$rect xMax] >= [$box xMax] && [$rect yMax] >= [$box yMax]} {
                    set covered 1
                }
            }
        }
        if {$covered} {
            lappend found [$mterm getName]
        }
    }
    if {[info exists found]} {
        return $found
    }
    return {}
}
set pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {PAD PAD_POWER PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_SPACER PAD_AREAIO}} {
        lappend pads $inst
    }
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            foreach inst $pads {
                set pad [$inst getBBox]
                if {[$box xMin] < [$pad xMin] || [$box xMax] > [$pad xMax]
                    || [$box yMin] < [$pad yMin] || [$box yMax] > [$pad yMax]} continue
                set below [pin_covers $inst [$via getBottomLayer] $box]
                set above [pin_covers $inst [$via getTopLayer] $box]
                set same 0
                foreach name $below {
                    if {$name in $above} {
                        set same 1
                    }
                }
                if {$same} {
                    puts "pdn: [[$via getTopLayer] getName] via array of $net_name removed from\
                        [plain_name $inst] ([expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}])"
                    odb::dbSBox_destroy $box
                    incr removed
                }
                break
            }
        }
    }
}
puts "pdn: $removed via arrays removed from pad pins"

# every supply pin on a net that reaches the pads
check_power_grid -net VDD -error_file $results/pdn_vdd.rpt
check_power_grid -net VSS -error_file $results/pdn_vss.rpt

write_db $results/pdn.odb
