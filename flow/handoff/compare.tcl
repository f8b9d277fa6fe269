# tclsh compare.tcl LABEL TOLERANCE_PS EXPECTED ACTUAL
# EXPECTED and ACTUAL are figures from timing.tcl, or EXPECTED is the sta.tsv
# of a sign-off timing run (in ns).
lassign $argv label tolerance expected actual

# FIGURES
# {side {endpoint slack}} and {side {input endpoint slack}} in ps. Names lose
# their escapes, since a netlist read from Verilog escapes what a database
# keeps plain.
proc load {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set figures [dict create endpoint {} input {} timer {}]
  set rows 0
  foreach line [split $text \n] {
    if {[file extension $file] eq ".tsv"} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        slack {
          lassign $fields - side role port slack name
          set record [list endpoint $side $name [expr {$slack * 1e3}]]
        }
        worst {
          lassign $fields - side slack
          set record [list wns $side [expr {$slack * 1e3}]]
        }
        default {
          continue
        }
      }
    } else {
      set record $line
    }
    switch [lindex $record 0] {
      endpoint - input {
        lassign $record kind side name slack
        set name [string map {\\ {}} $name]
        set key [list $side $name]
        if {![dict exists $figures $kind $key] || $slack < [dict get $figures $kind $key]} {
          dict set figures $kind $key $slack
        }
        incr rows
      }
      wns - tns {
        dict set figures timer [lrange $record 0 1] [lindex $record 2]
      }
      unit - "" {}
      default {
        error "$file: cannot read '$line'"
      }
    }
  }
  if {!$rows} {
    error "$file holds no endpoint slacks"
  }
  return $figures
}

# Worst and total negative slack of one side, from the endpoints.
proc summary {figures side} {
  set worst ""
  set total 0.0
  dict for {key slack} [dict get $figures endpoint] {
    if {[lindex $key 0] ne $side} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

set before [load $expected]
set after [load $actual]

# COMPARISON
set failures {}
set largest 0.0
set compared 0
foreach kind {endpoint input} {
  set old [dict get $before $kind]
  set new [dict get $after $kind]
  if {![dict size $old] || ![dict size $new]} {
    continue
  }
  foreach key [dict keys $old] {
    if {![dict exists $new $key]} {
      lappend failures "$kind [join $key] is missing from $actual"
      continue
    }
    set difference [expr {abs([dict get $new $key] - [dict get $old $key])}]
    set largest [expr {max($largest, $difference)}]
    incr compared
    if {$difference > $tolerance} {
      lappend failures [format "%s %s: %.4f against %.4f ps" $kind [join $key] [dict get $new $key] [dict get $old $key]]
    }
  }
  foreach key [dict keys $new] {
    if {![dict exists $old $key]} {
      lappend failures "$kind [join $key] is not in $expected"
    }
  }
}
dict for {key value} [dict get $before timer] {
  if {[dict exists $after timer $key]} {
    set difference [expr {abs([dict get $after timer $key] - $value)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      lappend failures [format "timer %s: %.4f against %.4f ps" [join $key] [dict get $after timer $key] $value]
    }
  }
}

set words {}
foreach {side name} {max setup min hold} {
  lassign [summary $before $side] old_worst old_total
  lassign [summary $after $side] new_worst new_total
  lappend words [format "%s WNS %.2f/%.2f TNS %.2f/%.2f" $name $old_worst $new_worst $old_total $new_total]
  foreach {old new what} [list $old_worst $new_worst WNS $old_total $new_total TNS] {
    if {abs($new - $old) > $tolerance} {
      lappend failures [format "%s %s: %.4f against %.4f ps" $name $what $new $old]
    }
  }
}
set verdict [expr {[llength $failures] ? "MISMATCH" : "match"}]
puts [format "%s: %s ps, %d slacks, largest difference %.4f ps: %s" $label [join $words ", "] $compared $largest $verdict]
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {[llength $failures] > 20} {
  puts "  and [expr {[llength $failures] - 20}] more"
}
exit [expr {[llength $failures] > 0}]
