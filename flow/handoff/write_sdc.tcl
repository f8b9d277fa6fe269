# tclsh write_sdc.tcl SIGNOFF_SDC OUTPUT LEVEL CORNER REFERENCE [CORNER REFERENCE ...]
lassign $argv source_sdc output level
set references [lrange $argv 3 end]
set script flow/handoff/[file tail [info script]]

# CLOCK REFERENCES AND BUDGETS
# Each corner's session (timing.tcl) gives the reference pin of every clock
# with its early and late arrival, and each budget with its SDC line. The
# budgets must agree between corners.
set corners {}
set clocks {}
set budgets {}
foreach {corner file} $references {
  lappend corners $corner
  set stream [open $file]
  set lines {}
  foreach record [split [read $stream] \n] {
    switch [lindex $record 0] {
      unit {
        set unit [lindex $record 1]
      }
      clock {
        lassign $record - clock pin early late mean
        dict set clocks $clock $corner [dict create pin $pin early $early late $late mean $mean]
      }
      delay {
        lassign $record - line command clock pin side value
        set budget [list $command $clock $side $value [expr {$pin ne ""}]]
        if {[dict exists $lines $line] && [dict get $lines $line] ne $budget} {
          error "$source_sdc:$line gives different budgets within one session"
        }
        dict set lines $line $budget
      }
      "" {}
      default {
        error "$file: unknown record '$record'"
      }
    }
  }
  close $stream
  if {![dict size $budgets]} {
    set budgets $lines
  } elseif {$budgets ne $lines} {
    error "$source_sdc gives other budgets at the $corner corner than at [lindex $corners 0]"
  }
}
dict for {clock by_corner} $clocks {
  if {[llength [dict keys $by_corner]] != [llength $corners]} {
    error "clock $clock has a reference pin at [dict keys $by_corner] only, not at every one of $corners"
  }
}

# A budget without trailing zeros.
proc number {value} {
  if {$value == round($value)} {
    return [format %d [expr {round($value)}]]
  }
  return [string trimright [format %.4f $value] 0]
}

# Words of one command line, split where Tcl would split them.
proc words {text} {
  set found {}
  set word ""
  foreach piece [split $text " "] {
    if {$word eq "" && $piece eq ""} {
      continue
    }
    set word [expr {$word eq "" ? $piece : "$word $piece"}]
    if {[info complete $word]} {
      lappend found $word
      set word ""
    }
  }
  if {$word ne ""} {
    error "cannot split '$text' into words"
  }
  return $found
}

# BUDGET LINES
# The clock reference words ({*}$name) become -clock, and the budget becomes a
# number added to the clock's arrival (input) or subtracted from it (output),
# the late one for -max and the early one for -min. A budget without -max or
# -min is written once for each.
proc rewrite {text budget reference_names} {
  lassign $budget command clock side value referenced
  regexp {^(\s*)(.*)$} $text -> indent body
  set words [words $body]
  if {[lindex $words 0] ne $command} {
    error "'$text' does not start with $command"
  }
  set options {}
  set positional {}
  set expanded 0
  for {set at 1} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    if {[regexp {^\{\*\}\$(\w+)$} $word -> name] && $name in $reference_names} {
      set expanded 1
      continue
    }
    if {$word in {-clock -reference_pin}} {
      error "'$text' names its clock itself, which write_sdc.tcl does not rewrite"
    }
    if {$word in {-max -min}} {
      continue
    }
    if {[string match -* $word] && ![string is double $word]} {
      lappend options $word
    } else {
      lappend positional $word
    }
  }
  if {!$expanded || [llength $positional] != 2} {
    error "'$text' is not '$command {*}\$reference ?options? budget objects'"
  }
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  set rewritten {}
  foreach minmax [expr {$side eq "both" ? {max min} : [list $side]}] {
    if {$referenced} {
      set arrival [expr {$minmax eq "max" ? "late" : "early"}]
      set delay "\[expr {[number $value] $sign \$${clock}_$arrival}\]"
    } else {
      set delay [number $value]
    }
    set parts [list $command -clock $clock {*}$options -$minmax $delay [lindex $positional 1]]
    lappend rewritten $indent[join $parts " "]
  }
  return $rewritten
}

# SIGN-OFF SDC
set stream [open $source_sdc]
set text [split [string trimright [read $stream] \n] \n]
close $stream

