# Worst setup slack of every timed endpoint, written as lines of
# "slack <TAB> max <TAB> setup|recovery <TAB> - <TAB> slack <TAB> endpoint
# <TAB> startpoint", so that scripts/slack_groups.py can sort a stage's
# paths into the groups by which the sign-off runs are compared. Recovery
# is told from setup by the endpoint pin.
proc write_endpoint_slacks {file args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
    set out [open $file w]
    set count 0
    foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        set startpoint [get_full_name [get_property $end startpoint]]
        set slack [get_property $end slack]
        if {$slack eq "" || $slack eq "INF"} continue
        set check setup
        if {[regexp {/(RESET_B|SET_B)$} $endpoint]} {
            set check recovery
        }
        puts $out [join [list slack max $check - [format %.4f $slack] $endpoint $startpoint] "\t"]
        incr count
    }
    close $out
    puts "endpoint_slack: $count endpoints written to $file"
    if {$count == 0} {
        error "endpoint_slack: no timed endpoint"
    }
}
