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

# Write a model on derated delays at each data pin slew, and return the files
# A slow pin into a hold buffer moved a setup arc by 18 ps, so setup arcs get a
# table over the data pin's slew.
proc rke::write_derated_models {cell library prefix data_slews} {
  set data_inputs [all_inputs -no_clocks]
  set sdf $prefix.sdf
  set models {}
  foreach slew $data_slews {
    sta::remove_delay_slew_annotations
    set_input_transition $slew $data_inputs
    write_sdf -digits 4 -no_timestamp $sdf
    rke::derate_sdf $sdf $sdf.derated
    read_sdf $sdf.derated
    write_timing_model -library_name $library -cell_name $cell $prefix.checks_$slew.lib
    lappend models $prefix.checks_$slew.lib
    rke::step "wrote derated check arcs at a data slew of $slew ps"
  }
  file delete $sdf $sdf.derated
  return $models
}

# Put the derated check arcs of the two models into a view
# Hold arcs keep the ideal data slew. That errs to the safe side, and the top's
# lumped pin load already makes the data late by about as much as a slow slew.
proc rke::merge_check_arcs {view models data_slews} {
  set low [rke::check_arcs [lindex $models 0]]
  set high [rke::check_arcs [lindex $models 1]]
  set index [join [lmap slew $data_slews {format %.5f $slew}] ", "]
  set channel [open $view r]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $view w]
  set edge ""
  set table_written 0
  set setup_arcs 0
  set hold_arcs 0
  foreach line $lines {
    if {!$table_written && [regexp {^\s*lu_table_template\(} $line]} {
      puts $channel "  lu_table_template(data_slew) {"
      puts $channel "    variable_1 : constrained_pin_transition;"
      puts $channel "    index_1(\"$index\");"
      puts $channel "  }"
      set table_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
      if {[string match setup_* $type]} {
        set line "${indent}${edge}_constraint(data_slew) \{"
      }
    } elseif {$edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set key [list $pin $clock $type $edge]
      if {![dict exists $low $key] || ![dict exists $high $key]} {
        rke::fail "no derated $type arc for $pin on $clock"
      }
      if {[string match setup_* $type]} {
        puts $channel "${indent}index_1(\"$index\");"
        set line "${indent}values(\"[dict get $low $key], [dict get $high $key]\");"
        incr setup_arcs
      } else {
        set line "${indent}values(\"[dict get $low $key]\");"
        incr hold_arcs
      }
      set edge ""
    }
    puts $channel $line
  }
  close $channel
  file delete {*}$models
  rke::step "derated $setup_arcs setup and $hold_arcs hold constraints in [file tail $view]"
}
