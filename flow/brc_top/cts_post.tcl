set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# CLOCK BALANCE
# Gated branches and lone registers brought to the registers' mean arrival
# (flow/brc_top/cts_balance.tcl), ahead of the clock rule's splits, so that
# the splits see the final tree.
source [file join [file dirname [info script]] cts_balance.tcl]
set balance [::balance::run cts]

# CLOCK RULE
# Nets that feed both tree buffers and clock pins are split here, ahead of
# repair, so that timing is repaired on the tree that gets routed.
source $::env(TOP_CLOCK_LAYERS_TCL)

# CONSTRAINTS WITH THE TREE
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]
set summary [::top::clock_summary "before repair"]

# CLOCK SLEW
# Ahead of timing repair, since larger drivers and repeaters move the
# clock arrivals that hold repair reads. In brc_top_route_3, where three
# drivers were sized up after hold repair on the global routes, the worst
# hold at FF fell from 20.0 ps at the end of that repair to 3.5 ps at the end
# of the stage.
source [file join [file dirname [info script]] clock_slew.tcl]
set slew [::clock_slew::repair $::env(TOP_CLOCK_SLEW_PS) "after the tree" cts placement]

# TIMING REPAIR
# Setup with scan_en at 0, as in the func mode, then hold alone with scan_en
# free, which reaches the shift paths. The clock gates' SE pins see scan_en
# against one core period, which only the shift clock ever asks of them.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup -setup_margin $::env(TOP_SETUP_SLACK_MARGIN)
unset_case_analysis [get_ports scan_en]

# HOLD CELLS
# The platform bars every *xp* cell, the hold buffers HB1xp67 to HB4xp67 with
# them. Input hold at the top needs 60 to 100 ps on about 560 port bits (5%
# derates on 680 ps of clock latency against an input delay of 0), and chains
# of BUFx2 that long took hold repair past its buffer limit (RSZ-0060 after
# 9,341 buffers). The hold buffers are freed for hold repair.
set hold_cells {}
foreach vt {L SL} {
  foreach size {1 2 3 4} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$vt
  }
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing_helper -hold -max_buffer_percent 30

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set summary [concat $balance $summary $slew [::top::clock_summary "after repair"]]
set report [open [file join $::env(REPORTS_DIR) 4_cts_top.rpt] w]
puts $report [join $summary \n]
close $report
report_clock_skew -scenes slow >> [file join $::env(REPORTS_DIR) 4_cts_top.rpt]
report_clock_skew -scenes fast >> [file join $::env(REPORTS_DIR) 4_cts_top.rpt]
