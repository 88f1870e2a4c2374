run,level,commit,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,router_drc,area_um2,note
r01,band_beamformer,9862a3f,synthesis,,,,,,776087,first synthesis at LANES = 6: 42486 cells with registers kept
r01,hengelo_bf,27f0f8f,synthesis,,,,,,754380,first synthesis with the partition as a black box: 34802 cells
r02,band_beamformer,7e5a9d3,routed,0.458,0,0.209,0,0,899025,slow corner after routing; fast setup +1.627 hold +0.060
r03,hengelo_bf,7e5a9d3,routed,0.566,0,0.044,1,0,,first full top layout on the partition's views
r04,band_beamformer,e93980f,signoff,0.365,0,0.067,0,0,704700,whole sign-off FAIL: gatesim (top weight-map reset) and mutants 25 of 30; drc lvs ir pass
r05,hengelo_bf,9ef3f19,routed,0.682,0,0.067,4,0,,after the open TopMetal1 abstract and the reset-gate fix
r06,hengelo_bf,9ef3f19,signoff,0.555,0,0.090,4,0,706750,whole sign-off FAIL: drc markers inside kit SRAMs (tool), lvs and levels wait for the partition, record
r07,band_beamformer,0c58cf8,signoff,0.365,0,0.067,0,0,704702,SIGNOFF PASS
r08,hengelo_bf,68274bc,signoff,0.555,0,0.090,4,0,706750,SIGNOFF PASS
r09,both,715b330,routed,0.44,0,,4,0,,review cases R10 to R12; reset assertion check fails on the r07 and r08 layouts
r10,band_beamformer,3f448f3,signoff,0.423,0,0.077,0,0,701293,SIGNOFF PASS on the frozen RTL; margins 0.102 ns; correlation 4.6%
r11,hengelo_bf,6058b35,signoff,0.538,0,0.077,4,0,714313,SIGNOFF PASS on the frozen RTL; margins 0.207 ns; correlation 2.6%
r12,both,9c1dff7,routed,0.570,0,0.064,0,0,,LANES = 3: partition 26524 cells, top 35448; top sign-off timing only; top stage margins 0.523 ns
r12,band_beamformer,8d3763d,layout checks,0.41,0,-0.011,1,0,,sign-off timing before the SRAM hold margin: kernel table data inputs -0.011 ns at the fast corner; 1 track of global-route overflow
r12,hengelo_bf,0357c2c,routed,0.56,0,0.047,0,0,,global route with the slow corner alone: 12446 buffers from repair, 70.2% of the strip; reverted
r13,band_beamformer,b70e66d,signoff,0.451,0,0.082,0,0,628051,SIGNOFF PASS at LANES = 3; 30022 placed cells; margins 0.160 ns
r14,hengelo_bf,1982b46,signoff,0.570,0,0.064,0,0,900644,SIGNOFF PASS at LANES = 3; 40796 placed cells; block 138353 logic cells
r15,hengelo_bf,c4a1f68,bench,,,,,,,top bench with the rate rule check and A(r) latency; pause_burst and sustained added; mutants 28/30 18/20 unchanged
r16,band_beamformer,3626648,signoff,0.451,0,0.082,0,0,628051,SIGNOFF PASS repeated on the rebuilt identical layout (new GDS stream)
r17,hengelo_bf,58050cb,signoff stopped,,,,0,0,,lvs error: the partition's GDS stream was new after the rebuild, so no partition sign-off covered it; partition signed off again (r16)
r17,hengelo_bf,3626648,signoff,0.776,0,0.056,0,0,901094,SIGNOFF PASS repeated after the top layer values; 40705 placed cells; stage margins 0.563 ns (open)
r18,hengelo_bf,474fd2a,signoff,0.920,0,0.086,0,0,904579,SIGNOFF PASS with hold margin 0.15 ns at repair; 40938 placed cells; stage margins 0.587 ns (open)
r19,band_beamformer,17e8aec,signoff,0.451,0,0.082,0,0,628051,SIGNOFF PASS repeated on a rebuild from the committed files; figures equal to r16
r20,hengelo_bf,17e8aec,signoff,0.920,0,0.086,0,0,904579,SIGNOFF PASS repeated on a rebuild from the committed files; figures equal to r18
r20,hengelo_bf,17e8aec,extra drc stopped,,,,,,,extra DRC rules on the r20 layout stopped when the r21 layout replaced it
r21,hengelo_bf,395a323,signoff,0.578,0,0.090,0,0,907121,SIGNOFF PASS with global route on the slow corner alone; 40753 placed cells; stage margins 2 shift endpoints beyond 0.3 ns (0.360)
r23,both,395a323,strict antenna,,,,,,,stricter antenna deck: 0 gates marked on the partition (r19 GDS) and on the top (r21 GDS); probes pass and fail as expected
r22,hengelo_bf,395a323,extra drc,,,,,0,,kit's extra DRC rules on the r21 top GDS: PASS 3 of 3 in 168 minutes on one core; density not checked
r26,both,395a323,timing triage,0.494,,0.079,,,,"worst 1000 setup and hold endpoints of each level, mode and corner from the r19 and r21 layouts, the top read flat; grouped by path class and unit in r26_timing_triage.txt"
r31,hengelo_bf,2fe7d87,passage study,,,,0,0,,layout r21: plan against routed cuts; middle channel 114 planned and 108 routed at the lower row's foot (61%) reported and not judged; side feet 22% and 14% judged; plan kept
r27,both,2fe7d87,clock report,,,,,,,clock trees of the r19 partition and the r21 top in func at slow typ and fast; flat clk insertion 1.351 to 2.177 ns and pclk 0.395 to 0.402 ns at slow; probe fails as expected on three bad inputs
r24,band_beamformer,2fe7d87,signoff,0.451,0,0.082,0,0,1030071,SIGNOFF PASS with the die area goal (1.0301e6 um2 within 1.00e6 to 1.04e6); layout of r19; figures equal to r19
r25,hengelo_bf,2fe7d87,signoff,0.578,0,0.090,0,0,6143586,SIGNOFF PASS with the die area goal (6.1436e6 um2 within 5.96e6 to 6.20e6); layout of r21; figures equal to r21
r30,hengelo_bf,5056852,path split,,,,,,,scan_out[18] 0.360 ns split: 0.220 estimate pessimism and 0.141 reference register (timer derates); row kept
r32,hengelo_bf,a1205a9,routed trial,,,,0,0,,reset and scan enable drivers x16 and spacing x3: reset glitch bound 0.605 and 0.590 V (was 0.543 and 0.509); not kept
r28,hengelo_bf,2fe7d87,crosstalk report,,,,,,,335 nets into the partitions on the r21 layout: worst load slew 48.6% of max_transition; coupling x2 setup +0.748 ns and x0 hold +0.122 ns; 2 reset nets above the 0.24 V glitch rule
r29,hengelo_bf,2fe7d87,view timing,,,,,,,top Liberty views against flat timing per port group: all within 0.03 ns but rst_n (view 0.470 ns optimistic at slow; bound 0.333); check fails
r33,band_beamformer,7a41c33,release signoff,0.451,0,0.082,0,0,1030071,signoff run --release: SIGNOFF PASS 30 checks on the r19 layout; mutants by own bench 28/30 and 17/20
r34,hengelo_bf,7a41c33,release signoff,0.578,0,0.090,0,0,6143586,signoff run --release: SIGNOFF PASS 31 checks on the r21 layout; mutants by own bench 28/30 and 18/20
r35,both,7a41c33,clean clone signoff,0.451,0,0.082,0,0,,clean clone of the release commit: make handoff 5 min with DEFs equal to r19 and r21; make signoff 44 min: SIGNOFF PASS both levels and own checks pass but the top stage margins (2 shift endpoints; listed)
r36,both,4117b5e,power breakdown,,,,,,,"workload power at the typical corner of the r19 and r21 layouts by group, unit, SRAM and clock gate: partition 32.05 mW (sign-off 37.10), block 161.21 mW (sign-off 165.84); sign-off counts register input-pin internal energy about twice; runs/r36_power_breakdown.txt"
r37,hengelo_bf,8ec18b9,crosstalk report,,,,,,,335 nets into the partitions on the r21 layout by load class: net6976 samples in clk and reads 0.072 V from neighbours near the edge; net7258 also clears a top register and keeps 0.543 V; no pclk or unclocked neighbour; core reset into the partitions flat setup +1.894 ns (slow x2) and hold +0.480 ns (fast x0)
r38,hengelo_bf,20b857e,views and layout,0.578,0,0.090,0,0,6143586,views carry no arc for rst_n and presetn; make hengelo-handoff rebuilt the r21 layout equal (GDS by strmcmp); constrained sdc exceptions crossings slack pass before and after with equal figures; check-views-timing PASS with 4 pins listed without an arc
r39,hengelo_bf,14b2570,routed,0.458,0,0.027,0,0,898563,port hold budgets at -0.2 ns (sign-off --only slack): least port tolerance 0.227 ns at scan_in[16] against 0.090 at smp_valid on r21; 128 more hold cells; setup smp -0.632 and APB inputs -1.511 ns; a control rebuild on the old constraints equals r21
r40,hengelo_bf,3f96cde,margin split,,,,,,,top stage margins on r21 and r39 split into estimate and timers: r39 scan_out[2] 0.479 ns (0.272 estimate on long weakly driven nets and 0.207 timers); partition clock leaves go 430 to 700 um round in global route; row kept
r41,hengelo_bf,7a2e9f4,routed layout,0.649,0,0.089,0,0,6143586,reset_branches.tcl moves the RESET_B of one top register off net7258 onto a branch of its own: both core reset nets into the partitions sample in clk only and read 0.041 and 0.068 V (net7258 was 0.543 V with every neighbour); 8 layout checks and electrical pass; 3 other nets into the partitions now above 0.24 V (u_band2 scan_en 0.654 V behind a buf_1); 4131 buffers (was 4126)
r42,band_beamformer,34db993,power rows,0.443,0,0.090,,,,"one layout a step for the release 1.1 power changes (sign-off --only power,slack,size): 37.10 mW at release 1.0; P1 35.49; P1-P2 33.01; P1-P3 32.93; P1-P4 33.39 (P4 dropped); P1 P2 P3 P5 31.85; with the tree of buf_4 and buf_8 31.45 mW; T1 at the top 17.45 to 17.26 mW for 6,163 more cells (dropped)"
r43,band_beamformer,285837b,signoff,0.415,0,0.095,0,0,1000570,"release 1.1 partition (P1 P2 P3 P5, tree of buf_4 and buf_8, die at the goal's floor): SIGNOFF PASS 29 checks with --record; power 31.65 mW (37.10 at 1.0); 25,897 synthesized cells; mutants 29/30 and 20/20; coverage 99.58 and 99.35%"
r44,hengelo_bf,285837b,signoff,0.395,0,0.090,0,0,6011160,"release 1.1 top with the r43 partition, port hold budgets at -0.2 ns and the reset branches: SIGNOFF PASS 30 checks with --record; block power 144.13 mW (165.84 at 1.0), top own cells 17.53 mW; 35,320 synthesized cells"
r48,both,285837b,power breakdown,,,,,,,"make power-report on the release 1.1 layouts r43 and r44: partition 27.81 mW by the report (31.65 sign-off), block 139.53 mW by the report (144.13 sign-off); lanes' main gates open 88.1%, band input 19.3%, compounder 25.8%"
r49,both,285837b,own checks,0.395,0,0.090,0,0,,"own checks on r43 and r44: equivalence, scan shift (20 chains), four-state, floorplan, RC correlation, flat timing (hold -0.010 ns at pix_data[2] against its -0.2 ns budget), views, port hold pass; band-margins fail (5 u_config endpoints up to 0.713 ns) and hengelo-margins fail (3 shift endpoints up to 0.447 ns); crosstalk 14 nets over the rule"
r45,band_beamformer,77cdff1,release signoff,0.415,0,0.095,0,0,1000570,signoff run --release: SIGNOFF PASS 30 checks on the r43 layout; mutants by own bench 28/30 and 17/20
r46,hengelo_bf,77cdff1,release signoff,0.395,0,0.090,0,0,6011160,signoff run --release: SIGNOFF PASS 31 checks on the r44 layout; mutants by own bench 28/30 and 18/20
r47,both,77cdff1,clean clone signoff,0.395,0,0.090,0,0,,"clean clone of the release 1.1 commit: make handoff 4 min with DEFs equal to r43 and r44; make signoff 55 min: SIGNOFF PASS both levels with equal figures; own checks pass until the partition stage margins (listed miss)"
r50,band_beamformer,ba25c85,floorplan,,,,,,,"platform with the stage hook relative to derate.tcl: two worktrees, one with a copy of the other's build, each floorplan sources its own hook (marker only in the twin's logs, also with a shared build); no checkout path in either platform"
r51,both,bcecf09,signoff timing,0.413,0,0.065,0,0,,"trial: 0.5 ns transition limit, pin strip, routed timing by corner: partition margins within 0.146 ns, top within 0.160 ns; top sign-off timing failed on pclk fanout 11 (R24)"
r52,both,bcecf09,signoff timing,0.563,0,0.085,0,0,,"trial: fanout limit, flow-only output budgets from the reference's late arrival: partition within 0.163 ns; top setup +0.659, hold +0.096, pix_data[2] 0.419 ns beyond (pixel bus on Metal5); crosstalk 0 over the glitch rule, 2 on hold with coupling removed"
r53,hengelo_bf,09d2c91,signoff timing,0.598,0,0.113,3,0,,"trial: limit in the flow only, views without it, double spacing on 17 pixel nets, 0.1 ns more hold at the partition clock pins: top within 0.131 ns"
r54,hengelo_bf,09d2c91,signoff timing,0.597,0,0.097,1,0,,"trial: double spacing on the whole pixel chains (67 nets): top within 0.179 ns; partition power 31.855 mW (--only power); crosstalk 1 net over the rule (u_band0/scan_out[0], 0.354 V)"
r55,hengelo_bf,25ef3d1,signoff timing,0.626,0,0.109,1,0,,"trial: double spacing on the partitions' scan outputs (63 nets), 0.1 ns more hold at the clk scan outputs: top within 0.153 ns; crosstalk 0 over the rule; flat hold at the pixel outputs +0.016 ns with coupling removed; top Metal4 correlation +7.8% (fails)"
r56,band_beamformer,25ef3d1,signoff,0.563,0,0.085,0,0,1000570,"release 1.2 partition: SIGNOFF PASS 29 checks with --record; power 31.855 mW; 26,012 synthesized cells; utilization 62.5%; layout as r52 to r57"
r57,hengelo_bf,c37716a,signoff timing,0.611,0,0.100,2,0,,"trial: top Metal4 and Metal5 estimate values from r55's extraction: correlation within 1.4%, top within 0.180 ns"
r58,hengelo_bf,c37716a,signoff,0.611,0,0.100,0,0,6022533,"first release 1.2 top sign-off on the r57 layout: SIGNOFF PASS 30 checks with --record, 144.99 mW; not kept: the die was 3.78 um taller than release 1.1's (the fanout limit grew the netlist by 262 cells and the floorplan added a row)"
r59,hengelo_bf,ade27f5,signoff,0.783,0,0.092,0,0,6011160,"release 1.2 top, die held at release 1.1's outline, Metal4 estimate the mean of four extractions: SIGNOFF PASS 30 checks with --record; block power 145.00 mW (top own 17.58); 35,582 synthesized cells; stage margins within 0.217 ns; correlation within 2.57%"
r60,both,e8287ad,own checks and decks,0.783,0,0.092,0,0,,"own checks on r56 and r59: scan shift, four-state, equivalence, floorplan (partition 62.5%), correlation (1.6% and 2.57%), flat timing (pixel outputs at least 0.212 ns with coupling removed), port hold (0.296 ns), views (0.063 ns), rate rule on the netlist, stage margins (0.163 and 0.217 ns) pass; crosstalk 1 net over the glitch rule (0.281 V); extra DRC rules pass and density fails at both levels (no metal fill); stricter antenna 0 gates at both levels"
r61,band_beamformer,e8287ad,release signoff,0.563,0,0.085,0,0,1000570,"signoff run --release: SIGNOFF PASS 30 checks on the r56 layout; mutants by own bench 28/30 and 17/20"
r62,hengelo_bf,e8287ad,release signoff,0.783,0,0.092,0,0,6011160,"signoff run --release: SIGNOFF PASS 31 checks on the r59 layout; mutants by own bench 28/30 and 18/20; block 145.00 mW"
r63,both,e8287ad,clean clone signoff,0.783,0,0.092,0,0,,"clean clone of the release 1.2 commit: make handoff 5.6 min on two cores with DEFs equal to r56 and r59; make signoff 64 min on five cores, exit 0: SIGNOFF PASS both levels with equal figures, every own check passes; CI from a clean clone on eight cores alongside: 22 passed, 0 failed in 24 min 48 s"
r64,both,251680b,fill trial,,,,0,0,,"first filled layouts with the release 1.2 layer values: partition DEF without FILLS identical to release 1.2; sign-off extraction byte-identical with and without fill; grounded fill +12.8% partition capacitance; kit density deck on the merged top: every global rule passes (Activ 35.62%)"
r65,band_beamformer,f1d97e9,signoff,0.469,0,0.089,0,0,1000570,"release 1.3 partition with filled layer values: SIGNOFF PASS 29 checks with --record, 32.275 mW; grounded fill setup +0.436 hold +0.092; kit density deck passes every filled layer; extra rules with density fail only TM1.c and TM2.c (the top's layers)"
r65,hengelo_bf,f1d97e9,signoff,0.475,0,0.074,0,0,6011160,"release 1.3 top: first sign-off failed drc lvs and levels on a partition GDS streamed again during the run; second run on the restored GDS SIGNOFF PASS 30 checks with --record, density on the merged GDS passes; block 146.57 mW without fill; grounded fill setup +0.335 hold +0.118, +2.45 mW; strict antenna 0 gates both levels"
r66,band_beamformer,63fd9c6,release signoff,0.469,0,0.089,0,0,1000570,"signoff run --release on the r65 partition: SIGNOFF PASS 30 checks"
r66,hengelo_bf,63fd9c6,release signoff,0.475,0,0.074,0,0,6011160,"signoff run --release on the r65 top: SIGNOFF PASS with the kit's density rules on the merged GDS; block 146.57 mW"
r67,hengelo_bf,06e3e04,signoff,0.475,0,0.074,0,0,6011160,"release 1.3 top rebuilt from the tree with 0.13 ns of extra hold at the pixel outputs (was 0.05): SIGNOFF PASS 30 checks with --record, density on the merged GDS passes; flat timing pixel outputs +0.099 ns with coupling removed (r65: -0.023); decks-top 862 rules and density 0 violations; grounded fill setup +0.335 hold +0.118, +2.45 mW; crosstalk 0 of 377"
r68,hengelo_bf,2a19e75,release signoff,0.475,0,0.074,0,0,6011160,"signoff run --release on the r67 top: SIGNOFF PASS 31 checks, record check passes; mutants by the own bench 28/30 and 18/20"
r69,both,2a19e75,clean clone signoff,0.475,0,0.074,0,0,,"clean clone of the release 1.3 commit: make handoff 5.2 min on five cores with DEFs equal to r65 and r67; make signoff 81 min on six cores, exit 0: SIGNOFF PASS both levels (30 and 31 checks) with equal figures, every own check passes; CI from a clean clone on nine cores alongside: 23 passed, 0 failed in 39 min 28 s"
r70,band_beamformer,cba9540,eco trial signoff,0.468,0,0.089,0,0,1000570,"release 1.4 ECO on the release 1.3 partition: 34 cells added (7 flops, 27 gates), 0 moved, 0 removed, 92 nets routed again; trial sign-off passed every check but record; first recorded run failed design (23 bench runs, 58 references into the design), bench (dropped_read seed 2 under Verilator) and coverage (assembler: over 32,768 generated functions); guard tests moved to extra benches"
r71,band_beamformer,020679a,signoff,0.468,0,0.089,0,0,1000570,"release 1.4 ECO partition: SIGNOFF PASS 30 checks with --record, frozen 7 items, goals cells_added 34 moved 0 nets_rerouted 92, 32.337 mW, coverage 99.60/99.40, mutants 28/30 and 19/20; own checks: ECO netlist equals patched RTL, 4 chains shift, rate-rule netlist at 0, 4,095 and 1 cycle (4 dropped), 13 guard tests fail on 1.3, 12 of 12 guard mutants caught; decks: only TM1.c and TM2.c"
r72,hengelo_bf,5b9580d,signoff,0.475,0,0.074,0,0,6011160,"release 1.4 top (release 1.3's layout, GDS merged with the r71 partition): SIGNOFF PASS 31 checks with --record, density on the merged GDS, frozen 7 items against the 1.3 top before fill, goals cells_added 0 moved 0 nets_rerouted 1 (fill); block 146.82 mW; coverage 99.16/98.80, mutants 28/30 and 18/20; a first recorded run failed mutants (guard bench in the top's flattened design)"
r73,both,a115b0d,ci,0.475,0,0.074,0,0,,"CI from a clean clone through .ci/run with an empty HOME on the whole machine: 26 passed, 0 failed in 36.8 min; top layout step 1,515 s (sign-off routing check before fill 1,358 s); final DEFs equal r65, r71 and r67; earlier clone on eight cores beside the top sign-off: 26 passed in 42.2 min"
r74,band_beamformer,a115b0d,release signoff,0.468,0,0.089,0,0,1000570,"signoff run --release on the r71 ECO partition: SIGNOFF PASS 31 checks, record check passes; by the design's own bench alone (the locked bench) mutants 26/30 and 16/20, coverage 98.79/98.19"
r75,band_beamformer,94f07a7,trial signoff,0.490,0,0.086,1,0,1001150,"release 1.5 partition, first layout from RTL with the guard and the detector repair, outline derived from the netlist (1,408.80 x 710.64 um): SIGNOFF PASS 30 checks, not recorded; configuration before the live-write benches"
r76,band_beamformer,56c7141,signoff,0.490,0,0.086,1,0,1001150,"the same layout with --record: SIGNOFF PASS 29 checks; control mutant 112 (kernel_feed start_loaded) survived, answered by the run_twice test; superseded once the core was held at its integrated size"
r77,hengelo_bf,ce55062,signoff stopped,,,,2,0,5984238,"top of the first release 1.5 layout (2,987.04 x 2,003.40 um) with --record: stopped in drc once the outline was to be held; strip 64.2% (make hengelo-check fails against 62 +/- 2)"
r78,band_beamformer,8589eae,signoff,0.454,0,0.092,1,0,1000570,"partition with the core held at 2,929 sites by 185 rows (die 1,415.52 x 706.86 um, planned 61.5%): SIGNOFF PASS 29 checks with --record"
r79,hengelo_bf,d243b06,signoff stopped,0.255,0,0.088,2,0,6011160,"top with the held outline and RECOVER_POWER = 50 (strip 63.9%): --only slack setup +0.255 hold +0.088; record run stopped once make hengelo-correlation read Metal5 C +6.2% against the filled extraction"
r80,band_beamformer,a626edd,signoff,0.454,0,0.092,1,0,1000570,"partition streamed again after the platform RC file changed (DEF equal to r78): SIGNOFF PASS 29 checks with --record, 32.386 mW, coverage 99.60/99.40, mutants 28/30 and 20/20; grounded fill setup +0.448 hold +0.091; sign-off SPEF equals the fill-left-out extraction"
r81,hengelo_bf,a626edd,signoff,0.245,0,0.088,2,0,6011160,"release 1.5 top: SIGNOFF PASS 30 checks with --record, density on the merged GDS, block 147.23 mW (about 150.0 with the fill grounded, make fill-power +1.90%), coverage 99.16/98.80, mutants 28/30 and 18/20; strip 63.9%, Metal5 correlation +2.42%; flat timing setup +0.205 nominal, -0.141 with coupling doubled"
r82,both,186622e,ci,0.245,0,0.088,2,0,,"CI from a clean clone through .ci/run with an empty HOME on the whole machine (two single-core checks beside it): 27 passed, 0 failed in 16.7 min; top layout step 661 s; final DEFs equal r80 and r81"
r83,band_beamformer,5544253,release signoff,0.454,0,0.092,1,0,1000570,"signoff run --release on the r80 partition: SIGNOFF PASS 30 checks, record check passes; by the locked bench alone mutants 26/30 and 16/20, coverage 98.79/98.19"
r84,hengelo_bf,5544253,release signoff,0.245,0,0.088,2,0,6011160,"signoff run --release on the r81 top: SIGNOFF PASS 31 checks; mutants 28/30 and 18/20, coverage 99.16/98.80"
r85,both,2144920,ci,0.245,0,0.088,2,0,,"CI of the release commit from a clean clone through .ci/run with an empty HOME on the whole machine: 27 passed, 0 failed in 17.4 min; final DEFs equal r80 and r81"
