set previous_stage place
source flow/g130/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# first input of a buffer or inverter, else empty
proc buffer_input {inst} {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

# the net that a clock pin hangs on, above the buffers of the tree
proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne "" && [set input [buffer_input $driver]] ne ""} {
        set net $input
    }
    return [$net getName]
}

proc constant_net {net} {
    while {[set driver [driver_of $net]] ne ""} {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
        set net [buffer_input $driver]
        if {$net eq ""} {
            return 0
        }
    }
    return 0
}

proc pad_net {port pin} {
    set pad [[ord::get_db_block] findInst [get_full_name [get_cells u_pad_$port/u_io]]]
    return [[$pad findITerm $pin] getNet]
}

# scan flops, with a synchronizer's first stage followed straight by its second
# so that it feeds nothing but that stage and no chain ends on it
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} {
        lappend flops $inst
    }
}
set second_of [dict create]
set is_second [dict create]
foreach flop $flops {
    if {![regexp {/(metastable|release_first)\M} [plain_name $flop]]} continue
    set loads {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq $scan_flop && [[$iterm getMTerm] getName] eq "D"} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1} {
        error "scan stitch: synchronizer stage [plain_name $flop] feeds [llength $loads] flops"
    }
    dict set second_of [$flop getName] [lindex $loads 0]
    dict set is_second [[lindex $loads 0] getName] 1
}
set units {}
foreach flop $flops {
    if {[dict exists $is_second [$flop getName]]} continue
    set members [list $flop]
    if {[dict exists $second_of [$flop getName]]} {
        lappend members [dict get $second_of [$flop getName]]
    }
    set box [$flop getBBox]
    lappend units [list [$box xCenter] [$box yCenter] $members]
}

# chains by location: four upright strips of equal flop count, each walked
# from the south (scan_in pads) to the north (scan_out pads) in bands that
# turn at each end, with the flops of one clock branch kept together in a band
set total [llength $flops]
set units [lsort -integer -index 0 $units]
set chains {}
set taken 0
set chain {}
set count 0
foreach unit $units {
    lappend chain $unit
    incr count [llength [lindex $unit 2]]
    set target [expr {round(double($total) * ([llength $chains] + 1) / $scan_chains)}]
    if {$taken + $count >= $target && [llength $chains] < $scan_chains - 1} {
        lappend chains $chain
        incr taken $count
        set chain {}
        set count 0
    }
}
lappend chains $chain

set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set ordered_chains {}
foreach chain $chains {
    set rows [dict create]
    foreach unit $chain {
        lassign $unit x y members
        set row [expr {($y - [$core yMin]) / $band}]
        dict lappend rows $row [list $x [clock_branch [lindex $members 0]] $members]
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set direction [expr {$forward ? "-increasing" : "-decreasing"}]
        set cells [lsort -index 1 [lsort -integer -index 0 $direction [dict get $rows $row]]]
        foreach cell $cells {
            lappend order {*}[lindex $cell 2]
        }
        set forward [expr {!$forward}]
    }
    lappend ordered_chains $order
}

# stitch: scan_in pad, flops with a lockup latch wherever the clock branch
# changes, and the scan_out boundary cell's input in place of its tie
set latch_master [$db findMaster $lockup_latch]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
set index 0
foreach order $ordered_chains {
    if {[string match *metastable* [plain_name [lindex $order end]]] || [string match *release_first* [plain_name [lindex $order end]]]} {
        error "scan stitch: chain $index ends on a synchronizer's first stage"
    }
    set previous [pad_net scan_in_$index p2c]
    set previous_flop ""
    foreach flop $order {
        set branch [clock_branch $flop]
        if {$previous_flop ne "" && [clock_branch $previous_flop] ne $branch} {
            set name scan_lockup_${index}_$latches
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set box [$previous_flop getBBox]
            $latch setLocation [$box xMax] [$box yMin]
            $tie setLocation [$box xMax] [$box yMin]
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block ${name}_high]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous
            incr latches
        }
        set data [$flop findITerm SCD]
        set hold [$data getNet]
        $data disconnect
        if {[llength [$hold getITerms]] == 0 && [llength [$hold getBTerms]] == 0} {
            odb::dbNet_destroy $hold
        }
        $data connect $previous
        set output [$flop findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set output [$flop findITerm Q_N]
        }
        set previous [$output getNet]
        set previous_flop $flop
    }

    # The chain end reaches the scan_out boundary cell's core input, which
    # synthesis tied low, through a new multiplexer that test_mode selects,
    # so that the pad stays 0 outside test mode and the boundary register
    # still drives it in EXTEST.
    set boundary [driver_of [pad_net scan_out_$index c2p]]
    while {$boundary ne "" && [set input [buffer_input $boundary]] ne ""} {
        set boundary [driver_of $input]
    }
    set tied {}
    foreach iterm [$boundary getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [constant_net [$iterm getNet]]} {
            lappend tied $iterm
        }
    }
    if {[llength $tied] != 1} {
        error "scan stitch: [llength $tied] tied inputs on the scan_out_$index boundary cell [plain_name $boundary]"
    }
    set tied [lindex $tied 0]
    set tie_net [$tied getNet]
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$index]
    set location [$boundary getLocation]
    $gate setLocation [lindex $location 0] [lindex $location 1]
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    $tied disconnect
    $tied connect $gated
    [$gate findITerm X] connect $gated
    [$gate findITerm A0] connect $tie_net
    [$gate findITerm A1] connect $previous
    [$gate findITerm S] connect [pad_net test_mode p2c]
    puts "scan stitch: chain $index has [llength $order] flops, from scan_in\[$index\] through [$gate getName] to [plain_name $boundary]"
    incr index
}
puts "scan stitch: $latches lockup latches"

# new cells into the rows and onto the grid, scan enable and chains buffered
global_connect
set_dont_use $dont_use
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $results/scan_stitch.odb
write_def $results/placed.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $results/placed.v
