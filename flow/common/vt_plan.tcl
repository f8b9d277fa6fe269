# VT PLAN
# Cells on paths under VT_PLAN_MARGIN of setup slack at SS take SLVT once the
# cells are placed, so that the tree and every later repair start from the
# faster cells. Only the Vt moves: the footprint, placement and netlist stay.
# Setup is judged with the ports of VT_PLAN_FUNC_PORTS at 0, as in the func
# mode. VT_PLAN_LIMIT is the largest share of cells in SLVT that the plan may
# leave.
estimate_parasitics -placement
set_case_analysis 0 [get_ports $::env(VT_PLAN_FUNC_PORTS)]
set vt_plan_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
repair_timing -setup -sequence vt_swap -setup_margin $::env(VT_PLAN_MARGIN) -skip_last_gasp
set vt_plan_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
unset_case_analysis [get_ports $::env(VT_PLAN_FUNC_PORTS)]

set vt_plan_cells 0
set vt_plan_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr vt_plan_cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr vt_plan_slvt
  }
}
set vt_plan_share [expr {100.0 * $vt_plan_slvt / $vt_plan_cells}]
utl::info FLW 962 [format "Vt plan: setup at slow %.1f to %.1f ps, %d of %d cells SLVT (%.1f%%)" \
  $vt_plan_before $vt_plan_after $vt_plan_slvt $vt_plan_cells $vt_plan_share]
if {$vt_plan_share > $::env(VT_PLAN_LIMIT)} {
  utl::error FLW 963 [format "Vt plan: %.1f%% SLVT is over the %s%% limit" $vt_plan_share $::env(VT_PLAN_LIMIT)]
}
