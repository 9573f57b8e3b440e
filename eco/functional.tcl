source flow/settings.tcl
source flow/settings_backend.tcl
source eco/functional_settings.tcl
source tools/eco.tcl
set_thread_count $threads

# the release 1.4 layout as its final DEF: a session read from the DEF lets
# the router treat every held net as fixed shapes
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
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report $results/functional.rpt
file delete $report

# pins of every net at the start, to find the nets that the change rewires
proc pin_signature {net} {
    return [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [pin_signature $net]
}

proc report_line {text} {
    set out [open $::report a]
    puts $out $text
    close $out
    puts "eco: $text"
}

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

# names as the layout keeps them, with the hierarchy and bit brackets escaped
proc layout_name {name} {
    return [regsub -all {([/\[\]])} $name {\\\1}]
}

proc find_inst {name} {
    set inst [$::block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_fill {inst} {
    return [regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]
}

# the net at a pin of a cell that both layouts have; an open output gets one
proc net_at {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block ${::eco_prefix}open_[incr ::open_nets]]
        $net setSigType SIGNAL
        $iterm connect $net
    }
    dict set ::changed [$net getName] 1
    return $net
}
set open_nets 0

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    dict set ::changed $name 1
    return $net
}

# cells and connections of the graft plan
set changed [dict create]
set pin_changed {}
set lost_pin {}
set new_cells {}
set flops {}
set rewired 0
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        inst {
            lassign $words kind name master
            if {[regexp {^sg13g2_dfrbp} $master]} {
                set master $scan_flop
            }
            set cell [odb::dbInst_create $block [$db findMaster $master] [layout_name $name]]
            if {$cell eq "NULL"} {
                error "eco: instance $name of $master not made"
            }
            lappend new_cells $cell
            if {$master eq $scan_flop} {
                lappend flops $cell
            }
        }
        pin - rewire {
            lassign $words kind name pin how
            if {$how eq "new"} {
                set net [new_net [lindex $words 4]]
            } else {
                set net [net_at [lindex $words 4] [lindex $words 5]]
            }
            set iterm [[find_inst $name] findITerm $pin]
            if {$kind eq "rewire"} {
                lappend pin_changed [find_inst $name]
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    dict set changed [$old getName] 1
                    lappend lost_pin [$old getName]
                }
                $iterm disconnect
                incr rewired
            }
            $iterm connect $net
        }
    }
}
close $plan
report_line "[llength $new_cells] cells added from the graft plan, [llength $flops] of them scan flops; $rewired pins moved"

# first places: each new cell at the mean of its pins' cells, with the new
# cells among them moved in turn until the places settle
proc pin_cells {inst} {
    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getITermCount] > $::place_fanout_limit} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend cells [$other getInst]
            }
        }
    }
    return $cells
}
set is_new [dict create]
foreach cell $new_cells {
    dict set is_new [$cell getName] 1
}
set place [dict create]
foreach cell $new_cells {
    set xs 0.0; set ys 0.0; set n 0
    foreach other [pin_cells $cell] {
        if {[dict exists $is_new [$other getName]]} continue
        set box [$other getBBox]
        set xs [expr {$xs + [$box xCenter]}]; set ys [expr {$ys + [$box yCenter]}]; incr n
    }
    dict set place [$cell getName] [list $xs $ys $n]
}
set anchored {}
foreach cell $new_cells {
    lassign [dict get $place [$cell getName]] xs ys n
    if {$n > 0} {
        dict set place [$cell getName] [list [expr {$xs / $n}] [expr {$ys / $n}]]
        lappend anchored $cell
    }
}
if {[llength $anchored] == 0} {
    error "eco: no new cell has an existing neighbour"
}
set sum_x 0.0; set sum_y 0.0
foreach cell $anchored {
    lassign [dict get $place [$cell getName]] x y
    set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]
}
foreach cell $new_cells {
    if {[llength [dict get $place [$cell getName]]] == 3} {
        dict set place [$cell getName] [list [expr {$sum_x / [llength $anchored]}] [expr {$sum_y / [llength $anchored]}]]
    }
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach cell $new_cells {
        set xs 0.0; set ys 0.0; set n 0
        foreach other [pin_cells $cell] {
            if {[dict exists $is_new [$other getName]]} {
                lassign [dict get $place [$other getName]] x y
            } else {
                set box [$other getBBox]
                set x [$box xCenter]; set y [$box yCenter]
            }
            set xs [expr {$xs + $x}]; set ys [expr {$ys + $y}]; incr n
        }
        if {$n > 0} {
            dict set place [$cell getName] [list [expr {$xs / $n}] [expr {$ys / $n}]]
        }
    }
}
foreach cell $new_cells {
    lassign [dict get $place [$cell getName]] x y
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
}

