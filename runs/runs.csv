run,commit,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC count,standard cells um2,xbar WNS ns,reduce WNS ns,broadcast WNS ns,record
trial-placement-1,before 862c0f1,detailed placement,-8.110,-8177,-0.43,13.5% of tiles,not routed,1790000,3.77,-2.87,,trial-placement-1.rst
synthesis-comparison,1608321 and 8c8ba22,synthesis,,,,,,1350000 (recipe C gated),,,,synthesis.rst
trial-placement-2,349f967,detailed placement,-10.517,-14104,not run,,not routed,1350000,3.551,-4.195,,trial-placement-3.rst
trial-placement-3,f0c370b,detailed placement,-7.156,-9294,not run,12.35% of tiles,not routed,1440000,3.504,-4.109,,trial-placement-3.rst
trial-placement-4,75e0774,detailed placement,-9.816,-11013,not run,,not routed,1480000,3.424,-3.405,,trial-placement-4.rst
trial-placement-5,a2a1113 without the rotation change,detailed placement,-6.689,-6162,not run,,not routed,1486000,3.225,-3.707,,trial-placement-5.rst
trial-placement-6,lane counters of a2a1113 only,detailed placement,-6.534,-6121,not run,,not routed,1406000,3.870,-3.595,,trial-placement-5.rst
trial-placement-7,8fb704c,detailed placement,-5.917,,not run,,not routed,1412000,2.762,-3.801,,trial-placement-5.rst
trial-placement-8,8fb704c with da39d51,detailed placement,-3.985,-3846,not run,,not routed,1365000,3.380,-1.711,,trial-placement-5.rst
trial-placement-9,299409f,detailed placement,-3.658,-3315,not run,,not routed,1365000,3.643,not reported,,trial-placement-9.rst
trial-placement-11,5038070,detailed placement,-4.050,-3066,not run,,not routed,1370000,3.648,-2.552,,trial-placement-9.rst
first-layout,8fb704c with da39d51 and 3f63c1d,GDS and full sign-off,-4.079,-4655,-0.047,0,73 in the wells deck (2 deck parts unfinished),1365000,3.109 after the tree,-2.126 after the tree,,first-layout.rst
floorplan-fixes,4c3fcb6,clock tree (estimated),-3.424,-5439.0,0.029,,not routed,,2.322,-2.702,,floorplan-fixes.rst
trial-placement-12,38be225,detailed placement,-2.498 (func -1.000),-225.1 (func -111.0),not run,,not routed,,1.447,-0.134,,trial-placement-12.rst
trial-placement-13,3e3fb51,detailed placement,-2.873 (func -1.764),-859.7 (func -523.4),not run,,not routed,,3.110,0.100,,trial-placement-12.rst
second-layout,2522a49 with the flow of b5225ac,clock tree (global route stopped on 9 overflowed edges),-1.316 func after the tree (-0.973 placed),-302.7 func after the tree,0.048 after the tree,9 edges,not routed,1745756 at synthesis,2.918 after the tree,-0.570 after the tree,,second-layout.rst
views-first-layout,4c0a3bb on the first layout's final database,hand-off views and their checks (make do-views),,,,,,,,,,views-first-layout.rst
unit-placement-1,2522a49 with the flow of 3024aed and its fixes (GPL_TIMING_DRIVEN off),global route (0 overflowed edges; detailed routing stopped in its first iterations for the second attempt),-3.080 func after the tree (-9.039 placed),-4591.0 func after the tree (-12286.2 placed),0.042 after the tree (clock stage),0 edges,not routed,1762893 at synthesis,3.071 after the tree (3.290 placed),-1.351 after the tree (-1.133 placed),,closure.rst
unit-placement-2,2522a49 with the flow of 102aa62,clock tree; global route of 1c3a365 without overflow; detailed routing running,-0.978 func after the tree (-0.345 placed),-29.9 func after the tree (-2.6 placed),0.074 func after the tree at the slow corner (0.028 clock stage),19 edges at 102aa62; 0 at 1c3a365,not routed,1762893 at synthesis,1.836 after the tree (1.837 placed),0.335 after the tree (0.621 placed),,closure.rst
first-route-102aa62,2522a49 with the flow of 102aa62 (rebuilt at 29aba8a on eight threads),detailed route (0 violations at iteration 33; antenna repair rounds after it),-0.978 func after the tree (-0.345 placed),-29.9 func after the tree,0.074 func after the tree at the slow corner,0 edges,0 router violations before antenna repair,1762540 at synthesis,1.836 after the tree (1.837 placed),0.335 after the tree (0.621 placed),no such group,closure.rst
closure-rtl-form-2,81c9647 with the flow of 6557bae,clock tree,-0.743 func after the tree (-0.445 placed),,0.046 clock stage,not routed,not routed,1782491 at synthesis,1.707 after the tree (1.740 placed),0.319 after the tree (0.576 placed),0.960 after the tree (1.487 placed),closure.rst
frozen-73cd815,73cd815 with the flow of 73cd815 and the route stage of 8d6329a (ten threads),detailed route with 0 router violations and 0 antenna violations after four antenna rounds (18228 s); final stage 604 s; recorded sign-off in row signoff-73cd815,-0.010 func after the tree (-0.507 placed; -0.451 with global-route parasitics),-0.0 func after the tree (-4.5 placed; -46.1 global route),+0.068 slow and +0.049 fast after the tree (-0.208 slow and -0.217 fast with global-route parasitics),0 edges,0 router violations; 0 antenna violations,1791344 at synthesis,1.682 after the tree (1.967 placed; 2.244 global route),0.544 after the tree (0.367 placed; 0.359 global route),1.315 after the tree (1.586 placed; 1.037 global route),closure.rst
signoff-102aa62,2522a49 with the flow of 102aa62 (sign-off at 29aba8a),routed to GDS without the ECO stage; recorded sign-off,-2.417 func slow at sign-off,-398.8 func slow at sign-off,-0.058 func fast at sign-off,0 edges,0 markers (main rules); 1 antenna net,2687800 in the final layout (sign-off),0.755 at sign-off,-0.219 at sign-off,no such group,signoff-102aa62.txt
eco-102aa62,2522a49 with the flow of 102aa62 and flow/eco.tcl of 9eb2c37,ECO stage: repair done; detailed routing stopped at 2849433 violations after its first iteration,-0.115 func slow after the repair (estimated; -2.417 before),-3.0 after the repair (estimated),+0.050 after the repair (estimated; -0.088 before),no overflow in the incremental global route,2849433 router violations (stopped),,,,,closure.rst
signoff-73cd815,73cd815 with the flow of 1634d37 (route stage of 8d6329a; sign-off at 1634d37),routed to GDS without the ECO stage; recorded sign-off,-1.922 func slow at sign-off (recovery -0.614),-212.1 func slow at sign-off,-0.066 func fast at sign-off,0 edges,0 markers (main rules); 0 antenna nets,2679900 in the final layout (sign-off),-0.073 at sign-off,-0.031 at sign-off,0.319 at sign-off,signoff-73cd815.txt
route-e1169d2,73cd815 with the flow of e1169d2 (correlated parasitics; tree stage 404 s on eight threads; route stage 9433 s on twelve; sign-off at a58db72),routed to GDS without the ECO stage; recorded sign-off,-0.256 func slow at sign-off (-0.282 after the tree; +0.096 on the global routes after their repair; recovery +0.474),-1.361 func slow at sign-off,-0.136 func fast at sign-off (27 endpoints; +0.050 on the global routes),0 edges,0 markers (main rules); 0 antenna nets; 0 router violations,2699200 in the final layout (sign-off),0.368 at sign-off (0.599 after the tree),0.364 at sign-off (0.001 after the tree),0.322 at sign-off (0.201 after the tree),signoff-e1169d2.txt
eco-e1169d2,73cd815 with the flow of e1169d2 and flow/eco.tcl of 5d8992e (twelve threads),ECO stage: repair and detailed route to 0 violations in 6 iterations; stopped in the antenna step on DRT-0352 (no database written),+0.011 func slow on the ECO estimate after the repair (-0.256 extracted before),0.0 func slow on the ECO estimate,+0.050 on the ECO estimate (-0.158 extracted before with the flow constraints),congestion at the incremental global route (GRT-0115),0 router violations before the antenna step; 82 antenna nets within the margin,,,,,closure.rst
eco-e1169d2-2,73cd815 with the flow of e1169d2 and flow/eco.tcl of 6b9cc6d (twelve threads; 4789 s),ECO stage through three antenna rounds to 0 router violations; result not taken to the final stage,-3.673 func slow on the stage extraction after routing (-0.256 before),-17.3 func slow,-0.036 (flow constraints),congestion at the incremental global route (GRT-0115),0 router violations; 7 slew and 3 capacitance pins over the limit,,,,,closure.rst
eco-e1169d2-3,73cd815 with the flow of e1169d2 and flow/eco.tcl without repair_design (twelve threads; 4450 s),ECO stage through three antenna rounds to 0 router violations; result not taken to the final stage,-3.462 func slow on the stage extraction after routing (-0.256 before; +0.071 on its estimate),-8.2 func slow,+0.010 (flow constraints),congestion at the incremental global route (GRT-0115); 4016 nets routed again on an empty grid,0 router violations,,,,,closure.rst
eco-e1169d2-4,73cd815 with the flow of e1169d2 and flow/eco.tcl of 08237f4 (unchanged cells locked; twelve threads; 3050 s),ECO stage first round through two antenna rounds to 0 router violations; 294 nets routed again,-0.020 func slow on the stage extraction after routing (1 endpoint; -0.256 before; +0.071 on its estimate),-0.0 func slow,+0.013 (flow constraints),no congestion warning at the incremental global route,0 router violations,,,,0.321 on the stage extraction,closure.rst
eco2-e1169d2,73cd815 with the flow of e1169d2 and flow/eco_round.tcl (second ECO round on the first; twelve threads; 3029 s),ECO stage second round through three antenna rounds to 0 router violations; 26 nets routed again,-0.011 func slow on the stage extraction after routing (1 endpoint; -0.020 before; +0.072 on its estimate),-0.0 func slow,+0.033 (flow constraints),,0 router violations,,,,,closure.rst
signoff-eco-e1169d2,73cd815 with the flow of e1169d2 and both ECO rounds (final stage 655 s; sign-off at 801729c),routed to GDS after the ECO stage; recorded sign-off,-0.011 func slow at sign-off (1 endpoint; recovery +0.468),-0.011 func slow at sign-off,+0.049 func fast at sign-off,0 edges,0 markers (main rules); 0 antenna nets; 0 router violations,2702100 in the final layout (sign-off),0.346 at sign-off,0.360 at sign-off,0.322 at sign-off,signoff-eco-e1169d2.txt
eco3-e1169d2-trial,73cd815 with the flow of e1169d2 and flow/eco_round.tcl of 0d791cf (third round with the full move set and a setup margin of 0.12 ns; three threads; trial outside the stage),ECO stage third round through two antenna rounds to 0 router violations; result not taken further,-1.046 func slow on the stage extraction after routing (12 endpoints; -0.011 before; +0.160 on its estimate),-9.5 func slow,+0.033 (flow constraints),congestion at the incremental global route (GRT-0115); one new net routed over 1020 um (HPWL 140 um),0 router violations,,0.35,0.36,0.32 on the stage extraction,closure.rst
eco3-e1169d2-sizing,73cd815 with the flow of e1169d2 and the third round with sizing and pin swaps only to a margin of 0.12 ns (twelve threads; 1940 s),ECO stage third round through one antenna round to 0 router violations; final stage stopped,-4.523 func slow on the stage extraction after routing (12 endpoints; -0.011 before; +0.135 on its estimate),-43.2 func slow,+0.033 (flow constraints),congestion at the incremental global route (GRT-0115); two nets routed over 841 and 1404 um,0 router violations,,,,,closure.rst
eco3-e1169d2,73cd815 with the flow of e1169d2 and flow/eco_round3.tcl of 56260fa (third round: clock pin edit and hold repair only; twelve threads; 1777 s),ECO stage third round through one antenna round to 0 router violations; 6 nets routed again,-0.011 func slow on the stage extraction after routing (1 endpoint),-0.0 func slow,+0.033 (flow constraints),no congestion warning at the incremental global route,0 router violations,,,,,closure.rst
signoff-eco3-e1169d2,73cd815 with the flow of e1169d2 and three ECO rounds (final stage 585 s; sign-off at 647ef75),routed to GDS after the ECO stage; recorded sign-off SIGNOFF OPEN,-0.011 func slow at sign-off (1 endpoint; recovery +0.468),-0.011 func slow at sign-off,+0.049 func fast at sign-off,0 edges,0 markers (main rules); 0 antenna nets; 0 router violations,2702100 in the final layout (sign-off),0.346 at sign-off,0.360 at sign-off,0.322 at sign-off,signoff-eco3-e1169d2.txt
eco3-e1169d2-boxguides,73cd815 with the flow of e1169d2 and the third round with box guides (flow/eco_guides.tcl; scripts of a scratch copy; full move set; setup margin 0.12 ns; three threads; trial outside the stage),ECO stage third round through one antenna round to 0 router violations; result not taken further,-0.075 func slow on the stage extraction after routing (4 endpoints; -0.011 before; +0.160 on the repair's estimate),-0.2 func slow,+0.033 (flow constraints),congestion at the incremental global route (GRT-0115); the 9 nets with box guides routed at their HPWL (new buffer's output 147 um for 140),0 router violations,,0.35,0.36,0.32 on the stage extraction,closure.rst
eco3-e1169d2-boxguides-passes,73cd815 with the flow of e1169d2 and the third round with box guides and two passes of repair and legalisation each followed by a new estimate of the changed nets (scripts of a scratch copy; setup margin 0.12 ns; three threads; trial outside the stage),ECO stage third round through one antenna round to 0 router violations; result not taken further,-0.081 func slow on the stage extraction after routing (5 endpoints; -0.043 and -0.024 ns estimated again after the two passes),-0.2 func slow,+0.033 (flow constraints),congestion at the incremental global route (GRT-0115); 13 nets with box guides; new cells legalised 50.6 and 47.1 um away,0 router violations,,0.35,0.36,0.32 on the stage extraction,closure.rst
eco3skew-e1169d2,73cd815 with the flow of e1169d2 and flow/eco_round3.tcl of cac849d (third round: clock buffers on plate 2's map_data[10] and on lane 1's part_final_sum[168] and part_final_carry[169]; box guides; hold repair only; twelve threads; 1757 s),ECO stage third round through one antenna round to 0 router violations; 10 nets routed again (7 with box guides),+0.014 func slow on the stage extraction after routing (-0.011 before the round),0.0 func slow,+0.033 (flow constraints),no congestion warning at the incremental global route,0 router violations,,,,,closure.rst
signoff-eco3skew-e1169d2,73cd815 with the flow of e1169d2 and three ECO rounds with the later clock (final stage 570 s; sign-off at 0800ebf),routed to GDS after the ECO stage; recorded sign-off SIGNOFF OPEN (mutants only),+0.014 func slow at sign-off (recovery +0.468),0.0 func slow at sign-off,+0.049 func fast at sign-off,0 edges,0 markers (main rules); 0 antenna nets; 0 router violations,2702175 in the final layout (sign-off),0.346 at sign-off,0.360 at sign-off,0.322 at sign-off,signoff-eco3skew-e1169d2.txt
signoff-shiftcfg-e1169d2,73cd815 with the flow of e1169d2 and three ECO rounds with the later clock rebuilt from an empty build folder (route 10437 s; ECO rounds 3494 3883 2821 s; final 1023 s); shift mode without the configuration exception; sign-off at db05148,routed to GDS after the ECO stage; recorded sign-off SIGNOFF OPEN (mutants only),+0.014 func slow at sign-off; shift +15.123 slow,0.0 func slow at sign-off,+0.049 func and shift fast at sign-off,0 edges,0 markers (main rules); 0 antenna nets; 0 router violations,2702175 in the final layout (sign-off),0.346 at sign-off,0.360 at sign-off,0.322 at sign-off,shift-mode.rst
