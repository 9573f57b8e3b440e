run,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC,area um2,note
R001,f1f84d9,synthesis,,,,,,2405361,"30,037 cells with ENGINE_MULTIPLIERS = 2; 24,683 with 1 (synthesis estimate, ideal clocks)"
R002,f1f84d9,global placement,+0.37,0.00,-0.58,,,574804,"func at slow, ideal clocks, scan flops and gates in; utilization 51.9%; hold left to the tree"
R003,8d02bf7,GDS and sign-off (DRC stopped),+0.679,0.000,+0.040,0,router 0,653166,"sign-off run 1: slack, gatesim, power, ir passed; crossings, sdc, exceptions, electrical, routing, lvs, mutants failed"
R004,ed989d4 (layout 773d64b),GDS and whole sign-off,+0.757,0.000,+0.038,0,DRC pass,646220,"sign-off run 2: 24 checks pass incl. DRC, gatesim, mutants; crossings, grid, electrical, routing, lvs, record failed"
R005,b211d5d (layout 50b8993),GDS and whole sign-off,+0.616,0.000,+0.056,0,DRC pass,649160,"sign-off run 3: 28 checks pass incl. DRC and LVS; crossings failed on the SPI slave's direct reset, listed since"
R006,f450d52 (layout 50b8993),GDS and whole sign-off,+0.616,0.000,+0.056,0,DRC pass,649158,"sign-off run 4: SIGNOFF PASS, 29 checks; IR drop 0.48%"
R007,f450d52 (layout 50b8993),extra DRC rules on the R006 GDS,,,,,"Pad.kR 8672, Pad.gR 1133",,"39 min; TopVia2 arrays under the 12 core supply bond pads, removed in f47b9f9"
R008,working tree before b09dde5..f47b9f9,layouts 5 to 10 with timing and own clock-slew checks,+0.682,0.000,+0.058,0,,652431,"42 clock nets without parasitics (bare divider); via resistance a tenth of the kit's; clock-path slew 0.488 to 0.317 ns"
R009,c7f92bc RTL and f47b9f9 flow (layout 10),GDS and whole sign-off; extra DRC rules,+0.682,0.000,+0.058,0,DRC pass with extra rules,652431,"28 checks pass; mutants 25 of 30 and record failed, mutants answered in 19e45a1"
R010,19e45a1 (fresh clone),make signoff --record in one piece,+0.682,0.000,+0.058,0,DRC pass,652431,"SIGNOFF PASS, 28 checks; own checks and final-netlist simulations pass; 58 min"
R011,19e45a1 (clone of R010),release run on the R010 layout,+0.682,0.000,+0.058,0,DRC pass,652431,"--release: SIGNOFF PASS, 29 checks, record within bounds; 29 min"
R012,61ce1d5 (RTL of 754c11c),make signoff in the main checkout,+0.930,0.000,+0.062,0,DRC pass,651613,"power 43.21 mW (goal 48), idle 2.431 mW; SIGNOFF FAIL on mutants (23 of 30) and record (moved figures); fast-corner SDF BIST sim missed; 68 min"
R013,06ea8d2 (fresh clone; locked limits beside it),make signoff --record in one piece,+0.930,0.000,+0.062,0,DRC pass,651613,"SIGNOFF OPEN, 28 passed, mutants open (23 of 30); 43.21 mW, idle 2.431 mW; own checks pass; BIST fast-corner SDF sim missed; DEF identical to R012; make handoff built every view; 105 min beside the release run"
R014,c8ed1ad (clone of R013; layout of R013),release run on the R013 layout,+0.930,0.000,+0.062,0,DRC pass,651613,"--release: SIGNOFF FAIL, 29 passed, mutants 23 of 30 (bar 26); record within bounds; make handoff built every view; 42 min"
R015,a00ff7f (clone of R013; layout of R013),memory BIST with SDF,+0.930,0.000,+0.062,0,DRC pass,651613,"BIST read arcs repeated from A_CLK in the simulation SDF: fast and slow pass, short-period self-test fails as it must"
R016,d40d3ae (layout of R013),extra DRC rules,+0.930,0.000,+0.062,0,DRC pass,651613,"make drc-extra: 863 rules and density pass, 0 markers outside the kit's pad cells; 41 min"
R017,4fdf972 (fresh clone; locked limits beside it),make signoff --record in one piece,+0.930,0.000,+0.062,0,DRC pass,651613,"SIGNOFF OPEN, 28 passed, mutants open (25 of 30, control 14 of 20); DEF identical to R013, GDS differs only in time stamps; own checks and final-netlist simulations pass; 64 min"
R018,4fdf972 (clone of R017; layout of R017),release run on the R017 layout,+0.930,0.000,+0.062,0,DRC pass,651613,"--release: SIGNOFF FAIL, 29 passed, mutants 25 of 30 (bar 26), control 14 of 20; record within bounds; make handoff built every view; 33 min"
R019,4948b5b (fresh clone; locked limits beside it),make signoff --record in one piece,+0.930,0.000,+0.062,0,DRC pass,651613,"SIGNOFF PASS, 29 passed, nothing pending; mutants 26 of 30 (bar 26), control 14 of 20; DEF identical to R013, GDS differs only in time stamps; own checks and final-netlist simulations pass; 85 min"
R020,4948b5b (clone of R019; layout of R019),release run on the R019 layout,+0.930,0.000,+0.062,0,DRC pass,651613,"--release: SIGNOFF PASS, 30 passed, mutants 26 of 30 (bar 26), control 14 of 20; record within bounds; make handoff built every view; 40 min"
R021,fd29b24 (fresh clone; locked limits beside it),make signoff --record in one piece (release 1.3 and release 1.4),+0.930,0.000,+0.062,0,DRC pass,651613,"release 1.3: DEF identical to R013 and R019, SIGNOFF PASS, 29 passed; release 1.4 (metal change, 14 nets): SIGNOFF PASS, 30 passed, nothing pending, frozen and goals met, 42.45 mW; own checks, final-netlist simulations, scan_out runs and mask comparison pass; 142 min"
R022,fd29b24 (clone of R021; release 1.4 layout of R021),release run on the R021 release 1.4 layout,+0.930,0.000,+0.062,0,DRC pass,651613,"--release on cinnabar_eco1: SIGNOFF PASS, 31 passed, record 20 of 20 within bounds, mutants 26 of 30, control 14 of 20; make handoff-eco built every view, pad map and BSDL as release 1.3; 40 min"
R023,f7b9c07 (main checkout; release 1.4 layout of R021),extra DRC rules on the release 1.4 GDS,+0.930,0.000,+0.062,0,DRC pass,651613,"make drc-extra-eco: 863 rules and density pass, 896 markers only inside the kit's pad cells as on release 1.3; 54 min beside R021"
R024,a5a9a64 then 1bc6a06 (fresh clone; locked limits beside it),make signoff --record: all three layouts; release 1.3 and release 1.5 signed off by hand after the make process was stopped,+0.589,0.000,+0.062,0,DRC fail (M2Fil.h),663033,"release 1.3: DEFs of 1.3 and 1.4 identical to R021, SIGNOFF PASS 29; release 1.5: SIGNOFF FAIL on DRC alone (Metal2 density in two windows), 29 passed, frozen/equiv/rtl/bench/mutants 26 of 30/LVS pass, 42.59 mW; final-netlist simulations, scan_out run, mask comparison and graft proof pass"
R025,61f7611 (main checkout; release 1.5 layout of R024 with the refilled GDS),sign-off DRC and LVS of the refilled release 1.5 GDS,+0.589,0.000,+0.062,0,DRC fail (M2Fil.h),663033,"Metal2 density: one of R024's two 800 um windows still under 25%; LVS 26 of 26, antenna pass; 30 min"
R026,52aaaf1 and 01e4f0d (main checkout),release 1.5 layout with clock buffers beside the new gates and denser halo fill; part of the sign-off and the own checks,+0.660,0.000,+0.062,0,DRC pass,663098,"12 of 13 part-run checks pass (goals err only on the bench figure that the part run leaves out); DRC (Metal2 density) and LVS 26 of 26 pass; own clock slew 0.296 ns at most in every mode and corner; 768 cells added, 1,932 nets routed or rewired, 1,299 with changed wires; 37 min, 11.0 GB peak"
R027,52aaaf1 (fresh clone; locked limits beside it),make signoff --record: releases 1.3 and 1.4 and 1.5 built and signed off in one piece,+0.660,0.000,+0.062,0,DRC pass,663098,"DEFs of 1.3 and 1.4 identical to R021; SIGNOFF PASS cinnabar 29, cinnabar_eco1 30, cinnabar_eco2 30; release 1.5 own checks (clock slew 0.296 ns at most), simulations, scan_out run, mask comparison and graft proof pass; 4 h 19 min"
R028,3e0a231 (main checkout; release 1.5 DEF of R027 with the mended fill of a881806),release run of release 1.5 and its hand-off views,+0.660,0.000,+0.062,0,DRC pass,663098,"SIGNOFF PASS cinnabar_eco2 31, record 20 of 20; extra DRC rules pass (863 rules and density); make handoff-eco2 built every view; GDS identical to the one rebuilt in R027's clone at 360253f; 57 min"
R029,5430f60 to 060e61a (main checkout),130 MHz grade: first synthesis and seven trial layouts to GDS; part sign-offs of two,+0.392,0.000,+0.060,0,DRC pass,644700,"first synthesis 27,399 cells (release 1.5's RTL, 7.692 ns); routed slack +0.111 (a) to +0.320 (e), -0.196 on the replica read in layout d until each SRAM clocked ahead of its read register; layout a part sign-off: 19 pass, equiv/rtl/crossings fail on the RTL's scan_out gate; final RTL mutants 26 of 30 and 14 of 20"
R030,060e61a (fresh clone; locked limits beside it),make signoff --record: the 130 MHz grade built and signed off in one piece,+0.602,0.000,+0.061,0,DRC pass,633574,"SIGNOFF PASS cinnabar_g130 29; 42.81 mW; IR 0.299%; own checks at 7.692 ns pass (clock slew 0.314 ns, idle 2.446 mW, 9.8%); final-netlist BIST and boundary-register simulations with and without SDF pass; extra DRC rules pass (863 rules and density); 2 h 34 min"
R031,060e61a (R030's clone),release run of the 130 MHz grade and its hand-off views,+0.602,0.000,+0.061,0,DRC pass,633574,"SIGNOFF PASS cinnabar_g130 30, record 20 of 20 (62 min); make handoff-g130 wrote every view (BSDL = release 1.5's) and stopped on its pad map comparison: same 74 pads in the same order, coordinates up to 7 um apart with the die 2,385 um against 2,378 um (open); CI passed on 338c8ba in 27 min 42 s beside this run and on d3553a3 in 14 min 21 s"
R032,bc637e6 (fresh clone),releases 1.3 to 1.5 rebuilt,+0.660,0.000,+0.062,0,.,663098,"DEFs 51fe0aa3 (1.3) 72e6c59a (1.4) a90d0ca1 (1.5) equal R027's; 1.5 GDS identical by KLayout to R028's; release configurations read every mode at 8.474 ns (sdc 41, clocks 53, corners 18); 31 min"
R033,e044e89 (scratch clone; floorplan change not committed),trial: the 130 MHz grade at release 1.5's 2,378 um die,+0.367,0.000,+0.058,0,.,.,"flow figures only, no sign-off: placed -0.57, after the tree +0.396, routed +0.367 ns at slow; utilization 52.3%"
R034,4fa9ca2 to 4a96ead (main checkout),release 2.1: the grade's floorplan from release 1.5's die; layout judged by path group at placement and global route; sign-off timing only,+0.667,0.000,+0.063,0,.,.,"die 2,378 um (input), core 1667.52 x 1666.98 um, utilization 52.3%; placed +0.22 (2.0: -0.51), global route +0.356, routed +0.276 by the flow's figures; signoff --only timing +0.667 ns (R030 +0.602); pad map of the placed layout equals release 1.5's, selftest with a pad moved by 1 um fails; CI dry run on 4a96ead passed in 15 min 16 s beside R035"
R035,4a96ead (fresh clone; locked limits beside it),make signoff --record of release 2.1: SIGNOFF PASS but the own clock-slew check failed,+0.667,0.000,+0.063,0,DRC pass,632075,"SIGNOFF PASS cinnabar_g130 29; 41.99 mW; pad map equal to release 1.5's; own clock-path transition 0.441 ns at slow on the BIST clock's root net (2.4 mm, sg13g2_buf_16) against 0.35 ns, so make ended with status 2; extra DRC rules pass; 1 h 47 min"
R036,3e50cb0 (fresh clone; locked limits beside it),make signoff --record: release 2.1 built and signed off in one piece,+0.475,0.000,+0.063,0,DRC pass,633443,"SIGNOFF PASS cinnabar_g130 29; 42.00 mW; IR 0.321%; own checks at 7.692 ns pass (clock slew 0.3496 ns, idle 2.161 mW, 9.0%; pad map equal to release 1.5's); final-netlist BIST and boundary-register simulations pass; DEF ce6c9bda"
R037,3e50cb0 (R036's clone),release run of release 2.1 and its hand-off views,+0.475,0.000,+0.063,0,DRC pass,633443,"SIGNOFF PASS cinnabar_g130 30, record 20 of 20 (43 min, beside R036's extra DRC rules); make handoff-g130 wrote every view and passed its pad map comparison: equal to release 1.5's in names, order and coordinates; BSDL = release 1.5's"
R038,43fc3f2 (fresh clone; locked limits beside it),make signoff-r15 --record of releases 1.3 to 1.5 at release 2.1's commit; stopped in release 1.4's sign-off,+0.930,0.000,+0.062,0,DRC pass,651610,"release 1.3 SIGNOFF PASS 29 with its own checks and final-netlist simulations passing; DEFs 51fe0aa3/72e6c59a/a90d0ca1 equal R027's; releases 1.4 and 1.5 not judged (the run could not end in the session); CI dry run on a00604d passed in 9 min 16 s"
R039,4bb86b5 (first form and final form of the mends; separate checkout of the RTL),release 2.2: RTL mends of four faults at the pins; pin-rules bench; review of the first form; layout trial to GDS,+0.048,0.000,+0.043,0,.,.,"flow's figures, routed after the ECO stage (first form +0.399); pin-rules bench 11 runs pass on the final form, the four faults' runs fail on release 2.1; review: mbist_withdrawn and ended_pings_saturation fail on the first form; locked bench 16 runs pass; coverage 99.3%/98.7%, mutants 26 of 30 and 14 of 20 (release's draw); own clock slew 0.278 ns; DEF 13eefafc"
R040,b0e5cf2 (fresh clone; locked limits beside it),make signoff --record of release 2.2: SIGNOFF PASS; two final-netlist steps failed,+0.434,0.000,+0.052,0,DRC pass,636450,"SIGNOFF PASS cinnabar_g130 29; 42.68 mW; IR 0.410%/0.331%; own checks pass; boundary-register run with slow SDF failed on a setup violation 10 ps short at the clk pad's own cell while the core clock ran; BIST timing self-test at 6.8 ns met no setup violation; CI dry run on 7f168c5 beside it passed in 27 min"
R041,0ef6ed8 (fresh clone; locked limits beside it; layout of b0e5cf2),make signoff --record: release 2.2 built and signed off in one piece,+0.434,0.000,+0.052,0,DRC pass,636450,"SIGNOFF PASS cinnabar_g130 29; 42.68 mW; IR 0.410%/0.331%; own checks at 7.692 ns pass (clock slew 0.278 ns, idle 2.323 mW, 9.4%; pad map equal to release 1.5's); final-netlist BIST and boundary-register simulations pass; DEF 13eefafc (R040's); extra DRC rules pass (863 and density); exit 0 in 2 h 39 min"
R042,0ef6ed8 (R041's clone),release run of release 2.2 and its hand-off views,+0.434,0.000,+0.052,0,DRC pass,636450,"SIGNOFF PASS cinnabar_g130 30, record 20 of 20 (55 min, beside R041's own checks and extra DRC rules); make handoff-g130 wrote every view, pad map equal to release 1.5's"
R043,257a151 to 76b4437 (working tree; build folder under /var/cache),release 1.6: the mends in rtl/ for both grades; pin-rules bench at 8.474 ns; first layouts of the 118 MHz grade; trial sign-off,+1.110,0.000,+0.060,0,DRC pass,642762,"pin-rules 11 runs pass at 8.474 ns, release 1.5's RTL fails its four faults (1.3 and 1.4 alike, by hand); release 2.2 rebuilt to the same netlist and DEF 13eefafc; trial sign-off 28 pass, failed antenna (one net, Metal5 ratio 458 of 200; two diodes by the ECO stage since 56b54da) and record (release 1.3's figures); scan_out run stopped on the bench path (mended in 76b4437)"
R044,76b4437 (fresh clone; locked limits beside it),make signoff-g118 --record: release 1.6 built and signed off in one piece,+1.110,0.000,+0.060,0,DRC pass,642762,"SIGNOFF PASS cinnabar 29; 42.08 mW; IR 0.435%/0.290%; own checks at 8.474 ns pass (clock slew 0.329 ns, idle 2.477 mW, 10.1%; pad map equal to release 1.5's); final-netlist BIST, boundary-register and scan_out runs pass; extra DRC rules pass (863 and density); DEF 5f4df016; exit 0 in 2 h 38 min"
R045,8c8d06a (R044's clone),release run of release 1.6 and its hand-off views; CI dry runs,+1.110,0.000,+0.060,0,DRC pass,642762,"SIGNOFF PASS cinnabar 30, record 20 of 20 (1 h 12 min); make handoff-g118 wrote every view, pad map equal to release 1.5's; CI dry runs on ebc8d58 exit 0 in 31 min 48 s and 31 min 49 s (project interpreter; distribution interpreter with its packages)"
R046,9aa4c82 to 8f4eb08 (working tree; build folder under /var/cache),TopVia2 faults in the VDD pads: both grades rebuilt at 9aa4c82; the power-grid mend; the pad-ring check,+0.434,0.000,+0.052,0,TV2.a 2184 and TV2.b 3500 at 9aa4c82; 0 after,636450,"DEFs at 9aa4c82 = runs R041 and R044's (13eefafc, 5f4df016); six TopVia2 arrays of 33 by 7 cuts over the VDD pads' own cuts; with the mend only SPECIALNETS differ (c27e1c9d, e23f0ff4); pad-ring check fails on both grades' GDS of 9aa4c82 and passes after; one run stopped by a KLayout crash (signal 11) in the extra rules and failed as it should; self-test passes"
R047,8f4eb08 (fresh clone; locked limits beside it),make signoff --release: release 2.2 without the arrays built and signed off in one piece,+0.434,0.000,+0.052,0,DRC pass,636450,"SIGNOFF PASS cinnabar_g130 30, record 20 of 20; 42.68 mW; IR 0.406%/0.331%; own checks at 7.692 ns pass, pad-ring check among them; final-netlist runs pass; extra DRC rules pass (863 and density); DEF c27e1c9d; exit 0 in 1 h 32 min; CI dry run exit 0 in 21 min 41 s"
R048,8f4eb08 (fresh clone; locked limits beside it),make signoff-g118 --release: release 1.6 without the arrays built and signed off in one piece,+1.110,0.000,+0.060,0,DRC pass,642762,"SIGNOFF PASS cinnabar 30, record 20 of 20; 42.08 mW; IR 0.429%/0.290%; own checks at 8.474 ns pass, pad-ring check among them; final-netlist runs pass; extra DRC rules pass (863 and density); DEF e23f0ff4; exit 0 in 1 h 33 min"
