set previous_stage route
set clock_tree_built 1
source flow/g130/backend_setup.tcl
set block [ord::get_db_block]
set report $results/eco.rpt
file delete $report

# parasitics: sign-off's own where a run left them, else extracted here
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach scene [get_scenes] {
        set corner [lindex [split [get_name $scene] _] end]
        read_spef -corner [get_name $scene] $::env(ECO_SPEF_DIR)/[lindex [dict get $corners $corner] 0].spef
    }
} else {
    extract_corners $results/eco_before
}
timing_summary $report before

# place and master of every cell, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair with the fill out of the rows
remove_fillers
global_route -start_incremental

# clock-path transition on the extracted tree: a clock buffer whose net's
# pins exceed the aim at any corner is sized up, since the tree builder
# bounds the slew at the register pins only. A buffer already at the
# largest size has its net split: its loads are halved along the wider
# axis, a twin beside it on the same input takes the nearer half, and the
# farther half hangs on a repeater at its own centre, which the buffer
# drives through a second repeater halfway. A root buffer of a gated clock
# drove 2.4 mm of Metal3 to Metal5 to six branches 500 to 600 um away at
# 0.44 ns (run R035), which the placement estimate had put at 0.14 ns: the
# wire's resistance set the edge, not the buffer. A twin alone left the far
# half at 0.38 ns, and one repeater at the far half's centre saw 0.45 ns at
# its own input, its route running 1.55 mm round the bank quad for 0.48 mm
# of distance. Only the first pass splits, on parasitics that every net
# still has.
proc split_clock_net {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] < 2} {
        return ""
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    # mean distance of a half's loads from the buffer
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance {}
    foreach part [list $first $second] {
        set sum 0.0
        foreach load $part {
            set sum [expr {$sum + abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}]
        }
        lappend distance [expr {$sum / [llength $part]}]
    }
    if {[lindex $distance 0] <= [lindex $distance 1]} {
        set near $first
        set far $second
    } else {
        set near $second
        set far $first
    }
    set block [ord::get_db_block]
    set name [$driver getName]
    # the twin, beside the buffer on its input, takes the nearer half
    set twin [odb::dbInst_create $block [$driver getMaster] ${name}_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    $twin setLocation {*}[$driver getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach load $near {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    # the repeater, at the centre of the farther half, drives it
    set cx [expr {round(([tcl::mathfunc::min {*}[lmap load $far {lindex $load 1}]]
                         + [tcl::mathfunc::max {*}[lmap load $far {lindex $load 1}]]) / 2.0)}]
    set cy [expr {round(([tcl::mathfunc::min {*}[lmap load $far {lindex $load 2}]]
                         + [tcl::mathfunc::max {*}[lmap load $far {lindex $load 2}]]) / 2.0)}]
    set repeater [odb::dbInst_create $block [$driver getMaster] ${name}_repeater]
    set repeater_net [odb::dbNet_create $block [$net getName]_repeater]
    $repeater_net setSigType CLOCK
    $repeater setLocation $cx $cy
    $repeater setPlacementStatus PLACED
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $repeater_net
    }
    [$repeater findITerm X] connect $repeater_net
    # and a second repeater halfway to it, since the route to the far half
    # runs round the macros at up to three times the straight distance
    set middle [odb::dbInst_create $block [$driver getMaster] ${name}_middle]
    set middle_net [odb::dbNet_create $block [$net getName]_middle]
    $middle_net setSigType CLOCK
    $middle setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
    $middle setPlacementStatus PLACED
    [$middle findITerm A] connect $net
    [$middle findITerm X] connect $middle_net
    [$repeater findITerm A] connect $middle_net
    return $twin
}
set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_resized 0
set split_nets {}
for {set pass 0} {$pass < 3} {incr pass} {
    set resized_now 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$driver eq "" || $worst <= $clock_slew_aim} continue
        set inst [$driver getInst]
        set index [lsearch -exact $buffer_sizes [[$inst getMaster] getName]]
        if {$index < 0 || [$inst isDoNotTouch] || [$net getName] in $split_nets} continue
        if {$index == [llength $buffer_sizes] - 1} {
            if {$pass == 0 && [split_clock_net $net $inst] ne ""} {
                lappend split_nets [$net getName]
            }
            continue
        }
        replace_cell [get_cells [$inst getName]] [lindex $buffer_sizes [expr {$index + 1}]]
        incr resized_now
    }
    incr clock_resized $resized_now
    if {$resized_now == 0} break
}
set out [open $report a]
puts $out "eco: $clock_resized clock buffers sized up for the clock-path transition"
puts $out "eco: [llength $split_nets] clock nets split between a twin and a repeater: $split_nets"
close $out
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_clock_pins
# capacitance and slew on the extracted wires: a routed net can come out
# heavier than its placement estimate (311 fF against 300 on one output in a
# sign-off trial of the grade)
repair_design -cap_margin $repair_margin -slew_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold $hold_uncertainty $sram_clock_pins

# repair buffers can land out of reach of every spare group: new groups there
top_up_spares $spare_reach
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# wires of every net that a changed cell touches are routed again
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
# and the nets that handed half of their loads to a twin
foreach name $split_nets {
    set net [$block findNet $name]
    dict set touched $name $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt -allow_congestion
set out [open $report a]
puts $out "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
close $out

# decap and fill back into the rows, then the router finishes the nets
filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
set_thread_count $route_threads
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -output_drc $results/eco_drc.rpt -verbose 1
set_thread_count $threads
set antennas [check_antennas -report_file $results/eco_antennas.rpt]

# Antennas that the router's own repair left: diodes at the pins of the
# routed nets, in row space that decap and fill give up for them, and the
# router joins them. No other cell moves. A layout without such an antenna
# skips this.
if {$antennas > 0} {
    set left $antennas
    remove_fillers
    set diodes [repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin]
    detailed_placement
    check_placement -verbose
    filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
    global_connect
    set_thread_count $route_threads
    detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
        -output_drc $results/eco_antenna_drc.rpt -verbose 1
    set_thread_count $threads
    set antennas [check_antennas -report_file $results/eco_antennas.rpt]
    set out [open $report a]
    puts $out "eco: $left antenna violations after the eco route, $diodes diodes inserted on the routed nets"
    close $out
}

write_db $results/eco.odb
write_def $results/eco.def

extract_corners $results/eco_after
timing_summary $report after
write_endpoint_slacks $results/eco_slacks.tsv -corner $setup_corner
set out [open $report a]
puts $out "antenna violations after the eco route: $antennas"
close $out
