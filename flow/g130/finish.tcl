source flow/g130/settings_backend.tcl
set previous_stage $finish_from
set clock_tree_built 1
source flow/g130/backend_setup.tcl
set block [ord::get_db_block]
set final $results/final
file mkdir $final
set report $results/finish.rpt
file delete $report

# The boundary register keeps its ports through synthesis, so its cells, and
# those that repair adds inside it, carry a bare divider in their names, which
# readers of the flat DEF and SPEF take for hierarchy and then lose those
# nets' parasitics. Escape it, as the rest of the flat netlist has it.
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    set escaped [regsub -all {([^\\])/} $name {\1\\/}]
    if {$escaped ne $name} {
        $object rename $escaped
    }
}

# final views, written before extraction, which drops the router's patches
write_def $final/$final_name.def
write_verilog -remove_cells $netlist_removed_cells $final/$final_name.v
write_db $results/finish.odb

# every net connected, antennas after routing
check_placement -verbose
set antennas [check_antennas -report_file $results/finish_antennas.rpt]

# extracted timing, each corner with its own SPEF
extract_corners $final/$final_name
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
