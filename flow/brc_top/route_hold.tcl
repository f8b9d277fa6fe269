# HOLD ON THE FINAL GLOBAL ROUTES
# Sourced at the end of route_post.tcl, after the legalisation that clears
# the tree cells' trunk pins of the straps (flow/common/clock_stack_room.tcl,
# which leaves the names of the tree cells in room_movable) and the global
# route that follows it. In a scratch run of the route stage at 3fa7ecc
# (brc_top_route_9), hold repair on the global routes ended at +35.0 ps at
# FF, and the stage ended at +14.2 ps after that legalisation and global
# route; in brc_top_route_8 the same steps took +20.0 to +6.8 ps. So hold is
# repaired once more here, to the same margin, on the routes that the
# detailed route starts from. The tree cells are held where the
# legalisation put them while the new hold cells are legalised.
estimate_parasitics -placement
estimate_parasitics -global_routing
if {[llength $balance_pins]} {
  set_clock_uncertainty -hold [expr {$::env(TOP_HOLD_UNCERTAINTY) + $::env(TOP_BALANCE_HOLD_PS)}] $balance_pins
}
# The repair reads the global routes' parasitics back from SPEF
# (flow/brc_top/grt_hold.tcl), and the incremental global route that ends
# below routes the nets that it changed, in one pass.
global_route -start_incremental
::grt_hold::repair "final global route" $::env(TOP_GRT_HOLD_MARGIN)
if {[llength $balance_pins]} {
  unset_clock_uncertainty -hold $balance_pins
}
set hold_held {}
foreach hold_name $room_movable {
  set hold_inst [[ord::get_db_block] findInst $hold_name]
  if {$hold_inst ne "NULL" && [$hold_inst getPlacementStatus] in {PLACED FIRM}} {
    $hold_inst setPlacementStatus FIRM
    lappend hold_held $hold_inst
  }
}
detailed_placement
foreach hold_inst $hold_held {
  $hold_inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_hold.rpt]
check_placement -verbose
global_connect
estimate_parasitics -placement
estimate_parasitics -global_routing
