# laypnr repairs the routed design on its own extraction, routes the changes, extracts again and
# takes back rounds that lose. Its last steps on a near miss would move register clocks, so they
# are left out. Rounds go on for any gain, since the last ones gained 1 to 2 ps each.
repair_routed_timing -more_rounds -all_gains -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt] -repair_args [list -skip_last_gasp]
