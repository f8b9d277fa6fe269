# TIMING REPAIR ON GLOBAL ROUTES
# As after the tree: setup and hold with scan_en at 0, then hold alone with
# scan_en free for the shift paths. Padding from the pre-route hook is still
# in force for the legalisation.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(WAY_SLEW_MARGIN) -cap_margin $::env(WAY_CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup_margin $::env(WAY_SETUP_SLACK_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold

# A full global route takes about 15 s at this size, so it follows the
# legalisation in place of the incremental one. The legalisation also keeps
# the tree cells' trunk pins clear of the M5 straps.
source $::env(CLOCK_STACK_ROOM_TCL)
global_route -congestion_iterations 30 \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair.rpt]
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# SUMMARY
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 947 [format "global route: func setup at slow wns %.1f tns %.1f ps, hold wns at fast %.1f, at slow %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
unset_case_analysis [get_ports scan_en]
