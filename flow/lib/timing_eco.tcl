# Flow library timing ECO on a routed database

source [file join [file dirname [info script]] setup.tcl]

# Report slack and electrical violations at both corners
proc rke::eco_figures {label} {
  set figures [dict create]
  foreach corner {slow fast} {
    dict set figures setup_$corner [worst_slack -max -corner $corner]
    dict set figures hold_$corner [worst_slack -min -corner $corner]
  }
  dict set figures tns [total_negative_slack -max -corner slow]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  rke::step [format "%s: setup %.1f ps (tns %.1f ps) at slow, %.1f ps at fast; hold %.1f ps at slow, %.1f ps at fast;\
    %d slew and %d capacitance violations" $label \
    [dict get $figures setup_slow] [dict get $figures tns] [dict get $figures setup_fast] \
    [dict get $figures hold_slow] [dict get $figures hold_fast] \
    [dict get $figures slew] [dict get $figures capacitance]]
}

# Next faster threshold voltage of a master, or nothing
proc rke::faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return ""
    }
  }
  set faster $base[dict get {R L L SL} $vt]
  if {[[ord::get_db] findMaster $faster] eq "NULL"} {
    return ""
  }
  return $faster
}

# Worst hold slack at a cell's outputs over every corner, in ps
# An output without a timed hold path gives a large value.
proc rke::hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Swap the cells of the failing setup paths to a faster threshold voltage
# Each pass takes the worst path to each endpoint within the margin at the
# slow corner and swaps every cell that drives a point on it, until a pass
# swaps nothing or the passes run out. A swap keeps the cell's layout and
# pins, so every wire and its extracted parasitics stay, and the slack seen
# here is the routed slack. With a hold guard (ps), a cell whose output has
# less hold slack than that at some corner keeps its threshold voltage.
# Returns the number of swaps.
proc rke::swap_failing_paths {setup_margin passes {hold_guard ""}} {
  set swaps 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
      -group_path_count 2000 -endpoint_path_count 1]
    set cells [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
    set swapped 0
    dict for {name cell} $cells {
      if {$hold_guard ne "" && [rke::hold_slack $cell] < $hold_guard} {
        continue
      }
      set faster [rke::faster_master [get_property $cell ref_name]]
      if {$faster ne ""} {
        replace_cell $cell $faster
        incr swapped
      }
    }
    incr swaps $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $swaps
}
