# EDGE STRIPS
# Between the outer partitions and the core's west and east edges the rows are
# under 1 um wide. They hold only end caps and fill, on rails that no strap
# of the top's grid reaches: the east strip read 4% of drop in
# brc_top_signoff_2. The rows go, and the end caps in them. Only the tap
# cells' master is removed: the floorplan's tie cells also stand at the core's
# corner until placement, and removing them (brc_top_route_2) left two tied
# nets undriven.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set min_width [expr {round(3.0 * $dbu)}]
set strips {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= $min_width} continue
  lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbRow_destroy $row
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 971 "tapcell_post: [llength $strips] rows under 3 um wide removed, with $removed tap and end cap cells in them"