# scan enable of each new flop from the nearest scan flop of the release
set release_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop && ![dict exists $is_new [$inst getName]]} {
        lappend release_flops $inst
    }
}
foreach flop $flops {
    set box [$flop getBBox]
    set nearest ""
    foreach other $release_flops {
        set other_box [$other getBBox]
        set d [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
        if {$nearest eq "" || $d < $nearest_d} {
            set nearest $other; set nearest_d $d
        }
    }
    set enable [[$nearest findITerm SCE] getNet]
    [$flop findITerm SCE] connect $enable
    dict set changed [$enable getName] 1
}

# scan chains of the release, traced from each scan_in pad through the scan
# data pins, lockup latches and buffers
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master eq $::scan_flop && $pin eq "SCD"} {
            return [list $inst flop]
        }
        if {$master eq $::lockup_latch && $pin eq "D"} {
            return [list $inst latch]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            set next [scan_successor [$output getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

proc output_net {inst} {
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set output [$inst findITerm Q_N]
    }
    return [$output getNet]
}

proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
}

set chains {}
set links {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pad [find_inst [get_full_name [get_cells u_pad_scan_in_$chain/u_io]]]
    set net [[$pad findITerm p2c] getNet]
    set count 0
    set previous ""
    while {[set next [scan_successor $net]] ne ""} {
        lassign $next inst kind
        if {$kind eq "flop"} {
            incr count
            if {$previous ne "" && [[$inst findITerm SCD] getNet] eq $net} {
                lappend links [list $chain $previous $inst]
            }
            set previous $inst
        } else {
            set previous ""
        }
        set net [output_net $inst]
    }
    lappend chains $count
}
report_line "chains before: [join $chains { }] flops"

# new flops by clock branch; each branch goes into one chain as a run, with
# a lockup latch at each end where the branch differs from the link's
set groups [dict create]
foreach flop $flops {
    dict lappend groups [clock_branch $flop] $flop
}
set group_list {}
dict for {branch members} $groups {
    lappend group_list [list [llength $members] $branch $members]
}
set group_list [lsort -integer -decreasing -index 0 $group_list]

# what each chain takes, so that the chains end within one flop of each other
set total [expr {[tcl::mathop::+ {*}$chains] + [llength $flops]}]
set order_by_length [lsort -integer -indices $chains]
set capacity [lrepeat $scan_chains 0]
set rank 0
foreach chain $order_by_length {
    set final [expr {$total / $scan_chains + ($rank >= $scan_chains - $total % $scan_chains ? 1 : 0)}]
    lset capacity $chain [expr {$final - [lindex $chains $chain]}]
    incr rank
}
set runs {}
foreach group $group_list {
    lassign $group size branch members
    while {[llength $members] > 0} {
        set chain 0
        for {set c 1} {$c < $scan_chains} {incr c} {
            if {[lindex $capacity $c] > [lindex $capacity $chain]} {
                set chain $c
            }
        }
        set take [expr {min([lindex $capacity $chain], [llength $members])}]
        if {$take <= 0} {
            error "eco: no chain has room for the flops of branch $branch"
        }
        lappend runs [list $chain $branch [lrange $members 0 [expr {$take - 1}]]]
        set members [lrange $members $take end]
        lset capacity $chain [expr {[lindex $capacity $chain] - $take}]
    }
}
set added_to [lrepeat $scan_chains 0]
set used_links [dict create]
set latch_count 0

proc link_distance {link x y} {
    set box [[lindex $link 1] getBBox]
    return [expr {hypot([$box xCenter] - $x, [$box yCenter] - $y)}]
}

proc add_lockup {previous_net clock_net near} {
    set name scan_lockup_${::eco_prefix}$::latch_count
    incr ::latch_count
    set latch [odb::dbInst_create $::block [$::db findMaster $::lockup_latch] $name]
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${name}_tie]
    set box [$near getBBox]
    foreach cell [list $latch $tie] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        lappend ::new_cells $cell
        dict set ::is_new [$cell getName] 1
    }
    set high [new_net ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect $clock_net
    dict set ::changed [$clock_net getName] 1
    [$latch findITerm D] connect $previous_net
    set out [new_net ${name}_q]
    [$latch findITerm Q] connect $out
    return $out
}

