# scan_out gating: one spare multiplexer a chain, its 0 input left on the
# group's tie-low net
set scan_chains 4
set scan_elements {sg13g2_sdfrbp_1 sg13g2_dllrq_1}
set eco_spare_master sg13g2_mux2_1
set eco_net_prefix scan_out_gated

# a metal-only change routes on as few masks as it can
set eco_signal_layers Metal2-Metal3
set eco_bottom_layer Metal2
set eco_top_layer Metal5

