# GLOBAL ROUTE AROUND THE CLOCK TRUNKS
# The trunks are fixed wiring now. The signal nets are routed globally again
# with the trunk wires as obstructions, so that their guides leave room for
# the trunks, and the obstructions are then taken out. The trunk nets get new
# guides as well, which the detailed router does not use for fixed nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set guide_block [ord::get_db_block]
set guide_marks {}
foreach guide_obstruction [$guide_block getObstructions] {
  if {[odb::dbBoolProperty_find $guide_obstruction clock_trunk_wire] != "NULL"} {
    lappend guide_marks $guide_obstruction
  }
}
set guide_trunks {}
foreach guide_net [$guide_block getNets] {
  if {[$guide_net getWire] != "NULL"} {
    lappend guide_trunks $guide_net
  }
}
if {[llength $guide_marks] == 0 || [llength $guide_trunks] == 0} {
  utl::error FLW 927 "clock_trunk_guides: no trunk wires in 5_1_grt.odb, so the trunk step did not run"
}

global_route -verbose -congestion_iterations 30 \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_trunks.rpt]

foreach guide_obstruction $guide_marks {
  odb::dbObstruction_destroy $guide_obstruction
}
utl::info FLW 928 "clock_trunk_guides: [llength $guide_trunks] trunks kept, [llength $guide_marks] trunk wires taken out as obstructions"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