foreach run $runs {
    lassign $run run_chain branch members
    set size [llength $members]
    set xs 0.0; set ys 0.0
    foreach flop $members {
        set box [$flop getBBox]
        set xs [expr {$xs + [$box xCenter]}]; set ys [expr {$ys + [$box yCenter]}]
    }
    set x [expr {$xs / $size}]; set y [expr {$ys / $size}]
    # the nearest link of the run's chain whose two flops share a clock
    # branch, the new branch's if one exists
    set best ""
    foreach link $links {
        lassign $link chain from to
        if {$chain != $run_chain || [dict exists $used_links [$from getName]]} continue
        set same [expr {[clock_branch $from] eq $branch && [clock_branch $to] eq $branch}]
        set alike [expr {[clock_branch $from] eq [clock_branch $to]}]
        if {!$alike} continue
        set key [list 0 [expr {!$same}] [link_distance $link $x $y]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && ([lindex $key 1] < [lindex $best_key 1] ||
             ([lindex $key 1] == [lindex $best_key 1] && [lindex $key 2] < [lindex $best_key 2])))} {
            set best $link
            set best_key $key
        }
    }
    if {$best eq ""} {
        error "eco: no link for the branch $branch"
    }
    lassign $best chain from to
    dict set used_links [$from getName] 1
    # the run ordered from the link's first flop by nearest neighbour
    set order {}
    set left $members
    set here [$from getBBox]
    set hx [$here xCenter]; set hy [$here yCenter]
    while {[llength $left] > 0} {
        set nearest ""
        foreach flop $left {
            set box [$flop getBBox]
            set d [expr {hypot([$box xCenter] - $hx, [$box yCenter] - $hy)}]
            if {$nearest eq "" || $d < $nearest_d} {
                set nearest $flop; set nearest_d $d
            }
        }
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        set box [$nearest getBBox]
        set hx [$box xCenter]; set hy [$box yCenter]
    }
    set previous [output_net $from]
    dict set changed [$previous getName] 1
    if {[clock_branch $from] ne $branch} {
        set previous [add_lockup $previous [[$from findITerm CLK] getNet] $from]
    }
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
        dict set changed [$previous getName] 1
    }
    if {[clock_branch $to] ne $branch} {
        set last [lindex $order end]
        set previous [add_lockup $previous [[$last findITerm CLK] getNet] $last]
    }
    set data [$to findITerm SCD]
    lappend pin_changed $to
    lappend lost_pin [[$data getNet] getName]
    $data disconnect
    $data connect $previous
    lset added_to $chain [expr {[lindex $added_to $chain] + $size}]
    report_line [format "chain %d: %d flops of branch %s between %s and %s, %.1f um from the run's centre" \
                     $chain $size $branch [$from getName] [$to getName] [expr {[link_distance $best $x $y] / $dbu}]]
}
set after {}
foreach count $chains extra $added_to {
    lappend after [expr {$count + $extra}]
}
report_line "chains after: [join $after { }] flops; $latch_count lockup latches added"

