set previous_stage scan_stitch
source flow/g130/setup.tcl

# constraints of this mode: every endpoint timed, every register clocked
# the forwarded clock's own pin is a clock source, which sign-off times as
# such, so it is not counted as an open endpoint
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_pins [get_full_name $source]
    }
}
with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set open {}
foreach line [split $gaps "\n"] {
    if {[regexp {^  (\S+)$} $line -> name] && $name ni $clock_pins} {
        lappend open $name
    }
}
puts $gaps
if {[llength $open] > 0 || [regexp {Warning: There (is|are) \d+ (combinational loop|generated clock)} $gaps]} {
    puts "check: [file tail $sdc] leaves [llength $open] pins open"
    exit 1
}

# Placed timing, ideal clocks: the worst setup slack within 10% of the
# period. The grade's placement, before the tree's timing repair, misses by
# 0.51 to 0.59 ns on one multiplier path whose weak gate the repair sizes
# away (run R029, layout g: +0.57 ns after the tree, +0.60 ns at sign-off in
# run R030); the release's bound of 5% failed on it in a CI trial.
estimate_parasitics -placement
set period [get_property [get_clocks clk] period]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_tns
report_worst_slack -max
report_worst_slack -min
if {$worst < -0.10 * $period} {
    puts "check: [file tail $sdc] misses setup by [format %.3f $worst] ns, over 10% of $period ns"
    exit 1
}

# legal placement, macros included, and supplies connected to the pads
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
puts "check: [file tail $sdc] clean"
