# ROUTED DATABASE
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set source $::env(ECO_SOURCE)
read_db [file join $source 5_route.odb]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(OBJECTS_DIR) 5_4_eco_before.spef]
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# FUNC CONSTRAINTS
# Repair reads the func mode's own SDC, so that it sees the slack that
# sign-off timing reports. scan_en is released only to check the shift paths.
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING LAYERS
# On a routed database the resizer moves the nets of every cell that it
# touches to global routes. It crashes unless the router has its layer
# settings and an incremental session is open.
source $::env(FASTROUTE_TCL)

# SUMMARY
proc ::eco_summary {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set lines {}
  lappend lines [format "%s: func setup at slow wns %.1f tns %.1f ps, %d failing endpoints" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::endpoint_violation_count max]]
  lappend lines [format "%s: func hold at fast wns %.1f ps, at slow %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
  unset_case_analysis [get_ports scan_en]
  lappend lines [format "%s: hold with scan_en free at fast wns %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
  set_case_analysis 0 [get_ports scan_en]
  lappend lines [format "%s: slew and capacitance violations %d, %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach line $lines {
    utl::info FLW 960 $line
  }
  return $lines
}
set lines [::eco_summary "before ECO"]

# The hold floor is the worst hold of the routed database, shift paths
# included, so that the ECO never leaves hold worse than it found it.
unset_case_analysis [get_ports scan_en]
set hold_floor [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
proc ::connections {block} {
  set connections [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set connections [$iterm getName] [$net getName]
      }
    }
  }
  return $connections
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [::connections $block]

# HOLD BUFFERS
# A faster hold buffer only costs hold, and the resizer takes BUFx4 for a Vt
# swap of HB4xp67 although its pins differ (the clean run's top stopped on
# hold19641), so the hold buffers stay as they are.
set hold_buffers [get_cells -quiet -filter "ref_name=~HB*"]
if {[llength $hold_buffers]} {
  set_dont_touch $hold_buffers
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -sequence $::env(ECO_SETUP_SEQUENCE) -skip_last_gasp -verbose
set lines [concat $lines [::eco_summary "after repair"]]

# SLEW ON THE EXTRACTED WIRES
# A pin over its slew limit gets the fastest Vt of the cell that drives it,
# of the same size and pins. In clean run 7 a lockup latch's output read
# 324 ps against 320 after extraction, where the global routes gave 230 ps.
# A pin that this cannot mend is listed and left to sign-off.
proc ::same_pins {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return 0
      }
    }
  }
  return 1
}
proc ::slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      lappend pins $name
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    utl::error FLW 993 "read [llength $pins] slew violations from the report, where the count is [sta::max_slew_violation_count]"
  }
  return $pins
}
set slew_swaps 0
foreach name [::slew_violators] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 994 "slew violation on $name, which names no single pin"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 995 "slew at $name: no single cell drives [get_full_name $net], left as it is"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set old_master [[ord::get_db] findMaster [get_property $cell ref_name]]
  set faster [regsub {_ASAP7_75t_[LR]$} [$old_master getName] {_ASAP7_75t_SL}]
  set new_master [[ord::get_db] findMaster $faster]
  if {$faster eq [$old_master getName] || $new_master eq "NULL" || ![::same_pins $old_master $new_master]} {
    utl::warn FLW 996 "slew at $name: [get_full_name $cell] ([$old_master getName]) has no faster Vt, left as it is"
    continue
  }
  replace_cell $cell $faster
  incr slew_swaps
  utl::info FLW 997 "slew at $name: [get_full_name $cell] [$old_master getName] -> $faster"
}
set lines [concat $lines [::eco_summary "after slew swaps ($slew_swaps)"]]

unset_case_analysis [get_ports scan_en]
set hold_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set_case_analysis 0 [get_ports scan_en]
if {$hold_after < $hold_floor} {
  utl::error FLW 961 [format "hold at fast fell from %.1f to %.1f ps, which needs a routed ECO" \
    $hold_floor $hold_after]
}

# CHANGES
# Every change must keep the placement and the wires: the same connections,
# and a master of the same size with the same pin shapes.
set db [ord::get_db]
set swaps {}
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 962 "repair added $name ($master), which needs a routed ECO"
  }
  set old_master [dict get $masters $name]
  if {$old_master eq $master} {
    continue
  }
  if {![::same_pins [$db findMaster $old_master] [$inst getMaster]]} {
    utl::error FLW 963 "repair resized $name from $old_master to $master, which needs a routed ECO"
  }
  lappend swaps $name $master
  lappend changes "$name $old_master -> $master"
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  utl::error FLW 964 "repair removed cells, which needs a routed ECO"
}
if {[::connections $block] ne $connections} {
  utl::error FLW 965 "repair changed connections, which needs a routed ECO"
}
lappend lines [format "cells changed %d, all to another Vt flavour" [llength $changes]]
utl::info FLW 966 [lindex $lines end]

# ROUTED COPY
# The resizer has dropped the wires of every net on a cell that it touched.
# The swaps are therefore made again on a fresh copy of the routed database,
# where they keep every wire, the fill and the supply connections.
set routed [odb::dbDatabase_create]
odb::read_db $routed [file join $source 5_route.odb]
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed [file join $::env(RESULTS_DIR) 5_route.odb]
file copy -force [file join $source 5_route.sdc] [file join $::env(RESULTS_DIR) 5_route.sdc]

set report [open [file join $::env(REPORTS_DIR) 5_4_eco.rpt] w]
puts $report [join [concat $lines [lsort $changes]] \n]
close $report
