set previous_stage spares
source flow/backend_setup.tcl
set block [ord::get_db_block]
set report $results/cts.rpt
file delete $report

estimate_parasitics -placement
timing_summary $report placed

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
