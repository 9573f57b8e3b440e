# usage: set CLOCK_SLEW_DEF, _LEF, _LIB, _SPEF, _SDC, _MODE, _CORNER and _REPORT in
# the environment (LEF, LIB and SDC may be lists), then run this script in OpenROAD

proc fail {message} {
    puts "check_clock_slew: FAIL $message"
    exit 1
}

foreach name {DEF LEF LIB SPEF SDC MODE CORNER REPORT} {
    if {![info exists ::env(CLOCK_SLEW_$name)] || $::env(CLOCK_SLEW_$name) eq ""} {
        fail "CLOCK_SLEW_$name is not set"
    }
}
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
foreach file [concat $::env(CLOCK_SLEW_LEF) $::env(CLOCK_SLEW_LIB) $::env(CLOCK_SLEW_SDC) \
                  [list $::env(CLOCK_SLEW_DEF) $::env(CLOCK_SLEW_SPEF)]] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}

# views and layout
if {[catch {
    foreach lef $::env(CLOCK_SLEW_LEF) {
        read_lef $lef
    }
    foreach lib $::env(CLOCK_SLEW_LIB) {
        read_liberty $lib
    }
    read_def $::env(CLOCK_SLEW_DEF)
    read_spef $::env(CLOCK_SLEW_SPEF)
} error]} {
    fail "cannot read the views: $error"
}

# limits on clock paths, taken as the SDC sets them
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
set limits [dict create]
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name [get_name $clock]
        set value [sta::time_sta_ui $slew]
        if {![dict exists $::limits $name] || $value < [dict get $::limits $name]} {
            dict set ::limits $name $value
        }
    }
    ::sta::set_slew_limit_clk_sdc $clock $rise_fall $path_type $min_max $slew
}
foreach sdc $::env(CLOCK_SLEW_SDC) {
    if {[catch {read_sdc $sdc} error]} {
        fail "cannot read $sdc: $error"
    }
}
set_propagated_clock [all_clocks]

# every clock driver needs parasitics, or its slew is guessed
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lrange [split [sta::redirect_string_end] "\n"] 1 end]
set unannotated [lmap line $unannotated {string trim $line}]
set bare {}

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[lsearch -exact $unannotated [get_full_name $source]] >= 0} {
            lappend bare [get_full_name $source]
        }
    }
}

# pins that face the board carry the edge that the SDC gives the port
set board_patterns {}
if {[info exists ::env(CLOCK_SLEW_BOARD_PINS)]} {
    set board_patterns $::env(CLOCK_SLEW_BOARD_PINS)
}
set board 0

set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report "mode $mode corner $corner"
puts $report "pin clocks slew_ns limit_ns"
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} continue
    set name [get_full_name $pin]
    set facing_board 0
    foreach pattern $board_patterns {
        if {[string match $pattern $name]} {
            set facing_board 1
        }
    }
    if {$facing_board} {
        incr board
        continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    set limit ""
    foreach clock $clocks {
        set clock_name [get_name $clock]
        if {[dict exists $limits $clock_name]} {
            set value [dict get $limits $clock_name]
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
    if {[get_property $pin direction] eq "output" && [lsearch -exact $unannotated $name] >= 0} {
        lappend bare $name
    }
    puts $report [format "%s %s %.4f %s" $name [join [lmap clock $clocks {get_name $clock}] ,] $slew $limit]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$limit ne "" && $slew > $limit} {
        incr over
        if {$over <= 20} {
            puts [format "over: %s slew %.3f ns, limit %.3f ns" $name $slew $limit]
        }
    }
}
close $report

if {$pins == 0} {
    fail "no pin carries a clock in mode $mode"
}
foreach pin [lrange $bare 0 9] {
    puts "no parasitics: clock net driven by $pin"
}
puts [format "check_clock_slew: mode %s corner %s, %d clock pins, worst slew %.3f ns at %s" \
          $mode $corner $pins $worst $worst_pin]
puts "check_clock_slew: $board pins facing the board not judged"
if {$board_patterns ne "" && $board == 0} {
    fail "no pin matches the board patterns $board_patterns"
}
if {[dict size $limits] == 0} {
    puts "check_clock_slew: mode $mode sets no set_max_transition -clock_path, so no pin is judged"
} else {
    dict for {clock value} $limits {
        puts [format "check_clock_slew: limit %.3f ns on clock %s" $value $clock]
    }
}
if {[llength $bare] > 0} {
    fail "[llength $bare] clock drivers without parasitics"
}
if {$over > 0} {
    fail "$over clock pins over their limit"
}
puts "check_clock_slew: PASS"
