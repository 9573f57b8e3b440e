R002 first placement on the designed floorplan
==============================================

The stitched placement of commit f1f84d9 meets setup at the slow corner in
every mode with ideal clocks, scan flops, clock gates, 5% OCV and the 0.25 ns
uncertainty in. Hold is left to the clock tree.

=====  ==================  ================
mode   worst setup (ns)    worst hold (ns)
=====  ==================  ================
func   +0.37               -0.58
shift  +1.10               .
=====  ==================  ================

Placement reported 574,804 um2 of movable cells next to 885,317 um2 of
macros in a 1,680.5 x 1,682.1 um core, 51.9% utilization by the project's
own check (target 52%). Timing-driven placement added 10.75% of area in
buffers and sizes.

An earlier trial global route, with the twiddle memory flush against the bank
quad, crowded the west mouth of the channel between the bank pairs, where
the crossbar's wires enter. Moving the twiddle memory 90 um back from the
quad about halved the gcell edges over their adjusted capacity, to 929, all
with free tracks left, so no overflow. That trial was not rerun on the final
placement settings.

Scan stitching made four chains of 1,065, 1,066, 1,065 and 1,065 flops with
211 lockup latches, because placement interleaves the clock branches. The
scan enable tree came from placement repair (773 buffers and inverters,
depth 18), which is enough at 40 ns but wasteful. The placed, stitched
netlist was proved equal to the RTL.
