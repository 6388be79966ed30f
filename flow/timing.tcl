source flow/config.tcl
load_stage $::env(STAGE)

estimate_parasitics -placement
set out $reports/$::env(STAGE)

report_tns > $out.tns.txt
report_wns > $out.wns.txt
report_worst_slack -max >> $out.wns.txt
report_worst_slack -min >> $out.wns.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.txt
report_cell_usage > $out.cells.txt
report_design_area > $out.area.txt
