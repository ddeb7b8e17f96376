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

# Spread of the clock-to-output arcs of a view, one line for each clock
# edge, output port and output transition: the latest arrival, from which
# write_timing_model writes the arc, less the earliest, in ps
# The Liberty arc has one delay, so the top times hold on a partition's
# output from its latest path. The top's ECO stage takes these spreads off
# the arcs' min delays (rke::view_spreads in flow/top/eco_procs.tcl). The
# arrivals are read without the SDC's derates, as write_timing_model reads
# them, and unconstrained paths count, as they do there. A port that no
# clocked path reaches gets no line; one that the earliest path reaches but
# no latest fails the step.
proc rke::write_output_spreads {file} {
  unset_timing_derate
  set arrivals [dict create]
  foreach clock [all_clocks] {
    # The arcs relate to the clock's port: virtual and inner clocks have none
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
      continue
    }
    set clock_name [get_full_name [lindex $sources 0]]
    foreach edge {rise fall} {
      foreach rf {rise fall} {
        foreach side {max min} {
          foreach path [find_timing_paths -${edge}_from $clock -${rf}_to [all_outputs] -path_delay $side \
              -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
            set port [get_full_name [get_property $path endpoint]]
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            set key [list $clock_name $edge $port $rf]
            if {[dict exists $arrivals $key $side]} {
              set known [dict get $arrivals $key $side]
              set arrival [expr {$side eq "max" ? max($known, $arrival) : min($known, $arrival)}]
            }
            dict set arrivals $key $side $arrival
          }
        }
      }
    }
  }
  set channel [open $file w]
  puts $channel "# clock edge port transition spread_ps (written by flow/lib/views.tcl, rke::write_output_spreads)"
  set worst {0.0 ""}
  dict for {key sides} $arrivals {
    if {![dict exists $sides max] || ![dict exists $sides min]} {
      close $channel
      rke::fail "output spread of $key: only the [dict keys $sides] arrival was found"
    }
    set spread [expr {[dict get $sides max] - [dict get $sides min]}]
    puts $channel [format "%s %.3f" $key $spread]
    if {$spread > [lindex $worst 0]} {
      set worst [list $spread $key]
    }
  }
  close $channel
  rke::step [format "wrote the spreads of %d clock-to-output arcs to %s; the widest %.1f ps (%s)" \
    [dict size $arrivals] [file tail $file] {*}$worst]
}