# decap and fill near the new cells give way; every other cell is held, so
# legalization moves the new cells alone
set clearance [expr {round($place_clearance * $dbu)}]
set near {}
foreach cell $new_cells {
    set box [$cell getBBox]
    lappend near [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set held {}
set removed {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    if {[is_fill $inst]} {
        set box [$inst getBBox]
        set gone 0
        foreach area $near {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lassign [$inst getLocation] x y
                lappend removed [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
                odb::dbInst_destroy $inst
                set gone 1
                break
            }
        }
        if {$gone} continue
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus FIRM
    }
}
report_line "[llength $removed] decap and fill cells moved out of the way for legalization"
detailed_placement -max_displacement $place_max_displacement

# timing repair on the new cells alone: each gated clock of the change gets
# a buffer at its flops, and the new logic is sized and buffered against the
# slow corner with every cell and net of release 1.4 left untouched
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size $sram_sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_sdc $sdc
set_propagated_clock [all_clocks]
source flow/technology.tcl
set clock_buffers 0
set clock_roots 0
set gates {}
foreach cell $new_cells {
    if {[regexp {lgcp} [[$cell getMaster] getName]]} {
        lappend gates $cell
    }
}
foreach cell $gates {
    set gated [[$cell findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $cell} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list [$box xCenter] [$box yCenter] $iterm]
    }
    if {[llength $loads] <= $clock_buffer_fanout} continue
    # loads in groups along x, a buffer at each group's centre
    set groups [expr {([llength $loads] + $clock_buffer_fanout - 1) / $clock_buffer_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    [$cell findITerm GCLK] disconnect
    # the gate drives one strong buffer beside it, which drives the group
    # buffers: the gate's own output drove them over 200 um of wire and
    # missed the clock-pin slew limit at the slow corner (0.51 ns)
    set root_in [new_net ${eco_prefix}clkbuf_root_${clock_roots}_in]
    [$cell findITerm GCLK] connect $root_in
    set root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] ${eco_prefix}clkbuf_root_$clock_roots]
    set gate_box [$cell getBBox]
    $root setLocation [$gate_box xMin] [$gate_box yMin]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $root_in
    set feed [new_net ${eco_prefix}clkbuf_root_${clock_roots}_out]
    [$root findITerm X] connect $feed
    incr clock_roots
    lappend new_cells $root
    dict set is_new [$root getName] 1
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set xs 0.0; set ys 0.0
        foreach load $group {
            set xs [expr {$xs + [lindex $load 0]}]; set ys [expr {$ys + [lindex $load 1]}]
        }
        set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] ${eco_prefix}clkbuf_$clock_buffers]
        incr clock_buffers
        $buffer setLocation [expr {round($xs / [llength $group])}] [expr {round($ys / [llength $group])}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        if {$first == 0} {
            set out $gated
        } else {
            set out [new_net ${eco_prefix}clkbuf_${clock_buffers}_out]
        }
        [$buffer findITerm X] connect $out
        foreach load $group {
            set iterm [lindex $load 2]
            if {[$iterm getNet] ne $out} {
                $iterm disconnect
                $iterm connect $out
            }
        }
        lappend new_cells $buffer
        dict set is_new [$buffer getName] 1
    }
}
report_line "$clock_buffers buffers on the change's gated clocks, fed by $clock_roots buffers beside their gates"
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]]} {
        $net setDoNotTouch 1
    }
}
# the change's clock nets keep the buffers placed above
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE_N GCLK} && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
    if {[string match ${eco_prefix}clkbuf_* [$cell getName]]} {
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
set before_repair [llength [$block getInsts]]
set sizes_before [dict create]
foreach cell $new_cells {
    dict set sizes_before [$cell getName] [[$cell getMaster] getName]
}
estimate_parasitics -placement
set_dont_use $dont_use
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
set repaired_sizes 0
set repair_buffers 0
set kept [dict create]
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [is_fill $inst]} continue
    set name [$inst getName]
    lappend new_cells $inst
    dict set kept $name 1
    if {![dict exists $sizes_before $name]} {
        incr repair_buffers
        dict set is_new $name 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set changed [[$iterm getNet] getName] 1
            }
        }
    } elseif {[dict get $sizes_before $name] ne [[$inst getMaster] getName]} {
        incr repaired_sizes
    }
}
set repair_removed [expr {[dict size $sizes_before] - ([llength $new_cells] - $repair_buffers)}]
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
foreach name [dict keys $changed] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset changed $name
    }
}
report_line "repair: $repaired_sizes new cells sized, $repair_buffers cells added and $repair_removed new cells taken out again"
report_worst_slack -max
detailed_placement -max_displacement $place_max_displacement
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

