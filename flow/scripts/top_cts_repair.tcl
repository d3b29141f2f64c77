# After the tree: port budgets from the built tree, then setup and hold at both corners
source [file join [file dirname [info script]] top_stage_report.tcl]

# Scan chains by clock gate
source [file join [file dirname [info script]] top_scan_restitch.tcl]

# Input and output delays count from the mean register arrival once the tree stands
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# A slice's registers see its clock pin's arrival plus the insertion delay of its timing view
set latency_report $::env(REPORTS_DIR)/top_4_cts_latency.rpt
report_clock_latency -include_internal_latency -digits 1 > $latency_report
report_clock_skew -include_internal_latency -digits 1 >> $latency_report
report_clock_skew -hold -include_internal_latency -digits 1 >> $latency_report
top_stage_report 4_cts_before_repair

repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
top_stage_report 4_cts
