# SUPPLY PINS
# Buffers that placement repair adds have no supply connection until the next
# global_connect, which the flow itself runs only at the end.
global_connect

source [file join [file dirname [info script]] .. common vt_plan.tcl]

# PLACED TIMING AT SS
# Setup at the slow scene with the SDC's derates and uncertainty. The flow's
# SDC leaves scan_en and test_mode free, so the quasi-static test_mode (reset
# bypass) tops its list; the func mode holds both at 0 and is reported after.
set report [file join $::env(REPORTS_DIR) 3_place_ss.rpt]
set scene [sta::find_scene slow]

proc ::way_slack_line {label scene} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  utl::info FLW 936 "$label setup at slow: wns [format %.1f $wns] ps, tns [format %.1f $tns] ps"
  return "$label setup at slow: wns [format %.1f $wns] ps, tns [format %.1f $tns] ps"
}

# CELL MIX
set cells 0
set slvt 0
set icgs 0
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match ICG* [$master getName]]} { incr icgs }
}

set out [open $report w]
puts $out [::way_slack_line flow $scene]
close $out
report_checks -scenes slow -path_delay max -format short >> $report

set out [open $report a]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $out [::way_slack_line func $scene]

# Hold with ideal clocks says little before the tree, but shows the fast scene's floor.
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts $out "func hold at fast, ideal clocks: wns [format %.1f $hold] ps"
puts $out "cells $cells, area [format %.1f $area] um2, slvt $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%), clock gates $icgs"
close $out

# FUNC MODE PATHS
# Worst paths overall, then into the registers that the review singled out.
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report

set endpoint_groups {
  "R9 valid and age read registers" {c5_entry_valid*/D c5_age*/D}
  "R10 cycle 6 flag registers" {c6_hit*/D c6_corrected*/D c6_uncorrectable*/D}
  "R10 valid and age flops" {u_state.*valid*/D u_state.*age*/D}
  "R10 state clock gate enables" {u_state.*u_icg.u_cell/ENA}
}
foreach {title patterns} $endpoint_groups {
  set out [open $report a]
  puts $out "\n==== $title"
  close $out
  report_checks -scenes slow -path_delay max -to [get_pins $patterns] -fields {fanout} >> $report
}

# The cycle 7 updates alone, since the cycle 5 WRITE into the same flops is often the worse one.
set out [open $report a]
puts $out "\n==== R10 cycle 7 updates from the flag registers"
close $out
report_checks -scenes slow -path_delay max -from [get_cells {c6_hit* c6_uncorrectable* c6_index*}] \
  -to [get_pins {u_state.*valid*/D u_state.*age*/D u_state.*u_icg.u_cell/ENA}] -fields {fanout} >> $report

unset_case_analysis [get_ports {scan_en test_mode}]
