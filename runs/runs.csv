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
