# Flow library timing views

# Scale the delays of an SDF file by the flow SDC's derates
# Timing checks are left out, so that they are computed from the libraries.
proc rke::derate_sdf {from to} {
  set input [open $from r]
  set output [open $to w]
  set factors {0.95 1.05}
  set checks 0
  while {[gets $input line] >= 0} {
    if {$checks} {
      if {[regexp {^\s*\)\s*$} $line]} {
        set checks 0
      }
      continue
    }
    if {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
      set checks 1
      continue
    }
    if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> type]} {
      set factors [expr {[string match fakeram7_* $type] ? {0.90 1.10} : {0.95 1.05}}]
    } elseif {[regexp {\((IOPATH|INTERCONNECT|COND) } $line]} {
      lassign $factors early late
      set triples [regexp -all -inline -indices {\(-?[0-9.]+::-?[0-9.]+\)} $line]
      foreach range [lreverse $triples] {
        lassign $range first last
        lassign [split [string map {:: :} [string range $line $first+1 $last-1]] :] low high
        set line [string replace $line $first $last [format "(%.4f::%.4f)" [expr {$low * $early}] [expr {$high * $late}]]]
      }
    }
    puts $output $line
  }
  close $input
  close $output
}

# Read the check arcs of a model, keyed by pin, clock, type and edge
proc rke::check_arcs {file} {
  set arcs {}
  set edge ""
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {values\("([^"]+)"\)} $line -> value]} {
      dict set arcs [list $pin $clock $type $edge] $value
      set edge ""
    }
  }
  close $channel
  return $arcs
}