# the decap and fill cells that no new cell covers come back as they were;
# the rest are counted and their gaps filled again
set boxes {}
foreach cell $new_cells {
    lappend boxes [$cell getBBox]
}
set gone {}
set gone_area 0.0
foreach entry $removed {
    lassign $entry name master x y orient
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set box [$cell getBBox]
    set covered 0
    foreach other $boxes {
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
            [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
            set covered 1
            break
        }
    }
    if {$covered} {
        lappend gone [list $name $master]
        set gone_area [expr {$gone_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
        odb::dbInst_destroy $cell
    }
}
set masters [dict create]
foreach entry $gone {
    dict incr masters [lindex $entry 1]
}
report_line [format "%d decap and fill cells gave way, %.1f um2 (%s)" [llength $gone] $gone_area \
                 [join [lmap {master count} $masters {string cat $master " " $count}] ", "]]
set before [llength [$block getInsts]]
filler_placement -prefix ${eco_prefix}FILL_ [concat $decap_cells $fill_cells]
set refill {}
foreach inst [$block getInsts] {
    if {[string match ${eco_prefix}FILL_* [$inst getName]]} {
        lappend refill [$inst getName] [[$inst getMaster] getName]
    }
}
set masters [dict create]
foreach {name master} $refill {
    dict incr masters $master
}
report_line "[expr {[llength $refill] / 2}] decap and fill cells placed in the gaps left ([join [lmap {master count} $masters {string cat $master " " $count}] {, }])"
check_placement -verbose

# the added cells: kind, place and the logic they join
set out [open $results/added_cells.txt w]
foreach cell $new_cells {
    set box [$cell getBBox]
    set modules [dict create]
    foreach other [pin_cells $cell] {
        if {[dict exists $is_new [$other getName]] || [is_fill $other]} continue
        set name [string map {\\ ""} [$other getName]]
        if {[regexp {^(u_core/[^/]+|[^/]+)/} $name -> module]} {
            dict incr modules $module
        }
    }
    set joins [lindex [lsort -stride 2 -index 1 -integer -decreasing $modules] 0]
    puts $out [format "%s %s %s %s %s" [$cell getName] [[$cell getMaster] getName] [um [$box xMin]] [um [$box yMin]] $joins]
}
close $out
set out [open $results/gone_cells.txt w]
foreach entry $gone {
    puts $out [join $entry " "]
}
foreach {name master} $refill {
    puts $out "$name $master added"
}
close $out
set kinds [dict create]
foreach cell $new_cells {
    dict incr kinds [[$cell getMaster] getName]
}
report_line "cells added: [llength $new_cells] ([join [lmap {master count} $kinds {string cat $master " " $count}] {, }])"

# nets whose wires on the lower layers cross a new cell would shut its pins
# in: they are routed again too
set tile [expr {10 * $dbu}]
set margin [expr {round($cross_margin * $dbu)}]
set cell_tiles [dict create]
foreach cell [concat $new_cells $pin_changed] {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $margin}]; set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]; set y1 [expr {[$box yMax] + $margin}]
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
            dict lappend cell_tiles "$tx $ty" [list $x0 $y0 $x1 $y1]
        }
    }
}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWireShapeItr_begin $shapes $wire
    set hit 0
    while {!$hit && [odb::dbWireShapeItr_next $shapes $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            set name [[$via getBottomLayer] getName]
        } else {
            set name [[odb::dbShape_getTechLayer $shape] getName]
        }
        if {[lsearch -exact $cross_layers $name] < 0} continue
        set x0 [odb::dbShape_xMin $shape]; set y0 [odb::dbShape_yMin $shape]
        set x1 [odb::dbShape_xMax $shape]; set y1 [odb::dbShape_yMax $shape]
        for {set tx [expr {$x0 / $tile}]} {!$hit && $tx <= $x1 / $tile} {incr tx} {
            for {set ty [expr {$y0 / $tile}]} {!$hit && $ty <= $y1 / $tile} {incr ty} {
                if {![dict exists $cell_tiles "$tx $ty"]} continue
                foreach box [dict get $cell_tiles "$tx $ty"] {
                    lassign $box bx0 by0 bx1 by1
                    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
                        set hit 1
                        break
                    }
                }
            }
        }
    }
    if {$hit} {
        dict set changed [$net getName] 1
        incr crossing
    }
}
report_line "$crossing nets whose wires cross new cells or changed pins on [join $cross_layers {, }] are routed again"

