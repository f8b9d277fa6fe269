# PATH CENSUS BY PIPELINE CYCLE
# Setup at SS on one database, with the clocks ideal before the tree and
# propagated after it (CENSUS_PROPAGATED), on placement, global-route
# (CENSUS_GLOBAL_ROUTE) or extracted (CENSUS_SPEF) parasitics. Each endpoint's worst path is put in the cycle of the
# specification's budget table that its startpoint opens, and the worst paths
# of each cycle are written with their cell and wire delay and Vt mix.
set level $::env(CENSUS_LEVEL)
set out_prefix $::env(CENSUS_OUT)
set per_cycle [expr {[info exists ::env(CENSUS_PATHS)] ? $::env(CENSUS_PATHS) : 5}]

# CYCLE RULES
# First match wins: label, startpoint pattern, endpoint pattern. PORT stands
# for a port of the level.
set rules(brc_way) {
  "scan data into SI pins"                   *                            {*/SI}
  "scan_out in func"                         *                            {scan_out*}
  "3 pin to input register"                  PORT                         *
  "reset register to the flops"              {c3_rst_n*}                  *
  "4 hash to SRAM address"                   {c3_*}                       {*u_ram/addr_in*}
  "4 hash to index register"                 {c3_*}                       {c4_index*}
  "4 hash and encode to SRAM enables, data"  {c3_*}                       {*u_ram/*}
  "4 other"                                  {c3_*}                       *
  "5 SRAM data to syndromes and raw data"    {*u_ram/*}                   *
  "5 bank select to syndromes"               *                            {c5_syndrome*}
  "5 bank select to raw data"                *                            {c5_group*}
  "5 state read"                             {c4_*}                       {c5_*}
  "5 state read"                             {u_state*}                   {c5_*}
  "5 state write"                            {c4_*}                       {u_state*}
  "5 other"                                  {c4_*}                       *
  "6 correction and compare to hit"          {c5_*}                       {c6_hit*}
  "6 correction to flags"                    {c5_*}                       {c6_*correct*}
  "6 other"                                  {c5_*}                       *
  "7 state update"                           {c6_*}                       {u_state*}
  "7 output registers"                       {c6_*}                       {rsp_*}
  "7 other"                                  {c6_*}                       *
  "8 output register to pin"                 {rsp_*}                      PORT
}
set rules(brc_top) {
  "scan data into SI pins"                   *                            {*/SI}
  "1 lookup pins to input registers"         PORT                         {u_ingress/*}
  "link inputs"                              PORT                         {u_miss/*}
  "2 input registers to distribution"        {u_ingress/*}                *
  "3 distribution to partition pins"         {u_issue/*}                  {u_way*}
  "2 installer ops to distribution"          {u_miss/*}                   {u_issue/*}
  "2 op mux and delay line"                  {u_issue/*}                  *
  "scan_out in func"                         {u_way*}                     PORT
  "8 partition pins to collect registers"    {u_way*}                     *
  "10 merge register to output registers"    {u_merge/c9_*}               *
  "9 way merge"                              {u_merge/*}                  *
  "9 delay line to merge and queue"          {u_delay/*}                  *
  "out output registers to result pins"      {u_egress/*}                 PORT
  "link outputs"                             {u_miss/*}                   PORT
  "miss queue, resolver and installer"       {u_miss/*}                   *
  "register file and APB"                    {u_regfile/*}                *
  "register file and APB"                    {u_apb/*}                    *
  "inputs to other registers"                PORT                         *
}
# Paths that no endpoint has as its worst, taken from their startpoints:
# label and instance pattern.
set from_rules(brc_way) {
  "5 SRAM read, from the SRAMs"              {u_bank*u_ram}
}
set from_rules(brc_top) {}

if {![info exists rules($level)]} {
  error "census: no cycle rules for $level"
}

# TIMING SESSION
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(CENSUS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CENSUS_SPEF)]} {
  read_spef $::env(CENSUS_SPEF)
} elseif {[info exists ::env(CENSUS_GLOBAL_ROUTE)]} {
  # A global route of the database as it stands, with the flow's layer
  # adjustments, for the wires that the tree stage leaves unrouted.
  source $::env(FASTROUTE_TCL)
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(CENSUS_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CENSUS_SDC)
if {[info exists ::env(CENSUS_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}

proc ::census_name {pin} {
  return [get_full_name $pin]
}

proc ::census_match {pattern name} {
  if {$pattern eq "PORT"} {
    return [expr {[string first / $name] < 0}]
  }
  return [string match $pattern $name]
}

proc ::census_vt {master} {
  foreach {suffix name} {_SL SLVT _SRAM SRAM _L LVT _R RVT} {
    if {[string match *${suffix} $master]} {
      return $name
    }
  }
  return other
}

# PATHS
# A path end lives only until the next search, so each row is read at once.
proc ::census_row {label end} {
  set slack [get_property $end slack]
  set points [get_property $end points]
  set cell_delay 0.0
  set wire_delay 0.0
  set previous_pin ""
  set previous_arrival 0.0
  set vt_counts {}
  set instances {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      set here [get_cells -quiet -of_objects $pin]
      set before [get_cells -quiet -of_objects $previous_pin]
      if {$here ne "" && $before ne "" && [get_full_name $here] eq [get_full_name $before]} {
        set cell_delay [expr {$cell_delay + $step}]
        set name [get_full_name $here]
        if {$name ni $instances} {
          lappend instances $name
          dict incr vt_counts [::census_vt [get_property $here ref_name]]
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  set vt_text {}
  dict for {vt count} $vt_counts {
    lappend vt_text "$vt $count"
  }
  return [list $label [format %.1f $slack] [::census_name [get_property $end startpoint]] \
            [::census_name [get_property $end endpoint]] [llength $instances] [format %.1f $cell_delay] \
            [format %.1f $wire_delay] [format %.1f [get_property [lindex $points end] arrival]] [join $vt_text ", "]]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set endpoint_count [llength $ends]
set counts {}
set rows {}
foreach end $ends {
  set start [::census_name [get_property $end startpoint]]
  set finish [::census_name [get_property $end endpoint]]
  set label other
  foreach {rule start_pattern end_pattern} $rules($level) {
    if {[::census_match $start_pattern $start] && [::census_match $end_pattern $finish]} {
      set label $rule
      break
    }
  }
  if {![dict exists $counts $label] || [dict get $counts $label] < $per_cycle} {
    dict incr counts $label
    lappend rows [::census_row $label $end]
  }
}

foreach {label pattern} $from_rules($level) {
  set starts [get_cells -quiet $pattern]
  if {![llength $starts]} {
    error "census: $pattern matches no instance"
  }
  foreach end [find_timing_paths -from $starts -path_delay max -group_path_count $per_cycle \
                 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [::census_row $label $end]
  }
}

# ROWS
set tsv [open ${out_prefix}.tsv w]
puts $tsv [join {cycle slack_ps startpoint endpoint cells cell_ps wire_ps arrival_ps vt} "\t"]
foreach row $rows {
  puts $tsv [join $row "\t"]
}
close $tsv

# SUMMARY
set worst {}
foreach row $rows {
  set label [lindex $row 0]
  if {![dict exists $worst $label] || [lindex $row 1] < [dict get $worst $label]} {
    dict set worst $label [lindex $row 1]
  }
}
set summary [open ${out_prefix}.txt w]
puts $summary "$level setup at SS, worst path per cycle, ps"
foreach label [lsort -dictionary [dict keys $worst]] {
  puts $summary [format "%-46s %8.1f" $label [dict get $worst $label]]
}
close $summary
utl::info FLW 990 "census of $level: $endpoint_count endpoints, [llength $rows] paths written to ${out_prefix}.tsv"
