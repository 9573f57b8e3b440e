source flow/g130/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_instance {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]
            && [string match $name_pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_pattern match $name_pattern"
    }
    return [lindex $found 0]
}

proc excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# cell area, with every flop that the swap will reach at scan flop size
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        if {[string match sg13g2_dfrbp* [$master getName]] && ![excluded [plain_name $inst]]} {
            set area $scan_area
        }
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die is an input: the part's package and bond diagram fix it, and the
# core is what the pad ring leaves, on the sites' and rows' grid, the core
# ring space kept on every side.
set sram(512x32) {416.64 191.34}
set sram(256x32) {416.64 118.78}
set sram(512x64) {784.48 191.34}
set sram(256x16) {236.8 118.78}
set quad_width [expr {2 * [lindex $sram(256x32) 0] + $bank_gap}]
set plan_width [expr {[lindex $sram(512x32) 1] + [lindex $sram(256x32) 1] + $quad_width
                      + [lindex $sram(512x64) 1] + 3 * $macro_gap + $twiddle_gap}]
set pad_offset [expr {$seal_offset + $bondpad_size}]
set margin [expr {$pad_offset + $pad_depth + $ring_space}]
set pad_limited [expr {$minimum_pads_per_side * $pad_width + 2 * ($pad_offset + $pad_depth)}]
if {$die_side < $pad_limited} {
    error "floorplan: the die of $die_side um is narrower than the $pad_limited um that the pads need"
}
set core_left [expr {ceil($margin / $site_width - 1e-9) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height - 1e-9) * $row_height}]
set core_width [expr {floor(($die_side - $margin - $core_left) / $site_width + 1e-9) * $site_width}]
set core_height [expr {floor(($die_side - $margin - $core_bottom) / $row_height + 1e-9) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

# utilization after placement repair against the target; the netlist does
# not fit if the core is narrower than the macro plan, or if the cells would
# fill the core's free area beyond the placer's density
set needed [expr {$cell_area * $repair_growth + $macro_area}]
set core_area [expr {$core_width * $core_height}]
set fill_share [expr {$cell_area * $repair_growth / ($core_area - $macro_area)}]
puts [format "floorplan: die %.3f um (input), core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
          $die_side $core_width $core_height $cell_area $macro_area]
puts [format "floorplan: utilization %.1f%% against the target of %.0f%%, cells fill %.1f%% of the free area (placer density %.0f%%)" \
          [expr {100.0 * $needed / $core_area}] [expr {100.0 * $utilization}] \
          [expr {100.0 * $fill_share}] [expr {100.0 * $place_density}]]
if {min($core_width, $core_height) < $plan_width} {
    error "floorplan: the netlist does not fit: the core is narrower than the macro plan's $plan_width um"
}
if {$fill_share > $place_density} {
    error "floorplan: the netlist does not fit: its cells need more than the placer's density of the free area"
}

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site \
    -offset $pad_offset
set row_start [expr {$pad_offset + $pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
set pad_cells {}
foreach {row pads forward} [list IO_WEST $pads_west 0 IO_SOUTH $pads_south 1 \
                                IO_EAST $pads_east 1 IO_NORTH $pads_north 0] {
    set pitch [expr {$row_length / [llength $pads]}]
    set index 0
    foreach pad $pads {
        set along [expr {($index + 0.5) * $pitch}]
        if {!$forward} {
            set along [expr {$row_length - $along}]
        }
        set inst [find_instance sg13g2_IOPad* u_pad_$pad/*]
        lappend pad_cells [$inst getName]
        place_pad -row $row -location [expr {$row_start + $along - $pad_width / 2.0}] [$inst getName]
        incr index
    }
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pad_cells
remove_io_rows

# Signal ports sit on their bond pads' Metal5, which the pad stack holds
# under the bonding surface, so that no signal shape lies above the top
# signal layer.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $moved $port_layer {*}$box
        }
        $moved setPlacementStatus FIRM
    }
}

# macros, from the data flow: samples enter on the west, the bank quad sits
# around the butterfly channel, line memories line the north and east edges
proc place_sram {size name_pattern x y orientation} {
    set inst [find_instance RM_IHPSG13_1P_${size}_c2_bm_bist $name_pattern]
    set x [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
    set y [expr {floor($y / $::row_height + 1e-6) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
proc rotated {size} {
    global sram
    return [list [lindex $sram($size) 1] [lindex $sram($size) 0]]
}

set channel_centre [expr {$core_bottom + 0.42 * $core_height}]
set quad_left [expr {$core_left + ($core_width - $quad_width) / 2.0}]
lassign $sram(256x32) bank_width bank_height

# bank quad: pair A above the channel with pins down, pair B below with pins up
set pair_a_y [expr {$channel_centre + $bank_channel / 2.0}]
set pair_b_y [expr {$channel_centre - $bank_channel / 2.0 - $bank_height}]
place_sram 256x32 *u_bank0/u_macro $quad_left $pair_a_y R0
place_sram 256x32 *u_bank1/u_macro [expr {$quad_left + $bank_width + $bank_gap}] $pair_a_y R0
place_sram 256x32 *u_bank2/u_macro $quad_left $pair_b_y MX
place_sram 256x32 *u_bank3/u_macro [expr {$quad_left + $bank_width + $bank_gap}] $pair_b_y MX

# staging on the west edge, pins east, clear of the twiddle memory at the
# channel's west end
lassign [rotated 512x32] stage_width stage_height
lassign [rotated 256x32] twiddle_width twiddle_height
set stage_stbd_y $core_bottom
set twiddle_y [expr {max($channel_centre - $twiddle_height / 2.0, $stage_stbd_y + $stage_height + $macro_gap)}]
set stage_port_y [expr {$twiddle_y + $twiddle_height + $macro_gap}]
place_sram 512x32 *u_stage_stbd/u_macro $core_left $stage_stbd_y R90
place_sram 512x32 *u_stage_port/u_macro $core_left $stage_port_y R90
place_sram 256x32 *u_twiddle/u_macro [expr {$quad_left - $twiddle_gap - $twiddle_width}] $twiddle_y R90

# replica on the south edge under the quad, pins up towards the channel
lassign $sram(512x64) line_width line_height
place_sram 512x64 *u_replica/u_macro [expr {$quad_left + ($quad_width - $line_width) / 2.0}] $core_bottom MX

# gain curve in the north-east corner and the port line memory beside it on
# the north edge, pins down, the starboard line memory on the east edge, pins west
lassign $sram(256x16) tvg_width tvg_height
set tvg_x [expr {$core_right - $tvg_width}]
place_sram 256x16 *u_tvg/u_macro $tvg_x [expr {$core_top - $tvg_height}] R0
place_sram 512x64 *u_line_port/u_macro [expr {$tvg_x - $macro_gap - $line_width}] \
    [expr {$core_top - $line_height}] R0
place_sram 512x64 *u_line_stbd/u_macro [expr {$core_right - $line_height}] \
    [expr {$channel_centre - $line_width / 2.0}] R270

# keep-outs: rows stop a halo short of every macro, and gaps between macros
# too narrow for logic are closed so that the placer leaves their mouths to
# the router
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $narrow_gap
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}
set narrow [expr {round($narrow_gap * $dbu)}]
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set x_gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set y_gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set low_y [expr {max([$a yMin], [$b yMin])}]
        set high_y [expr {min([$a yMax], [$b yMax])}]
        set low_x [expr {max([$a xMin], [$b xMin])}]
        set high_x [expr {min([$a xMax], [$b xMax])}]
        if {$x_gap > 0 && $x_gap < $narrow && $high_y > $low_y} {
            set left [expr {min([$a xMax], [$b xMax])}]
            odb::dbBlockage_create $block $left $low_y [expr {$left + $x_gap}] $high_y
        } elseif {$y_gap > 0 && $y_gap < $narrow && $high_x > $low_x} {
            set bottom [expr {min([$a yMax], [$b yMax])}]
            odb::dbBlockage_create $block $low_x $bottom $high_x [expr {$bottom + $y_gap}]
        }
    }
}

write_db $results/floorplan.odb
