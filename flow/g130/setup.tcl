source flow/g130/settings.tcl
set_thread_count $threads

# views, as sign-off reads them: the flow platform's LEFs, and the kit's
# where the platform has none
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
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach size $sram_sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$corner.lib
}

# design, from the stage before or from the netlist
if {[info exists previous_stage]} {
    read_db $results/$previous_stage.odb
} else {
    read_verilog $netlist
    link_design cinnabar
}
read_sdc $sdc
source flow/g130/technology.tcl
source flow/g130/endpoint_slack.tcl

# instance names as written, without the escapes of the flat netlist
proc plain_name {inst} {
    return [string map {\\/ / \\. . \\[ [ \\] ]} [$inst getName]]
}