set reference_names {}
set helper_at ""
set kept {}
set number 0
foreach line $text {
  incr number
  if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
    if {![string match /opt/signoff/* $file]} {
      error "$source_sdc:$number sources $file, which the standalone SDC cannot carry"
    }
    set helper_at [llength $kept]
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> name]} {
      error "$source_sdc:$number: '$line' is not 'set NAME \[at_mean_arrival CLOCK\]'"
    }
    lappend reference_names $name
    continue
  }
  # A value that the sign-off mode takes from the environment, such as the
  # core period, is written as the number of this hand-off.
  while {[regexp {\$::env\((\w+)\)} $line whole name]} {
    if {![info exists ::env($name)]} {
      error "$source_sdc:$number reads $name from the environment, which is not set"
    }
    set line [string map [list $whole $::env($name)] $line]
  }
  if {[dict exists $budgets $number]} {
    # A delay that names its clock at the pin, without the sign-off helper's
    # reference, stands in the standalone SDC as written.
    if {![lindex [dict get $budgets $number] 4] && ![regexp {\{\*\}\$} $line]} {
      lappend kept $line
      continue
    }
    lappend kept {*}[rewrite $line [dict get $budgets $number] $reference_names]
    continue
  }
  lappend kept $line
}
if {$helper_at eq ""} {
  error "$source_sdc does not source the sign-off helper, so it has no clock reference to write out"
}
foreach clock [dict keys $clocks] {
  if {[regexp "\\m${clock}_(early|late)\\M" [join $text \n]]} {
    error "$source_sdc already uses ${clock}_early or ${clock}_late"
  }
}
foreach line $kept {
  foreach name $reference_names {
    if {![string match "#*" [string trim $line]] && [regexp "\\\$(\\{$name\\}|$name\\M)" $line]} {
      error "'$line' still uses \$$name, which is only defined by the sign-off helper"
    }
  }
}

# CLOCK REFERENCE SECTION
# It goes ahead of the section that sourced the helper, which comes after the
# clocks, the case analysis and the port loads.
set section $helper_at
for {set at [expr {$helper_at - 1}]} {$at >= 0} {incr at -1} {
  set line [lindex $kept $at]
  if {[regexp {^# [A-Z][A-Z0-9 ,()-]*$} $line]} {
    set section $at
    break
  }
  if {![string match "#*" $line]} {
    break
  }
}
if {![info exists unit]} {
  error "no time unit in the references"
}

set block {}
lappend block "# CLOCK REFERENCE"
lappend block "# Each port budget below counts from its clock's arrival at the register"
lappend block "# nearest the mean register clock arrival of $level, as the routed layout"
lappend block "# gives it with extracted parasitics and the derates of this file. An input"
lappend block "# delay adds that arrival to its budget and an output delay subtracts it, the"
lappend block "# late arrival for -max and the early one for -min. The numbers hold for this"
lappend block "# layout with propagated clocks only. Set corner ([join $corners { or }]) before this"
lappend block "# file is read."
lappend block "#"
lappend block [format "# %-6s %-7s %9s %9s %9s  %s" clock corner mean early late "reference register clock pin"]
dict for {clock by_corner} $clocks {
  foreach corner $corners {
    set values [dict get $by_corner $corner]
    lappend block [format "# %-6s %-7s %9s %9s %9s  %s" $clock $corner \
      [dict get $values mean] [dict get $values early] [dict get $values late] [dict get $values pin]]
  }
}
lappend block "# (all in $unit)"
lappend block "set_propagated_clock \[all_clocks\]"
lappend block "if {!\[info exists corner\] || \$corner ni {$corners}} {"
lappend block "  error \"set corner to [join $corners { or }] before reading this SDC\""
lappend block "}"
dict for {clock by_corner} $clocks {
  foreach arrival {early late} {
    set values {}
    foreach corner $corners {
      lappend values $corner [dict get $by_corner $corner $arrival]
    }
    lappend block "set ${clock}_$arrival \[dict get {$values} \$corner\]"
  }
}
lappend block ""

set header "# Generated by $script from $source_sdc and the routed layout of $level."
set kept [concat [list $header ""] [lrange $kept 0 [expr {$section - 1}]] $block [lrange $kept $section end]]
set temporary $output.partial
set stream [open $temporary w]
puts $stream [join $kept \n]
close $stream
file rename -force $temporary $output
puts "wrote $output"
