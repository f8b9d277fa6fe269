# CLOCK BALANCE ON GLOBAL ROUTES
# The gates' part of the tree stage's step (flow/brc_top/cts_balance.tcl),
# with the global routes' parasitics, which come nearer the extracted ones.
# Moving clock pins would leave their global routes stale (EST-0104).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] cts_balance.tcl]
set ::balance::parasitics global_routing
set ::balance::moves 0
::balance::run grt

# CLOCK SLEW
# With the global routes' parasitics. A register leaf's wire can read far
# longer here than at placement, so a leaf that the largest driver cannot
# bring under its limit gets repeaters, as after the tree. The step comes
# ahead of timing repair, as after the tree,
# since larger drivers move the clock arrivals that hold repair reads: in
# brc_top_route_8, where it came after, hold at FF fell from 20.0 ps at the
# end of hold repair to 6.8 ps at the end of the stage (6 drivers sized up).
# The sizing runs inside an incremental global route, so that the resized
# drivers' nets are routed again before the repair estimates them. A
# replace_cell leaves those nets' parasitics marked invalid, which the
# estimate from the global routes does not clear, and the next repair then
# stops with EST-0104 (seen on brc_top's clock tree database). The estimate
# from placement clears the mark, and the one from the global routes follows.
source [file join [file dirname [info script]] clock_slew.tcl]
global_route -start_incremental
estimate_parasitics -global_routing
::clock_slew::repair $::env(TOP_CLOCK_SLEW_PS) "global route" grt global_routing
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing

# TIMING REPAIR ON GLOBAL ROUTES
# Long data wires are buffered at TOP_MAX_WIRE_UM. In brc_top_signoff_4 a
# BUFx3 from placement drove 192 um to one AO21 pin in u_issue and read
# 393 ps at SS after extraction, against 320 ps, although the estimate with
# the slew margin had passed it.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_UM) -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup -setup_margin $::env(TOP_SETUP_SLACK_MARGIN)
unset_case_analysis [get_ports scan_en]

# HOLD CELLS
# The hold buffers are freed for repair, as after the tree (cts_post.tcl).
set hold_cells {}
foreach vt {L SL} {
  foreach size {1 2 3 4} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$vt
  }
}
unset_dont_use [get_lib_cells $hold_cells]
source [file join [file dirname [info script]] grt_hold.tcl]

# LEAVES THAT THE BALANCE STEP CHANGED
# Their clock pins get a larger hold uncertainty while hold is repaired.
# In brc_top_signoff_3 the only FF hold misses were on such a leaf, which
# read 31.6 ps less hold after extraction than on its global routes.
set balance_pins {}
set property [odb::dbStringProperty_find [ord::get_db_block] balance_clock_pins]
if {$property ne "NULL"} {
  set balance_pins [get_pins -quiet [$property getValue]]
}
if {[llength $balance_pins]} {
  set_clock_uncertainty -hold [expr {$::env(TOP_HOLD_UNCERTAINTY) + $::env(TOP_BALANCE_HOLD_PS)}] $balance_pins
}
utl::info FLW 989 "hold uncertainty raised by $::env(TOP_BALANCE_HOLD_PS) ps on [llength $balance_pins] clock pins of changed leaves"
# On the global routes' parasitics, read back from SPEF
# (flow/brc_top/grt_hold.tcl). The legalisation and the global route below
# route the hold buffers' nets.
::grt_hold::repair "global route" $::env(TOP_GRT_HOLD_MARGIN)
if {[llength $balance_pins]} {
  unset_clock_uncertainty -hold $balance_pins
}

# DUMMY LOADS AGAINST THEIR OWN TRUNK NET
# A dummy load of the tree (a cell whose output drives nothing) on a trunk
# net, placed in the next row to another cell of that net and overlapping
# it in x, gets its trunk stack beside that cell's. In clean run 7 such a
# load, clkload617, sat on its driver's row above it, and the detailed
# route stopped on it with DRT-1231 (no access point). Such a load is moved
# along its row by its own width plus four sites, away from the other cell,
# and the legalisation below puts it on a free site. It only adds
# capacitance to the net, so the move changes that net's wire by about a
# micron.
proc ::top_dummy_load_moves {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![[$inst getMaster] isCore]} {
      continue
    }
    set input ""
    set drives 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set drives 1
      } elseif {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$drives || $input eq "" || [[$input getNet] getSigType] ne "CLOCK"} {
      continue
    }
    # A trunk net drives a cell that drives on: a buffer, an inverter or a
    # gate. Register clock pins and the partitions' pins end the tree.
    set net [$input getNet]
    set trunk 0
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || ![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"
          || [[$other getMaster] isBlock]} {
        continue
      }
      foreach out [$other getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set trunk 1
        }
      }
    }
    if {!$trunk} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      set dy [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
      if {$dy > 0 || [$obox xMin] >= [$box xMax] || [$box xMin] >= [$obox xMax]} {
        continue
      }
      set shift [expr {[$box getDX] + 4 * $site_width}]
      lassign [$inst getLocation] x y
      if {[$box xMax] + $shift <= [$core xMax]} {
        set x [expr {$x + $shift}]
      } else {
        set x [expr {$x - $shift}]
      }
      $inst setLocation $x $y
      utl::info FLW 983 "dummy load [$inst getName] moved along its row, clear of [$other getName] on [$net getName]"
      incr moved
      break
    }
  }
  utl::info FLW 984 "$moved dummy loads of trunk nets moved clear of their nets' cells"
}
::top_dummy_load_moves

# The repair leaves its buffers where it put them, and the cells that the
# balance and slew steps added may still overlap their neighbours. The
# stack-room legalisation below holds every tree cell where it stands, so
# an overlap between two tree cells would stay (DPL-0033 in clean run 7), and
# all cells are legalised first.
detailed_placement

# The legalisation also keeps the tree cells' trunk pins clear of the straps.
source $::env(CLOCK_STACK_ROOM_TCL)
global_route -congestion_iterations 30 \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair.rpt]
check_placement -verbose
global_connect
estimate_parasitics -global_routing
source [file join [file dirname [info script]] route_hold.tcl]

source [file join [file dirname [info script]] clock_report.tcl]
::top::clock_summary "global route"
