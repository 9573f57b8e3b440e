# unplaced DEF of slew_case.v, in the folder given by CASE_DIR
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $::env(CASE_DIR)/slew_case.v
link_design slew_case
initialize_floorplan -die_area {0 0 100 100} -core_area {10 10 90 90} -site CoreSite
write_def $::env(CASE_DIR)/slew_case.def
