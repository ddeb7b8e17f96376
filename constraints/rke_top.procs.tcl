# rke_top constraint procedures

# Shift phase drivers
# Each phase is created on the inverter after its generator flop, because a
# clock on the flop's own output stops the tree builder. The tree builder
# clones that inverter beside the phase's far loads, so every inverter that
# the flop drives, directly or through buffers, drives the phase. The flop is
# found behind the net shift_clk[N].
proc phase_drivers {phase} {
  set pin [get_pins -of_objects [get_nets "shift_clk\[$phase\]"] -filter "direction == output"]
  while {1} {
    set cell [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1 || ![regexp {^(INV|BUF)} [get_property $cell ref_name]]} {
      break
    }
    set pin [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
  }
  set drivers {}
  foreach load [loads_through [get_nets -of_objects $pin] {^BUF}] {
    set cell [get_cells -of_objects $load]
    if {[string match INV* [get_property $cell ref_name]]} {
      lappend drivers [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  if {[llength $drivers] == 0} {
    error "no inverter drives shift phase $phase"
  }
  return $drivers
}

# Mean clock insertion of a partition view
# The mean of the view's min and max clock tree paths, rise and fall, at the
# named clock pin, in the view's time unit.
proc view_insertion {view pin} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  if {![regexp "pin\\(\"$pin\"\\) \\{(.*?)\n    \\}" $text -> body]} {
    error "no $pin pin in $view"
  }
  set values [regexp -all -inline {values\("([0-9.]+)"\)} $body]
  if {[llength $values] != 8} {
    error "$pin in $view has [expr {[llength $values] / 2}] clock tree values, not 4"
  }
  set sum 0.0
  foreach {match value} $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 4.0}]
}

# Loads of nets, followed through every cell whose master matches a pattern
# A followed cell with an unconnected output, such as the clock tree's dummy
# loads, ends the walk there. get_nets gives the null object for its output.
proc loads_through {roots pattern} {
  set loads {}
  set nets $roots
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp $pattern [get_property $cell ref_name]]} {
        set output_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$output_net ni {"" NULL}} {
          lappend nets $output_net
        }
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

# Loads at the end of a clock's buffers
# The loads of the named nets, followed through buffers and inverters
# (the clock tree's, once it is built), as far as the first other cell or
# partition pin. A stopped clock is cut there rather than at its first
# buffer, so that check_setup still sees it reach the partitions' clock pins,
# whose arcs the cut disables.
proc clock_leaf_loads {roots} {
  set leaves [loads_through $roots {^(BUF|INV)}]
  if {[llength $leaves] == 0} {
    error "no load at the end of the buffers of [join [lmap net $roots {get_full_name $net}]]"
  }
  return $leaves
}

# Port delay reference of a clock
# Normally the register nearest the clock's mean arrival (at_mean_arrival). A
# flat session of the whole hierarchy sees the partitions' registers too, so
# it sets port_references to the references of the hierarchical sign-off run,
# and the ports are then timed from the same points in both analyses. An
# empty reference stands for the clock's own edge.
proc port_reference {clock} {
  if {![info exists ::port_references($clock)]} {
    return [at_mean_arrival $clock]
  }
  if {$::port_references($clock) eq ""} {
    return [list -clock $clock]
  }
  return [list -clock $clock -reference_pin [get_pins $::port_references($clock)]]
}
