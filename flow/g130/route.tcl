set previous_stage cts
set clock_tree_built 1
source flow/g130/backend_setup.tcl
set block [ord::get_db_block]
set report $results/route.rpt
file delete $report

# global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $results/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $results/congestion.rpt \
    -allow_congestion -verbose

# gcells over capacity, as the congestion report lists them
proc overflow_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set in [open $file]
    set count [regexp -all -line {^\s*bbox = } [read $in]]
    close $in
    return $count
}

# repair on global routes, with the routes updated in place
estimate_parasitics -global_routing
timing_summary $report global_route
global_route -start_incremental
repair_design -cap_margin $repair_margin -slew_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $results/congestion.rpt
global_route -end_incremental -congestion_report_file $results/congestion.rpt -allow_congestion

# antennas: diodes and bridges on the global routes
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
timing_summary $report repaired
write_endpoint_slacks $results/global_route_slacks.tsv -corner $setup_corner
report_checks -path_delay max -corner $setup_corner -group_path_count 5 -format full_clock_expanded \
    > $results/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/route_paths.rpt

set overflow [overflow_count $results/congestion.rpt]
set out [open $report a]
puts $out "global route overflow: $overflow congested gcells"
close $out
write_db $results/global_route.odb
if {$overflow > 0} {
    error "route: global route leaves $overflow congested gcells, see $results/congestion.rpt"
}

# decap into the free rows ahead of detailed routing, fill cells in the gaps
# too narrow for it; decap placed after routing can break Metal1 spacing
filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

set row_area 0.0
set cell_area 0.0
set decap_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_decap_* [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set decap_share [expr {$decap_area / ($row_area - $cell_area)}]
set out [open $report a]
puts $out [format "decap %.0f um2, %.1f%% of %.0f um2 of free rows" $decap_area \
               [expr {100.0 * $decap_share}] [expr {$row_area - $cell_area}]]
close $out
if {$decap_share < $decap_minimum_share} {
    error "route: decap fills [format %.1f [expr {100.0 * $decap_share}]]% of the free rows"
}

# detailed route, no signal above Metal5
set_thread_count $route_threads
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -output_drc $results/route_drc.rpt -verbose 1
set_thread_count $threads

set antennas [check_antennas -report_file $results/route_antennas.rpt]
set out [open $report a]
puts $out "antenna violations after detailed route: $antennas"
close $out

write_db $results/route.odb
write_def $results/route.def
