# LIBRARIES
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

proc library_names {} {
  set names {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    lappend names [[$libraries next] name]
  }
  $libraries finish
  return $names
}

# TIMING VIEWS
# Each hand-off Liberty file must hold one library with the level's cell, its
# pins and timing arcs.
foreach lib $::env(HANDOFF_VIEW_LIBS) {
  set before [library_names]
  read_liberty $lib
  set added [lmap name [library_names] {expr {$name in $before ? [continue] : $name}}]
  if {[llength $added] != 1} {
    sta::sta_error 992 "$lib added the libraries {$added}, not one"
  }
  set library [sta::find_liberty $added]
  set cell [$library find_liberty_cell $::env(HANDOFF_DESIGN)]
  if {$cell eq "NULL"} {
    sta::sta_error 993 "$lib has no cell $::env(HANDOFF_DESIGN)"
  }
  set pins 0
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        $members next
        incr pins
      }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      incr pins
    }
  }
  $ports finish
  set arcs [llength [$cell timing_arc_sets]]
  if {$pins == 0 || $arcs == 0} {
    sta::sta_error 994 "$lib: $::env(HANDOFF_DESIGN) has $pins pins and $arcs timing arc sets"
  }
  puts "Liberty $lib: library $added, cell $::env(HANDOFF_DESIGN), $pins pins, $arcs timing arc sets"
}

# NETLIST
# The hand-off netlist must link on the kit's cells, the SRAM and, at the top,
# the partition's view, with no cell left without a timing model.
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
set instances 0
set unmodelled {}
set macros {}
foreach instance [sta::network_leaf_instances] {
  incr instances
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    lappend unmodelled [sta::get_full_name $instance]
  } elseif {[$cell name] in $::env(HANDOFF_MACROS)} {
    dict incr macros [$cell name]
  }
}
if {[llength $unmodelled]} {
  sta::sta_error 995 "[llength $unmodelled] instances have no Liberty cell, such as [lrange $unmodelled 0 4]"
}
set ports [llength [get_ports *]]
set nets [llength [get_nets *]]
puts "Verilog $::env(HANDOFF_NETLIST): $::env(HANDOFF_DESIGN) linked, $ports ports, $nets nets, $instances cell instances ([join [lmap {name count} $macros {list $count $name}] {, }])"
