# corners: cell, pad and SRAM views of each
set corners {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set setup_corner slow

# extraction: the rules hold one process corner, so the slow corner takes
# its capacitance 12% up and the fast corner 12% down, as sign-off does
set extraction_corners {
    slow_1p08V_125C 1.12
    typ_1p20V_25C 1.0
    fast_1p32V_m40C 0.88
}

# modes timed beside the flow's own once the tree is built: scan shift,
# whose chain hold paths the functional constraints switch off
set test_modes {shift}

# spares: one group per grid square that holds logic, topped up where a cell
# is left out of reach. The reach stays 10 um inside the 150 um target for
# the buffers that the tree and the repairs add later.
set spare_reach 140.0
set spare_pitch 190.0
set spare_cells {
    nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2
    inv sg13g2_inv_2
    mux2 sg13g2_mux2_1
    nand3 sg13g2_nand3_1
    flop sg13g2_sdfrbp_1
}
set tie_low sg13g2_tielo

# clock tree: the library's fanout limit binds clock nets too. A buffer
# distance made the tree three times as deep here, so none is given.
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# The tree's root buffer sits near the middle of its sinks, up to 1,000 um
# from the clock pad, and an input pad driving that wire alone gave 0.49 ns
# of slew at the slow corner against the 0.35 ns limit. A buffer at the
# core's edge next to each clock pad drives the wire instead, 10 um clear of
# any SRAM that stands in front of the pad.
set clock_pads {clk smp_clk spi_sclk tck}
# clock-path slew that the ECO sizes the tree's buffers to: the constraints'
# 0.35 ns, less the 20% that the other repairs keep in hand
set clock_slew_aim 0.28
set clock_pad_buffer sg13g2_buf_16
# the buffer that hangs each SRAM's clock pin on its read gate's clock
set macro_clock_buffer sg13g2_buf_4
set clock_pad_clearance 10.0

# timing repair after the tree
# Hold into the SRAMs takes 0.1 ns more margin than the rest of the logic,
# for which 0.03 ns carries to sign-off. The SRAMs' extra goes on as hold
# uncertainty at their clock pins, so that other paths are not padded with it.
set setup_margin 0.05
# capacitance and slew repair keep 20% below Liberty's limits, because the
# extracted wires come out heavier than the estimates (338 fF against 300 on
# one flop output in sign-off run R004)
set repair_margin 20
set hold_margin 0.03
set hold_uncertainty 0.05
set sram_hold_margin 0.1

# global route
# Any reserve on Metal2 and Metal3 left the mouths of the 20 um gaps between
# the banks over capacity, though with free tracks, so none is kept. Routing
# uses 13 to 20% of them over the whole die.
set route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set clock_layers Metal3-Metal5
set antenna_margin 30

# decap in the free rows, then fill cells alone
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_minimum_share 0.5
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# detailed route
set bottom_routing_layer Metal2
set top_routing_layer Metal5
set route_threads 8

# final layout, from the ECO's database; route where no ECO has run
set final_name cinnabar
set finish_from eco
set netlist_removed_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*}
