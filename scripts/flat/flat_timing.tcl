# FLAT TIMING ACROSS THE HIERARCHY
# Reads the top's and the partition's final netlists, links the top, annotates
# every copy of the partition with its own extracted parasitics and times one
# mode at one corner with the top's sign-off SDC.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set partitions {u_way0 u_way1 u_way2 u_way3 u_way4 u_way5 u_way6 u_way7}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_WAY_NETLIST FLAT_WAY_SPEF FLAT_SDC} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name: $file is missing"
    }
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_WAY_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design brc_top} message]} {
  fail "link_design: $message"
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "brc_way"} {
    fail "$partition is not a linked brc_way"
  }
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_WAY_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Every driver with a load must carry parasitics. The tree builder's dummy
# loads drive nothing and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unparsed annotation line: $line"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    incr unannotated
  }
}

# SLACK
set lines {}
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  lappend lines [format "%s %s at %s: wns %.1f ps, tns %.1f ps" $mode $label $corner \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  set wns($side) [sta::time_sta_ui $worst]
}

# PATHS ACROSS THE PARTITION BOUNDARY
set boundary [get_pins -of_objects [get_cells $partitions] -filter "direction!=internal"]
set out [open $report_file w]
puts $out [join $lines \n]
puts $out "unannotated drivers with loads: $unannotated"
puts $out "\nWorst setup paths into and out of the partitions"
close $out
report_checks -path_delay max -through $boundary -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout slew cap} >> $report_file
set out [open $report_file a]
puts $out "\nWorst hold paths into and out of the partitions"
close $out
report_checks -path_delay min -through $boundary -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout slew cap} >> $report_file
set out [open $report_file a]
puts $out "\nWorst hold paths anywhere"
close $out
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout slew cap} >> $report_file

foreach line $lines {
  puts "flat_timing: $line"
}
if {$unannotated > 0} {
  fail "$unannotated loaded drivers without parasitics"
}
if {$wns(max) < 0 || $wns(min) < 0} {
  fail "$mode at $corner: setup wns $wns(max) ps, hold wns $wns(min) ps"
}
puts "flat_timing: PASS $mode at $corner"
exit 0
