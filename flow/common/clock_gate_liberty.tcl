# CLOCK GATE ARCS
# The kit's clock gates carry a when condition on their CLK to GCLK fall arc.
# With scan_en held at 1 (shift), OpenSTA then takes GCLK as a constant, and
# every register behind a gate loses its clock, while sign-off times them with
# the condition removed. ::clock_gate_liberty::file returns a copy of a
# sequential library without it, in the given folder, and the path of any
# other library as it is. Exactly one line goes in each clock gate cell.
namespace eval ::clock_gate_liberty {
  proc file {lib folder} {
    if {![string match *SEQ* [::file tail $lib]]} {
      return $lib
    }
    ::file mkdir $folder
    set copy [::file join $folder [::file tail $lib]]
    set source [open $lib]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set previous ""
    set removed 0
    set gates 0
    foreach line $lines {
      if {[regexp {^\s*cell\s*\(\s*"?ICG} $line]} {
        incr gates
      }
      if {[regexp {when : "\(ENA\) \+ \(!ENA \* SE\)";} $line] && [regexp {timing_type : combinational_fall;} $previous]} {
        incr removed
        continue
      }
      lappend kept $line
      set previous $line
    }
    if {$removed != $gates} {
      utl::error FLW 990 "$lib: $removed clock gate conditions removed for $gates clock gate cells"
    }
    set sink [open $copy w]
    puts -nonewline $sink [join $kept \n]
    close $sink
    return $copy
  }
}
