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

# EXTRACTED PARASITICS
# Hold is judged on the extracted wires, since the leaves that the global
# routes misjudge are the ones that miss.
define_process_corner -ext_model_index 0 X
proc ::extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) $name.spef]
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
::extract_and_read 5_5_eco_hold_before

set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# SUMMARY
# Hold with scan_en free covers the func paths and the shift paths.
proc ::hold_summary {label} {
  set fast [sta::find_scene fast]
  set slow [sta::find_scene slow]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  set line [format "%s: hold at fast wns %.1f ps, at slow %.1f ps (scan_en free)" $label $hold \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
  set_case_analysis 0 [get_ports scan_en]
  append line [format ", func setup at slow wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
  utl::info FLW 970 $line
  return [list $hold $line]
}
lassign [::hold_summary "extracted"] hold_before line
set lines [list $line]
set report_file [file join $::env(REPORTS_DIR) 5_5_eco_hold.rpt]
set margin $::env(ECO_HOLD_MARGIN)

if {$hold_before >= $margin} {
  lappend lines "hold meets the margin of $margin ps"
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
  exit
}

# REMAINING MISSES
# Buffers added here would need a routed ECO. On this database the detailed
# router routes every net again over the old wires, with or without their
# guides (403,831 violations a third of the way through the first pass on the
# partition, with 342 nets left to route), so this stage reports the misses
# and leaves the database as it is.
unset_case_analysis [get_ports scan_en]
set paths [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 \
             -slack_max $margin -scenes fast]
lappend lines "hold endpoints under $margin ps at fast: [llength $paths] shown (of at most 50)"
foreach path $paths {
  lappend lines [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set_case_analysis 0 [get_ports scan_en]
utl::warn FLW 971 [format "hold at fast is %.1f ps on the extracted wires, under the margin of %s ps" $hold_before $margin]

set report [open $report_file w]
puts $report [join $lines \n]
close $report
