# FINAL TIMING AT SIGN-OFF'S SCALE
# The stock report reads the nominal 6_final.spef into both corners. Sign-off
# times the same extraction with 1.12 times the capacitance at slow, and on
# run 29's database the stock report read +0.580 ns of setup where sign-off
# read +0.075 ns. Each corner is read again from its scaled copy, and the SDC
# again so that the port delays follow the routed tree.
foreach corner $::env(CORNERS) {
    write_corner_spef $::env(RESULTS_DIR)/6_final.spef $corner $::env(RESULTS_DIR)/6_final_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

set report $::env(REPORTS_DIR)/6_final_scaled.rpt
puts "Final timing at sign-off's scale, in [file tail $report]"
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -max -digits 3 >> $report
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 10 >> $report
    report_checks -path_delay min -scenes $corner -format end -group_path_count 10 >> $report
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {capacitance slew fanout} >> $report
