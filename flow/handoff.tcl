source flow/settings.tcl
source flow/settings_backend.tcl
set_thread_count $threads

set handoff $results/handoff
set handoff_corner $::env(HANDOFF_CORNER)

# cell, pad and SRAM views of each corner
set corner_views {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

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

# the corner-free views are written with the slow corner's timing views
if {$handoff_corner eq ""} {
    lassign [dict get $corner_views slow_1p08V_125C] cell_corner pad_corner sram_corner
} else {
    lassign [dict get $corner_views $handoff_corner] cell_corner pad_corner sram_corner
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach size $sram_sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}

read_db $results/finish.odb

# supplies under their own names
# The power grid stage joins the pad ring's abutment nets to their supplies,
# so a layout from it has none left. One that still has them gets each ring
# net joined to its supply, which then keeps the bond pads as its pins, so
# that the views show one net a supply as the layout does. The core ring's own
# pins are then dropped.
set block [ord::get_db_block]
foreach {ring supply} {vdd VDD vss VSS iovdd IOVDD iovss IOVSS} {
    set ring_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] *.${ring}_RING]
    if {[llength $ring_nets] == 0} continue
    if {[llength $ring_nets] != 1} {
        error "handoff: [llength $ring_nets] pad ring nets for $supply"
    }
    set supply_net [$block findNet $supply]
    foreach bterm [$supply_net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
    $supply_net mergeNet [$block findNet [lindex $ring_nets 0]]
    foreach bterm [$supply_net getBTerms] {
        $bterm rename $supply
    }
}

if {$handoff_corner eq ""} {
    # every mode flat, with the clocks propagated through the tree
    foreach mode $::env(HANDOFF_MODES) {
        read_sdc -mode $mode [file join [file dirname $sdc] $mode.sdc]
        set_mode $mode
        set_propagated_clock [all_clocks]
        write_sdc -mode $mode -map_hpins $handoff/${final_name}_$mode.sdc
    }

    # abstract of the die
    write_abstract_lef -bloat_occupied_layers $handoff/$final_name.lef

    # LVS netlist
    # The bond pads are bare metal on the pads' pad pins and the kit has no
    # CDL for them, so they are taken out of the netlist. Fillers stay in
    # because the decap cells, which LEF calls spacers, hold devices.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
            odb::dbInst_destroy $inst
        }
    }
    set cdl_files [list $kit/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $kit/sg13g2_io/cdl/sg13g2_io.cdl]
    foreach size $sram_sizes {
        lappend cdl_files $kit/sg13g2_sram/cdl/RM_IHPSG13_1P_${size}_c2_bm_bist.cdl
    }
    write_cdl -include_fillers -masters $cdl_files $handoff/$final_name.cdl
} else {
    # timing model from the functional constraints without driving cells,
    # which would count the board's driver into every arc of the model
    set in [open $handoff/${final_name}_func.sdc]
    set constraints [string map [list "\\\n" " "] [read $in]]
    close $in
    set model_sdc $handoff/run/model_$handoff_corner.sdc
    set out [open $model_sdc w]
    foreach line [split $constraints \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $out $line
        }
    }
    close $out
    read_sdc $model_sdc
    read_spef $results/final/${final_name}_$handoff_corner.spef
    write_timing_model -library_name ${final_name}_$handoff_corner -cell_name $final_name \
        $handoff/${final_name}_$handoff_corner.lib
}
