# SRAM CLOCK BRANCH
# The SRAM clock pins sit at the top of each pair's channel, about 85 um from
# the logic. Three buffer levels carry the clock there from a trunk net of the
# register tree: a driver beside the tap, one buffer at the top of the centre
# channel (with WAY_SRAM_CLOCK_EXTRA more in series there), and one buffer per
# SRAM pair at the top of its own channel. The tap
# is the trunk net that puts the SRAMs closest to the wanted advance over the
# mean register arrival at FF, where hold is tightest.
source [file join [file dirname [info script]] geometry.tcl]
source /opt/signoff/sdc.tcl

namespace eval ::way {
  variable block [ord::get_db_block]
  variable sram_advance_target [expr {$::env(WAY_SRAM_CLOCK_ADVANCE) * 1e-12}]
  variable sram_branch_cells {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}

  proc new_buffer {name master_name x y} {
    variable block
    variable dbu
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
  }

  proc new_net {name} {
    variable block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
  }

  # Mean of the early and late arrival of the clock's rising edge, in seconds.
  proc clock_arrival {iterm corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times clk $corner]} {
      utl::error FLW 942 "no clock arrival at [$iterm getName]"
    }
    return [dict get $times clk $corner]
  }

  proc register_mean {corner} {
    return [expr {[mean_clock_arrival clk $corner] / [sta::time_sta_ui 1.0]}]
  }
}

# TRUNK NETS OF THE REGISTER TREE
# Only nets whose loads are all tree buffers are taps, so that the branch
# leaves no net with both buffers and register clock pins behind it.
set ::way::taps {}
set frontier [list [$::way::block findNet clk]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || $output eq "NULL"
        || [$output getNet] eq "NULL"} {
      set trunk 0
      continue
    }
    lappend frontier [$output getNet]
  }
  if {$trunk && [$net getFirstOutput] ne "NULL"} {
    lappend ::way::taps $net
  }
}
if {![llength $::way::taps]} {
  utl::error FLW 943 "no trunk net in the register clock tree"
}

# BRANCH CELLS
set top_y 0.0
set pair_x {}
foreach pin_name $::way_sram_clock_pins {
  lassign [split $pin_name /] inst_name
  set iterm [[$::way::block findInst $inst_name] findITerm clk]
  set box [$iterm getBBox]
  regexp {pos(\d)} $inst_name -> position
  dict lappend pair_x $position [expr {[$box xMin] / double($::way::dbu)}]
  set top_y [expr {max($top_y, [$box yMin] / double($::way::dbu))}]
}
set buffer_y [expr {$top_y - 3.0}]
set centre_position [lindex [lsort -integer [dict keys $pair_x]] 1]

lassign $::way::sram_branch_cells tap_cell trunk_cell pair_cell
set tap_net [lindex $::way::taps 0]
lassign [[[$tap_net getFirstOutput] getInst] getLocation] tap_x tap_y
set tap_buffer [::way::new_buffer sram_clkbuf_tap $tap_cell \
  [expr {$tap_x / double($::way::dbu)}] [expr {$tap_y / double($::way::dbu)}]]
[$tap_buffer findITerm A] connect $tap_net

set centre_x [expr {[tcl::mathop::+ {*}[dict get $pair_x $centre_position]] / 2.0}]
set trunk_buffer [::way::new_buffer sram_clkbuf_trunk $trunk_cell $centre_x [expr {$buffer_y - 2.0}]]
set trunk_net [::way::new_net sram_clknet_trunk]
[$tap_buffer findITerm Y] connect $trunk_net
[$trunk_buffer findITerm A] connect $trunk_net

# Extra buffers in series after the trunk buffer let the SRAMs be clocked
# later than the latest tap of the register tree allows.
set driver $trunk_buffer
for {set stage 0} {$stage < $::env(WAY_SRAM_CLOCK_EXTRA)} {incr stage} {
  set delay_buffer [::way::new_buffer sram_clkbuf_delay$stage $trunk_cell $centre_x \
    [expr {$buffer_y - 4.0 - 2.0 * $stage}]]
  set delay_net [::way::new_net sram_clknet_delay$stage]
  [$driver findITerm Y] connect $delay_net
  [$delay_buffer findITerm A] connect $delay_net
  set driver $delay_buffer
}

set pair_net [::way::new_net sram_clknet_pairs]
[$driver findITerm Y] connect $pair_net
dict for {position xs} $pair_x {
  set x [expr {[tcl::mathop::+ {*}$xs] / 2.0}]
  set pair_buffer [::way::new_buffer sram_clkbuf_pos$position $pair_cell $x $buffer_y]
  [$pair_buffer findITerm A] connect $pair_net
  set net [::way::new_net sram_clknet_pos$position]
  [$pair_buffer findITerm Y] connect $net
  foreach pin_name $::way_sram_clock_pins {
    if {[string match *pos${position}* $pin_name]} {
      lassign [split $pin_name /] inst_name
      [[$::way::block findInst $inst_name] findITerm clk] connect $net
    }
  }
}
detailed_placement
estimate_parasitics -placement

# TAP CHOICE
# The branch delay is measured once from the first trunk net and taken as
# the same from every tap, which holds to a few ps because the driver moves
# with the tap. The chosen tap is then measured again.
set probe [[$::way::block findInst [lindex [split [lindex $::way_sram_clock_pins 0] /] 0]] findITerm clk]
set tap_iterm [$tap_buffer findITerm A]
set branch_delay [expr {[::way::clock_arrival $probe fast] - [::way::clock_arrival $tap_iterm fast]}]
set target [expr {[::way::register_mean fast] - $::way::sram_advance_target - $branch_delay}]
set best_net ""
set best_error 1.0
foreach net $::way::taps {
  set error [expr {abs([::way::clock_arrival [$net getFirstOutput] fast] - $target)}]
  if {$error < $best_error} {
    set best_error $error
    set best_net $net
  }
}
$tap_iterm disconnect
[$tap_buffer findITerm A] connect $best_net
lassign [[[$best_net getFirstOutput] getInst] getLocation] tap_x tap_y
$tap_buffer setLocation $tap_x $tap_y
$tap_buffer setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement
utl::info FLW 944 "SRAM clock branch taps [$best_net getName]"
