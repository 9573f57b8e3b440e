set previous_stage spares
source flow/g130/backend_setup.tcl
set block [ord::get_db_block]
set report $results/cts.rpt
file delete $report

estimate_parasitics -placement
timing_summary $report placed

# clock pad buffers, on the core's edge nearest each pad, kept there and as
# they are by the tree builder, which would else take them for its roots. An
# SRAM on the edge in front of a pad would make the pad's own wire detour
# around it, so the buffer slides along the edge to the nearer end of it.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set pad_buffers {}
foreach port $clock_pads {
    set pad [$block findInst [get_full_name [get_cells u_pad_$port/u_io]]]
    set pin [[$pad findITerm p2c] getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax])}]
    set along_x [expr {[$pin yCenter] < [$core yMin] || [$pin yCenter] > [$core yMax]}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach box $macro_boxes {
            set margin [expr {$clock_pad_clearance * $dbu - 1}]
            if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
                && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                if {$along_x} {
                    set low [expr {[$box xMin] - $clock_pad_clearance * $dbu}]
                    set high [expr {[$box xMax] + $clock_pad_clearance * $dbu}]
                    set x [expr {abs($x - $low) < abs($high - $x) ? $low : $high}]
                } else {
                    set low [expr {[$box yMin] - $clock_pad_clearance * $dbu}]
                    set high [expr {[$box yMax] + $clock_pad_clearance * $dbu}]
                    set y [expr {abs($y - $low) < abs($high - $y) ? $low : $high}]
                }
                set moved 1
            }
        }
    }
    set buffer [insert_buffer -buffer_cell $clock_pad_buffer \
        -net [get_nets -of_objects [get_pins u_pad_$port/u_io/p2c]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_pad_$port -net_name clock_pad_$port]
    lappend pad_buffers [$block findInst [get_full_name $buffer]]
}
detailed_placement
foreach buffer $pad_buffers {
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
}

# tree: every clock from its pad, through the root clock gates and the test
# clock muxes, clusters of at most eight sinks under IHP's fanout limit
set_cts_config -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew

# the spare flops are safe from the tree builder now
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Each SRAM's clock pin leaves the tree's leaves and joins its read
# register's clock gate behind a new buffer that drives the two alone, so
# that the macro clocks ahead of the register that takes its read data: the
# tree had clocked the replica 0.4 ns after its read register, and its 6.8 ns
# read at the slow corner then missed setup. The buffer takes the gate's
# place on its leaf net, which keeps that net's fanout. The leaf buffers
# left without a load go.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set macro_clock_buffers 0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set gate ""
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                set clock [[[$load getInst] findITerm CLK] getNet]
                while {$clock ne "NULL" && [set driver [driver_of $clock]] ne ""
                       && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                    set clock [[$driver findITerm A] getNet]
                }
                if {$clock ne "NULL" && $driver ne "" && [string match *slgcp* [[$driver getMaster] getName]]} {
                    set gate $driver
                }
                break
            }
        }
        if {$gate ne ""} break
    }
    if {$gate eq ""} {
        error "cts: no read register clock gate found for [plain_name $macro]"
    }
    set gate_pin [$gate findITerm CLK]
    set source [$gate_pin getNet]
    set pin [$macro findITerm A_CLK]
    set old_net [$pin getNet]
    set name [string map {/ _} [plain_name $macro]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clkbuf_$name]
    set net [odb::dbNet_create $block macro_clock_$name]
    $net setSigType CLOCK
    set box [$gate getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $gate_pin disconnect
    $gate_pin connect $net
    $pin disconnect
    $pin connect $net
    incr macro_clock_buffers
    # leaf buffers that drove the macro alone
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set driver [driver_of $old_net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $upstream
    }
}
detailed_placement
puts "cts: $macro_clock_buffers SRAM clock pins moved to their read gates' clock"

# port budgets count from the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
clock_summary $report tree
report_clock_latency > $results/cts_latency.rpt
report_clock_skew >> $results/cts_latency.rpt
report_clock_skew -hold >> $results/cts_latency.rpt
timing_summary $report tree

# repair: design rules, setup at the slow corner, then hold at both corners.
# Hold into the SRAMs gets its margin as extra hold uncertainty on their clock
# pins, so that the rest of the logic is not padded with it.
repair_design -cap_margin $repair_margin -slew_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_summary $report repaired
clock_summary $report repaired
report_checks -path_delay max -corner $setup_corner -group_path_count 5 -format full_clock_expanded \
    > $results/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/cts_paths.rpt
report_design_area >> $report

write_db $results/cts.odb
write_def $results/cts.def
