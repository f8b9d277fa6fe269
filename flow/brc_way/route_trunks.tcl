# CLOCK TRUNK GUIDES
# Trunk nets, the clock nets with a tree cell among their loads, get their
# guides from a global route of their own. Routed with the signal nets, four
# trunks ran on M4: where a trunk edge lies in a row that an M6 power strap
# fills, the router finds no room in the clock layers and moves the edge
# below them, and then keeps the whole net there. With every net of the
# session on the clock layers, the layers below carry no capacity, so the
# 2D route avoids the strap rows instead.
namespace eval ::way {}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set clock_low [$block getMinLayerForClock]
set clock_high [$block getMaxLayerForClock]
if {$clock_low <= 0 || $clock_high < $clock_low} {
  utl::error FLW 925 "no clock layer range in the database: the clock rule sets it"
}
set clock_range "[[$tech findRoutingLayer $clock_low] getName]-[[$tech findRoutingLayer $clock_high] getName]"
set signal_range "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

# TRUNK NETS
# Clock nets are traced from the nets marked clock through buffers, inverters
# and clock gates. Register clock pins, macro pins and the tree builder's
# dummy loads, which drive nothing, end the tree.
proc ::way::leaf_pin {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isCore] && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
    return 1
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set frontier {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend frontier $net
  }
}
set clock_nets [dict create]
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} continue
    if {![$iterm isInputSignal] && [$mterm getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set inputs 0
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getIoType] eq "INPUT" && [$other getSigType] ni {POWER GROUND}} {
        incr inputs
      }
    }
    set gate [expr {[string match ICG* [$master getName]] && [$mterm getName] eq "CLK"}]
    if {$gate || ($inputs == 1 && ![::way::leaf_pin $iterm])} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}

set trunks [dict create]
dict for {name net} $clock_nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![::way::leaf_pin $iterm]} {
      dict set trunks $name $net
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set trunks $name $net
    }
  }
}
if {![dict size $trunks]} {
  utl::error FLW 926 "no clock trunk net found"
}

# TRUNK GLOBAL ROUTE
# Every other net is special for the session, so the router leaves it and
# its guides alone.
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $trunks [$net getName]]} continue
  $net setSpecial
  lappend others $net
}
set_routing_layers -signal $clock_range -clock $clock_range
global_route -congestion_iterations 30 \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_trunks.rpt]
set_routing_layers -signal $signal_range -clock $clock_range
foreach net $others {
  $net clearSpecial
}

# Below the clock layers a trunk guide may only stand over a pin's own
# routing cell.
set tile [$block getGCellTileSize]
set off_range 0
dict for {name net} $trunks {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getRoutingLevel] < $clock_low && max([$box dx], [$box dy]) > $tile + 1} {
      incr off_range
    }
  }
}
if {$off_range} {
  utl::error FLW 928 "clock trunks: $off_range trunk guides run below $clock_range"
}
utl::info FLW 927 "clock trunks: [dict size $trunks] trunk nets routed globally on $clock_range alone"
