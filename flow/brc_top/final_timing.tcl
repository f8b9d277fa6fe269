# SIGN-OFF TIMING OF THE ROUTED TOP
# One session per mode (TOP_MODE func or shift) reads the final database, the
# extracted parasitics and that mode's SDC. The partitions are timed by their
# Liberty views, one corner each.
set mode $::env(TOP_MODE)
set results $::env(RESULTS_DIR)
set report_file [file join $::env(REPORTS_DIR) 6_signoff_$mode.rpt]

# The sequential libraries are read without the clock gates' arc condition
# (flow/common/clock_gate_liberty.tcl), so that shift times the registers
# behind held gates as sign-off does.
source [file join [file dirname [info script]] .. common clock_gate_liberty.tcl]
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner [::clock_gate_liberty::file $lib [file join $::env(OBJECTS_DIR) liberty]]
  }
}
read_db [file join $results 6_final.odb]

# ASAP7 has one extraction rule set, so both corners read the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $results 6_final.spef]
}

set ::clock_tree_built 1
read_sdc [file join $::env(TOP_CONSTRAINTS) brc_top.$mode.sdc]

# SLACK
proc ::violators {scene side} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}
set lines {}
foreach {scene side label} {slow max "setup at slow" fast max "setup at fast" \
                            slow min "hold at slow" fast min "hold at fast"} {
  set scene_obj [sta::find_scene $scene]
  lappend lines [format "%s %s: wns %.1f ps, tns %.1f ps, %d failing endpoints" $mode $label \
    [sta::time_sta_ui [sta::worst_slack_scene $scene_obj $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_obj $side]] \
    [::violators $scene $side]]
}

# CLOCK FIGURES
# Top registers, and the partitions' clock pins, where each partition's own
# tree adds its insertion delay.
source /opt/signoff/sdc.tcl
foreach corner {slow fast} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [dict get $corners $corner]
  }
  set mean [dict get $means $corner]
  set ways {}
  foreach pin [get_pins -of_objects [get_cells u_way*] -filter "name==clk"] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend ways [expr {[dict get $arrival clk $corner] * 1e12}]
  }
  lappend lines [format "%s clock at %s: register arrival %.1f to %.1f ps (mean %.1f), skew %.1f ps, partition clk pins %.1f to %.1f ps" \
    $mode $corner [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
    [expr {$mean * 1e12}] [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}] \
    [tcl::mathfunc::min {*}$ways] [tcl::mathfunc::max {*}$ways]]
}

# CELLS AND AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
lappend lines [format "cells %d (no fill, decap or tap), area %.1f um2, SLVT %d (%.1f%%), utilisation %.1f%% with partitions" \
  $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set out [open $report_file w]
puts $out [join $lines \n]
close $out
foreach line $lines {
  utl::info FLW 982 $line
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout slew cap} >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout slew cap} >> $report_file
report_checks -path_delay min -scenes slow -group_path_count 5 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
