# clock tree and worst paths on the global routes, ahead of detailed routing
source $::env(NBU_FLOW_DIR)/clock_report.tcl
clock_report::write $::env(REPORTS_DIR)/clock_tree_grt.txt "on global routes"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/grt_hold_paths.txt
