run,date,state,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
r01,2026-12-19,uncommitted RTL 22:39,synthesis,,,,,,5986.0,45831
r02,2026-12-19,floorplan scripts on a ports-and-macros netlist,floorplan (failed 4 times then passed),,,,,,,
r03,2026-12-19,constraints on the r01 netlist,early sign-off (failed once then passed),,,,,,,
r04,2026-12-19,uncommitted RTL 23:02 (build/flow/rtl-2302),detailed placement,-0.111,-10.764,-0.004,239 tiles (0.19%),,5999.7,42947
r05,2026-12-19,uncommitted RTL 23:02 (build/flow/rtl-2302),detailed placement,-0.111,-10.764,-0.004,239 tiles (0.19%),,5999.7,42947
r06,2026-12-20,commit 2278c9e (build/flow/rtl-2356),detailed placement,0.025,0.000,-0.005,155 tiles (0.13%),,6059.6,43076
r07,2026-12-20,commit 2278c9e (build/flow/rtl-2356),clock tree with repair,0.020,0.000,0.010,,,,
r08,2026-12-20,commit 43f06ea (build/flow/rtl-0029),detailed placement with scan,-0.003,-0.006,-0.003,395 tiles (0.30%),,7516.2,48506
r09,2026-12-20,commit 43f06ea (build/flow/rtl-0029),clock tree with repair (LVT tree),0.001,0.000,0.010,,,8263.4,55834
r10,2026-12-20,commit 43f06ea (build/flow/rtl-0029),clock tree with repair (SLVT tree),0.002,0.000,0.010,,,8157.3,54721
r11,2026-12-20,commit 43f06ea (build/flow/rtl-0029),global route; detailed route stopped in its second pass,0.000,0.000,0.010,0,28238 (first pass),8225.5,55634
r12,2026-12-20,r10's tree rebuilt without repair (trial),chains stitched again by clock leaf,,,,,,,
r13,2026-12-20,commits 086b97c and 701846f (frozen RTL 078df3e),"synthesis to GDS, detailed route bounded to two passes, final without ECO; sign-off",-0.101,-1.121,0.004,0,4472 (router),7782.8,52150
r14,2026-12-20,commit a4a344f (frozen RTL 078df3e),"synthesis to global route, detailed route stopped in its second pass (trial)",0.000,0.000,0.000,0,20863 (first pass),8042.1,55330
r15,2026-12-20,commit 329ef62 (flow files as at 07e06bf; frozen RTL 078df3e),"synthesis to GDS with the router's full passes, final without ECO; sign-off",-0.025,-0.109,0.006,0,0 (router),7994.0,54918
r16,2026-12-20,uncommitted ECO scripts (eco/) on copies of r14 and r15 databases,ECO revision to its incremental global route (trial); its detailed route killed for memory,,,0.016 (after repair),0,,,
r17,2026-12-20,commit c09eb1b on r15's routed database,"ECO stage by threshold swaps (trial); sign-off of slack, electrical and clocks",0.005,0.000,0.007,0,0 (router),,54918
r18,2026-12-20,commit 7962510 (eco/) on r17's layout,ECO revision without repair to its incremental global route (trial); detailed route stopped at 10% of its first pass,,,,0,,,55287
r19,2026-12-20,commits e782956 to 39952be (synthesis fix) in a clean clone,"synthesis to global route in six starts; detailed route clean in 3 h 2 min; ECO stage with slew and hold buffers, held route and wires kept through extraction; sign-off without the function group: rtl, slack, lvs, ir pass; electrical, structure, routing (127) and drc (21) fail",0.0082 (sign-off),,0.0118 (sign-off),,21 markers in 3 classes (sign-off),,55219
r20,2026-12-21,commits 1553755 to 855be9c (flow/eco_route.tcl) on r18's ECO database and in r19's ECO stage,"held route trials: all held (45 violations left), nets at new cells opened (clean in 25.3 min on 12 threads, then a crash on write-back, mended by resetting pin access); in r19's ECO stage 454 nets clean in 24 min",,,,,0 (router),,
r21,2026-12-21,"commits 03ceda4 (restitch fix 2af8279) to 3cc69c5 (held patches, 25% slew margin) on r19's placement","tree stage, global route, detailed route (3 h 7 min, clean), ECO stage with a held route of 4,411 nets; sign-off at 735d6ca: routing, drc, lvs, structure, rtl, scan shift pass; setup and hold fail; clocks and slew open",-0.00035 (sign-off),,-0.020742 (sign-off),,0 (sign-off),8145.5,56182
r22,2026-12-21,commit 39952be build of r19 (scratch scripts); fix in 6e6e662,"cause of the held route's markers: held copies lacked the router's patches (120 of 127 markers beside one); ECO slew repair margin 5% to 25% (3 pins left by the estimate, 164 buffers)",,,,,,,
r23,2026-12-21,commit 735d6ca (eco/) on r21's final layout,"ECO revision: 373 repeaters, 0 moved, no flop added; llc_ready -2.1 ps by the global route; held route of 1,702 nets clean in 50 min on 6 threads; stopped by fill overlaps (DPL-0033)",,,,,0 (router),,
r24,2026-12-21,"commit 72bf522 from an empty build directory, route at a3a8953, ECO stage at 5f6e827","synthesis to GDS: detailed route clean in 3 h 31 min; ECO stage with 150 buffers, a held route of 1,974 nets and 31 swaps; sign-off at 55d30a9: slack and electrical pass (stale pending rows), clocks open (TT clock slew)",0.007925 (sign-off),,0.008303 (sign-off),0,0 (sign-off),8073.3,55327
r25,2026-12-21,commit 1c3e108 (eco/) on r24's final layout,"ECO revision to GDS and views: 373 repeaters, 0 moved, no flop added; held route of 1,638 nets clean; llc_ready -99.9 ps after the route by extraction, closed by 115 swaps (setup +5.2 ps, hold +8.5 ps by the stage); fill with the base's names",,,,,0 (router),,
r26,2026-12-22,"commit 2c50abf, finish stage on r24's routed database (earlier stages kept by their stamps)","ECO stage with the clock leaf split (39 clones, 5 drivers removed) and two repair rounds, 50 swaps, a last route of 2 marker nets; sign-off at 1d65f57: SIGNOFF PASS, clock-pin slew 53.9 ps at TT",0.007103 (sign-off),,0.010574 (sign-off),0,0 (sign-off),8097.9,55511
r27,2026-12-22,commit 2c50abf (eco/ as at 58f115e) on r26's final layout,"ECO revision to GDS and views: 373 repeaters, 0 moved, no flop added; held route of 1,641 nets clean; llc_ready -138.9 ps from sign-off's register, closed by 149 swaps; sign-off at 3115196: SIGNOFF PASS",0.00527 (sign-off),,0.010552 (sign-off),,0 (sign-off),8135.8,55882
r28,2026-12-22,"commit bc0ea64, make signoff (base stages kept by their stamps, views folder emptied)","both revisions: views rebuilt byte for byte as committed, ECO layout byte for byte r27's; SIGNOFF PASS on rdir (29) and rdir_eco (30), own checks as r26 and r27 (clock check missed); --release passes on both",0.007103 / 0.00527 (sign-off),,0.010574 / 0.010552 (sign-off),,0 (sign-off),8097.9 / 8135.8,55511 / 55882
r29,2026-12-22,"commit a73d01b from an empty build directory to placement; tree stages with trial hooks","clock tree trials: clk on the north edge point nearest the sinks, and 297 gate clones (tA): tree stage SS 374.1 ps / 83.8 ps; with no tree under the gates (tD) 327.1 / 90.7, TT 284.5 / 70.2, FF 237.9 / 65.0 (run r24: SS 418.9 / 90.0); pin alone SS 418.9 / 102.3; no route",,,,,,,
r30,2026-12-22,"make signoff RECORD=1 NUM_CORES=14 from an empty build directory, six starts at 2784bb4 to 9da7b38; views committed at 8121bf8 and 93e3840, sign-offs run again there","release run with the clock plan at its causes (clk north, 1,054 gates at the leaf level, buffers 40 um apart): routed tree SS 348.2 ps / 112.4 ps (r26: 460.0 / 124.8); rdir SIGNOFF FAIL on 2 slew pins at SS (0.324 ns); rdir_eco SIGNOFF FAIL on llc_ready -4.1 ps and the same pins",0.007189 / -0.004104 (sign-off),,0.009885 / 0.009446 (sign-off),0,0 (sign-off),8121.9 / 8160.2,54237 / 54612
r31,2026-12-23,"commits cb9c75f to b06d50c in r30's build directory: finish stage and ECO revision again, earlier stages r30's by their stamps","ECO stage's repeaters on 2 slow signal nets, llc_ready's chain of BUFx6f SLVT: rdir SIGNOFF PASS (30), rdir_eco SIGNOFF PASS (31), --release passes on both at b06d50c; clock check still missed (SS 349.8 / 113.8 ps, ECO 351.5 / 115.2)",0.007075 / 0.007079 (sign-off),,0.009903 / 0.009631 (sign-off),,0 (sign-off),8128.2 / 8166.6,54300 / 54675
r32,2026-12-23,"make signoff RECORD=1 NUM_CORES=14 at b06d50c in a clean clone from an empty build directory; two starts (the first stopped for want of memory in the ECO stage), ECO revision stopped by hand","placement byte for byte r30's; tree stage's hold repair 1,824 buffers against 1,822, layouts part from there; rdir SIGNOFF FAIL on rebuilt only (Liberty views differ from r31's committed ones); clock check SS 349.0 / 112.1 ps; no ECO revision",0.009919 (sign-off),,0.014372 (sign-off),,0 (sign-off),8131.7,54328
r33,2026-12-23,"make signoff RECORD=1 NUM_CORES=14 at e242c5a in a clean clone from an empty build directory; one start, 2 h 39 min","release 1.0: tree stage from the placement alone (scan restitch traces the chains, d669467); every base stage byte for byte r32's; rdir SIGNOFF PASS (29), rdir_eco SIGNOFF PASS (30), rebuilt passes on both; clock check SS 349.0 / 112.1 ps, ECO 355.3 / 117.7",0.009919 / 0.010232 (sign-off),,0.014372 / 0.010802 (sign-off),,0 (sign-off),8131.7 / 8170.2,54328 / 54703
r34,2026-12-23,"RTL with the lost-set mark and the INJECT hand-off (de6f5a3, 1a43815), flow from an empty build directory at 14 threads; ECO revision at 913dcbd after two stops on GRT-0703","both revisions laid out again: rdir SIGNOFF PASS (29), rdir_eco SIGNOFF PASS (30), rebuilt passes on both; clock check SS 355.7 / 113.7 ps, ECO 357.9 / 111.0; ECO hold 1.0 ps short of the tile margin",0.00697 / 0.010785 (sign-off),,0.011979 / 0.008998 (sign-off),0,0 (sign-off),8103.8 / 8141.1,54209 / 54572
