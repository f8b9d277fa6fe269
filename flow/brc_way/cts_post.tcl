set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# CLOCK RULE
# Nets that feed both tree buffers and clock pins are split here, ahead of
# repair, so that timing is repaired on the tree that gets routed. The global
# route hook sources the file again for its layer range.
source $::env(WAY_CLOCK_LAYERS_TCL)

# SRAM CLOCKS
source [file join [file dirname [info script]] cts_sram_clock.tcl]

# CONSTRAINTS WITH THE TREE
source $::env(WAY_FLOW_SDC)
estimate_parasitics -placement

# SRAM AND SUMMARY FIGURES
# Setup is judged with scan_en at 0, as in the func mode, because scan_en
# only switches at the 10 ns shift clock and the clock gates, clocked about
# 200 ps ahead of the mean, can never meet a one-period check on their SE pins.
proc ::way::cts_summary {label} {
  set rams [get_cells -hierarchical *u_ram]
  set address [get_pins -of_objects $rams -filter "direction==input && name=~addr_in*"]
  set inputs [get_pins -of_objects $rams -filter "direction==input && name!=clk"]
  set lines {}
  foreach corner {slow fast} {
    set mean [::way::register_mean $corner]
    set advances {}
    foreach pin [get_pins -of_objects $rams -filter "name==clk"] {
      lappend advances [expr {($mean - [::way::clock_arrival [sta::sta_to_db_pin $pin] $corner]) * 1e12}]
    }
    lappend lines [format "%s: %s register mean %.1f ps, SRAM clock advance %.1f to %.1f ps" $label $corner \
      [expr {$mean * 1e12}] [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
  }
  set_case_analysis 0 [get_ports scan_en]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  lappend lines [format "%s: address setup at slow %.1f ps, SRAM read setup at slow %.1f ps" $label \
    [get_property [find_timing_paths -to $address -path_delay max -scenes slow] slack] \
    [get_property [find_timing_paths -from $rams -path_delay max -scenes slow] slack]]
  lappend lines [format "%s: SRAM input hold at fast %.1f ps, at slow %.1f ps" $label \
    [get_property [find_timing_paths -to $inputs -path_delay min -scenes fast] slack] \
    [get_property [find_timing_paths -to $inputs -path_delay min -scenes slow] slack]]
  lappend lines [format "%s: func setup at slow wns %.1f tns %.1f ps, hold wns at fast %.1f, at slow %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
  unset_case_analysis [get_ports scan_en]
  lappend lines [format "%s: shift-path hold at fast %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
  foreach line $lines {
    utl::info FLW 945 $line
  }
  return $lines
}
set summary [::way::cts_summary "before repair"]

# TIMING REPAIR
# Setup and hold in the func state first, then hold alone with scan_en
# free, which reaches the scan paths that the shift mode times.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup_margin $::env(WAY_SETUP_SLACK_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set report [open [file join $::env(REPORTS_DIR) 4_cts_sram.rpt] w]
puts $report [join [concat $summary [::way::cts_summary "after repair"]] \n]
close $report
report_clock_skew -scenes slow >> [file join $::env(REPORTS_DIR) 4_cts_sram.rpt]
report_clock_skew -scenes fast >> [file join $::env(REPORTS_DIR) 4_cts_sram.rpt]
