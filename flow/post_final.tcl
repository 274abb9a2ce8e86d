# The stock report reads the extracted parasitics once for all corners;
# each corner reads them again here, as sign-off does, before the clock tree
# and the worst paths are reported.
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
source $::env(NBU_FLOW_DIR)/clock_report.tcl
clock_report::write $::env(REPORTS_DIR)/clock_tree_final.txt "routed and extracted"
set summary [open $::env(REPORTS_DIR)/final_timing.txt w]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    sta::with_output_to_variable setup { report_checks -scene $scene -path_delay max -format end -digits 1 }
    sta::with_output_to_variable hold { report_checks -scene $scene -path_delay min -format end -digits 1 }
    puts $summary "$scene setup\n$setup\n$scene hold\n$hold"
}
close $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/final_hold_paths.txt
