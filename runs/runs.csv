run,stage,clock_ps,setup_slack_ps,setup_tns_ps,hold_slack_ps,overflow,drc,cell_area_um2,instances,route_min,record
place_943_a,detailed placement,943,-38.1,-157.8,-14.2,0,,5861.5,35168,,place_943.rst
place_943_b,detailed placement,943,29.9,0.0,-14.2,0,,5873.7,35218,,place_943.rst
clock_943_a,clock tree,943,-26.6,-233.8,2.6,,,7011.9,46965,,clock_route_943.rst
clock_943_b,clock tree,943,-9.9,-61.9,5.0,,,7078.9,47887,,clock_route_943.rst
route_943_a,global route,943,-12.6,-12.6,-9.9,0,,,48649,,clock_route_943.rst
route_943_a_detail,detailed route (stopped in pass 3),943,,,,0,3500,,48649,,clock_route_943.rst
place_943_c,detailed placement,943,30.2,0.0,-14.2,0,,5937.1,35369,,route_943.rst
clock_943_c,clock tree,943,-12.7,-78.6,4.1,,,6791.6,43937,,route_943.rst
route_943_c,global route,943,-40.1,,-3.3,0,,,44298,,route_943.rst
route_943_d,global route,943,0.4,,-2.8,0,,,44300,,route_943.rst
route_943_c_detail,detailed route,943,-6.4,-9.8,-9.6,0,0,,44298,140,route_943.rst
route_943_c_eco,ECO round 1 (failed in detailed route),943,,,,,,,,,route_943.rst
route_943_d_detail,detailed route,943,2.2,0.0,-8.4,0,0,,44300,160,route_943.rst
clock_943_e,clock tree,943,-12.7,-78.6,4.1,,,6791.3,43934,,first_pass_943.rst
route_943_e,global route,943,2.7,,-23.2,0,,,46483,,first_pass_943.rst
clock_943_f,clock tree,943,2.9,0.0,2.5,,,6766.1,43535,,first_pass_943.rst
route_943_f,global route,943,0.5,,8.2,0,,,47131,,first_pass_943.rst
clock_943_g,clock tree (rejected),943,-23.4,-105.0,4.9,,,6800.0,43980,,first_pass_943.rst
clock_943_h,clock tree (rejected),943,4.7,0.0,5.0,,,6793.3,43877,,first_pass_943.rst
route_943_f_detail,detailed route,943,-9.9,-9.9,1.2,0,0,,47131,169,first_pass_943.rst
route_943_f_eco,ECO (5 threshold swaps),943,5.1,0.0,3.3,0,0,7035.3,47131,,first_pass_943.rst
route_943_f_signoff,whole sign-off (SIGNOFF OPEN; clocks and electrical open),943,5.1,0.0,3.1,0,0,7035.3,47131,,first_pass_943.rst
clock_943_i,"clock tree (231 port registers, 27 leaves cut)",943,0.8,0.0,3.7,,,6941.2,45105,,closure_943.rst
route_943_i_try1,global route (slew repair after last hold; rejected),943,-104.5,,-11.0,0,,,49656,,closure_943.rst
route_943_i,global route,943,-8.3,,10.2,0,,,49459,,closure_943.rst
ir_f_bumps,"sign-off ir only, route_943_f with the bump map moved 17 um west",943,,,,,,,,,ir_943.rst
route_943_i_detail,detailed route,943,-6.1,-6.1,3.8,0,0,,49459,201,closure_943.rst
route_943_i_repair,post-route slew and load repair (nothing to repair),943,-6.1,,3.8,0,0,,49459,,closure_943.rst
route_943_i_eco,ECO (4 threshold swaps),943,3.3,0.0,3.8,0,0,7355.5,49459,,closure_943.rst
route_943_i_signoff,"whole sign-off, SIGNOFF OPEN (clocks: port skew at SS, one leaf's clock slew)",943,3.3,0.0,3.8,0,0,7355.5,49459,,closure_943.rst
eco909_i,"ECO revision, 1 round of 118 threshold swaps on route_943_i",909,6.8,0.0,3.8,0,0,7355.5,49459,,eco_909.rst
eco909_i_signoff,"whole sign-off of the ECO revision, SIGNOFF OPEN (clocks, frozen tree)",909,6.8,0.0,3.8,0,0,7355.5,49459,,eco_909.rst
clock_943_j,"clock tree, first bounded balance (late steps unbounded, climbed to the trunk; rejected)",943,-111.4,-27958.2,3.6,,,,48370,,closure_943_j.rst
clock_943_jb,"clock tree, bounded balance steps, no undo of a delay (rejected)",943,18.1,0.0,4.9,,,6932.8,44955,,closure_943_j.rst
route_943_j_clock,"clock tree (14 leaf buffers centred, port registers within 19.9 ps at SS)",943,18.1,0.0,4.9,,,6932.4,44949,,closure_943_j.rst
route_943_j,global route,943,-6.7,,10.0,0,,,49185,,closure_943_j.rst
route_943_j_detail,detailed route (14 threads),943,-11.9,-90.8,0.2,0,0,,49185,163,closure_943_j.rst
route_943_j_eco,ECO (36 threshold swaps),943,3.7,0.0,0.2,0,0,7329.6,49185,,closure_943_j.rst
route_943_j_signoff,"whole sign-off, SIGNOFF OPEN (clocks: one leaf's clock slew)",943,3.7,0.0,0.2,0,0,7329.6,49185,,closure_943_j.rst
eco909_j,"ECO revision, 1 round of 105 threshold swaps on route_943_j",909,8.3,0.0,0.2,0,0,,49185,,eco_909.rst
route_943_j2,"post-route cut of 33 long clock leaves on a copy of route_943_j, two tries (DRT-1231 in detailed route; rejected)",943,,,,,,,,,closure_943_j.rst
clock_943_k,"clock tree with dummy loads passed over in the leaf cut and move (stopped before its report)",943,,,,,,,,,closure_943_j.rst
eco909_j_signoff,"whole sign-off of the ECO revision, SIGNOFF OPEN (clocks: frozen tree's one leaf's clock slew)",909,8.3,0.0,0.2,0,0,7329.6,49185,,eco_909.rst
route_943_k,global route (clean checkout),943,-2.3,,10.0,0,,,48980,,closure_943_k.rst
route_943_k_detail,detailed route (14 threads),943,-16.3,-20.5,-0.4,0,0,,48980,158,closure_943_k.rst
route_943_k_eco,ECO (11 threshold swaps),943,3.1,0.0,3.1,0,0,7324.1,48980,,closure_943_k.rst
route_943_k_signoff,"whole sign-off with --record, SIGNOFF PASS",943,3.1,0.0,3.1,0,0,7324.1,48980,,closure_943_k.rst
route_943_k_release,"sign-off with --release, SIGNOFF PASS",943,3.1,0.0,3.1,0,0,7324.1,48980,,release_1.0.rst
eco909_k,"ECO revision, 1 round of 94 threshold swaps on route_943_k",909,8.2,0.0,3.1,0,0,,48980,,eco_909.rst
eco909_k_signoff,"whole sign-off of the ECO revision with --record, SIGNOFF PASS",909,8.2,0.0,3.1,0,0,7324.1,48980,,eco_909.rst
eco909_k_release,"sign-off of the ECO revision with --release, SIGNOFF PASS",909,8.2,0.0,3.1,0,0,7324.1,48980,,release_1.0.rst
clock_943_k2,"tree stage, release 1.0 flow rebuilt on a new machine",943,17.4,0.0,4.8,,,6941.2,44976,,recovery_1.1.rst
route_943_k2,"global route of the rebuild, 8 threads (differs from route_943_k)",943,-7.8,,10.0,0,,7328.6,48984,,recovery_1.1.rst
clock_943_l1,"tree stage, HOLD_CELLS=delay",943,17.4,0.0,5.0,,,6790.6,42069,,recovery_1.1.rst
global_943_l1,"global route of clock_943_l1, 3 threads",943,-11.1,,10.1,0,,7183.2,45469,,recovery_1.1.rst
clock_943_l2,"tree stage, HOLD_CELLS=delay SRAM_CLOCK=tap (first version)",943,-13.4,-329.8,3.5,,,6737.9,41554,,recovery_1.1.rst
global_943_l2,"global route of clock_943_l2, 3 threads",943,-56.8,,10.1,0,,7115.3,44823,,recovery_1.1.rst
clock_943_l3,"tree stage, SRAM_CLOCK=tap (first version)",943,-13.1,-313.1,4.9,,,6814.7,43245,,recovery_1.1.rst
global_943_l3,"global route of clock_943_l3, 3 threads",943,-12.3,,10.0,0,,,47325,,recovery_1.1.rst
global_943_l4,"global route of clock_943_l2 with CLOCK_NDR=trunk, 3 threads",943,-5.6,,9.9,0,,7120.8,44921,,recovery_1.1.rst
global_943_l5,"global route of clock_943_l2 with global hold margins 5 and 5 ps, 3 threads",943,-15.0,,5.0,0,,6974.6,43433,,recovery_1.1.rst
clock_943_l6,"tree stage, HOLD_CELLS=delay SRAM_CLOCK=tap (second version)",943,-13.1,-339.5,4.8,,,6761.5,41791,,recovery_1.1.rst
clock_943_m1,"tree stage, HOLD_CELLS=delay SRAM_CLOCK=tap (third version)",943,-13.1,-338.9,4.9,,,6750.8,41685,,recovery_1.1.rst
global_943_m2,"global route of clock_943_l1 with global hold margins 5 and 5 ps, 4 threads",943,-15.9,,-2.9,0,,7028.2,43958,,recovery_1.1.rst
global_943_m3,"global route of clock_943_m1 with margins 5 and 5 ps and CLOCK_NDR=trunk, 4 threads",943,-4.2,,5.0,0,,6959.7,43367,,recovery_1.1.rst
clock_943_n1,"tree stage, as clock_943_m1 with TREE_SETUP_PASSES=2",943,20.2,0.0,4.9,,,6751.2,41686,,recovery_1.1.rst
global_943_m1,"global route of clock_943_m1 at the released margins, 4 threads",943,-2.7,,10.1,0,,7189.7,45471,,recovery_1.1.rst
global_943_n1,"global route of clock_943_n1 with margins 5 and 5 ps and CLOCK_NDR=trunk, 8 threads",943,-16.4,,5.1,0,,6959.5,43374,,recovery_1.1.rst
clock_943_p1,"tree stage, hold cells, setup pass, -delay_buffer_derate 0.5 (no effect), 1 thread",943,20.0,0.0,5.0,,,6790.6,42069,,recovery_1.1.rst
clock_943_p3,"tree stage as clock_943_p1 with CLOCK_BALANCE=median before legalization (1 delay buffer off), 4 threads",943,20.4,0.0,5.0,,,6748.7,41675,,recovery_1.1.rst
clock_943_p4,"tree stage as clock_943_p1 with CLOCK_BALANCE=median after legalization (2 delay buffers off), 4 threads",943,24.5,0.0,5.0,,,6740.9,41606,,recovery_1.1.rst
global_943_p4,"global route of clock_943_p4 with margins 5 and 5 ps and CLOCK_NDR=trunk, 4 threads",943,-15.3,,5.0,0,,6945.2,43255,,recovery_1.1.rst
route_943_n1,"detailed route of global_943_n1 at 14 threads, flow's extraction",943,-11.3,-27.5,-0.5,0,0,6959.5,43374,52.1,recovery_1.1.rst
route_943_n1_signoff,"base of route_943_n1 after 17 ECO swaps, sign-off with --record (SIGNOFF PASS)",943,3.5,0.0,0.6,0,0,6959.5,43374,,recovery_1.1.rst
eco909_n1,"909 ps revision of route_943_n1, two rounds of 105 swaps, flow's extraction (not closed)",909,-22.6,-22.6,0.6,,,6959.5,43374,,recovery_1.1.rst
route_943_p4,"detailed route of global_943_p4 at 14 threads, flow's extraction",943,-28.2,-48.9,0.6,0,0,6945.2,43255,54.2,recovery_1.1.rst
route_943_p4_signoff,"base of route_943_p4 after 14 ECO swaps, sign-off with --record (SIGNOFF PASS)",943,3.6,0.0,1.3,0,0,6945.2,43255,,recovery_1.1.rst
eco909_p4,"909 ps revision of route_943_p4, one round of 46 swaps, sign-off with --record (SIGNOFF PASS)",909,7.5,0.0,1.3,,,6945.2,43255,,recovery_1.1.rst
route_943_r,"release 1.1 by make release from a clean clone of 3dd930e: detailed route at 14 threads, flow's extraction",943,-28.2,-48.9,0.6,0,0,6945.2,43255,44.8,release_1.1.rst
route_943_r_signoff,"base after 14 ECO swaps, sign-off with --record, SIGNOFF PASS",943,3.6,0.0,1.3,0,0,6945.2,43255,,release_1.1.rst
route_943_r_release,"sign-off with --release, SIGNOFF PASS",943,3.6,0.0,1.3,0,0,6945.2,43255,,release_1.1.rst
eco909_r,"ECO revision, 1 round of 46 threshold swaps on route_943_r",909,8.1,0.0,1.3,,,6945.2,43255,,release_1.1.rst
eco909_r_signoff,"whole sign-off of the ECO revision with --record, SIGNOFF PASS",909,7.5,0.0,1.3,0,0,6945.2,43255,,release_1.1.rst
eco909_r_release,"sign-off of the ECO revision with --release, SIGNOFF PASS",909,7.5,0.0,1.3,0,0,6945.2,43255,,release_1.1.rst
route_943_s1,"first routed base of the mended RTL, sign-off FAIL on hold (6 endpoints) and port skew (85.2 ps)",943,3.0,0.0,-3.8,0,0,7387.6,45807,27.7,route_943_s.rst
route_943_s,"base of the mended RTL with post-route hold cells, gate sizing and ECO swaps",943,3.3,0.0,3.2,0,0,7390.5,45835,27.7,route_943_s.rst
route_943_s_signoff,"whole sign-off with --record, SIGNOFF PASS",943,3.3,0.0,3.2,0,0,7390.5,45835,,route_943_s.rst
eco909_s1,"ECO revision round 1 on route_943_s, threshold swaps",909,8.6,0.0,-4.9,,,,45835,,route_943_s.rst
eco909_s2,"ECO revision round 2 with sizing, 2 hold buffers; route of touched nets stopped at 11 M2 spacing violations",909,8.6,0.0,3.2,,11,,,,route_943_s.rst
eco909_s3,"ECO revision on route_943_s, 2 rounds of threshold swaps (67, 0) with the base's hold cells held",909,8.0,0.0,3.2,,0,7390.5,45835,,route_943_s.rst
eco909_s3_signoff,"whole sign-off of the ECO revision with --record, SIGNOFF PASS",909,8.0,0.0,3.2,0,0,7390.5,45835,,route_943_s.rst
route_943_t,"release 1.2 base, make signoff from a clean clone; post-route repair in two attempts (DRT-1231)",943,3.4,0.0,3.1,0,0,7383.6,45770,28.4,release_1.2.rst
route_943_t_signoff,"whole sign-off with --record, SIGNOFF PASS",943,3.4,0.0,3.1,0,0,7383.6,45770,,release_1.2.rst
eco909_t,"release 1.2 ECO revision, 2 rounds of threshold swaps (61, 0) on route_943_t",909,8.1,0.0,3.1,,0,7383.6,45770,,release_1.2.rst
eco909_t_signoff,"whole sign-off of the ECO revision with --record, SIGNOFF PASS",909,7.4,0.0,3.1,0,0,7383.6,45770,,release_1.2.rst
route_943_t_release,"sign-off with --release, SIGNOFF PASS",943,3.4,0.0,3.1,0,0,7383.6,45770,,release_1.2.rst
eco909_t_release,"sign-off of the ECO revision with --release, SIGNOFF PASS",909,7.4,0.0,3.1,0,0,7383.6,45770,,release_1.2.rst
route_943_u,"release 1.3 base, make gds from a clean clone; post-route repair in two attempts (DRT-1231), ECO stage 4 rounds (69 swaps)",943,3.1,0.0,3.0,0,0,7468.7,46425,39.4,release_1.3.rst
route_943_u_signoff,"whole sign-off with --record, SIGNOFF FAIL: clock-pin slew 75.2 ps at TT on two registers; lock not compared",943,3.1,0.0,3.0,0,0,7468.7,46425,,release_1.3.rst
route_943_u2,"route_943_u rebuilt from the post-route repair with clock buffers for slow edges (2 added); ECO stage 5 rounds (92 swaps)",943,3.4,0.0,0.2,0,0,7469.0,46428,39.4,release_1.3.rst
route_943_u2_signoff,"whole sign-off with --record, SIGNOFF PASS, lock compared",943,3.4,0.0,0.2,0,0,7469.0,46428,,release_1.3.rst
eco909_u2,"release 1.3 ECO revision, 1 round of 118 threshold swaps on route_943_u2 (a second round changed nothing)",909,8.4,0.0,0.2,,0,7469.0,46428,,release_1.3.rst
eco909_u2_signoff,"whole sign-off of the ECO revision with --record, SIGNOFF PASS",909,8.4,0.0,0.2,0,0,7469.0,46428,,release_1.3.rst
route_943_u2_release,"sign-off with --release, SIGNOFF PASS",943,3.4,0.0,0.2,0,0,7469.0,46428,,release_1.3.rst
eco909_u2_release,"sign-off of the ECO revision with --release, SIGNOFF PASS",909,8.4,0.0,0.2,0,0,7469.0,46428,,release_1.3.rst
route_943_v,"release 1.4 base, clean clone at 2851ca8 to the GDS; ECO stage 4 rounds (51 swaps); stopped before sign-off, port register u_rob0/word_reg[30] 61.8 ps late at SS",943,3.7,0.0,3.1,0,0,7498.9,46571,29.4,release_1.4.rst
route_943_v2,"route_943_v rebuilt from the post-route repair at 6732576 (sibling buffer removed, register raised one level); ECO stage 4 rounds (52 swaps)",943,3.8,0.0,3.1,0,0,7498.8,46571,,release_1.4.rst
route_943_v2_signoff,"whole sign-off with --record, SIGNOFF FAIL on the clock edge of u_rob0/word_reg[30] (141.35 ps at TT); 27 checks passed",943,3.5,0.0,3.1,0,0,7498.8,46571,,release_1.4.rst
eco909_v2,"ECO revision of route_943_v2, 2 rounds (134 threshold swaps, the second none); stopped by eco-check-paths at u_frame/u_in_spare_gate/u_icg/ENA",909,-1.9,-1.9,3.1,,0,,,,release_1.4.rst
route_943_v3,"route_943_v2 rebuilt from the post-route repair at 11d1a6f (raised register on a midway BUFx4); ECO stage 4 rounds (49 swaps)",943,3.7,0.0,3.1,0,0,7498.9,46572,,release_1.4.rst
route_943_v3_signoff,"whole sign-off with --record, SIGNOFF PASS, lock compared",943,3.6,0.0,3.1,0,0,7498.9,46572,,release_1.4.rst
route_943_v3_release,"sign-off with --release, SIGNOFF PASS",943,3.6,0.0,3.1,0,0,7498.9,46572,,release_1.4.rst
eco909_v3_trial,"sizing round 2 on a copy of the revision's round 1 on route_943_v3, route stopped after iteration 1 for its DRC report: 98 then 31 violations, 14 of them on the clock trunk's double-spaced nets",909,8.4,0.0,3.1,,31,,,,release_1.4.rst
eco909_v3_trial_rule,"the same round with the trunk's rule taken off the nets it does not reroute: 84, 17, 11, 1, 0 violations",909,8.4,0.0,3.1,,0,,46572,11,release_1.4.rst
eco909_v3,"release 1.4 ECO revision at 4163df1, 14 threads: round 1 136 threshold swaps, round 2 4 cells upsized, 11 nets rerouted",909,8.4,0.0,3.1,,0,7499.0,46572,11,release_1.4.rst
eco909_v3_signoff,"whole sign-off of the ECO revision with --record, SIGNOFF PASS, lock compared",909,8.4,0.0,3.1,0,0,7499.0,46572,,release_1.4.rst
eco909_v3_release,"sign-off of the ECO revision with --release, SIGNOFF PASS",909,8.4,0.0,3.1,0,0,7499.0,46572,,release_1.4.rst
route_943_w,"release 1.5 base at 9f0a7f6 in a clean clone; post-route repair at its second attempt (DRT-1231); ECO stage 3 rounds (38 swaps)",943,3.3,0.0,3.1,0,0,7611.5,47286,31.4,release_1.5.rst
route_943_w_signoff,"whole sign-off with --record at 4f16f2d, SIGNOFF FAIL on one register clock pin, 77.9 ps at TT (u_rob0/g_queue[0].place_reg[14], moved onto an ICGx1's net by the repair)",943,3.3,0.0,3.1,0,0,7611.5,47286,,release_1.5.rst
eco909_w,"ECO revision of route_943_w: round 1 115 threshold swaps, round 2 nothing to move; its sign-off stopped when the base was rebuilt",909,8.5,0.0,3.1,,0,,47286,,release_1.5.rst
route_943_w2,"route_943_w rebuilt from the post-route repair at 2de9aff (the gate feeding a removed port buffer sized to ICGx2); ECO stage 3 rounds (36 swaps)",943,3.3,0.0,3.1,0,0,7611.9,47290,,release_1.5.rst
route_943_w2_signoff,"whole sign-off with --record, SIGNOFF PASS, lock compared",943,3.3,0.0,3.1,0,0,7611.9,47290,,release_1.5.rst
route_943_w2_release,"sign-off with --release, SIGNOFF PASS",943,3.3,0.0,3.1,0,0,7611.9,47290,,release_1.5.rst
eco909_w2,"release 1.5 ECO revision at 4163df1's scripts on route_943_w2, 14 threads: round 1 115 threshold swaps, round 2 nothing to move",909,8.5,0.0,3.1,,0,7611.9,47290,,release_1.5.rst
eco909_w2_signoff,"whole sign-off of the ECO revision with --record, SIGNOFF PASS, lock compared",909,8.5,0.0,3.1,0,0,7611.9,47290,,release_1.5.rst
eco909_w2_release,"sign-off of the ECO revision with --release, SIGNOFF PASS",909,8.5,0.0,3.1,0,0,7611.9,47290,,release_1.5.rst
