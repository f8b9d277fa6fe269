# LIBRARIES AND DESIGN
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(HANDOFF_ODB)]} {
  read_db $::env(HANDOFF_ODB)
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
}
read_spef $::env(HANDOFF_SPEF)

# BUDGET RECORDING
# With the sign-off SDC, every set_input_delay and set_output_delay is noted
# with the SDC line that made it, so that write_sdc.tcl can put the evaluated
# budget and its clock reference back on that line.
set sdc_file [file normalize $::env(HANDOFF_SDC)]
set delay_calls {}
set reference_pins {}
proc record_delay {command arguments} {
  global sdc_file delay_calls reference_pins
  set line ""
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $sdc_file} {
      set line [dict get $frame line]
      break
    }
  }
  if {$line eq ""} {
    error "$command was called from outside $sdc_file"
  }
  sta::parse_key_args $command arguments keys {-clock -reference_pin} flags \
    {-rise -fall -max -min -clock_fall -add_delay -network_latency_included -source_latency_included}
  set side both
  if {[info exists flags(-max)] && ![info exists flags(-min)]} {
    set side max
  } elseif {[info exists flags(-min)] && ![info exists flags(-max)]} {
    set side min
  }
  set reference ""
  if {[info exists keys(-reference_pin)]} {
    set pin [sta::get_port_pin_error pin $keys(-reference_pin)]
    set reference [sta::get_full_name $pin]
    dict set reference_pins $reference $pin
  }
  set clock ""
  if {[info exists keys(-clock)]} {
    set clock [sta::get_name [sta::get_clock_error clock $keys(-clock)]]
  }
  lappend delay_calls [list $line $command $clock $reference $side [lindex $arguments 0]]
}
if {[info exists ::env(HANDOFF_REFERENCE)]} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::signoff_$command
    proc ::$command {args} [format {
      record_delay %1$s $args
      uplevel 1 [list ::signoff_%1$s {*}$args]
    } $command]
  }
}

# CONSTRAINTS
# As the sign-off reads them: the tree is built, the clocks are propagated,
# on-chip variation, and recovery, removal and clock gating checks on. The
# standalone SDC reads the corner from the variable corner.
set ::clock_tree_built 1
set corner $::env(HANDOFF_CORNER)
set here [pwd]
cd $::env(HANDOFF_ROOT)
source $sdc_file
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A set_load that an SDC gives after it has asked for an arrival is only
# timed right once the SPEF is read again.
read_spef $::env(HANDOFF_SPEF)

# CLOCK REFERENCES
# The early and late arrival of each reference pin, and the clock's mean
# register arrival from the sign-off helper that the SDC sourced.
if {[info exists ::env(HANDOFF_REFERENCE)]} {
  set stream [open $::env(HANDOFF_REFERENCE) w]
  puts $stream [list unit [sta::unit_scale_abbrev_suffix time]]
  set referenced {}
  foreach call $delay_calls {
    lassign $call line command clock reference
    if {$reference eq "" || [dict exists $referenced $clock $reference]} {
      continue
    }
    dict set referenced $clock $reference 1
    set pin [dict get $reference_pins $reference]
    set clocks [lmap item [get_property $pin clocks] {sta::get_name $item}]
    if {$clocks ne [list $clock]} {
      error "reference pin $reference is reached by {$clocks}, not by $clock alone"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set mean [mean_clock_arrival $clock]
    puts $stream [list clock $clock $reference [format %.4f $early] [format %.4f $late] [format %.4f $mean]]
  }
  foreach call $delay_calls {
    puts $stream [concat delay $call]
  }
  close $stream
}

# TIMING FIGURES
# Worst and total negative slack, and the worst slack at every endpoint, once
# over all paths and once over the paths from the input ports, in ps.
proc endpoint_slacks {side args} {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    set name [sta::get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return $worst
}

set stream [open $::env(HANDOFF_FIGURES) w]
set inputs [all_inputs -no_clocks]
foreach side {max min} {
  puts $stream [list wns $side [format %.4f [expr {[sta::worst_slack_cmd $side] * 1e12}]]]
  puts $stream [list tns $side [format %.4f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]]
  dict for {name slack} [endpoint_slacks $side] {
    puts $stream [list endpoint $side $name [format %.4f $slack]]
  }
  dict for {name slack} [endpoint_slacks $side -from $inputs] {
    puts $stream [list input $side $name [format %.4f $slack]]
  }
}
close $stream
puts "wrote $::env(HANDOFF_FIGURES)"
