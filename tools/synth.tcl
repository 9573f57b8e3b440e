# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

set_thread_count 4

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {512x32 256x32 512x64 256x16} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$corner.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_io/lef/sg13g2_io.lef
foreach size {512x32 256x32 512x64 256x16} {
    read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}

# cells left to layout or never wanted in logic
# pads would be taken as buffers, scan flops come from the swap after the floorplan,
# latches, delay, tri-state and fill cells serve other steps, and the clock gates
# are instantiated by the RTL where they are wanted
set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl* sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# design
set_flatten_separator /
read_rtl -top cinnabar $rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n trst_n}

# the boundary register keeps its ports, so that the core's constant scan
# outputs still reach it on nets that the scan stitch can take over
set_keep_hierarchy -ports rlp_bsr

# constraints of the functional mode, which source their parts from the
# project's root
set ::env(DESIGN_DIR) [pwd]
read_sdc -read_dir /opt/signoff $sdc_file
set_layout_estimate -no_port_buffers

synthesize -stages $out_dir/stages
write_netlist $out_dir/cinnabar.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
