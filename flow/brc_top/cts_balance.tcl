# CLOCK BALANCE AFTER THE TREE
# The tree builder balances the clock gates' branches against the free tree
# only coarsely, and it hangs a register that stands alone far from the others
# on a long branch of its own. In brc_top_signoff_2 the ingress registers
# behind their gate arrived 57 ps before the registers' mean at SS, and the
# lone lkup_valid register 118 ps after it, while the registers on port paths
# must stay within 5% of the period of that mean (BRC_CLK_PERIOD_PS / 20:
# 47.6 ps at 952 ps, 41.6 ps at 832 ps), and the gated
# branches' offsets cost hold buffers. This step measures every register's
# clk latency at the slow corner (with the placement's parasitics, as sign-off
# measures the mean), then
#  1. gives a clock gate whose registers arrive early on average a chain of
#     buffers ahead of its clock pin, and
#  2. moves a register of the free tree that arrives late onto the nearest
#     leaf net of the free tree whose registers arrive near the mean, and
#     removes the buffers that drive nothing afterwards.
# Sourced from cts_post.tcl once the SDC has been read with the tree built.

source [file join [file dirname [info script]] clock_report.tcl]

namespace eval ::balance {
  variable corner slow
  variable parasitics placement  ;# or global_routing, after global route
  variable moves 1          ;# steps 2 and 3, which reconnect clock pins
  variable early_ps 12.0    ;# a gate's registers may arrive this much before their target
  variable input_lead_ps 15.0  ;# input registers' target, before the mean
  variable late_ps 40.0     ;# a lone free register may arrive this much after the mean
  variable lone_sinks 4     ;# a late register or latch is moved only from a net with this many of them or fewer
  variable target_loads 4   ;# and at most this many go onto one net
  variable leaf_window_ps 12.0
  variable delay_cell BUFx4_ASAP7_75t_L
  variable step_ps 24.0     ;# first guess of one BUFx4 at the slow corner, measured again on each gate after a round
  variable reach_um 80.0    ;# how far a late register's clock pin may be moved
  variable serial 0
  variable changed_pins {}  ;# clock pins on the leaves that step 2 or 3 changed

  proc is_buffer {cell} {
    if {[llength $cell] != 1 || [catch {get_property $cell ref_name} ref]} { return 0 }
    return [regexp {^(BUF|INV|CKINV|HB)} $ref]
  }
  proc is_gate {cell} {
    return [string match ICG* [get_property $cell ref_name]]
  }

