set previous_stage scan_stitch
source flow/g130/backend_setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# first pass: a group on every grid square that holds logic, at the cell
# nearest the square's centre so that it lands in a row with room
set pitch [expr {round($spare_pitch * $dbu)}]
set cells [logic_cells]
set squares [dict create]
foreach cell $cells {
    lassign $cell x y
    set column [expr {($x - [$core xMin]) / $pitch}]
    set row [expr {($y - [$core yMin]) / $pitch}]
    set centre_x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set centre_y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    set key $column,$row
    if {![dict exists $squares $key] || [lindex [dict get $squares $key] 0] > $distance} {
        dict set squares $key [list $distance $x $y]
    }
}
foreach key [lsort [dict keys $squares]] {
    lassign [dict get $squares $key] distance x y
    add_spare_group $x $y
}
global_connect
detailed_placement

# top up where cells are still out of reach
for {set round 0} {$round < 20 && [top_up_spares $spare_reach] > 0} {incr round} {
    global_connect
    detailed_placement
}
set uncovered [llength [out_of_reach $spare_reach]]
if {$uncovered > 0} {
    error "spares: $uncovered cells still beyond $spare_reach um of a spare group"
}

set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {_(fill|decap)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
puts [format "spares: %d groups, %.0f um2, %.2f%% of %.0f um2 of cells" [llength [spare_centres]] $spare_area \
          [expr {100.0 * $spare_area / $cell_area}] $cell_area]

check_placement -verbose
write_db $results/spares.odb
write_def $results/spares.def
