# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set io_corner slow_1p08V_3p0V_125C
set sram_sizes {512x32 256x32 512x64 256x16}
set threads 4

# inputs and results, set by the make include
set netlist $::env(FLOW_NETLIST)
set sdc $::env(FLOW_SDC)
set results $::env(FLOW_RESULTS)

# floorplan: outline
# The die side is the part's: speed grades of one part share its package and
# bond diagram, so the grade's pads and bond pads sit where release 1.5's
# do, on its die of 2,378 um. The core follows from it.
set die_side 2378.0
# target utilization, which the floorplan reports the core against (flops at
# scan flop size)
set utilization 0.52
# buffers that placement repair adds, as a share of the cell area
set repair_growth 1.08
set seal_offset 70.0
set bondpad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set ring_space 35.0
set minimum_pads_per_side 19
set site_width 0.48
set row_height 3.78

# floorplan: pads in ring order, west north to south, south west to east,
# east south to north and north east to west
set pads_west {
    smp_clk smp_valid vdd_w0 vss_w0 smp_data_0 smp_data_1 smp_data_2 smp_data_3
    iovdd_w iovss_w smp_data_4 smp_data_5 smp_data_6 smp_data_7 smp_data_8
    smp_data_9 smp_data_10 smp_data_11
}
set pads_south {
    smp_data_12 smp_data_13 smp_data_14 smp_data_15 vdd_s0 vss_s0 smp_word_0
    smp_word_1 smp_ping iovdd_s iovss_s clk rst_n vdd_s1 vss_s1 scan_in_0
    scan_in_1 scan_in_2 scan_in_3
}
set pads_east {
    line_clk line_data_0 line_data_1 line_data_2 line_data_3 vdd_e0 vss_e0
    line_data_4 line_data_5 line_data_6 line_data_7 iovdd_e iovss_e line_valid
    line_start irq scan_en test_mode
}
set pads_north {
    spi_sclk spi_cs_n spi_mosi spi_miso vdd_n0 vss_n0 tck tms tdi tdo iovdd_n
    iovss_n trst_n vdd_n1 vss_n1 scan_out_0 scan_out_1 scan_out_2 scan_out_3
}
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
    sg13g2_Filler400 sg13g2_Filler200
}

# floorplan: macros
# channel between the bank pairs, and clearances around and between macros
set macro_halo 20.0
set macro_gap 60.0
set bank_gap 20.0
set bank_channel 200.0
# the twiddle memory stands back from the quad to leave the channel's west
# mouth room for the crossbar's wires
set twiddle_gap 90.0
set narrow_gap 40.0

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set mesh_width 5.0
set mesh_pitch 120.0
set pad_strap_width 20.0
set sram_strap_width 3.0
set sram_strap_pitch 20.0
set engine_strap_width 1.6
set engine_strap_pitch 40.0

# placement
set place_density 0.62
# the read registers' region in front of each SRAM's data pins: at least
# this deep, and deeper where the registers would fill more than this share
set read_region_depth 20.0
set read_region_density 0.5
set signal_layers Metal2-Metal5

# scan
set scan_chains 4
set scan_flop sg13g2_sdfrbp_1
# the gate that holds each scan_out pad at 0 outside test mode
set scan_out_gate sg13g2_mux2_1
set lockup_latch sg13g2_dllrq_1
set scan_band 60.0
set scan_excluded {u_tap/* u_bsr/*}

# cells that the repairs must leave alone, as in synthesis
set dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl*
    sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
