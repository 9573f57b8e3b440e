source flow/g130/settings.tcl
source flow/g130/settings_backend.tcl
set_thread_count $threads

# views as in the front stages, with the slow and the fast corner side by
# side so that hold is repaired at both
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach size $sram_sizes {
    set lef $platform/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    if {![file exists $lef]} {
        set lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    }
    read_lef $lef
}

define_corners {*}[dict keys $corners]
dict for {name views} $corners {
    lassign $views cell_corner pad_corner sram_corner
    read_liberty -corner $name $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty -corner $name $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
    foreach size $sram_sizes {
        read_liberty -corner $name $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
    }
}

read_db $results/$previous_stage.odb

# constraints: the flow's mode, and once the tree stands the test modes
# whose hold paths it leaves out, each timed at every corner
proc read_modes {} {
    global sdc corners kit sram_sizes test_modes
    set main [file rootname [file tail $sdc]]
    read_sdc -mode $main $sdc
    set_propagated_clock [all_clocks]
    foreach mode $test_modes {
        read_sdc -mode $mode [file join [file dirname $sdc] $mode.sdc]
        set_mode $mode
        set_propagated_clock [all_clocks]
        set_mode $main
        dict for {corner views} $corners {
            if {"${mode}_$corner" in [lmap scene [get_scenes] {get_name $scene}]} continue
            lassign $views cell_corner pad_corner sram_corner
            set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
                           $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib]
            foreach size $sram_sizes {
                lappend files $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
            }
            define_scene ${mode}_$corner -mode $mode -liberty $files
            set_mode $main
        }
    }
}
if {[info exists clock_tree_built] && $clock_tree_built} {
    set ::clock_tree_built 1
    read_modes
} else {
    read_sdc $sdc
}
source flow/g130/technology.tcl
source flow/g130/endpoint_slack.tcl
# estimates then follow the extraction, which the hold repair into the SRAMs
# needs: by wire values alone they read cells 0.3 ns slower, and SRAM hold
# 0.6 ns better than extracted
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# one SPEF a corner from a single extraction, each read into its scenes
proc extract_corners {base} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $base.spef
    set in [open $base.spef]
    set text [read $in]
    close $in
    foreach {name scale} $::extraction_corners {
        if {![regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF" scaled]} {
            error "extract_corners: $base.spef has no C_UNIT line"
        }
        set out [open ${base}_$name.spef w]
        puts -nonewline $out $scaled
        close $out
    }
    foreach scene [get_scenes] {
        set corner [lindex [split [get_name $scene] _] end]
        read_spef -corner [get_name $scene] ${base}_[lindex [dict get $::corners $corner] 0].spef
    }
}

proc plain_name {inst} {
    return [string map {\\/ / \\. . \\[ [ \\] ]} [$inst getName]]
}

# spare groups
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [regexp {_(fill|decap|tie)} [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend cells [list [$box xCenter] [$box yCenter]]
    }
    return $cells
}

proc spare_centres {} {
    set centres {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
            set box [$inst getBBox]
            lappend centres [list [$box xCenter] [$box yCenter]]
        }
    }
    return $centres
}

# group of gates and a scan flop at x y, every input on a tie cell; the
# flop stays free of dont_touch until the tree is built, which it would stop
proc add_spare_group {x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set index 0
    while {[$block findInst spare_${index}_flop] ne "NULL"} {
        incr index
    }
    set ties {}
    foreach part {gates flop} {
        set tie [odb::dbInst_create $block [$db findMaster $::tie_low] spare_${index}_tie_$part]
        set net [odb::dbNet_create $block spare_${index}_low_$part]
        [$tie findITerm L_LO] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        dict set ties $part $net
    }
    foreach {role master} $::spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$role]
        set net [dict get $ties [expr {$role in {flop nand3} ? "flop" : "gates"}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    dict for {part net} $ties {
        $net setDoNotTouch 1
    }
}

# cells farther than reach um from every spare flop
proc out_of_reach {reach} {
    set reach [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set centres [spare_centres]
    set uncovered {}
    foreach cell [logic_cells] {
        lassign $cell x y
        set covered 0
        foreach centre $centres {
            lassign $centre sx sy
            if {abs($x - $sx) <= $reach && abs($y - $sy) <= $reach && hypot($x - $sx, $y - $sy) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered $cell
        }
    }
    return $uncovered
}

# a new group at each cell out of reach that no group added here covers yet
proc top_up_spares {reach} {
    set added {}
    set limit [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach cell [out_of_reach $reach] {
        lassign $cell x y
        set near 0
        foreach other $added {
            lassign $other ax ay
            if {hypot($x - $ax, $y - $ay) <= $limit} {
                set near 1
                break
            }
        }
        if {!$near} {
            add_spare_group $x $y
            lappend added $cell
        }
    }
    puts "spares: [llength $added] groups added for cells out of reach"
    return [llength $added]
}

# worst slack, total negative slack and violations of one kind at one corner
proc timing_summary {file label} {
    set out [open $file a]
    foreach corner [sta::corners] {
        set name [$corner name]
        foreach {kind min_max} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $min_max]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $min_max]]
            puts $out [format "%-12s %-6s %-5s wns %8.3f ns  tns %10.3f ns" $label $name $kind $worst $total]
        }
    }
    close $out
}

# insertion delay and spread of the late arrivals at the register clock
# pins that each clock reaches under the mode's case analysis, counted from
# the clock's first edge; the earlier of the two transitions at a pin is the
# one that its active edge starts
proc clock_summary {file label} {
    set out [open $file a]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set edge [lindex [$clock waveform] 0]
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set reaching {}
            foreach reached [get_property $pin clocks] {
                lappend reaching [get_name $reached]
            }
            if {$reaching ne [list $name]} continue
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            if {[string is double -strict $rise] && [string is double -strict $fall]} {
                lappend arrivals [expr {min($rise, $fall) - $edge}]
            }
        }
        if {[llength $arrivals] == 0} continue
        set sorted [lsort -real $arrivals]
        set total 0.0
        foreach arrival $arrivals {
            set total [expr {$total + $arrival}]
        }
        puts $out [format "%-12s %-10s sinks %5d  insertion min %6.3f mean %6.3f max %6.3f ns  skew %6.3f ns" \
                       $label $name [llength $arrivals] [lindex $sorted 0] \
                       [expr {$total / [llength $arrivals]}] [lindex $sorted end] \
                       [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
    close $out
}
