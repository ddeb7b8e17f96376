# rke_top procedures of the repair step on the routed ECO variant

source $::env(RKE_FLOW)/top/eco_procs.tcl

# Worst setup slack over both corners, in ps
proc rke::worst_setup {} {
  return [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast])}]
}

# Swap the data cells of the failing setup paths to a faster threshold
# voltage
# As rke::swap_failing_paths, but only combinational cells after a path's
# startpoint change: the launch clock's tree and the registers keep their
# threshold voltage. Each swap is undone where it makes the session's worst
# setup slack worse. After the swaps the caller must time the design again
# in full (sta::delays_invalid): on top-eco-12's routed variant the
# incremental update then read -1,577.9 ps at slow and -942.6 ps at fast,
# where the full one read +10.5 ps, and report_checks showed no failing
# path. Returns the number of swaps.
proc rke::swap_data_paths {setup_margin passes hold_guard} {
  set swaps 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
        -group_path_count 2000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set data 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq $start} {
          set data 1
        }
        if {$data && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isSequential]} {
            set cell [get_cells -of_objects $pin]
            dict set cells [get_full_name $cell] $cell
          }
        }
      }
    }
    set swapped 0
    dict for {name cell} $cells {
      set original [get_property $cell ref_name]
      set faster [rke::faster_master $original]
      if {$faster eq "" || [rke::hold_slack $cell] < $hold_guard} {
        continue
      }
      set worst [rke::worst_setup]
      replace_cell $cell $faster
      set trial [rke::worst_setup]
      if {$trial < $worst} {
        replace_cell $cell $original
        rke::step [format "  %s: %s to %s took the worst setup from %.1f to %.1f ps, kept as it was" \
          $name $original $faster $worst $trial]
        continue
      }
      incr swapped
    }
    rke::step "  pass $pass: [dict size $cells] data cells on paths within $setup_margin ps, $swapped swapped"
    incr swaps $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $swaps
}