  # Register clock pins downstream of a pin's net, through buffers and
  # inverters, without passing another clock gate.
  proc sinks_below {pin registers} {
    set found {}
    set frontier [list $pin]
    while {[llength $frontier]} {
      set next {}
      foreach driver $frontier {
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || $net eq "NULL"} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
          set name [get_full_name $load]
          if {[dict exists $registers $name]} {
            lappend found $name
            continue
          }
          set cell [get_cells -of_objects $load]
          if {[is_buffer $cell]} {
            set output [get_pins -of_objects $cell -filter "direction==output"]
            if {[get_nets -quiet -of_objects $output] ni {"" NULL}} {
              lappend next $output
            }
          }
        }
      }
      set frontier $next
    }
    return $found
  }

  # Latencies in ps of every register clock pin of clk, by full name.
  proc measure {} {
    variable corner
    variable parasitics
    estimate_parasitics -$parasitics
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set registers [dict create]
    dict for {pin corners} [dict get $all clk] {
      if {[dict exists $corners $corner]} {
        dict set registers [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    return $registers
  }

  proc mean {registers names} {
    if {![llength $names]} { return "" }
    set sum 0.0
    foreach name $names { set sum [expr {$sum + [dict get $registers $name]}] }
    return [expr {$sum / [llength $names]}]
  }

  proc location {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc run {stage} {
    variable reach_um
    variable lone_sinks
    variable target_loads
    variable early_ps
    variable late_ps
    variable leaf_window_ps
    variable delay_cell
    variable step_ps
    variable serial
    set lines {}

    # 1. GATED BRANCHES
    # Registers that capture from data inputs. Their gates aim 15 ps before
    # the mean, because every such register needs hold buffers on its input
    # path in proportion to how late it is clocked (5% derates on 690 ps of
    # latency). The lead is chosen from the extracted tree, on which a
    # register's offset from the mean reads larger than on the global
    # routes, against a port-register skew limit of 5% of the period.
    variable input_lead_ps
    set input_registers [dict create]
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
      if {![regexp {^(scan_en|test_mode|rst_n|presetn|scan_in)} [get_full_name $port]]} {
        lappend data_inputs $port
      }
    }
    foreach path [find_timing_paths -from $data_inputs -path_delay min -endpoint_path_count 1 \
                    -group_path_count 100000 -unique_paths_to_endpoint] {
      dict set input_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    set gates [get_cells -hierarchical -filter "ref_name=~ICG*"]
    set added [dict create]
    set steps [dict create]
    set before [dict create]
    for {set round 1} {$round <= 4} {incr round} {
      set registers [measure]
      set all_mean [mean $registers [dict keys $registers]]
      set changed 0
      foreach gate $gates {
        set gclk [get_pins -of_objects $gate -filter "direction==output"]
        set below [sinks_below $gclk $registers]
        set gate_mean [mean $registers $below]
        if {$gate_mean eq ""} continue
        set inputs 0
        foreach register $below {
          if {[dict exists $input_registers [file dirname $register]]} { incr inputs }
        }
        set lead [expr {2 * $inputs >= [llength $below] ? $input_lead_ps : 0.0}]
        set offset [expr {$all_mean - $lead - $gate_mean}]
        set name [get_full_name $gate]
        # The delay that each buffer of the last round gave this gate.
        if {[dict exists $before $name]} {
          lassign [dict get $before $name] last_offset last_count
          set gained [expr {($last_offset - $offset) / $last_count}]
          if {$gained > 5.0} {
            dict set steps $name $gained
          }
          dict unset before $name
        }
        if {$round == 1} {
          lappend lines [format "gate %s: %d registers, %.1f ps from the mean %.1f ps" $name [llength $below] [expr {-$offset}] $all_mean]
        }
        set clock_pin [get_pins -of_objects $gate -filter "name==CLK"]
        set step $step_ps
        if {[dict exists $steps $name]} {
          set step [dict get $steps $name]
        }
        # One buffer more must bring the gate nearer the mean by a few ps.
        if {$offset <= max($early_ps, $step / 2 + 3)} continue
        set count [expr {int(round($offset / $step))}]
        if {$count < 1} continue
        dict set before $name [list $offset $count]
        lassign [location $clock_pin] x y
        for {set i 0} {$i < $count} {incr i} {
          incr serial
          insert_buffer -buffer_cell $delay_cell -load_pins [list $clock_pin] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clock_balance_${stage}_$serial -net_name clock_balance_net_${stage}_$serial
          dict incr added $name
        }
        set changed 1
      }
      if {!$changed} break
    }
    set registers [measure]
    set all_mean [mean $registers [dict keys $registers]]
    foreach gate $gates {
      set name [get_full_name $gate]
      set below [sinks_below [get_pins -of_objects $gate -filter "direction==output"] $registers]
      set gate_mean [mean $registers $below]
      if {$gate_mean eq ""} continue
      set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
      lappend lines [format "gate %s after balance: %d buffers ahead, %.1f ps from the mean %.1f ps" \
        $name $count [expr {$gate_mean - $all_mean}] $all_mean]
    }

    variable moves
    if {!$moves} {
      set registers [measure]
      set all_mean [mean $registers [dict keys $registers]]
      lappend lines [format "balance: %d buffers ahead of gates; slow register arrivals, mean %.1f ps" \
        [tcl::mathop::+ 0 {*}[dict values $added]] $all_mean]
      foreach line $lines {
        utl::info FLW 985 $line
      }
      return $lines
    }

    # 2. LATE REGISTERS OF THE FREE TREE
    # Leaf nets of the free tree: nets driven by a buffer whose loads are all
    # register clock pins that no gate feeds.
    set gated {}
    foreach gate $gates {
      foreach name [sinks_below [get_pins -of_objects $gate -filter "direction==output"] $registers] {
        lappend gated $name
      }
    }
    set gated [lsort -unique $gated]
    set leaves [dict create]
    dict for {name arrival} $registers {
      if {[lsearch -sorted $gated $name] >= 0} continue
      set net [get_nets -of_objects [get_pins $name]]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {$driver eq "" || ![is_buffer [get_cells -of_objects $driver]]} continue
      dict lappend leaves [get_full_name $net] $name
    }
    set targets {}
    dict for {net names} $leaves {
      set all_registers 1
      foreach load [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
        if {![dict exists $registers [get_full_name $load]]} { set all_registers 0; break }
      }
      if {!$all_registers} continue
      set leaf_mean [mean $registers $names]
      if {abs($leaf_mean - $all_mean) > $leaf_window_ps} continue
      set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
      lappend targets [list [get_nets -of_objects $driver] {*}[location $driver] 0]
    }
    # The clock pins' nets of the gates, which carry the free clock, with a
    # chain of buffers that lands on the mean.
    foreach gate $gates {
      set clock_pin [get_pins -of_objects $gate -filter "name==CLK"]
      set arrival [::top::clk_arrival $clock_pin $::balance::corner]
      if {$arrival eq ""} continue
      set count [expr {max(0, int(round(($all_mean - $arrival) / $step_ps)))}]
      lappend targets [list [get_nets -of_objects $clock_pin] {*}[location $clock_pin] $count]
    }
    set moved 0
    set old_nets {}
    set chains {}
    set loads_added [dict create]
    dict for {name arrival} $registers {
      if {$arrival - $all_mean <= $late_ps} continue
      if {[lsearch -sorted $gated $name] >= 0} {
        lappend lines [format "register %s: %.1f ps after the mean, behind a gate, left" $name [expr {$arrival - $all_mean}]]
        continue
      }
      # A net whose clock pins are mostly late is a late leaf (step 3).
      set sinks 0
      foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==input"] {
        set load_name [get_full_name $load]
        if {[dict exists $registers $load_name] && [dict get $registers $load_name] - $all_mean > $late_ps} { incr sinks }
      }
      if {$sinks > $lone_sinks} {
        lappend lines [format "register %s: %.1f ps after the mean, one of %d late clock pins on its net, left" $name [expr {$arrival - $all_mean}] $sinks]
        continue
      }
      lassign [location [get_pins $name]] x y
      set best ""
      set best_distance 0
      set best_count 0
      foreach target $targets {
        lassign $target net tx ty count
        # A gate's clock net takes only near registers: its own arrival moves with the load.
        if {$count > 0 && abs($tx - $x) + abs($ty - $y) > 0.75 * $reach_um * 1000} continue
        if {[dict exists $loads_added [get_full_name $net]] && [dict get $loads_added [get_full_name $net]] >= $target_loads} continue
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
          set best_count $count
        }
      }
      if {$best eq "" || $best_distance > $reach_um * 1000} {
        lappend lines [format "register %s: %.1f ps after the mean, no free clock net near the mean within %.0f um" \
          $name [expr {$arrival - $all_mean}] $reach_um]
        continue
      }
      # Through the timer's network edits, so that the parasitics estimate
      # follows the change.
      set old_net [get_nets -of_objects [get_pins $name]]
      lappend old_nets $old_net
      disconnect_pin $old_net [get_pins $name]
      connect_pin $best [get_pins $name]
      dict incr loads_added [get_full_name $best]
      variable changed_pins
      lappend changed_pins $name
      foreach load [get_pins -of_objects $best -filter "direction==input"] {
        if {[dict exists $registers [get_full_name $load]]} { lappend changed_pins [get_full_name $load] }
      }
      lappend chains [list $name $x $y $best_count]
      incr moved
      lappend lines [format "register %s: %.1f ps after the mean, moved to net %s %.1f um away behind %d buffers" \
        $name [expr {$arrival - $all_mean}] [get_full_name $best] [expr {$best_distance / 1000.0}] $best_count]
    }

    # Buffers that the moves left driving nothing go, from the leaves up.
    # (The tree builder's dummy loads drive nothing by design and stay.)
    # 3. LATE LEAVES
    # A leaf net whose clock pins all arrive late (a cluster of lockup latches
    # at a partition's edge, say) keeps its leaf buffer, and that buffer is fed
    # instead from the nearest net of the free tree that, behind a chain of
    # buffers, lands the leaf on the mean.
    set tree_nets {}
    set frontier [get_pins -of_objects [get_nets clk] -filter "direction==input"]
    set seen [dict create]
    while {[llength $frontier]} {
      set next {}
      foreach load $frontier {
        set cell [get_cells -quiet -of_objects $load]
        if {![is_buffer $cell]} continue
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set net [get_nets -quiet -of_objects $output]
        if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        set arrival [::top::clk_arrival $output $::balance::corner]
        if {$arrival ne ""} {
          lappend tree_nets [list $net {*}[location $output] $arrival]
        }
        lappend next {*}[get_pins -of_objects $net -filter "direction==input"]
      }
      set frontier $next
    }
    set reparented 0
    dict for {net names} $leaves {
      set leaf_net [get_nets -quiet $net]
      if {[llength $leaf_net] != 1} continue
      set loads [get_pins -of_objects $leaf_net -filter "direction==input"]
      set all_late 1
      foreach load $loads {
        set load_name [get_full_name $load]
        if {![dict exists $registers $load_name]} {
          # The tree builder's dummy loads drive nothing.
          set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"]
          if {[get_nets -quiet -of_objects $output] in {"" NULL}} continue
          set all_late 0
          break
        }
        if {[dict get $registers $load_name] - $all_mean <= $late_ps} {
          set all_late 0
          break
        }
      }
      if {!$all_late} continue
      set driver [get_pins -of_objects $leaf_net -filter "direction==output"]
      set driver_cell [get_cells -of_objects $driver]
      set driver_input [get_pins -of_objects $driver_cell -filter "direction==input"]
      set input_arrival [::top::clk_arrival $driver_input $::balance::corner]
      if {$input_arrival eq ""} continue
      set leaf_delay [expr {[mean $registers $names] - $input_arrival}]
      lassign [location $driver] x y
      set best ""
      set best_distance 0
      set best_count 0
      set feeding [get_full_name [get_nets -of_objects $driver_input]]
      foreach candidate $tree_nets {
        lassign $candidate candidate_net cx cy arrival
        if {[get_full_name $candidate_net] eq $feeding || [get_full_name $candidate_net] eq $net} continue
        set count [expr {int(round(($all_mean - $arrival - $leaf_delay) / $step_ps))}]
        if {$count < 0 || $count > 6} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance > 1.5 * $reach_um * 1000} continue
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate_net
          set best_distance $distance
          set best_count $count
        }
      }
      if {$best eq ""} {
        lappend lines [format "leaf %s: %d clock pins late by %.1f ps, no free clock net in reach" $net [llength $names] \
          [expr {[mean $registers $names] - $all_mean}]]
        continue
      }
      set old_net [get_nets -of_objects $driver_input]
      lappend old_nets $old_net
      disconnect_pin $old_net $driver_input
      connect_pin $best $driver_input
      lappend chains [list [get_full_name $driver_input] $x $y $best_count]
      incr reparented
      variable changed_pins
      lappend changed_pins {*}$names
      lappend lines [format "leaf %s: %d clock pins late by %.1f ps, fed from %s %.1f um away behind %d buffers" $net \
        [llength $names] [expr {[mean $registers $names] - $all_mean}] [get_full_name $best] [expr {$best_distance / 1000.0}] $best_count]
    }

    # The moved registers' buffer chains, once the estimate has followed the moves.
    variable parasitics
    estimate_parasitics -$parasitics
    foreach chain $chains {
      lassign $chain name x y count
      for {set i 0} {$i < $count} {incr i} {
        incr serial
        insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins $name]] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name clock_balance_${stage}_$serial -net_name clock_balance_net_${stage}_$serial
      }
    }

    set removed 0
    set pending $old_nets
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] || [llength [get_ports -quiet -of_objects $net]]} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {$driver eq ""} continue
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} continue
      set input_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
      delete_instance $cell
      delete_net $net
      incr removed
      if {$input_net ne ""} { lappend pending $input_net }
    }

    set registers [measure]
    set all_mean [mean $registers [dict keys $registers]]
    set low 1e9
    set high -1e9
    dict for {name arrival} $registers {
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    # The changed leaves' clock pins are kept in the database for the hold
    # repair on the global routes (route_post.tcl).
    variable changed_pins
    set changed_pins [lsort -unique $changed_pins]
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block balance_clock_pins]
    if {$property ne "NULL"} { odb::dbProperty_destroy $property }
    odb::dbStringProperty_create $block balance_clock_pins [join $changed_pins " "]
    lappend lines [format "balance: %d clock pins on changed leaves" [llength $changed_pins]]
    lappend lines [format "balance: %d buffers ahead of gates, %d registers moved, %d leaves fed anew, %d idle buffers removed; slow register arrivals %.1f to %.1f ps, mean %.1f ps" \
      [tcl::mathop::+ 0 {*}[dict values $added]] $moved $reparented $removed $low $high $all_mean]
    foreach line $lines {
      utl::info FLW 985 $line
    }
    return $lines
  }
}
