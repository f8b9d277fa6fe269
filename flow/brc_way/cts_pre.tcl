source [file join [file dirname [info script]] padding.tcl]

# CLOCK WIRE ESTIMATE
# Clock trunks route on M5 and M6, so the tree is sized for M5 (19 ohm/um)
# rather than the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PLAN
# The lateness that the stages before the tree give the SRAM clock pins
# (constraints/brc_way.flow.sdc) comes with the placed SDC. With propagated
# clocks a pin latency would stand in for the built branch, so it is removed
# before the tree.
unset_clock_latency [get_pins u_bank*u_ram/clk]

# SRAM CLOCK PINS
# The SRAMs leave the clock net while the tree is built and are hung on it
# again afterwards (cts_sram_clock.tcl), from a tap ahead of the registers.
# Left on, the tree builder gives them a macro tree of its own whose advance
# over the registers nobody chose.
set ::way_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 940 "SRAM [$inst getName] has no connected clk pin"
  }
  lappend ::way_sram_clock_pins [$iterm getName]
  $iterm disconnect
}
utl::info FLW 941 "[llength $::way_sram_clock_pins] SRAM clock pins taken off the tree"
