# Chain k (0 to 7) runs from scan_in[k] through the top's own segment k on clk
# and then through chain k of every way, u_way0 to u_way7, to scan_out[k]. The
# RTL already joins the ways, each join through a lockup latch (brc_lockup,
# open while clk is low, its data gated by scan_en), so the top's segment goes
# between scan_in[k] and the data input of the lockup in front of u_way0's
# scan_in[k]. Chain 8 holds the pclk registers alone.

namespace eval ::top {}
set block [ord::get_db_block]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set core_chains 8

# Input port behind a net, through buffers, inverters and clock gates.
proc ::top::source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set next [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc ::top::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 961 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc ::top::move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Flops of one slice, up its west half and down its east half.
proc ::top::snake {flops} {
  set half [expr {([llength $flops] + 1) / 2}]
  set west [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 2]
  }
  return $order
}

# SCAN FLOPS BY CLOCK
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [::top::source_port $clock_net]}]
  if {![dict exists $flops $port]} {
    utl::error FLW 962 "scan_stitch: [$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set core_flops [lsort -integer -index 0 [dict get $flops clk]]
if {[llength $core_flops] < $core_chains || ![llength [dict get $flops pclk]]} {
  utl::error FLW 963 "scan_stitch: [llength $core_flops] clk and [llength [dict get $flops pclk]] pclk scan flops"
}

# CHAIN ORDER
# The clk flops are cut into balanced slices from west to east.
set chains {}
set start 0
set total [llength $core_flops]
for {set k 0} {$k < $core_chains} {incr k} {
  set size [expr {$total / $core_chains + ($k < $total % $core_chains ? 1 : 0)}]
  lappend chains [list $k clk [::top::snake [lrange $core_flops $start [expr {$start + $size - 1}]]]]
  incr start $size
}
lappend chains [list $core_chains pclk [::top::snake [lsort -integer -index 0 [dict get $flops pclk]]]]

# LOCKUPS IN FRONT OF u_way0
# The data pin of the lockup gate g_lockup[0].g_chain[k].u_lockup/u_gate.
set first_lockup [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_lockup\\?\[0\\?\]\.g_chain\\?\[(\d+)\\?\]\.u_lockup/u_gate$} [$inst getName] -> index]} {
    dict set first_lockup $index [$inst findITerm B]
  }
}
if {[dict size $first_lockup] != $core_chains} {
  utl::error FLW 967 "scan_stitch: found [dict size $first_lockup] lockup gates in front of u_way0, not $core_chains"
}

# STITCH
foreach chain $chains {
  lassign $chain index domain order
  set source [::top::port_net $block "scan_in\[$index\]"]

  # The segment's end takes over the lockup's data pin, whose net comes from
  # scan_in[k] directly or through buffers, or drives scan_out.
  set sink_iterm NULL
  if {$domain eq "clk"} {
    set sink_iterm [dict get $first_lockup $index]
    if {[$sink_iterm getNet] eq "NULL" ||
        [::top::source_port [$sink_iterm getNet]] ne "scan_in\[$index\]"} {
      utl::error FLW 964 "scan_stitch: scan_in\[$index\] does not drive the lockup in front of u_way0/scan_in\[$index\]"
    }
    set source [$sink_iterm getNet]
  } else {
    # The RTL leaves this scan_in unread, so the flow's port buffering passed
    # it by. It gets its buffer here, at the pin, like every other input.
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in${index}_buffer"]
    set buffered [odb::dbNet_create $block "scan_in${index}_buffered"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $buffered
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, 1080), 716000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, 1080), 356000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $buffered
  }

  foreach inst $order {
    ::top::move [$inst findITerm SI] $source
    set source [[$inst findITerm QN] getNet]
  }

  if {$sink_iterm ne "NULL"} {
    ::top::move $sink_iterm $source
  } else {
    # The RTL ties scan_out[8] low. The tie goes, and the last stage drives the port.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $source
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  utl::info FLW 965 "scan_stitch: chain $index on $domain, [llength $order] flops"
}

source [file join [file dirname [info script]] scan_turns.tcl]

# CHAIN LIST
set stream [open $chain_file w]
puts $stream "# Scan chains written by flow/brc_top/scan_stitch.tcl. Every stage inverts (SDFH has QN only)."
puts $stream "# Chains 0 to 7 continue through chain k of u_way0 to u_way7, with the RTL's lockup latch"
puts $stream "# g_lockup\[j\].g_chain\[k\].u_lockup ahead of each u_way<j>/scan_in\[k\]."
puts $stream "# chain order instance"
foreach chain $chains {
  lassign $chain index domain order
  set position 0
  foreach inst $order {
    puts $stream "$index $position [$inst getName]"
    incr position
  }
}
close $stream
utl::info FLW 966 "scan_stitch: chain list in $chain_file"
