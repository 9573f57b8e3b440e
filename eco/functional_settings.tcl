# release 1.5: functional change on the release 1.4 layout
set eco_prefix eco15_
set scan_chains 4

# cells on nets wider than this do not pull the first places
set place_fanout_limit 40

# decap and fill give way within this reach of a new cell's first place
set place_clearance 30.0
set place_max_displacement {150 40}

# new and changed nets route on the signal layers of the release, with
# vias down to the Metal1 pins
set eco_signal_layers Metal2-Metal5
set eco_bottom_layer Metal2
set eco_top_layer Metal5

# wires over a new cell on these layers would block its pins
set cross_layers {Metal1 Metal2}
set cross_margin 0.5

# a gated clock of the change with more loads than this gets buffers, each
# driving at most this many
set clock_buffer sg13g2_buf_4
set clock_buffer_fanout 8
# and such a gate drives them through one buffer of this kind beside it
set clock_root_buffer sg13g2_buf_8

# The new cells sit where decap gave way, farther apart than the placement
# estimate assumes: the first routed change missed setup by 0.26 ns where
# the estimate had left 0.57 ns, so the repair aims 1.0 ns above the clock.
set eco_setup_margin 1.0
