source [file join [file dirname [info script]] geometry.tcl]

# M6 TO M8 STACKS
# Every M6 supply strap, the partitions' pins included, has an M8 strap of its
# net directly above it. pdngen would join such parallel straps with one via
# array along their whole length, whose M7 landing covers the reserved tracks.
# Single-cut stacks (VIA67 and VIA78, with an M7 patch for the minimum area)
# stand instead on every sixteenth M7 track, which is never a reserved one.
# The reserve's figures, from the generated file that pdn.tcl sourced.
source [file join $::env(TOP_RULES_DIR) m7_reserve.tcl]

set tech [ord::get_db_tech]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set m7_pitch [expr {round($m7_reserve_pitch * $::top::dbu)}]
set m7_first [expr {round([lindex $m7_reserve_x 0] * $::top::dbu)}]
set stack_step [expr {16 * $m7_pitch}]
set stack_phase [expr {$m7_first + 2 * $m7_pitch}] ;# midway between two reserved tracks
set patch_half_length [expr {round(0.04 * $::top::dbu)}]
set patch_half_width [expr {round(0.016 * $::top::dbu)}]
set m9_clearance [expr {round(0.2 * $::top::dbu)}]

proc ::top::net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc ::top::pin_boxes {net layer} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        lappend boxes [::top::to_block $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# EDGE RAILS
# pdngen ends each M5 strap at the last rail that it gave a via stack, and it
# leaves the outermost rail of the spine's rows without one where the rows
# start a via's enclosure away from the partitions' halo. That rail, the full
# width of the die, then hangs on its ends (60 mV of drop in brc_top_signoff_2).
# Each M5 strap is carried on to a rail of its net that lies within one rail
# pitch beyond its end, with a copy of the strap's nearest via stack.
set m2 [$tech findLayer M2]
set m5 [$tech findLayer M5]
set rail_window [expr {round(0.6 * $::top::dbu)}]
set edge_stacks 0
foreach net_name {VDD VSS} {
  set net [$::top::block findNet $net_name]
  set rails [::top::net_boxes $net $m2]
  set swire ""
  set straps {}
  set stack_boxes {}
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} {
        lappend stack_boxes $box
      } elseif {[$box getTechLayer] eq $m5} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] in {M3 M4}} {
        lappend stack_boxes $box
      }
    }
  }
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy1 - $sy0 < 2 * $rail_window} continue
    set sxc [expr {($sx0 + $sx1) / 2}]
    # The strap's via stacks, by the height of their centres.
    set template_by_y [dict create]
    foreach box $stack_boxes {
      set bxc [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs($bxc - $sxc) > ($sx1 - $sx0) / 2} continue
      set byc [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend template_by_y $byc $box
    }
    if {![dict size $template_by_y]} continue
    set heights [lsort -integer [dict keys $template_by_y]]
    foreach {end limit template_y} [list low $sy0 [lindex $heights 0] high $sy1 [lindex $heights end]] {
      foreach rail $rails {
        lassign $rail rx0 ry0 rx1 ry1
        if {$rx0 > $sx0 || $rx1 < $sx1} continue
        set ryc [expr {($ry0 + $ry1) / 2}]
        if {$end eq "low" && !($ryc < $limit && $ryc > $limit - $rail_window)} continue
        if {$end eq "high" && !($ryc > $limit && $ryc < $limit + $rail_window)} continue
        if {[dict exists $template_by_y $ryc]} continue
        set dy [expr {$ryc - $template_y}]
        if {$swire eq ""} {
          set swire [odb::dbSWire_create $net ROUTED]
        }
        foreach box [dict get $template_by_y $template_y] {
          if {[$box isVia]} {
            lassign [$box getViaXY] vx vy
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
              set via [$box getTechVia]
            }
            odb::dbSBox_create $swire $via $vx [expr {$vy + $dy}] STRIPE
          } else {
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $dy}] \
              [$box xMax] [expr {[$box yMax] + $dy}] STRIPE
          }
        }
        # The strap itself, carried on over the new stack.
        set half [expr {($sx1 - $sx0) / 2}]
        if {$end eq "low"} {
          odb::dbSBox_create $swire $m5 $sx0 [expr {$ryc - $half}] $sx1 $sy0 STRIPE
        } else {
          odb::dbSBox_create $swire $m5 $sx0 $sy1 $sx1 [expr {$ryc + $half}] STRIPE
        }
        incr edge_stacks
      }
    }
  }
}
utl::info FLW 959 "pdn_stacks: $edge_stacks M5 straps carried on to an edge rail"

