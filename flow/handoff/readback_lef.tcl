# ABSTRACTS
# Each hand-off LEF is read on the kit's technology LEF, and its macro's size,
# pins and obstructions are counted.
read_lef $::env(HANDOFF_TECH_LEF)
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lef $::env(HANDOFF_LEFS) {
  set before [llength [[ord::get_db] getLibs]]
  read_lef -library $lef
  set libraries [[ord::get_db] getLibs]
  set masters {}
  if {[llength $libraries] > $before} {
    set masters [[lindex $libraries end] getMasters]
  }
  if {[llength $masters] != 1} {
    utl::error FLW 990 "$lef holds [llength $masters] macros, not one"
  }
  set master [lindex $masters 0]
  set signal 0
  set supply 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr supply
    } else {
      incr signal
    }
  }
  set obstructions [llength [$master getObstructions]]
  if {$signal == 0 || $supply == 0 || $obstructions == 0} {
    utl::error FLW 991 "$lef: [$master getName] has $signal signal pins, $supply supply pins and $obstructions obstructions"
  }
  puts [format "LEF %s: %s %.3f x %.3f um, %d pins (%d signal, %d supply), %d obstruction shapes" \
    $lef [$master getName] [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
    [expr {$signal + $supply}] $signal $supply $obstructions]
}
