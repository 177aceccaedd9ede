# The stage's timing repair and power recovery resize drivers down after its slew repair, which left
# weak inverters on long bus wires above the slew limit (469 ps against 320 at global route on
# release 2.3's first layouts). A second slew and load repair on the global routes follows them.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing

# The stage's timing repair is judged before its hold buffers are routed around the congestion that
# they add, and the detours left the cell buffer's buses 40 ps worse than it saw. A setup repair on
# the final global routes follows.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# figures of the global route, on its own parasitics
set ::env(STAGE) grt
set ::env(REPORT) $::env(REPORTS_DIR)/5_1_grt_figures.txt
source [file join [file dirname [info script]] figures.tcl]
