# ROUTED DATABASE
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set routed_odb [file join $::env(RESULTS_DIR) 5_route.odb]
read_db $routed_odb
set block [ord::get_db_block]

# The slower flavour's cells, which the flow's own stages never place.
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(ECO_SLOWER_LEF)
}

# EXTRACTED PARASITICS
# Hold is judged on the extracted wires, since the leaves that the global
# routes misjudge are the ones that miss.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(OBJECTS_DIR) 5_5_eco_hold_before.spef]
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The flow SDC leaves scan_en free, so that one session times the func paths
# and the shift paths into the scan inputs. The func SDC cuts every path to
# a scan input, and a hold step on it never saw the 14 shift misses of
# brc_top_signoff_4.
set ::clock_tree_built 1
read_sdc $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set fast [sta::find_scene fast]
set slow [sta::find_scene slow]
set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Setup is summed up as in the func mode, with scan_en at 0.
proc ::func_setup {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  unset_case_analysis [get_ports scan_en]
  return $setup
}
proc ::hold_summary {label} {
  set fast [sta::find_scene fast]
  set slow [sta::find_scene slow]
  set line [format "%s: hold at fast wns %.1f ps, at slow %.1f ps (scan_en free), func setup at slow wns %.1f ps" \
    $label [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    [::func_setup]]
  utl::info FLW 970 $line
  return $line
}
set lines [list [::hold_summary "extracted"]]
set setup_floor [expr {min($setup_margin, [::func_setup])}]

# HOLD BY VT SWAPS
# Buffers added here would need a routed ECO, and the detailed router routes
# every net again on a routed database (403,831 violations a third of the way
# through its first pass on the partition). A cell of a slower Vt has the
# same footprint and pins, so the wires stay. On each path under the margin
# the data cell with the most setup slack, the launching flop included,
# takes the next slower Vt (SL to L, L to R), as long as its setup slack at
# slow stays over ECO_SETUP_MARGIN.
# The specification caps only the SLVT share.
proc ::slower_master {master} {
  if {[regexp {^(.+_ASAP7_75t_)SL$} $master -> stem]} { return ${stem}L }
  if {[regexp {^(.+_ASAP7_75t_)L$} $master -> stem]} { return ${stem}R }
  return ""
}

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

# Cells that drive the path's data, from the launching flop to the last
# cell before the endpoint. The capturing register keeps its cell, and so do
# latches and clock gates.
proc ::data_cells {path} {
  set cells {}
  set end [get_cells -of_objects [get_property $path endpoint]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {$cell eq $end} continue
    if {[regexp {^(DHL|DLL|ICG|ASYNC)} [get_property $cell ref_name]]} continue
    lappend cells [list $cell $pin]
  }
  return $cells
}

# Names hold brackets, which object queries would read as patterns.
proc ::literal {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set db [ord::get_db]
set swaps [dict create]
set refused [dict create]
for {set round 1} {$round <= 8} {incr round} {
  # Paths are read out first, since each swap updates the timing that they
  # point into.
  set candidates {}
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 -endpoint_path_count 1 \
               -slack_max $margin]
  foreach path $paths {
    set pairs {}
    foreach pair [::data_cells $path] {
      lassign $pair cell pin
      lappend pairs [list [get_full_name $cell] [get_full_name $pin]]
    }
    lappend candidates [list [get_full_name [get_property $path endpoint]] $pairs]
  }
  if {![llength $candidates]} break
  set changed 0
  foreach candidate $candidates {
    lassign $candidate endpoint pairs
    # An earlier swap in this round may have mended it.
    if {[get_property [get_pins [::literal $endpoint]] slack_min] >= $margin} continue
    set best ""
    set best_setup 0
    foreach pair $pairs {
      lassign $pair name pin_name
      if {[dict exists $refused $name]} continue
      set master [get_property [get_cells [::literal $name]] ref_name]
      set slower [::slower_master $master]
      if {$slower eq "" || [$db findMaster $slower] eq "NULL"} continue
      if {![::same_pins [$db findMaster $master] [$db findMaster $slower]]} continue
      set setup [get_property [get_pins [::literal $pin_name]] slack_max]
      if {$setup <= $setup_margin} continue
      if {$best eq "" || $setup > $best_setup} {
        set best $name
        set best_pin $pin_name
        set best_setup $setup
      }
    }
    if {$best eq ""} continue
    set master [get_property [get_cells [::literal $best]] ref_name]
    set slower [::slower_master $master]
    replace_cell [get_cells [::literal $best]] [lindex [get_lib_cells */$slower] 0]
    set setup_after [get_property [get_pins [::literal $best_pin]] slack_max]
    if {$setup_after < $setup_margin} {
      replace_cell [get_cells [::literal $best]] [lindex [get_lib_cells */$master] 0]
      dict set refused $best 1
      continue
    }
    if {![dict exists $swaps $best]} {
      dict set swaps $best [list $master $slower]
    } else {
      dict set swaps $best [list [lindex [dict get $swaps $best] 0] $slower]
    }
    incr changed
  }
  utl::info FLW 972 [format "hold round %d: %d paths under %s ps, %d cells swapped to a slower Vt" \
    $round [llength $candidates] $margin $changed]
  if {!$changed} break
}
lappend lines [::hold_summary "after Vt swaps"]

set setup_after [::func_setup]
if {$setup_after < $setup_floor} {
  utl::error FLW 973 [format "setup at slow fell to %.1f ps, under %.1f ps" $setup_after $setup_floor]
}

# REMAINING MISSES
set paths [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 \
             -slack_max $margin -scenes fast]
lappend lines "hold endpoints under $margin ps at fast after the swaps: [llength $paths] shown (of at most 50)"
foreach path $paths {
  lappend lines [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {[llength $paths]} {
  utl::warn FLW 971 [format "hold at fast is %.1f ps on the extracted wires, under the margin of %s ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] $margin]
}

# ROUTED COPY
# Extraction in this session rewrote the wires' encoding (the clean run's
# partition then failed the router's rules and the GDS comparison), so the
# swaps are made on a fresh copy of the routed database, with the slower
# flavour's library read into it. A swap keeps the instance, its connections
# and every wire.
set routed [odb::dbDatabase_create]
odb::read_db $routed $routed_odb
if {[$routed findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  odb::read_lef $routed $::env(ECO_SLOWER_LEF)
}
set routed_block [[$routed getChip] getBlock]
set changes {}
dict for {name pair} $swaps {
  lassign $pair old new
  # The database keeps bus brackets escaped in its names, so the cell is
  # found through the timer.
  set inst [sta::sta_to_db_inst [get_cells [::literal $name]]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $new} {
    utl::error FLW 975 "$name is not $new in the session"
  }
  set copy [$routed_block findInst [$inst getName]]
  if {$copy eq "NULL" || [[$copy getMaster] getName] ne $old} {
    utl::error FLW 976 "$name is not $old in the routed database"
  }
  $copy swapMaster [$routed findMaster $new]
  lappend changes "$name $old -> $new"
}
odb::write_db $routed $routed_odb
lappend lines [format "cells changed %d, all to a slower Vt flavour" [llength $changes]]
utl::info FLW 974 [lindex $lines end]

set report [open [file join $::env(REPORTS_DIR) 5_5_eco_hold.rpt] w]
puts $report [join [concat $lines [lsort $changes]] \n]
close $report
