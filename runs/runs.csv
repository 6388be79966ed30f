run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01,10_detail_route,0.051,0.000,0.004,6,2,,macro stacks abutted; M4 spacing at the fault-buffer joint and pin access at the walk-cache joint
r02,12_final,0.140,0.000,0.014,not kept,0,18429,stacked macros 1 um apart; first GDS and views; first whole sign-off run
r03,12_final,0.041,0.000,0.010,not kept,0,18979,RTL grown to 59359 cells at synthesis; 48.6% utilization against the 48% target
r04,12_final,0.052,0.000,0.006,8,0,19009,outline from 11500 um2 of placed cells (core 40073 um2); RTL at 59489 cells; second whole sign-off run
r05,12_final,0.071,0.000,0.014,9,0,19086,macro power from the specification only; M8 and M9 straps 2.0 um; register-file and walk-cache grid on M5 and M6; power and ir checked alone
r06,12_final,0.063,0.000,0.013,11,0,19051,r05 with the macro grid carried up to M7; ECO hold margin 10 ps; third whole sign-off run
r07,12_final,0.063,0.000,0.013,11,0,19051,r06's scripts from a fresh clone at the frozen outline; identical DEF; whole sign-off PASS with the outline goals
r09,12_final,0.114,0.000,0.015,13,0,19057,RTL ce3624c (sweep admission); whole sign-off FAIL on gatesim reset_axi only, a bench check stronger than the specification
r10,12_final,0.114,0.000,0.015,13,0,19057,release run: fresh clone of b9de15a (RTL ce3624c); identical DEF to r09; whole sign-off PASS; views of both modes
r11,12_final,0.084,0.000,0.005,17,0,18881,scan_en from the mean clock arrival; hold margins 4 ps and 3 ps in the ECO
r12,12_final,0.047,0.000,0.009,13,0,18709,r11 with the delay cells free for every repair (4560 became plain buffers)
r13,12_final,0.036,0.000,0.002,19,0,18589,delay cells for hold repair alone; ends that meet the margin left alone; ECO margin 2 ps; 1303 hold buffers
r14,12_final,0.070,0.000,0.002,15,0,18730,r13 without the delay cells; 2486 hold buffers
r15,12_final,0.093,0.000,0.002,8,0,18508,r13 with no buffers kept from timing-driven placement; 63771 cells; power alone 33.1 mW
c01,12_final,0.096,0.000,0.012,8,0,18936,release 1.0 flow with clock gates of at least 8 bits; power alone 32.9 mW
c02,12_final,0.067,0.000,0.010,2,0,18799,release 1.0 flow with clock gates of at least 16 bits; power alone 32.2 mW
q01,12_final,0.099,0.000,0.012,11,0,18901,release 1.0 flow with the free register policy; sign-off rtl check fails on registers that store the complement
r16,12_final,0.041,0.000,0.003,5,0,18532,r15 on the outline from 10773 um2 (die 174.852 x 226.530); sign-off hold +0.3 ps; own skew check 83.6 ps fails
r17,12_final,0.047,0.000,0.002,24,0,18419,r16 with clock gates of at least 8 bits; 63808 cells; own skew 71.3 ps
r18,12_final,0.054,0.000,0.005,25,0,18367,r17 with no BUFx4 in the clock tree and a 5 ps ECO hold margin; own skew 57.8 ps; 63846 cells
r19,12_final,0.054,0.000,0.005,25,0,18367,fresh clone of f2a44f1; identical DEF to r18; whole sign-off PASS; own check outputs-registered FAIL on req0_ready and req1_ready
r20,12_final,0.054,0.000,0.005,25,0,18367,release run: fresh clone of e473636; identical DEF to r18 and r19; whole sign-off PASS; own checks pass; release 1.1
e02,12_final,0.054,0.000,0.005,not run,0,18368,functional ECO on r20's database: copied read-data cones; 25 cells added and 15 removed; sign-off FAIL on nets_rerouted 126 of 125 and the record only
e04,12_final,0.054,0.000,0.005,not run,0,18369,functional ECO: read-data bit 0 keeps its cone with a joining gate; buffered signals from nearby copies; 26 added and 7 removed; frozen check 111 nets
r21,12_final,0.054,0.000,0.005,not run,0,18369,release run: fresh clone of 07bd9bc; frozen DEF identical to r20 and sign-off PASS; ECO as e04 (identical DEF)
r22,12_final,not kept,not kept,not kept,not kept,not run,not kept,release 1.3 first build: revision 1.2 RTL; 105 spare clusters; scan order by leaf (first version); placed trial 5 of 6 (constrained needs routing); whole sign-off FAIL equiv and rtl on 18 port-0 registers; stopped
r22n,12_final,0.050,0.000,0.005,6,not run,not kept,r22's placement with no scan order (scratch): 295 scan-input hold buffers of 1060; 65779 cells
e05,12_final,0.039,0.000,0.005,not run,0,not kept,ECO scripts on a copy of r22's base (scratch): trial changes eco and eco2; 7 and 9 cells added; 1470 spares and 210 tie nets unchanged
r23,12_final,0.041,0.000,0.005,6,0,18494,fresh clone of debe212 (scan order mended): 42 scan-input hold buffers of 881; 64687 cells; own checks pass; routed trial lost with the machine; DEF b1a0402f committed as the base
r24,12_final,0.041,0.000,0.005,6,0,18494,release run of release 1.3: fresh clone of 7e9d4d0; DEF equals r23's (b1a0402f); whole sign-off PASS; own checks pass
e06,12_final,0.041,0.000,0.005,not run,0,18494,metal-only ECO eco2 on r24's base: 14 spares joined; 32 nets routed (13 as branches); frozen and ECO goals pass (0 cells added/removed/resized/moved); masks M1-M4 V1-V3; parasitics failed on a branch that met its old wire mid-segment
e07,12_final,0.041,0.000,0.005,not run,0,18494,e06 with the mended splice: whole eco2 sign-off PASS; ECO DEF 4794c523 committed as flow/eco2_def.sha256; own checks and ECO floorplan check pass; own equivalence check INCONCLUSIVE
r25,12_final,0.041,0.000,0.005,6,0,18494,release run of release 1.4: fresh clone of fedb293; base DEF equals r24's (b1a0402f) and ECO DEF equals e07's (4794c523); both whole sign-offs PASS; own checks and floorplan checks pass on both; 5851 s
r26,9_global_route,0.006,0.000,0.011,3,not run,18816,first 1 GHz trial of the revision 1.3 RTL: placed before repair -150.8 ps over 6055 endpoints (4892 scan_en pins); 5226 repair buffers after the tree; 48.5% utilization
r27,12_final,0.046,0.000,0.005,5,0,18487,scan_en late arrival 0 in the flow: placed before repair -132.2 ps over 600 endpoints; none after global route; sign-off slack and corners at 1 GHz pass (setup +48.5 ps; hold +2.4 ps); 65942 cells
r28,12_final,0.021,0.000,0.010,5,0,18505,routed hold margin 10 ps: 66183 cells (over the 66000 goal)
r29,12_final,0.026,0.000,0.010,10,0,18512,setup margin 10 ps: 66144 cells
r30,12_final,0.032,0.000,0.010,4,0,18521,setup margin 0: 66273 cells
r31,12_final,0.034,0.000,0.010,6,0,18496,setup repair with the option to skip buffering (not honoured: 1623 timing buffers): 66067 cells
r32,12_final,0.044,0.000,0.010,8,0,18495,setup repair by sizing; Vt swaps and rebuilt logic only: 64711 cells; SLVT 3.1%
r33,12_final,0.006,0.000,0.010,7,0,18420,setup repair by steps of a few cells: -197 ps after the tree; 64766 cells; SLVT 5.7%
r34,12_final,0.048,0.000,0.010,4,0,18526,r32 with SLVT held back for a second pass: 64717 cells; SLVT 1.1%
r35,12_final,0.033,0.000,0.010,7,0,18557,r34 with synthesis without SLVT: 65053 cells; SLVT 1.3%
r36,12_final,0.048,0.000,0.010,4,0,18526,r34's flow on the main tree: DEF equals r34's (1adcfc86) and is committed as the base; whole sign-off at 1 GHz passes every check but record (no row yet); own checks pass
r37,12_final,0.048,0.000,0.010,4,0,18526,release run of release 2.0: fresh clone of 2f3c818; DEF equals r36's (1adcfc86); whole sign-offs at 1 GHz and at 850 MHz PASS; own checks and floorplan check pass; 6935 s
r38,9_global_route,0.056,0.000,0.005,13,,18483,compact derivative: notched port bands at global route; port 3's band 1148 gcells at 90% or more
r39,12_final,0.097,0.000,0.010,18,0,18585,compact derivative: whole port bands; 72 hot gcells in port 3's band; cells 10850 um2 (60.7% of that core); taken
r40,9_global_route,0.034,0.000,0.004,11,,18502,r39 with placement density 0.55: 2 edges over the derated capacity after repair against 8; taken
r41,12_final,0.043,0.000,0.010,9,0,18527,compact candidate: core capped to the slot (die 31657 um2); 59.98% final; sign-off items: shift-mode hold -1.0 ps at the register port; IR 1.91/1.84% at 32.8 mW
r42,12_final,0.043,0.000,0.010,9,0,18527,r41 with the shift-mode hold stage: 53 hold buffers; shift hold +10.1 ps in the layout tool
r43,12_final,0.043,0.000,0.010,9,0,18527,make compact-finish compact-views in a folder of its own: DEF equals r42's (584d8c22) and is committed as the derivative's checksum
r44,12_final,0.043,0.000,0.010,9,0,18527,release run of release 2.1: fresh clone of 1284790; base DEF equals 1adcfc86 and derivative DEF equals 584d8c22; whole sign-offs at 1 GHz and 850 MHz (base) and 850 MHz (derivative) PASS; own checks and floorplan checks pass on both; 8477 s (derivative's figures)
r45,5_global_place,,,,,,,port bands read on the released final DEFs (base and compact cross ports 2 and 3); global placement trials with and without fences on the base's 4_pdn.def in the picture tool's placer
r46,9_global_route,0.072,0.000,0.004,5,,23982,large-TLB derivative: walk cache under pair 3; 2 edges over the derated capacity after repair; L2 read nets 32210 um; taken
r47,9_global_route,0.090,0.000,0.004,39,,23979,large-TLB derivative: walk cache shifted west so that pair 3's channel opens downward; 33 edges after repair; 218 hot gcells in port 3's band
r48,12_final,0.080,0.000,0.010,5,0,24352,large-TLB derivative to the final database with r46's floorplan: DEF 5f2227df
r49,12_final,0.080,0.000,0.010,5,0,24352,large-TLB derivative rebuilt in a folder of its own: DEF equals r48's (5f2227df) and is committed as its checksum; base and compact rebuilt to 1adcfc86 and 584d8c22 after the spare-step changes
r50,12_final,0.080,0.000,0.010,5,0,24352,whole sign-off of the large-TLB derivative: every item passes but record (no --record); 42.61 mW; IR 1.76/1.35%; peak memory 12.8 GB
r51,12_final,0.080,0.000,0.010,5,0,24352,make read-views on both derivatives: compact none over 3 ps; large shift-mode hold at xlt1_ready 5.4 to 9.3 ps below flat
r52,12_final,,,,,,,release run attempt from a fresh clone of 2c98ddf: three DEFs equal their checksums; stopped at the LEF comparison (empty folder name in the large derivative's abstract path)
r53,12_final,0.080,0.000,0.010,5,0,24352,release run of release 2.2: fresh clone of 6edd5ce; DEFs equal 1adcfc86 584d8c22 5f2227df; whole sign-offs of four configurations PASS; own checks and floorplan checks pass on three databases; 3524 s (large derivative's figures)
r54,12_final,0.036,0.000,0.010,,0,18937,first layout of revision 1.4 with the whole translation compared at a micro-TLB fill: base 48.9% and 67694 cells (over the 66000 goal); compact 61.07% (window 59.5 to 60.5)
r55,synthesis,,,,,,,syntheses of each mend alone and of the fill rules: whole translation +339.0 um2; frame read once +176.1; page size W U D +69.9; revision 1.3 laid out again to its DEF 1adcfc86 at 18526 um2 (47.81%)
r56,12_final,0.032,0.000,0.010,,0,18675,fill rule on page size W U and D: base 48.2%; setup repair after global route resized 10145 cells for 3 failing ends (setup from the global-route stage)
r57,12_final,0.044,0.000,0.010,,0,18621,r56 with setup repair on failing paths after global route: base 48.1%; compact 59.94% and large-TLB 47.64% on the same flow
r58,12_final,0.042,0.000,0.010,,0,18614,r57 with a dropped fill touching its victim in the pseudo-LRU: base 48.04% (15.4 um2 over 48%); 1454 hold buffers against 935 in revision 1.3
r59,12_final,0.028,0.000,0.010,,0,18617,r58 with the hold repair after the tree left to global route: no area gained and setup 13 ps lower; not taken
r60,12_final,0.042,0.000,0.010,,0,18614,products at 13f2aaa and 97f764b: base 89bb4d99 (48.04%); compact b38ca64a (60.00%); large-TLB 7013a733 with each port's cells held in its band in global placement (47.67%; ports 100% in band; setup +41.7 ps)
r61,12_final,0.235,0.000,0.007,,0,18614,release run of release 2.3: fresh clone of 97f764b; DEFs equal 89bb4d99 b38ca64a 7013a733; base at 850 MHz SIGNOFF PASS; the other three sign-offs stopped by the out-of-memory killer; floorplan check fails on the base's utilization (48.04%)
r62,12_final,0.051,0.000,0.006,,0,,the three stopped sign-offs run whole again on r61's build: 1 GHz grade PASS (+58.6 ps); large-TLB PASS (+50.5 ps; IR 2.21/2.33%); compact FAIL on max slew at SS (5 pins; 350.4 ps against 320) listed in tb/pending
r63,12_final,0.034,0.000,0.010,,0,18529,routed ECO recovery trials on the base at setup aims 5/20/30 ps (+7.6/+21.2/+34.2 ps; 18529/18527/18529 um2); test_mode freed on the three release 2.3 databases: 5 pins over the slew limit on the compact's _026612_ alone
r64,12_final,0.034,0.000,0.010,,0,18529,products at 7b5d9f9 with the limit stage on test-pin nets and base recovery at 30 ps: base 5e1dfab0 (47.82%; 65746 cells); compact 5fe50325 (INVx1 _068964_ to SLVT; slew and slack pass in signoff --only); large-TLB unchanged 7013a733
r65,12_final,0.052,0.000,0.007,,0,18529,release run of release 2.3.1: fresh clone of 166c02e; DEFs equal 5e1dfab0 5fe50325 7013a733; base at 850 MHz and 1 GHz and compact SIGNOFF PASS; large-TLB sign-off stopped by the out-of-memory killer; every own check and floorplan check passes (base 47.82%)
r66,12_final,0.051,0.000,0.006,,0,,large-TLB whole sign-off run again on r65's build after the out-of-memory stop: SIGNOFF PASS with r62's figures (DEF 7013a733 unchanged)
r67,12_final,0.049,0.000,0.010,,0,18560,revision 1.5 (write_lost and read_lost count parts taken at the edge that sees the core reset) laid out on a new machine: base 35a06847 (47.90%); compact ca6b526e (60.04%); large-TLB 2ef791f6 (47.64%); signoff --only slack and electrical pass on all four; bench case fails on revision 1.4 and passes on 1.5
r68,12_final,0.054,0.000,0.006,,0,18560,release run of release 2.4: fresh clone of b33ab7e; DEFs equal 35a06847 ca6b526e 2ef791f6; all four configurations SIGNOFF PASS (+53.5 ps at 1 GHz; +229.5/+91.3/+71.6 ps at 850 MHz); every own check and floorplan check passes; make signoff exit 0 in 4534 s
