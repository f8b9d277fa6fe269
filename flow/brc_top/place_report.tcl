source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common vt_plan.tcl]

# PLACED TIMING AT SS
# Setup at the slow scene with the SDC's derates, the partitions timed by
# their Liberty views.
set report [file join $::env(REPORTS_DIR) 3_place_ss.rpt]
set scene [sta::find_scene slow]
set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]

# CELLS AND UTILISATION
# Cells are the top's own standard cells without taps. Utilisation counts
# cells, taps and partitions over the core, and the spine's share counts the
# cells over the spine and channels, where they may stand.
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$::top::block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($::top::dbu * $::top::dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isCore]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - $macro_area}]

set out [open $report w]
puts $out [format "die %.3f x %.3f um, spine %.3f to %.3f um (%.3f um high)" \
  [expr {$::top::die_x1 - $::top::die_x0}] [expr {$::top::die_y1 - $::top::die_y0}] \
  $::top::spine_y0 $::top::spine_y1 [expr {$::top::spine_y1 - $::top::spine_y0}]]
puts $out [format "setup at slow: wns %.1f ps, tns %.1f ps" $wns $tns]
puts $out [format "cells %d, area %.1f um2, slvt %.1f%%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $out [format "utilisation %.1f%% (cells, taps and partitions over the core), %.1f%% of the area outside the partitions" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $tap_area) / $free_area}]]
close $out
utl::info FLW 971 [format "placed at slow: wns %.1f ps, tns %.1f ps, %d cells, %.1f um2" $wns $tns $cells $cell_area]

# Worst paths overall, then by the stages of the spine.
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
set stage_groups {
  "cycle 2: input registers to the distribution register" {-to u_issue/*/D}
  "cycle 3: distribution register to the partitions" {-to u_way*/req_*}
  "cycle 8: partitions to the collect registers" {-through u_way*/rsp_*}
  "cycle 9: merge" {-to u_merge/c9*/D}
  "cycle 10: merge to the output registers" {-to u_egress/*/D}
  "link outputs" {-to ft_*}
}
foreach {title selection} $stage_groups {
  set out [open $report a]
  puts $out "\n==== $title"
  close $out
  lassign $selection option pattern
  set objects [expr {[string match ft_* $pattern] ? [get_ports $pattern] : [get_pins $pattern]}]
  report_checks -scenes slow -path_delay max $option $objects -fields {fanout cap slew} -digits 1 >> $report
}
