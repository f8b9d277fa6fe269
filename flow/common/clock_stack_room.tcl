# TREE CELLS CLEAR OF THE STRAPS
# Every trunk pin gets a straight via stack to the trunk layers before the
# detailed route, and the stack needs a free track of each strap layer within
# 0.1 um of the pin. A tree cell whose trunk pins fall under a strap, or too
# near one, is moved by whole sites, and by rows where a horizontal strap is
# in the way, until they are clear. The rows are then legalised around it.
set room_layers $::env(CLOCK_STACK_STRAP_LAYERS)
set room_clearance 100
set room_block [ord::get_db_block]

# Strap boxes, grown by the clearance across the strap: vertical straps in x
# order and horizontal ones in y order
set ::room_bands [dict create x {} y {}]
foreach room_net [$room_block getNets] {
  if {[$room_net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach room_swire [$room_net getSWires] {
    foreach room_box [$room_swire getWires] {
      if {[$room_box isVia] || [[$room_box getTechLayer] getName] ni $room_layers} {
        continue
      }
      if {[[$room_box getTechLayer] getDirection] == "VERTICAL"} {
        dict lappend ::room_bands x [list [expr {[$room_box xMin] - $room_clearance}] [$room_box yMin] \
                                          [expr {[$room_box xMax] + $room_clearance}] [$room_box yMax]]
      } else {
        dict lappend ::room_bands y [list [expr {[$room_box yMin] - $room_clearance}] [$room_box xMin] \
                                          [expr {[$room_box yMax] + $room_clearance}] [$room_box xMax]]
      }
    }
  }
}
foreach room_axis {x y} {
  dict set ::room_bands $room_axis [lsort -integer -index 0 [dict get $::room_bands $room_axis]]
}

# A pin is clear when some part of its span lies outside every grown strap
# box of the axis. Boxes are kept as (low across, low along, high across,
# high along).
proc room_clear {axis low high along_low along_high} {
  set reach $low
  foreach band [dict get $::room_bands $axis] {
    if {[lindex $band 0] > $reach} {
      break
    }
    if {[lindex $band 1] < $along_high && [lindex $band 3] > $along_low && [lindex $band 2] > $reach} {
      set reach [lindex $band 2]
    }
  }
  return [expr {$reach < $high}]
}

# Tree cells drive a clock net. Trunk nets feed a tree cell or leave the
# block. The tree builder's dummy loads drive nothing, and sit on trunk nets
# too, so they are moved as well.
set ::room_tree {}
set room_movable {}
foreach room_inst [$room_block getInsts] {
  set room_output [$room_inst getFirstOutput]
  if {$room_output != "NULL" && [$room_output getNet] != "NULL"
      && [[$room_output getNet] getSigType] == "CLOCK"} {
    dict set ::room_tree [$room_inst getName] 1
    lappend room_movable [$room_inst getName]
  } elseif {$room_output == "NULL" || [$room_output getNet] == "NULL"} {
    foreach room_iterm [$room_inst getITerms] {
      if {[$room_iterm getNet] != "NULL" && [[$room_iterm getNet] getSigType] == "CLOCK"} {
        lappend room_movable [$room_inst getName]
        break
      }
    }
  }
}
proc room_trunk {net} {
  if {$net == "NULL" || [$net getSigType] != "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "INPUT" && [dict exists $::room_tree [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Places that a moved cell must not take: fixed cells, macros, tree cells,
# placement blockages and the places of the cells moved before it
set ::room_taken {}
foreach room_inst [$room_block getInsts] {
  if {[$room_inst isFixed] || [[$room_inst getMaster] isBlock]} {
    set room_rect [$room_inst getBBox]
    lappend ::room_taken [list [$room_rect xMin] [$room_rect yMin] [$room_rect xMax] [$room_rect yMax]]
  }
}
foreach room_name $room_movable {
  set room_rect [[$room_block findInst $room_name] getBBox]
  lappend ::room_taken [list [$room_rect xMin] [$room_rect yMin] [$room_rect xMax] [$room_rect yMax] $room_name]
}
foreach room_blockage [$room_block getBlockages] {
  set room_rect [$room_blockage getBBox]
  lappend ::room_taken [list [$room_rect xMin] [$room_rect yMin] [$room_rect xMax] [$room_rect yMax]]
}
proc room_free {x0 y0 x1 y1 self} {
  foreach box $::room_taken {
    lassign $box bx0 by0 bx1 by1 owner
    if {$owner ne $self && $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Row orientation and extents by row origin. Rows are cut around macros and
# their halos, so a place must also lie inside one row's extent.
set room_rows {}
set ::room_spans {}
foreach room_row [$room_block getRows] {
  set room_row_y [lindex [$room_row getOrigin] 1]
  set room_row_box [$room_row getBBox]
  dict set room_rows $room_row_y [$room_row getOrient]
  dict lappend ::room_spans $room_row_y [list [$room_row_box xMin] [$room_row_box xMax]]
}
proc room_in_row {x0 x1 y} {
  if {![dict exists $::room_spans $y]} {
    return 0
  }
  foreach span [dict get $::room_spans $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
set room_core [$room_block getCoreArea]

# Moves in order of distance: up to 12 sites along the row, and up to three
# rows up or down. A cell that finds no place there tries up to 36 sites and
# six rows. In clean run 7 two delay cells of the balance step, among other
# tree cells near a strap crossing, found no place in the near range, and one
# of them got no stack.
set room_moves {}
foreach room_rows_off {0 1 -1 2 -2 3 -3} {
  for {set room_sites -12} {$room_sites <= 12} {incr room_sites} {
    lappend room_moves [list [expr {abs($room_sites) + 5 * abs($room_rows_off)}] $room_sites $room_rows_off]
  }
}
set room_moves [lsort -integer -index 0 $room_moves]
set room_far_moves {}
foreach room_rows_off {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
  for {set room_sites -36} {$room_sites <= 36} {incr room_sites} {
    if {abs($room_sites) > 12 || abs($room_rows_off) > 3} {
      lappend room_far_moves [list [expr {abs($room_sites) + 5 * abs($room_rows_off)}] $room_sites $room_rows_off]
    }
  }
}
set room_moves [concat $room_moves [lsort -integer -index 0 $room_far_moves]]

set room_moved {}
set room_failed 0
foreach room_name $room_movable {
  set room_inst [$room_block findInst $room_name]
  if {[$room_inst isFixed]} {
    continue
  }
  set room_cell [$room_inst getBBox]
  set room_x0 [$room_cell xMin]
  set room_y0 [$room_cell yMin]
  set room_height [expr {[$room_cell yMax] - $room_y0}]
  set room_width [expr {[$room_cell xMax] - $room_x0}]
  set room_site [[[$room_inst getMaster] getSite] getWidth]

  # Each trunk pin's vertical M1 bars, relative to the cell's lower left
  # corner. The stack starts on a bar, 0.018 um wide and at least 0.022 um
  # tall for VIA12's enclosure.
  set room_pins {}
  foreach room_iterm [$room_inst getITerms] {
    if {![room_trunk [$room_iterm getNet]]} {
      continue
    }
    set room_bars {}
    foreach room_mpin [[$room_iterm getMTerm] getMPins] {
      foreach room_shape [$room_mpin getGeometry] {
        set room_layer [$room_shape getTechLayer]
        if {$room_layer == "NULL" || [$room_layer getName] != "M1"} {
          continue
        }
        if {[$room_shape getDX] < 18 || [$room_shape getDY] < 22} {
          continue
        }
        set room_bx [expr {([$room_shape xMin] + [$room_shape xMax]) / 2}]
        set room_by0 [$room_shape yMin]
        set room_by1 [$room_shape yMax]
        if {[$room_inst getOrient] == "MX"} {
          lassign [list [expr {$room_height - $room_by1}] [expr {$room_height - $room_by0}]] room_by0 room_by1
        }
        lappend room_bars [list $room_bx $room_by0 $room_bx $room_by1]
      }
    }
    if {[llength $room_bars] == 0} {
      set room_rect [$room_iterm getBBox]
      lappend room_bars [list [expr {[$room_rect xMin] - $room_x0}] [expr {[$room_rect yMin] - $room_y0}] \
                              [expr {[$room_rect xMax] - $room_x0}] [expr {[$room_rect yMax] - $room_y0}]]
    }
    lappend room_pins $room_bars
  }
  set room_found ""
  foreach room_move $room_moves {
    lassign $room_move room_cost room_sites room_rows_off
    set room_nx [expr {$room_x0 + $room_sites * $room_site}]
    set room_ny [expr {$room_y0 + $room_rows_off * $room_height}]
    if {![dict exists $room_rows $room_ny]} {
      continue
    }
    set room_flip [expr {[dict get $room_rows $room_ny] ne [$room_inst getOrient]}]
    set room_ok 1
    foreach room_bars $room_pins {
      set room_pin_ok 0
      foreach room_bar $room_bars {
        lassign $room_bar room_px0 room_py0 room_px1 room_py1
        if {$room_flip} {
          lassign [list [expr {$room_height - $room_py1}] [expr {$room_height - $room_py0}]] room_py0 room_py1
        }
        set room_ax0 [expr {$room_nx + $room_px0}]
        set room_ax1 [expr {$room_nx + $room_px1 + 1}]
        set room_ay0 [expr {$room_ny + $room_py0}]
        set room_ay1 [expr {$room_ny + $room_py1}]
        if {[room_clear x $room_ax0 $room_ax1 $room_ay0 $room_ay1] && [room_clear y $room_ay0 $room_ay1 $room_ax0 $room_ax1]} {
          set room_pin_ok 1
          break
        }
      }
      if {!$room_pin_ok} {
        set room_ok 0
        break
      }
    }
    if {!$room_ok} {
      continue
    }
    if {$room_sites == 0 && $room_rows_off == 0} {
      set room_found {0 0}
      break
    }
    set room_nx1 [expr {$room_nx + $room_width}]
    set room_ny1 [expr {$room_ny + $room_height}]
    if {$room_nx >= [$room_core xMin] && $room_nx1 <= [$room_core xMax]
        && $room_ny >= [$room_core yMin] && $room_ny1 <= [$room_core yMax]
        && [room_in_row $room_nx $room_nx1 $room_ny]
        && [room_free $room_nx $room_ny $room_nx1 $room_ny1 $room_name]} {
      lappend ::room_taken [list $room_nx $room_ny $room_nx1 $room_ny1]
      set room_found [list $room_nx $room_ny]
      break
    }
  }
  if {$room_found == ""} {
    incr room_failed
    utl::warn FLW 925 "clock_stack_room: no clear place for $room_name"
    continue
  }
  if {$room_found != {0 0}} {
    lassign $room_found room_nx room_ny
    set room_orient [dict get $room_rows $room_ny]
    $room_inst setOrient $room_orient
    # The location is the lower left corner of the placed cell
    $room_inst setLocation $room_nx $room_ny
    lappend room_moved $room_inst
  }
}

# Legalise around the tree cells, which all stay where they are now, so that
# the legaliser cannot push one of them under a strap
set room_held {}
foreach room_name $room_movable {
  set room_inst [$room_block findInst $room_name]
  if {[$room_inst getPlacementStatus] == "PLACED" || [$room_inst getPlacementStatus] == "FIRM"} {
    $room_inst setPlacementStatus FIRM
    lappend room_held $room_inst
  }
}
detailed_placement
foreach room_inst $room_held {
  $room_inst setPlacementStatus PLACED
}
utl::info FLW 926 "clock_stack_room: [llength $room_moved] tree cells moved clear of the straps, $room_failed left"
