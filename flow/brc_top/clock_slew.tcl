# CLOCK SLEW
# Sign-off limits clock pins to 60 ps of slew at TT. The flow times only SS
# and FF, where the clock buffers' output slew is 1.5 times their TT value
# (BUFx4 to BUFx12 in the INVBUF Liberty tables), so every clock net whose
# loads see more than TOP_CLOCK_SLEW_PS at SS gets a larger driver. The leaf
# of u_issue/req_inj_word, which the balance step had loaded with moved
# registers, read 70.5 ps at TT in brc_top_signoff_3.

#
# A register leaf's slew is mostly its wire's, which the corner barely
# changes: in brc_top_signoff_10 the u_issue write gate's leaf
# (clknet_3_1__leaf_u_issue/write_clk, BUFx16f, 8 registers over 100 um)
# read 75.2 ps at SS on the extracted wires and 71.7 ps at TT in sign-off.
# So a net that drives registers is held to TOP_CLOCK_LEAF_SLEW_PS at SS,
# the TT limit itself, and the larger limit serves the nets between tree
# cells, whose slew follows the drivers' tables.

namespace eval ::clock_slew {
  variable allowed {BUFx4 BUFx8 BUFx12 BUFx16f}

  # The limit at SS for one net: the leaf limit where a load is a register
  # or a latch. The lock-up latches at the partitions' scan joins are
  # clocked as registers are, and sign-off holds their clock pins to the
  # same 60 ps at TT.
  proc net_limit {net limit_ps} {
    if {![info exists ::env(TOP_CLOCK_LEAF_SLEW_PS)]} {
      return $limit_ps
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -quiet -of_objects $load]
      if {$cell in {"" NULL}} continue
      if {[regexp {^(DFF|SDF|DLL|DHL)} [get_property $cell ref_name]]} {
        return [expr {min($limit_ps, $::env(TOP_CLOCK_LEAF_SLEW_PS))}]
      }
    }
    return $limit_ps
  }

  proc clock_nets {} {
    set nets {}
    set seen [dict create]
    set frontier {}
    foreach port [get_ports -quiet {clk pclk}] {
      lappend frontier [get_nets [get_full_name $port]]
    }
    while {[llength $frontier]} {
      set frontier [lassign $frontier net]
      if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      lappend nets $net
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -quiet -of_objects $load]
        if {$cell in {"" NULL}} continue
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} continue
        if {[string match ICG* [get_property $cell ref_name]] && [get_property $load name] ne "CLK"} continue
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} { lappend frontier $next }
      }
    }
    return $nets
  }

  # Slews come in the SDC's unit (ps).
  proc worst_load_slew {net} {
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    return $worst
  }

  # One size up within the allowed buffers, keeping the Vt flavour.
  proc larger {master} {
    variable allowed
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.+)$} $master -> size vt]} { return "" }
    foreach candidate $allowed {
      scan [string range $candidate 4 end] %d strength
      scan [string range $size 4 end] %d current
      if {$strength > $current} {
        return ${candidate}_ASAP7_75t_$vt
      }
    }
    return ""
  }

  proc net_limit_text {limit_ps} {
    if {[info exists ::env(TOP_CLOCK_LEAF_SLEW_PS)]} {
      return [format "%.0f ps" [expr {min($limit_ps, $::env(TOP_CLOCK_LEAF_SLEW_PS))}]]
    }
    return [format "%.0f ps" $limit_ps]
  }

  proc location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # REPEATERS ON LONG CLOCK WIRES
  # A net that is still over the limit behind the largest buffer is bound by
  # its wire. Each group of far loads gets a repeater halfway along, so that
  # no wire is longer than about half of the old one. In brc_top_route_3 one
  # such net ran 288 um from a BUFx16f to two clock gates and read 103 ps at
  # SS. Loads within group_um of each other share one repeater.
  variable repeater_cell BUFx12_ASAP7_75t_L
  variable group_um 20.0
  variable serial 0

  proc add_repeaters {net limit_ps stage} {
    variable repeater_cell
    variable group_um
    variable serial
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    lassign [location $driver] dx dy
    # On a leaf every load goes behind a repeater, so that the net stays a
    # leaf or a trunk for the clock layer rule and all its registers keep one
    # arrival. On a trunk only the far loads do.
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set leaf 0
    foreach load $loads {
      set ref [get_property [get_cells -of_objects $load] ref_name]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $ref]} {
        set leaf 1
      }
    }
    set far {}
    foreach load $loads {
      if {$leaf || [get_property $load slew_max] > $limit_ps} {
        lappend far $load
      }
    }
    set groups {}
    foreach load $far {
      lassign [location $load] x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy pins
        if {abs($gx - $x) + abs($gy - $y) <= $group_um * 1000} {
          lappend pins $load
          lset groups $i [list $gx $gy $pins]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $load]]
      }
    }
    set added 0
    foreach group $groups {
      lassign $group gx gy pins
      incr serial
      set name clock_repeater_${stage}_$serial
      insert_buffer -buffer_cell $repeater_cell -load_pins $pins \
        -location [list [expr {($dx + $gx) / 2000.0}] [expr {($dy + $gy) / 2000.0}]] \
        -buffer_name $name -net_name clock_repeater_net_${stage}_$serial
      # The new net, which the loads now hang on, takes the clock layers at
      # global route.
      [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
      incr added
    }
    return $added
  }

  proc repair {limit_ps label {stage ""} {parasitics placement}} {
    set resized 0
    set repeaters 0
    set left {}
    if {$stage ne ""} {
      # Wire-bound nets first, so that sizing sees the shorter wires.
      foreach net [clock_nets] {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set net_limit [net_limit $net $limit_ps]
        if {[worst_load_slew $net] <= $net_limit} continue
        set original [get_property $cell ref_name]
        while {[set bigger [larger [get_property $cell ref_name]]] ne ""} {
          replace_cell $cell $bigger
        }
        if {[worst_load_slew $net] > $net_limit} {
          # insert_buffer stops with EST-0104 on an estimate that predates a
          # replace_cell, so the estimate is made again first. On global
          # routes only the estimate from placement clears that mark.
          if {$parasitics ne "placement"} {
            estimate_parasitics -placement
          }
          estimate_parasitics -$parasitics
          incr repeaters [add_repeaters $net $net_limit $stage]
          if {[get_property $cell ref_name] ne $original} {
            incr resized
          }
        } else {
          # Sizing alone serves, one step at a time below.
          replace_cell $cell $original
        }
      }
      estimate_parasitics -$parasitics
    }
    foreach net [clock_nets] {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} continue
      set cell [get_cells -of_objects $driver]
      set net_limit [net_limit $net $limit_ps]
      while {[worst_load_slew $net] > $net_limit} {
        set master [get_property $cell ref_name]
        set bigger [larger $master]
        if {$bigger eq ""} {
          lappend left [format "%s (%s) %.1f ps against %.0f" [get_full_name $net] $master [worst_load_slew $net] $net_limit]
          break
        }
        replace_cell $cell $bigger
        incr resized
      }
    }
    # After the tree, timing repair follows directly, and the estimate must
    # know the sizes. On global routes the stage routes again after this step.
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    }
    utl::info FLW 987 [format "%s: %d clock drivers sized up and %d repeaters added for %.0f ps of slew at SS (register leaves %s), %d nets left over" \
      $label $resized $repeaters $limit_ps [net_limit_text $limit_ps] [llength $left]]
    foreach line $left {
      utl::warn FLW 988 "clock slew over its limit at SS: $line"
    }
    return [list "$label: $resized clock drivers sized up, $repeaters repeaters added, [llength $left] clock nets over $limit_ps ps at SS"]
  }
}
