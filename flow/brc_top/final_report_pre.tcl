# Sheet resistance per um of the M8 and M9 straps, from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# EMPTY SUPPLY WIRES
# pdn_stacks.tcl opens a special wire for the edge rails' stacks on both
# supply nets, and VSS gets none. The DEF writer prints an empty wire as a
# bare "+ ROUTED", which stops the GDS merge's DEF reader.
set empty_wires 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
      incr empty_wires
    }
  }
}
utl::info FLW 987 "final report: $empty_wires empty supply wires removed"
