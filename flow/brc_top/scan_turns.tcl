source [file join [file dirname [info script]] geometry.tcl]

# SCAN OUTPUT TURNS
# u_way7's scan_out pins lie on its spine side and the scan_out ports on the
# south edge below the centre channel. The shortest route between them
# crosses u_way6, where the core has no rows, and repair_design's repeaters
# on that stretch are legalised into the channels beside it. In clean run 7
# this left about 196 um of wire undriven at 504 ps of slew. Each chain
# therefore turns at a fixed buffer in the first spine rows above the centre
# channel, so that its two wires run along the spine and down the channel,
# where repeaters can be placed. The buffers are FIRM, so that placement and
# legalisation keep them there. They cannot be don't-touch, since
# repair_design then cannot buffer their input nets (RSZ-3006).

namespace eval ::top {
  set turn_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set turn_width [$turn_master getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set channel_x0 [expr {round($centre_x0 * $dbu)}]
  set channel_x1 [expr {round($centre_x1 * $dbu)}]

  # The two lowest rows of the spine that span the channel.
  set turn_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($spine_y0 * $dbu) && [$box xMin] <= $channel_x0 && [$box xMax] >= $channel_x1} {
      lappend turn_rows [list [$box yMin] $row]
    }
  }
  set turn_rows [lrange [lsort -integer -index 0 $turn_rows] 0 1]
  if {[llength $turn_rows] != 2} {
    utl::error FLW 977 "scan_turns: found [llength $turn_rows] spine rows across the centre channel, not 2"
  }

  # Fixed cells (taps) in those rows are kept clear.
  set fixed_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  proc turn_site_free {x0 y0 x1 y1} {
    variable fixed_boxes
    foreach box $fixed_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
        return 0
      }
    }
    return 1
  }

  # Four buffers a row, two sites apart, from 2 um west of the channel's centre.
  set turn_start [expr {round(($centre_x - 2.0) * $dbu)}]
  set turns {}
  foreach item $turn_rows {
    lassign $item y row
    set height [[$row getSite] getHeight]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($turn_start - $origin + $site_width - 1) / $site_width) * $site_width}]
    set placed 0
    while {$placed < 4} {
      if {$x + $turn_width > $channel_x1} {
        utl::error FLW 978 "scan_turns: no room for four buffers above the centre channel at y [expr {$y / double($dbu)}] um"
      }
      if {[turn_site_free $x $y [expr {$x + $turn_width}] [expr {$y + $height}]]} {
        lappend turns [list $x $y [$row getOrient]]
        set x [expr {$x + $turn_width + 2 * $site_width}]
        incr placed
      } else {
        set x [expr {$x + $site_width}]
      }
    }
  }

  # Repeaters that timing-driven placement put on these chains follow the old
  # path, so they are removed first and repair_design buffers the new one.
  # The port's own buffer stays. They are removed in the database, since the
  # resizer's remove_buffers stops here with EST-0104, the placement's
  # parasitics being estimated already.
  proc chain_repeaters {pin} {
    set names {}
    set net [$pin getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1} {
        break
      }
      set inst [[lindex $sinks 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match output* [$inst getName]]} {
        break
      }
      lappend names [$inst getName]
      set net [[$inst findITerm Y] getNet]
    }
    return $names
  }

  set way7 [$block findInst u_way7]
  for {set k 0} {$k < 8} {incr k} {
    set pin [$way7 findITerm "scan_out\[$k\]"]
    set repeaters [chain_repeaters $pin]
    if {[llength $repeaters]} {
      set net [[[$block findInst [lindex $repeaters end]] findITerm Y] getNet]
      set dropped [list [$pin getNet]]
      foreach name $repeaters {
        set repeater [$block findInst $name]
        set output [[$repeater findITerm Y] getNet]
        if {$output ne $net} {
          lappend dropped $output
        }
        odb::dbInst_destroy $repeater
      }
      $pin disconnect
      foreach old_net $dropped {
        odb::dbNet_destroy $old_net
      }
      $pin connect $net
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] + [llength [$net getITerms]] < 2} {
      utl::error FLW 979 "scan_turns: u_way7/scan_out\[$k\] drives nothing"
    }
    lassign [lindex $turns $k] x y orient
    set turn [odb::dbInst_create $block $turn_master "scan_out${k}_turn"]
    set turned [odb::dbNet_create $block "scan_out${k}_to_turn"]
    $pin disconnect
    $pin connect $turned
    [$turn findITerm A] connect $turned
    [$turn findITerm Y] connect $net
    $turn setOrient $orient
    $turn setLocation $x $y
    $turn setPlacementStatus FIRM
    utl::info FLW 992 [format "scan_turns: u_way7/scan_out\[%d\] turns at %s (%.3f, %.3f um), %d repeaters removed" \
      $k [$turn getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $repeaters]]
  }
}
