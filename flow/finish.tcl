source flow/settings_backend.tcl
set previous_stage $finish_from
set clock_tree_built 1
source flow/backend_setup.tcl
set final $results/final
file mkdir $final
set report $results/finish.rpt
file delete $report

# final views, written before extraction, which drops the router's patches
write_def $final/$final_name.def
write_verilog -remove_cells $netlist_removed_cells $final/$final_name.v
write_db $results/finish.odb

# every net connected, antennas after routing
check_placement -verbose
set antennas [check_antennas -report_file $results/finish_antennas.rpt]

# extracted timing at both corners. The rules hold one process corner, so
# every corner's SPEF is the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/${final_name}.spef
foreach name {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    file copy -force $final/${final_name}.spef $final/${final_name}_$name.spef
}
read_spef $final/${final_name}.spef
timing_summary $report extracted
clock_summary $report extracted
report_clock_latency > $results/finish_latency.rpt
report_clock_skew >> $results/finish_latency.rpt
report_clock_skew -hold >> $results/finish_latency.rpt
report_checks -path_delay max -corner $setup_corner -group_path_count 5 -format full_clock_expanded \
    > $results/finish_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/finish_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
set out [open $report a]
puts $out "antenna violations: $antennas"
close $out
