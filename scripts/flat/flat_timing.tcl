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

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_WAY_NETLIST FLAT_WAY_SPEF FLAT_SDC FLAT_TOP_RECORD} {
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

# CELLS WITHOUT A VIEW
# The linker makes a black box of a cell that no library holds, and every
# path through it drops out of timing, so one such cell fails the run.
set black_boxes {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set inst [$leaves next]
  if {[$inst liberty_cell] eq "NULL"} {
    lappend black_boxes "[get_full_name $inst] ([[$inst cell] name])"
  }
}
$leaves finish
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] cells have no Liberty view, for example [lrange $black_boxes 0 2]"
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

# CLOCK REFERENCE
# The top's sign-off times the partitions by their Liberty views, so its mean
# clock arrival covers the top's own registers only. Here the partitions'
# flops and SRAMs, which are clocked earlier, would join that mean and move the
# port budgets' reference. The SDC's at_mean_arrival is therefore answered with
# the register that the top's sign-off chose for the same mode and corner.
set record $::env(FLAT_TOP_RECORD)
set references {}
set channel [open $record]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "reference"} continue
  lassign $fields -> clock pin figure
  if {[dict exists $references $clock] && [lindex [dict get $references $clock] 0] ne $pin} {
    fail "$record gives $clock two reference pins"
  }
  dict set references $clock [list $pin [expr {$figure * 1e-9}]]
}
close $channel
if {![dict exists $references clk]} {
  fail "$record holds no reference for clk"
}

proc signoff_reference {clock} {
  if {![dict exists $::references $clock]} {
    fail "the top's sign-off recorded no reference for $clock"
  }
  set name [lindex [dict get $::references $clock] 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "reference pin $name is not in the flat netlist"
  }
  dict set ::referenced $clock $pin
  return [list -clock $clock -reference_pin $pin]
}

# The SDC sources the sign-off helper, which defines at_mean_arrival afresh,
# so the replacement is made each time a source command returns.
proc use_signoff_reference {args} {
  if {[info procs ::at_mean_arrival] ne ""} {
    rename ::at_mean_arrival {}
    interp alias {} ::at_mean_arrival {} signoff_reference
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
set referenced {}
trace add execution source leave use_signoff_reference
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "read_sdc: $message"
}
trace remove execution source leave use_signoff_reference
set_propagated_clock [all_clocks]
if {![dict exists $referenced clk]} {
  fail "the SDC never asked for the clk reference"
}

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
  lappend lines [format "%s %s at %s: wns %.1f ps, tns %.1f ps, failing endpoints %d" $mode $label $corner \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [sta::endpoint_violation_count $side]]
  set wns($side) [sta::time_sta_ui $worst]
}

# Reference as recorded and as timed here
# A gap of more than 1 ps means that the flat netlist does not clock the top's
# registers as its sign-off run did.
set mismatch {}
dict for {clock pin} $referenced {
  set recorded [lindex [dict get $references $clock] 1]
  set arrival [lindex [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] 1]
  lappend lines [format "%s budgets count from %s, %.1f ps here, %.1f ps in the top's sign-off (%s)" $clock \
    [get_full_name $pin] [sta::time_sta_ui $arrival] [sta::time_sta_ui $recorded] $record]
  if {abs($arrival - $recorded) > 1e-12} {
    lappend mismatch $clock
  }
}
lappend lines [format "mean clk arrival at every register of the flat netlist: %.1f ps (not used)" \
  [mean_clock_arrival clk]]

# PATHS ACROSS THE PARTITION BOUNDARY
set boundary [get_pins -of_objects [get_cells $partitions] -filter "direction!=internal"]
set out [open $report_file w]
puts $out [join $lines \n]
puts $out "unannotated drivers with loads: $unannotated"
foreach lib $::env(FLAT_LIBS) {
  puts $out "liberty: $lib"
}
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
if {[llength $mismatch]} {
  fail "the reference of $mismatch arrives more than 1 ps away from the top's sign-off"
}
if {$unannotated > 0} {
  fail "$unannotated loaded drivers without parasitics"
}
if {$wns(max) < 0 || $wns(min) < 0} {
  fail "$mode at $corner: setup wns $wns(max) ps, hold wns $wns(min) ps"
}
puts "flat_timing: PASS $mode at $corner"
exit 0
