run,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC,area um2,note
R001,f1f84d9,synthesis,,,,,,2405361,"30,037 cells with ENGINE_MULTIPLIERS = 2; 24,683 with 1 (synthesis estimate, ideal clocks)"
R002,f1f84d9,global placement,+0.37,0.00,-0.58,,,574804,"func at slow, ideal clocks, scan flops and gates in; utilization 51.9%; hold left to the tree"
R003,8d02bf7,GDS and sign-off (DRC stopped),+0.679,0.000,+0.040,0,router 0,653166,"sign-off run 1: slack, gatesim, power, ir passed; crossings, sdc, exceptions, electrical, routing, lvs, mutants failed"
R004,ed989d4 (layout 773d64b),GDS and whole sign-off,+0.757,0.000,+0.038,0,DRC pass,646220,"sign-off run 2: 24 checks pass incl. DRC, gatesim, mutants; crossings, grid, electrical, routing, lvs, record failed"
R005,b211d5d (layout 50b8993),GDS and whole sign-off,+0.616,0.000,+0.056,0,DRC pass,649160,"sign-off run 3: 28 checks pass incl. DRC and LVS; crossings failed on the SPI slave's direct reset, listed since"
R006,f450d52 (layout 50b8993),GDS and whole sign-off,+0.616,0.000,+0.056,0,DRC pass,649158,"sign-off run 4: SIGNOFF PASS, 29 checks; IR drop 0.48%"
