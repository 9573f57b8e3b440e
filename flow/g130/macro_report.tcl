# Each SRAM's read data against the registers that take it: for every
# A_DOUT pin, the register at the end of its latest path, that register's
# distance from the pin and the path's slack, on the stitched placement at
# the slow corner, before the clock tree
set previous_stage scan_stitch
source flow/g130/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

set out [open $results/macro_report.txt w]
puts $out [format "%-44s %5s %9s %9s %9s" macro pins "far um" "mean um" "slack ns"]
foreach inst [lsort [lmap i [$block getInsts] {expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]}}]] {
    set macro [$block findInst $inst]
    set distances {}
    set worst 1e9
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[get_full_name [get_cells $inst]]/[[$iterm getMTerm] getName]"]
        set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} continue
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set endpoint [get_property $path endpoint]
        set register [$block findInst [get_full_name [get_cells -of_objects $endpoint]]]
        if {$register eq "NULL"} continue
        set box [$iterm getBBox]
        set location [$register getBBox]
        lappend distances [expr {(abs([$box xCenter] - [$location xCenter])
                                  + abs([$box yCenter] - [$location yCenter])) / double($dbu)}]
    }
    if {[llength $distances] == 0} {
        puts $out [format "%-44s %5d %9s %9s %9s" [plain_name $macro] 0 - - -]
        continue
    }
    set far [tcl::mathfunc::max {*}$distances]
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    puts $out [format "%-44s %5d %9.1f %9.1f %9.3f" [plain_name $macro] [llength $distances] $far $mean $worst]
}
close $out