set stacks 0
set bare 0
foreach net_name {VDD VSS} {
  set net [$::top::block findNet $net_name]
  set upper [::top::net_boxes $net $m8]
  set straps9 [::top::net_boxes $net $m9]
  set swire [odb::dbSWire_create $net ROUTED]

  # A partition pin must reach M8. A strap of the top's own grid in a channel,
  # where the partitions' M8 straps leave no room, is fed along its M5 straps.
  set lower {}
  foreach box [::top::pin_boxes $net $m6] {
    lappend lower [list pin $box]
  }
  foreach box [::top::net_boxes $net $m6] {
    lappend lower [list strap $box]
  }

  set unmatched 0
  foreach entry $lower {
    lassign $entry kind box
    lassign $box x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]

    # M8 strap of the same net over the whole height of the M6 shape
    set cover {}
    foreach top $upper {
      lassign $top u0 v0 u1 v1
      if {$v0 <= $y0 && $v1 >= $y1 && $u0 < $x1 && $u1 > $x0} {
        lappend cover [list [expr {max($x0, $u0)}] [expr {min($x1, $u1)}]]
      }
    }
    if {![llength $cover]} {
      if {$kind eq "pin"} {
        utl::warn FLW 958 [format "%s pin at (%.3f, %.3f) has no M8 strap above it" $net_name \
          [expr {$x0 / double($::top::dbu)}] [expr {$y0 / double($::top::dbu)}]]
        incr unmatched
      } else {
        incr bare
      }
      continue
    }

    foreach span $cover {
      lassign $span left right
      set x [expr {$stack_phase + int(ceil(double($left + $patch_half_width - $stack_phase) / $stack_step)) * $stack_step}]
      for {} {$x <= $right - $patch_half_width} {incr x $stack_step} {
        # Keep V7 clear of the M8 to M9 vias above.
        set under_m9 0
        foreach strap $straps9 {
          if {$x > [lindex $strap 0] - $m9_clearance && $x < [lindex $strap 2] + $m9_clearance} {
            set under_m9 1
            break
          }
        }
        if {$under_m9} continue
        odb::dbSBox_create $swire $via67 $x $y STRIPE
        odb::dbSBox_create $swire $via78 $x $y STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x - $patch_half_width}] [expr {$y - $patch_half_length}] \
          [expr {$x + $patch_half_width}] [expr {$y + $patch_half_length}] STRIPE
        incr stacks
      }
    }
  }
  if {$unmatched} {
    utl::error FLW 954 "$unmatched partition supply pins of $net_name have no M8 strap above them"
  }
}
utl::info FLW 955 "pdn_stacks: $stacks M6 to M8 stacks on free M7 tracks, $bare channel straps fed on M5"

# RESERVE CHECK
# No supply shape on M7 may come within one spacing of a reserved track.
set reserve_period [expr {4 * $m7_pitch}]
set keep_off [expr {round(($m7_reserve_width / 2 + 0.032) * $::top::dbu)}]
set intruders 0
foreach net_name {VDD VSS} {
  foreach box [::top::net_boxes [$::top::block findNet $net_name] $m7] {
    lassign $box x0 y0 x1 y1
    set nearest [expr {round(double(($x0 + $x1) / 2 - $m7_first) / $reserve_period)}]
    foreach k [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}]] {
      set centre [expr {$m7_first + $k * $reserve_period}]
      if {$x0 < $centre + $keep_off && $x1 > $centre - $keep_off} {
        incr intruders
      }
    }
  }
}
if {$intruders} {
  utl::error FLW 956 "$intruders supply shapes on M7 touch reserved tracks"
}
utl::info FLW 957 "pdn_stacks: no supply shape on a reserved M7 track"
