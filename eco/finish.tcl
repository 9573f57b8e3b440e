source flow/settings_backend.tcl
set previous_stage scan_out
set clock_tree_built 1
source flow/backend_setup.tcl
source tools/eco.tcl
set block [ord::get_db_block]
set final $results/final
set report $results/finish.rpt
file delete $report $results/finish_scan_out.rpt

# the final DEF is the spliced one; the netlist and parasitics follow it
write_verilog -remove_cells $netlist_removed_cells $final/$final_name.v
check_placement -verbose
set antennas [check_antennas -report_file $results/finish_antennas.rpt]
set wiring_faults [eco_wiring_faults]
set_thread_count $route_threads
eco_route_check $results/finish_drc.rpt
set_thread_count $threads

extract_corners $final/$final_name
timing_summary $report extracted
clock_summary $report extracted
report_checks -path_delay max -corner $setup_corner -group_path_count 5 -format full_clock_expanded \
    > $results/finish_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/finish_paths.rpt
foreach scene [get_scenes] {
    if {![string match shift_* [get_name $scene]]} continue
    foreach delay {max min} {
        set out [open $results/finish_scan_out.rpt a]
        puts $out "\n[get_name $scene], $delay"
        close $out
        report_checks -to [get_ports scan_out*] -path_delay $delay -scene [get_name $scene] \
            -endpoint_path_count 1 -group_path_count 4 -format end >> $results/finish_scan_out.rpt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
set out [open $report a]
puts $out "antenna violations: $antennas"
puts $out "wiring faults: $wiring_faults"
close $out
write_db $results/finish.odb
