run,level,netlist,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
r01,codec_slice,stand-in,6_detail_place (check failed),,,,,,,hard keep-outs over endcaps: DPL-0033
r02,codec_slice,stand-in,6_detail_place,-405.8,-332383.5,-9.8,0,,8256,worst at scan_out; functional worst -100.5
r03,codec_slice,stand-in,6_detail_place,-65.1,-116415.3,-10.6,0,,8233,scan ports out of the functional budgets (experiment)
r04,codec_slice,stand-in,7_clock_tree,-407.1,-348012.4,10.4,,,8390,latency 115 to 236 ps at the slow corner
r05,depth_codec,synthesized top RTL,1_floorplan (failed),,,,,,,MPL-0005: mirrored slice pins off the M6 tracks
r06,depth_codec,synthesized top RTL,6_detail_place,-235.7,-21283.7,-19.4,4,,137438,worst at scan_out; functional worst -79.2 at slice scan_en
r07,codec_slice,stand-in,6_detail_place,-405.8,-332381.6,-9.8,0,,8256,grid with M5 at 2.7 um and M7 at 5.4 um: static drop 0.28 % VDD and 0.42 % VSS (was 0.56 % and 0.63 %)
r08,depth_codec,synthesized top RTL,6_detail_place,-230.6,-21914.7,-16.3,1,,137413,on the r07 slice abstract
r09,codec_slice,stand-in,7_clock_tree,-401.0,-285826.1,7.7,,,8499,utilization 54 %; latency 113 to 236 ps at the slow corner with derates
r10,depth_codec,synthesized top RTL,6_detail_place,-191.4,-20421.4,-16.4,13,,137385,slice abstract with hard keep-outs and the r07 grid; functional worst at slice scan_en
r11,codec_slice,synthesized slice RTL,6_detail_place,-404.4,-435688.6,-9.6,0,,11996,scan ports in the functional budgets; functional worst -102.9 (430 ends); scan_en -90.6 (10055 ends)
r12,codec_slice,synthesized slice RTL,6_detail_place,20.0,0.0,-9.5,0,,11934,scan ports keep the whole period at the functional clock; scan inputs +203.5; outputs +243.1
r13,codec_slice,synthesized slice RTL,7_clock_tree,-8.7,-8.7,9.9,0,,12236,SLVT x6f to x24 tree with SRAM clocks on leaves: CTS latency 199.1 to 217.5 ps (224.2 to 242.2 with x4 to x12); 200.4 ps mean at SS
r14,codec_slice,synthesized slice RTL,9_detail_route,0.2,0.0,11.1,0,0,12403,repair on extracted wires; global route -12.2 and +5.8 hold; insertion 199.6 ps mean at SS (189.7 to 227.2); 4365 hold buffers (4.0 % of cell area)
r15,depth_codec,synthesized top RTL,6_detail_place,-738.9,-96158.6,-15.0,0,,197479,on slice views at global route; functional worst +40.2; scan_en -738.9; scan_out -204.2; slew misses after setup repair
r16,depth_codec,synthesized top RTL,6_detail_place,-599.3,-90537.6,-15.3,0,,197534,on routed slice views; second repair_design; functional worst +53.2; scan inputs -599.3; scan outputs -137.9; 3 slew misses under 7 ps
r17,depth_codec,synthesized top RTL,7_clock_tree,-609.6,-373626.8,5.2,0,,197857,SLVT x6f to x24 tree with a BUFx16f root: slice pins 263 to 273 ps at SS; unit insertion 452.5 to 500.0 ps (skew 47.5) at SS and 316.9 to 351.1 (34.2) at FF; the LVT tree put the slices' registers at up to 612 ps; functional worst -50.7
r18,depth_codec,synthesized top RTL,9_detail_route,-458.3,-29606.3,12.8,0,0,199003,hold repaired at global route too: 12406 hold buffers (1046 um2; 13.9 % of cell area); functional worst +18.5
r19,depth_codec,synthesized top RTL,9_detail_route,-454.1,-29710.7,11.2,0,0,198533,no hold repair at global route: 7061 hold buffers (575 um2; 8.1 %); functional worst +23.3; unit insertion 417.9 to 465.6 ps at SS (skew 47.8) and 289.5 to 321.6 at FF (32.1); scan inputs -454.1; scan outputs -237.1
r20,codec_slice,synthesized slice RTL,gds,0.2,0.0,11.1,0,0,12403,r14 layout streamed with the kit's cells and its pins drawn as metal; sign-off lvs and routing and drc pass (drc on 50 of 247 windows)
r20,depth_codec,synthesized top RTL,gds,-454.1,-29710.7,11.2,0,0,198533,r19 layout streamed with the slice's GDS in its eight places; sign-off lvs and routing pass; drc not run
s01,codec_slice,synthesized slice RTL,synthesis,30,,,,,10734,"8 lanes: 49840 cells and 10148 registers; 4 lanes estimated only (about 3000 cells fewer), not built"
so1,codec_slice,routed slice of r14,sign-off,-2681.6,,9.6,0,0,8815,whole run FAIL: func setup +7.6 ps; shift scan outputs -2.68 ns (constraint since fixed: slack 72 of 72); clock slew 62.4 ps; 21 unbuffered inputs; gatesim on RTL assertions; drop 0.31 %
so2,depth_codec,routed top of r19,sign-off without function and DRC,-193.5,-19860,,0,,,functional paths met; 136 scan outputs miss the 40 % port limit; drop 13.9 % VDD and 7.4 % VSS; 1085 unbuffered ports; reset crossing through the test-mode bypass
r21,codec_slice,synthesized slice RTL,gds,2.2,0.0,11.2,0,0,12401,port buffers; each SRAM on a clock buffer of its own; M7 supply straps every 1.35 um; sign-off run r21a: setup +8.4 ps; clock slew 33.4 ps; function checks did not build (bench list)
r22,depth_codec,synthesized top RTL with the kit-cell reset bypass,gds,-429.8,-33889.2,12.5,0,0,198680,M8 and M9 straps of 2 um every 6 and 6.25 um; port buffers; functional worst +25.8; hold buffers 4.8 %; SLVT 18.8 %; drop 0.53 % VDD and 0.56 % VSS at sign-off
so3,codec_slice,routed slice of r21,sign-off,8.4,0.0,9.9,0,0,8813,whole run SIGNOFF PASS (27 passed) and recorded; clock slew 33.4 ps; drop 0.24 %; 47.4 mW
so4,depth_codec,routed top of r22,sign-off,-264.7,-25930,11.5,0,0,7211,whole run SIGNOFF OPEN (28 passed) and recorded; register paths +2.3 ps; scan outputs miss the 40 % port limit (pending); drop 0.68 % VDD and 0.71 % VSS; DRC pass on 513 windows; 403 mW
r23,depth_codec,synthesized top RTL; scan ports without an at-speed budget,gds,-12.4,-12.4,12.4,0,0,198475,router's worst is scan_en into the slices (held by case analysis at speed); core_clk registers +32.5; hold buffers 4.6 %; SLVT 13.0 %
so5,codec_slice,routed slice of r21,sign-off,8.4,0.0,9.9,0,0,8813,whole run SIGNOFF PASS (29 passed) and recorded; committed views equal the rebuilt ones; die 23923 um2
so6,depth_codec,routed top of r23,sign-off (stopped),,,,,,7006,sdc failed on the scan ports' outside delay of exactly 0; slack 96 of 96; stopped before DRC ended; nothing recorded
so7,depth_codec,routed top of r23,sign-off,23.4,0.0,12.0,0,0,7006,whole run SIGNOFF PASS (29 passed) and recorded; scan ports at 1 ps; drop 0.68 % VDD and 0.71 % VSS; DRC pass on 513 windows; 399.8 mW
rel1,both levels,release commit 6ea3f57 in a clean checkout with an empty build,sign-off and own checks,23.4,0.0,12.0,0,0,7006,make signoff exit 0 in 104 minutes; both SIGNOFF PASS; layouts and netlists byte for byte equal to so5 and so7; every main figure equal
t01a,codec_slice,eight-lane slice RTL of c9df738 (netlist equal to the release's),6_detail_place,19.0,0.0,2.5,,,12006,lane trial at 8 lanes: 49840 cells; the stage figures of r21
t01b,codec_slice,four-lane slice RTL of c9df738,6_detail_place,23.8,0.0,2.1,,,11498,lane trial at 4 lanes: 44428 cells; die 123.552 x 184.680 um; row recurrence +89.2 ps; floorplan check pass
r24,codec_slice,four-lane slice RTL,10_eco,11.6,0.0,11.1,0,0,11847,four lanes on a die of 123.552 x 184.680 um; delay buffer ahead of the head clock gate; post-route ECO 1 round: 924 hold buffers and 134 resized; router's extraction
r25,depth_codec,top RTL with CONFIG on the r24 slice views,10_eco,8.6,0.0,12.2,0,0,189733,die 551.448 x 435.780 um; scan_en two periods in the flow; ECO 1 round: 1464 added and 809 resized; core_clk +43.7; sign-off slack alone +50.5 / +12.1
c01,both levels,r24 and r25,timing comparison,,,,,,,flow kinder than sign-off by up to 51.4 ps on the top (router's extraction); +0.5 ps on sign-off's parasitics; routed stages now use OpenROAD's extraction
so8,codec_slice,routed slice of r24,sign-off,11.8,0.0,10.7,0,0,8261.5,whole run: 29 passed and record failed (figures of release 1.0); 45.4 mW
r26,codec_slice,four-lane slice RTL,10_eco,11.3,0.0,11.2,0,0,11847,r24 with the sign-off extraction in the ECO; stages 1 to 9 byte for byte those of r24; ECO 1 round: 933 hold buffers and 116 resized
r27,depth_codec,top RTL with CONFIG on the r26 slice views,10_eco,7.5,0.0,10.1,0,0,190039,sign-off extraction; ECO 1 round: 3577 hold buffers and 363 resized; core_clk +29.9; flat timing -13.2 ps on slice 7's scan outputs
r28,depth_codec,top RTL with CONFIG on the r26 slice views,10_eco,26.2,0.0,10.1,0,0,190039,r27 with the ECO's setup aim at 25 ps: 2 more buffers and 7 more resized; flat timing passes (scan outputs +11.4)
so9,codec_slice,routed slice of r26,sign-off,11.4,0.0,11.2,0,0,8261.5,whole run SIGNOFF PASS (29 passed) and recorded; 45.4 mW; die 22818 um2
so10,depth_codec,routed top of r28,sign-off,32.1,0.0,10.1,0,0,7413.4,whole run SIGNOFF PASS (29 passed) and recorded; 384.4 mW; drop 0.65 % VDD and 0.66 % VSS; die 240310 um2; control mutants 17 of 20 (new survivor in the tile packer)
rel11,both levels,commit 01ea3c3 then 3b84ce8 in a clean clone with an empty build,sign-off and own checks,32.1,0.0,10.1,0,0,7413.4,make signoff exit 0 in 153 minutes at SIGNOFF_FULL_JOBS=8; both SIGNOFF PASS (30 each); netlists and routed DEFs byte for byte equal to so9 and so10; every main figure equal
r29,depth_codec,top RTL on the r26 slice views,10_eco,59.7,0.0,12.7,0,0,7217.8,designed clock distribution trials with the figures of the kept one that r30 repeats: slice pins 36 ps apart in r28 from the builder's clustering; trials from 258.8-338.5 ps at global route to 1.1 ps routed
r30,depth_codec,top RTL on the r26 slice views,10_eco,59.7,0.0,12.7,0,0,7217.8,designed clock distribution; slice pins 275.2-276.3 ps SS; unit skew 31.7/31.0 ps flat; ECO 1 round: 5136 cells (5242 hold buffers in all) and 319 resized; ECO setup aim 5 ps
so11,depth_codec,routed top of r30,sign-off,60.4,0.0,12.7,0,0,7217.8,whole run with --record: 28 passed and levels FAIL: the slice's GDS had been streamed again and no slice run had judged it; power 19.4 mW without the slices
so12,depth_codec,routed top of r30 with the slice GDS of so9,sign-off,60.4,0.0,12.7,0,0,7217.8,so11 repeated on the slice GDS that so9 judged: whole run SIGNOFF PASS (29 passed) and recorded; 382.3 mW; drop 0.65 % VDD and 0.66 % VSS; control mutants 17 of 20
c02,depth_codec,routed top of r30 against so11,compare-timing,48.6,0.0,12.7,0,0,7217.8,flow's own constraints against func: kindest +0.9 ps at SS and +0.3 ps at FF; on r28 the outputs' hold had read up to 26 ps short of sign-off
rel12,both levels,commit c7f2f77 then 0797b3e in a clean clone with an empty build,sign-off,,,,,,,stopped in the top's DRC after 123 minutes; netlists and routed DEFs byte for byte; slice SIGNOFF PASS (30)
rel12b,both levels,commit 1aff467 in a clean clone with an empty build,sign-off,60.4,0.0,12.7,0,0,7217.8,make signoff whole in 95 minutes at 14 jobs: slice and top SIGNOFF PASS (30 each; record passed); netlists and DEFs byte for byte and GDS equal in content; own checks pass; every README figure matched
e12,depth_codec,synthesized top of f17587d with the scan ports at 0 ps outside in func capture and bist,early sign-off,,,,,,,sdc 33 of 39: the six scan-port budget items fail as written (max above 0) on sign-off 1.6d; the modes keep 1 ps
r31,codec_slice,four-lane slice RTL of release 1.2 with the spare stage and kept port buffers,10_eco,12.8,0.0,10.2,0,0,8343.1,58 spare groups (754 cells; 78.6 um2; 0.94% of cell area); netlist and pins byte for byte those of r26; ECO 1 round: 954 cells and 88 resized; two streams byte for byte equal
r32,depth_codec,top RTL with the metal revision on the r31 slice views,10_eco,40.8,0.0,12.8,0,0,7228.9,91 spare groups; AXI4-Lite pins in one region: unread pins at its ends; the AXI4-Lite gate among its registers put them 11 ps early: unit skew 46.8/48.3 ps flat
r33,depth_codec,top RTL with the metal revision on the r31 slice views,10_eco,50.2,0.0,12.6,0,0,7173.6,AXI4-Lite pins as one group and two more delay cells on its gate; the gate back at the west edge put its registers 40 ps late: unit skew 54.2 ps flat at SS
r34,depth_codec,top RTL with the metal revision on the r31 slice views,10_eco,70.8,0.0,12.6,0,0,7322.3,pin group with release 1.2's gate chain; 91 spare groups (1166 cells; 1.62%); unit skew 38.6/35.2 ps flat (aim 35): the H-tree's east half 4 to 6 ps later; hold buffers 4936 (5.6%)
so13,codec_slice,routed slice of r31,sign-off,12.1,0.0,10.1,0,0,8343.1,whole run SIGNOFF PASS (29 passed) and recorded; 45.6 mW; utilization 53.8%; drop 0.24 % VDD
so14,depth_codec,routed top of r34,sign-off,70.8,0.0,12.1,0,0,7322.3,whole run SIGNOFF PASS (29 passed) and recorded; 384.2 mW; drop 0.66 % VDD and 0.67 % VSS; DRC on 493 of 2464 windows
m01,depth_codec,metal ECO of revision 0x01 on the routed top of r34,ECO route,,,,0,0,7322.3,first route: slew 364 ps on MODE_BASE's select (limit 320) and sign-off stopped; then 26 spare gates and a tie reconnected; 55 nets routed with 55674 held; 0 violations; held wires byte for byte; equivalent to the patched RTL
so15,depth_codec,ECO top of m01 on the routed top of r34,sign-off,70.7,0.0,12.1,0,0,7322.3,whole run of depth_codec_eco SIGNOFF PASS (30 passed) and recorded; frozen 10 of 10 and goals 7 of 7: no cell added removed moved or resized; 55 nets rerouted; 384.2 mW
r35,depth_codec,top RTL with the metal revision on the r31 slice views,10_eco,78.0,0.0,12.6,0,0,7197.8,H-tree with a driver for each span and the revision's tie pairs side by side; slice pins 270.5-272.2 ps SS; unit skew 34.2/31.4 ps flat; routed DEF byte for byte the trial's; hold buffers 5215 (6.0%)
so16,depth_codec,routed top of r35,sign-off,78.4,0.0,12.3,0,0,7197.8,whole run SIGNOFF PASS (29 passed) and recorded; 384.4 mW; drop 0.66 % VDD and 0.77 % VSS; DRC on 493 of 2464 windows in 4446 s
m02,depth_codec,metal ECO of revision 0x01 on the routed top of r35,ECO route,,,,0,0,7197.8,same 27 cells as m01; the first route took 18.4 um of M7 (frozen) and was stopped; routed on M2 to M6: 0 violations; held wires byte for byte; equivalent to the patched RTL
so17,depth_codec,ECO top of m02 on the routed top of r35,sign-off,77.8,0.0,12.3,0,0,7197.8,whole run of depth_codec_eco SIGNOFF PASS (30 passed) and recorded after a first try killed out of memory; frozen 10 of 10 and goals 7 of 7: no cell added removed moved or resized; 55 nets rerouted; 384.4 mW
r36,codec_slice,slice RTL with the read-hit mend,10_eco,5.0,0.0,9.0,0,0,8516.5,51 spare groups; pins moved with the netlist; the head gate's delay buffer put the response queue's 277 output registers 20 ps after any other: 41.7 ps inside the slice
r37,depth_codec,top RTL with the reset and counter mends on the r36 slice views,10_eco,65.7,0.0,11.9,0,0,7057.5,unit skew 44.4/30.2 ps flat (aim 35) from the slice; setup +32.7 ps flat
so18,codec_slice,routed slice of r36,sign-off (stopped),,,,,,8516.5,stopped after its macros and power groups once r36 was superseded; its bench did not build while the testbench was being extended
r38,codec_slice,slice RTL with the read-hit mend; no delay buffer ahead of the head gate,10_eco,7.9,0.0,10.3,0,0,8337.4,r36's placement with the tree and routing and ECO run again; registers 27.3 ps apart inside the slice; ECO added 991 cells
r39,depth_codec,top RTL with the reset and counter mends on the r38 slice views,10_eco,61.9,0.0,12.2,0,0,7282.0,slice pins 276.6-279.3 ps SS; unit skew 34.2/26.6 ps flat; setup +29.0 and hold +11.3 ps flat; hold buffers 4678 (5.3%)
so19,codec_slice,routed slice of r38,sign-off,5.2,0.0,10.1,0,0,8337.4,whole run SIGNOFF PASS (29 passed) and recorded; 45.4 mW; utilization 53.8%; drop 0.24 % VDD; skew inside the slice 28.6 ps
so20,depth_codec,routed top of r39,sign-off,61.7,0.0,12.2,0,0,7282.0,whole run SIGNOFF FAIL on structure alone (28 passed): the allowed unread inputs still named axil_wstrb; 383.2 mW; drop 0.65 % VDD and 0.66 % VSS; DRC on 493 of 2464 windows in 6925 s
so21,depth_codec,routed top of r39,sign-off (stopped),,,,,,7282.0,whole run with the stale allowed entry removed; 21 checks passed (structure among them) before it was stopped in DRC after 2466 s when the machine's runs were ended
so22,depth_codec,routed top of r39,sign-off,61.7,0.0,12.2,0,0,7282.0,whole run SIGNOFF PASS (29 passed) and recorded with the stale allowed entry removed; figures as so20; 125 minutes at eight jobs with DRC passed at 7519 s
e13,depth_codec,synthesized top of dcb62b9 with the scan ports at 0 ps outside in func capture and bist,early sign-off,,,,,,,"sdc 33 of 39 again: the six scan-port budget items fail as written (max above 0) on sign-off 1.6d, as in e12; the modes keep 1 ps"
rel14,both levels,commit dcb62b9 in a clean clone with an empty build,sign-off and own checks,61.7,0.0,12.2,0,0,7282.0,"make signoff whole in 79 minutes at 14 jobs: slice and top SIGNOFF PASS (30 each; rebuilt and record passed); regenerated views, bump sources, tables and pictures equal to the committed ones; own checks pass; every README figure equal"
r40,codec_slice,netlist of 712f549 (mended slice; clock-gate lead 110 ps in synthesis and placement),layout,0.5,0.0,11.1,0,0,8370.5,"flow figures: setup +0.5 ps at the head clock gate's enable, hold +11.1 ps; 22 hold buffers trimmed by the ECO; signed off in so24"
r41,depth_codec,top on r40's views,layout,36.6,0.0,11.9,0,0,7313.1,"flow figures: setup +36.6 ps, hold +11.9 ps; sign-off slack alone passed (+44.6 ps) but flat timing of the scan outputs read -9.7 ps at scan_out[71] (the flow +25.6 ps)"
r42,depth_codec,top on r40's views; scan outputs counted from the top's mean arrival with the early derate,layout,3.0,0.0,12.5,0,0,7297.6,"flat timing of the scan outputs -1.1 ps at scan_out[23]; superseded by r43"
r43,depth_codec,top on r40's views; scan outputs 15 ps sooner still (0f694e1),layout,-1.3,-1.3,12.3,0,0,7335.6,"flow -1.3 ps only at scan_out[71] against its own 15 ps lead; flat timing +10.3 ps there; signed off in so26"
so23,codec_slice,routed slice of r40,sign-off,0.4,0.0,11.1,0,0,8370.5,"whole run SIGNOFF FAIL only in gatesim: nothing failed under the pending row of the new cases' gate-level runs, so the pending list was removed"
so24,codec_slice,routed slice of r40,sign-off,0.4,0.0,11.1,0,0,8370.5,"whole run SIGNOFF PASS (29 passed) and recorded; hit latency 10 cycles; 18 minutes at ten jobs"
so25,depth_codec,routed top of r42,sign-off,,,,,,7297.6,"whole run stopped after LVS, every check until then passed, since flat timing failed the scan outputs"
so26,depth_codec,routed top of r43,sign-off,41.8,0.0,12.3,0,0,7335.6,"whole run SIGNOFF PASS (29 passed) and recorded; 57 minutes at ten jobs, 3047 s of them in DRC"
rel15,both levels,commit 2db3722 in a clean clone with an empty build,sign-off and own checks,41.8,0.0,12.3,0,0,7335.6,"make signoff whole in 86 minutes at 14 jobs: slice and top SIGNOFF PASS (29 each; record passed); routed DEFs of both levels equal byte for byte to r40 and r43; views, bump sources and pictures equal to the committed ones; own checks pass"
