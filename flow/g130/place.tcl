set previous_stage pdn
source flow/g130/setup.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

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

write_db $results/place.odb