# every other net becomes a special net with its shapes as special wires,
# so that the router can neither move nor reroute it
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held_nets {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special_wire [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            set via_box [$via getBBox]
            odb::dbSBox_create $special_wire $via [expr {[odb::dbShape_xMin $shape] - [$via_box xMin]}] \
                [expr {[odb::dbShape_yMin $shape] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $special_wire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
report_line "[llength $held_nets] nets held as $held_shapes fixed shapes"

# a net whose pins changed is routed anew, since its old wire still lands
# where a pin was
set rewired_nets 0
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {![dict exists $start_pins $name] || [$net getWire] eq "NULL"} continue
    if {[pin_signature $net] ne [dict get $start_pins $name]} {
        odb::dbWire_destroy [$net getWire]
        incr rewired_nets
    }
}
report_line "$rewired_nets nets whose pins changed lose their wires"

# the changed nets keep their sound wires; the router routes what is open
foreach name [dict keys $changed] {
    if {[[$block findNet $name] isSpecial] && [lsearch -exact [lmap net $held_nets {$net getName}] $name] < 0} {
        report_line "supply net $name is left to the power grid"
        dict unset changed $name
    }
}
set routed_nets [get_nets -quiet [dict keys $changed]]
if {[llength $routed_nets] != [dict size $changed]} {
    error "eco: [llength $routed_nets] of [dict size $changed] changed nets found for their layers"
}
eco_route_layers $eco_signal_layers $routed_nets
set_thread_count $route_threads
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc $results/functional_drc.rpt -verbose 1
set_thread_count $threads

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set lengths [dict create]
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[odb::dbShape_isVia $shape]} continue
        set layer [[odb::dbShape_getTechLayer $shape] getName]
        set dx [expr {[odb::dbShape_xMax $shape] - [odb::dbShape_xMin $shape]}]
        set dy [expr {[odb::dbShape_yMax $shape] - [odb::dbShape_yMin $shape]}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + max($dx, $dy)}]
    }
    return [join [lmap {layer length} $lengths {format "%s %.1f" $layer [expr {$length / double($::dbu)}]}] ", "]
}

set out [open $results/changed_nets.txt w]
set lengths [open $results/routed_nets.txt w]
set totals [dict create]
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        # an output that the change leaves without loads loses its wire
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $out $name
        puts $lengths "$name: left open"
        continue
    }
    if {[$net getWire] eq "NULL"} {
        error "eco: net $name is not routed"
    }
    puts $out $name
    puts $lengths "$name: [wire_length $net]"
}
close $out
close $lengths
report_line "[dict size $changed] nets routed or rewired"

foreach net $held_nets {
    odb::dbNet_destroySWires $net
    $net clearSpecial
}
write_def $results/functional_routed.def
