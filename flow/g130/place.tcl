set previous_stage pdn
source flow/g130/setup.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Read registers at their SRAM's pins: each macro's read data register and
# the clock gate that loads it go into a region in front of its data pins,
# just outside the halo, so that the 6.5 ns read of the 512-deep macros
# keeps its wire short and the register's clock branch lies beside the
# macro's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set registers [dict create]
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend pins [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"
                && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                dict set registers [$inst getName] $inst
                set gate [[[$inst findITerm CLK] getNet] getITerms]
                foreach clock_iterm $gate {
                    if {[$clock_iterm isOutputSignal] && [string match *slgcp* [[[$clock_iterm getInst] getMaster] getName]]} {
                        dict set registers [[$clock_iterm getInst] getName] [$clock_iterm getInst]
                    }
                }
            }
        }
    }
    if {[dict size $registers] == 0} {
        error "place: no read register behind [plain_name $macro]"
    }
    # the pins' edge of the macro, and the strip beyond the halo in front of it
    set box [$macro getBBox]
    set low_x [tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]]
    set high_x [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]]
    set low_y [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]]
    set high_y [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]
    set area 0.0
    dict for {name inst} $registers {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set edges [list bottom [expr {$low_y - [$box yMin]}] top [expr {[$box yMax] - $high_y}] \
                   left [expr {$low_x - [$box xMin]}] right [expr {[$box xMax] - $high_x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    if {$edge in {bottom top}} {
        set span [expr {($high_x - $low_x) / double($dbu)}]
    } else {
        set span [expr {($high_y - $low_y) / double($dbu)}]
    }
    set depth [expr {round(max($read_region_depth, $area / $read_region_density / $span) * $dbu)}]
    switch $edge {
        bottom {set region_box [list $low_x [expr {[$box yMin] - $halo - $depth}] $high_x [expr {[$box yMin] - $halo}]]}
        top {set region_box [list $low_x [expr {[$box yMax] + $halo}] $high_x [expr {[$box yMax] + $halo + $depth}]]}
        left {set region_box [list [expr {[$box xMin] - $halo - $depth}] $low_y [expr {[$box xMin] - $halo}] $high_y]}
        right {set region_box [list [expr {[$box xMax] + $halo}] $low_y [expr {[$box xMax] + $halo + $depth}] $high_y]}
    }
    lassign $region_box x0 y0 x1 y1
    set region_box [list [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
                        [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]
    set region [odb::dbRegion_create $block read_[string map {/ _} [plain_name $macro]]]
    odb::dbBox_create $region {*}$region_box
    dict for {name inst} $registers {
        $region addInst $inst
    }
    puts [format "place: %d read registers of %s in front of its %s edge, %.0f x %.0f um" \
              [dict size $registers] [plain_name $macro] $edge \
              [expr {([lindex $region_box 2] - [lindex $region_box 0]) / double($dbu)}] \
              [expr {([lindex $region_box 3] - [lindex $region_box 1]) / double($dbu)}]]
}

# global placement, timing-driven with the scan flops in
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# electrical repair: input pads drive at most 0.5 pF, and every net at most
# eight pins
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/place_paths.rpt
report_wns > $results/place_slack.rpt
report_tns >> $results/place_slack.rpt
report_worst_slack -max >> $results/place_slack.rpt
report_design_area >> $results/place_slack.rpt
write_endpoint_slacks $results/place_slacks.tsv

write_db $results/place.odb
