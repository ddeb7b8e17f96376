# rke_top shift phase balance and global route report

source $::env(TOP_ROOT)/flow/lib/report.tcl

# Balance the two partitions of each shift phase
# The tester times each phase's ports against the phase's edge at the block
# boundary, so both partitions of a phase should see that edge together. The
# generator sits at the spine's west end, and the farther partition of a
# pair gets its phase 200 to 300 ps later through the repeaters of the phase
# net. Delay buffers are chained in front of the nearer partition's shift_clk
# pin until the two arrivals, summed over the slow and fast corners, meet.
# The phase nets are routed by now, so the arrivals are those of their
# buffered wires.
set delay_cell BUFx24_ASAP7_75t_L

proc phase_arrival {partition} {
  set pin [get_pins u_part$partition/shift_clk]
  return [expr {[get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
}

estimate_parasitics -global_routing
foreach {phase first second} {0 0 6 1 1 7 2 2 4 3 3 5} {
  set gap [expr {[phase_arrival $second] - [phase_arrival $first]}]
  set near [expr {$gap > 0 ? $first : $second}]
  set far [expr {$gap > 0 ? $second : $first}]
  set gap [expr {abs($gap)}]
  set iterm [[ord::get_db_block] findITerm u_part$near/shift_clk]
  set location [lrange [lmap value [$iterm getAvgXY] {expr {$value / 1000.0}}] 1 2]
  set added 0
  set step 40.0
  while {$gap > 20.0 && $added < 24} {
    set batch [expr {max(1, int(0.8 * $gap / $step))}]
    global_route -start_incremental
    for {set index 0} {$index < $batch} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins u_part$near/shift_clk] -location $location \
        -buffer_name u_part${near}_shift_delay_$added
      incr added
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set previous $gap
    set gap [expr {[phase_arrival $far] - [phase_arrival $near]}]
    set step [expr {max(10.0, ($previous - $gap) / $batch)}]
  }
  rke::step [format "shift phase %d: %d delay buffers before u_part%d/shift_clk, u_part%d later by %.1f ps (both corners summed)" \
    $phase $added $near $far $gap]
}
write_guides $::env(RESULTS_DIR)/route.guide

# Report the stage
rke::report_cells
rke::report_slack grt
