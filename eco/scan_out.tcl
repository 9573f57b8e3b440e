source flow/settings.tcl
source flow/settings_backend.tcl
source eco/settings.tcl
source tools/eco.tcl
set_thread_count $threads

# the release layout as its final DEF: a session read from the DEF lets the
# router treat every held net as fixed shapes
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach size $sram_sizes {
    set lef $platform/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    if {![file exists $lef]} {
        set lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    }
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $results/scan_out.rpt
file delete $report

proc report_line {text} {
    set out [open $::report a]
    puts $out $text
    close $out
    puts "eco: $text"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc pad_pin {port pin} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad_iterm [[$iterm getInst] findITerm $pin]
        if {$pad_iterm ne "NULL"} {
            return $pad_iterm
        }
    }
    error "eco: no pad with pin $pin on port $port"
}

# the driver behind any buffers
proc source_of {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    return $driver
}

proc centre_distance {inst_a inst_b} {
    set a [$inst_a getBBox]
    set b [$inst_b getBBox]
    return [expr {hypot([$a xCenter] - [$b xCenter], [$a yCenter] - [$b yCenter])}]
}

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# wire length on each layer and via count of each kind
proc wire_summary {net} {
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lengths [dict create]
    set vias [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ", no wire"
    }
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            dict incr vias [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
        } else {
            set layer [[odb::dbShape_getTechLayer $shape] getName]
            set length [expr {max([odb::dbShape_getDX $shape], [odb::dbShape_getDY $shape]) / double($dbu)}]
            dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        }
    }
    set text ""
    foreach layer [lsort [dict keys $lengths]] {
        append text [format ", %s %.1f um" $layer [dict get $lengths $layer]]
    }
    foreach pair [lsort [dict keys $vias]] {
        append text ", [dict get $vias $pair] vias $pair"
    }
    return $text
}

# test_mode after its pad, and every net that a buffer repeats it on
set test_mode_nets {}
set pending [list [[pad_pin test_mode p2c] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend test_mode_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend pending [[[$iterm getInst] findITerm X] getNet]
        }
    }
}

# free spare multiplexers: output open, every input on a tie cell
set free_spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $eco_spare_master} continue
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL" && [[$output getNet] getITermCount] > 1} continue
    set inputs_tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tied $iterm]} {
            set inputs_tied 0
        }
    }
    if {$inputs_tied} {
        lappend free_spares $inst
    }
}
report_line "[llength $free_spares] free spare $eco_spare_master cells, [llength $test_mode_nets] test_mode nets"

# each chain: boundary cell, chain end, spare, nearest test_mode pin
set plans {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set boundary [source_of [[pad_pin "scan_out\[$chain\]" c2p] getNet]]
    if {$boundary eq ""} {
        error "eco: no driver behind the scan_out\[$chain\] pad"
    }
    set boundary [$boundary getInst]
    set chain_inputs {}
    foreach iterm [$boundary getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [source_of [$iterm getNet]]
        if {$source ne "" && [[[$source getInst] getMaster] getName] in $scan_elements} {
            lappend chain_inputs [list $iterm $source]
        }
    }
    if {[llength $chain_inputs] != 1} {
        error "eco: [llength $chain_inputs] inputs of [$boundary getName] come from a scan element"
    }
    lassign [lindex $chain_inputs 0] boundary_input chain_end

    set spare ""
    foreach candidate $free_spares {
        if {$spare eq "" || [centre_distance $candidate $boundary] < [centre_distance $spare $boundary]} {
            set spare $candidate
        }
    }
    if {$spare eq ""} {
        error "eco: no free spare $eco_spare_master for chain $chain"
    }
    set free_spares [lsearch -all -inline -not -exact $free_spares $spare]

    set test_mode ""
    set nearest 0
    set spare_box [$spare getBBox]
    foreach net $test_mode_nets {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set distance [expr {hypot([$box xCenter] - [$spare_box xCenter], [$box yCenter] - [$spare_box yCenter])}]
            if {$test_mode eq "" || $distance < $nearest} {
                set test_mode $net
                set nearest $distance
            }
        }
    }
    lappend plans [list $chain $boundary $boundary_input $chain_end $spare $test_mode]
    report_line [format "chain %d: end %s, boundary %s/%s, spare %s at %.1f um from it, test_mode net %s at %.1f um" \
                     $chain [[$chain_end getInst] getName] [$boundary getName] [[$boundary_input getMTerm] getName] \
                     [$spare getName] [expr {[centre_distance $spare $boundary] / double($dbu)}] \
                     [$test_mode getName] [expr {$nearest / double($dbu)}]]
}

# every other net becomes a special net with its shapes as special wires,
# so that the router can neither move nor reroute it
set changed [dict create]
foreach plan $plans {
    lassign $plan chain boundary boundary_input chain_end spare test_mode
    dict set changed [[$boundary_input getNet] getName] 1
    dict set changed [$test_mode getName] 1
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            dict set changed [[$iterm getNet] getName] 1
        }
    }
}
dict for {name flag} $changed {
    set net [$block findNet $name]
    report_line "net $name before: [$net getITermCount] pins[wire_summary $net]"
}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held_nets {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special_wire [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            set via_box [$via getBBox]
            odb::dbSBox_create $special_wire $via [expr {[odb::dbShape_xMin $shape] - [$via_box xMin]}] \
                [expr {[odb::dbShape_yMin $shape] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $special_wire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
report_line "[llength $held_nets] nets held as $held_shapes fixed shapes"

# the changed nets: each chain end through its spare, whose select follows
# test_mode. Their wires stay: the detailed router keeps the sound parts and
# routes what is open, where an incremental global route would take the
# wires of every changed net off and route them anew.
set new_nets {}
foreach plan $plans {
    lassign $plan chain boundary boundary_input chain_end spare test_mode
    set chain_net [$boundary_input getNet]
    set tie_net [[$spare findITerm A1] getNet]
    $spare setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $boundary_input disconnect
    [$spare findITerm A1] disconnect
    [$spare findITerm A1] connect $chain_net
    [$spare findITerm S] disconnect
    [$spare findITerm S] connect $test_mode
    set gated [odb::dbNet_create $block ${eco_net_prefix}_$chain]
    $gated setSigType SIGNAL
    [$spare findITerm X] connect $gated
    $boundary_input connect $gated
    $spare setDoNotTouch 1
    $tie_net setDoNotTouch 1
    lappend new_nets $gated
    dict set changed [$gated getName] 1
}
set routed_nets [get_nets -quiet [dict keys $changed]]
if {[llength $routed_nets] != [dict size $changed]} {
    error "eco: [llength $routed_nets] of [dict size $changed] changed nets found for their layers"
}
eco_route_layers $eco_signal_layers $routed_nets
set_thread_count $route_threads
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc $results/scan_out_drc.rpt -verbose 1
set_thread_count $threads

# what the router made of each changed net
set out [open $results/changed_nets.txt w]
dict for {name flag} $changed {
    puts $out $name
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "eco: net $name is not routed"
    }
    report_line "net $name after: [$net getITermCount] pins[wire_summary $net]"
}
close $out
report_line "[dict size $changed] nets routed, [llength $new_nets] of them new"

# held nets back to plain nets without wires: only the changed nets are
# taken from this DEF
foreach net $held_nets {
    odb::dbNet_destroySWires $net
    $net clearSpecial
}
write_def $results/scan_out_routed.def
