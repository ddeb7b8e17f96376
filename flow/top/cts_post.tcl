# rke_top timing repair after the clock tree

# Read the constraints again on the built tree
# The port delays then count from each clock's mean arrival at its registers.
# The delays read with the database are removed first, because a delay with a
# reference pin does not replace one without, and the old one would still be
# timed from an ideal clock.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Free the shift phase drivers
# Repair may now buffer the nets from the generator flops to the clones
# beside the far partitions. Held, they stopped global route's repair at the
# inverter (RSZ-3006).
foreach phase {0 1 2 3} {
  unset_dont_touch [get_cells -of_objects [phase_drivers $phase]]
}

# Report the tree latencies
proc report_latencies {step} {
  foreach corner {slow fast} {
    set core [mean_clock_arrival clk $corner]
    set axi [mean_clock_arrival axi_clk $corner]
    puts [format "Mean latency %s at %s: clk %.1f ps, axi_clk %.1f ps, difference %.1f ps" \
      $step $corner $core $axi [expr {$axi - $core}]]
  }
}
report_latencies "after the tree"

# Balance axi_clk to clk at the install crossing
# clk reaches the top's registers behind the branch point of the partition
# clock pins, so its tree is much longer than that of axi_clk. Buffers are
# chained between the AXI root multiplexer and its tree, so that they serve
# the shift phase that both roots select in shift mode as well. The widest
# crossing is the AXI slave's staging write port (axi_clk) into the staging
# registers (clk), 38 bits into 576 registers, so the chain is sized on the
# clock arrivals of those two units rather than on the means. The chain's delay falls faster from the slow
# to the fast corner than that of the wire-heavy clk tree, so it stops where
# the two corners are off by the same amount in opposite directions. BUFx24
# is the cell of the tree's own delay chains.
set delay_cell BUFx24_ASAP7_75t_L
set root_pin [lindex [get_pins -of_objects [get_nets axi_root_clk] -filter "direction == output"] 0]
set root_inst [odb::dbBlock_findInst [ord::get_db_block] [get_full_name [get_cells -of_objects $root_pin]]]
lassign [$root_inst getLocation] root_x root_y
set location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]]
proc unit_latency {arrivals clock pattern corner} {
  set times {}
  dict for {pin corners} [dict get $arrivals $clock] {
    if {[string match $pattern [sta::get_full_name $pin]] && [dict exists $corners $corner]} {
      lappend times [dict get $corners $corner]
    }
  }
  if {[llength $times] == 0} {
    error "no $clock register matches $pattern"
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc latency_gap {} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set total 0.0
  foreach corner {slow fast} {
    set core [unit_latency $arrivals clk u_install_stage.* $corner]
    set axi [unit_latency $arrivals axi_clk u_axi_slave.* $corner]
    puts [format "Staging crossing at %s: clk %.1f ps, axi_clk %.1f ps" $corner $core $axi]
    set total [expr {$total + $core - $axi}]
  }
  return $total
}
set gap [latency_gap]
set step 0.0
set added 0
set batch 1
while {$gap > $step / 2 && $added < 80} {
  for {set index 0} {$index < $batch} {incr index} {
    insert_buffer -buffer_cell $delay_cell -net axi_root_clk -location $location -buffer_name axi_clk_delay_$added
    incr added
  }
  estimate_parasitics -placement
  set previous $gap
  set gap [latency_gap]
  set step [expr {($previous - $gap) / $batch}]
  if {$step <= 0} {
    error "axi_clk delay buffers added no delay"
  }
  puts [format "axi_clk delay buffers: %d, summed gap to clk %.1f ps" $added $gap]
  set batch [expr {max(1, int(0.6 * $gap / $step))}]
}
puts [format "Added %d delay buffers to axi_clk" $added]
report_latencies "after balancing"

# Balance the partition clock pins to the spine
# The tree reaches each partition's clk pin early enough that its registers,
# one view insertion later, are clocked about 100 ps ahead of the spine's.
# That costs setup on the spine's writes into the partitions and hold on
# their reads back. Delay buffers are chained in front of each clk pin until
# the partition's registers meet the spine's registers, summed over both
# corners. The insertion is the view's mean clock tree path at the clk pin
# (view_insertion, from the top's constraint procedures).
set ::insertion(slow) [view_insertion $::env(PART_SLOW_LIB) clk]
set ::insertion(fast) [view_insertion $::env(PART_FAST_LIB) clk]

proc partition_gap {pin} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set total 0.0
  foreach corner {slow fast} {
    set spine [unit_latency $arrivals clk slice*u_spine.* $corner]
    set total [expr {$total + $spine - 1e12 * [dict get $arrival clk $corner] - $::insertion($corner)}]
  }
  return $total
}

foreach partition {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_part$partition/clk]
  set iterm [[ord::get_db_block] findITerm u_part$partition/clk]
  set location [lmap value [$iterm getAvgXY] {expr {$value / 1000.0}}]
  set location [lrange $location 1 2]
  set gap [partition_gap $pin]
  set added 0
  while {$gap > 20.0 && $added < 12} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
      -buffer_name u_part${partition}_clk_delay_$added
    incr added
    estimate_parasitics -placement
    set gap [partition_gap $pin]
  }
  puts [format "u_part%d clk: %d delay buffers, summed gap to the spine %.1f ps" $partition $added $gap]
}
report_latencies "after the partition delays"

# Stitch the chains again by clock leaf
# The domains keep their order from placement, the larger first, so that the
# one chain that holds both still crosses from the core flops to the AXI flops.
source $::env(TOP_ROOT)/flow/lib/scan.tcl
set placed_chains [rke::read_chains $::env(TOP_REPORTS)/scan_chains.txt]
rke::step "placement order: [rke::leaf_crossings $placed_chains] hops cross leaves"
set domains {}
foreach inst [concat {*}$placed_chains] {
  dict lappend domains [rke::clock_source $inst] $inst
}
set domains [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $domains]
dict for {source flops} $domains {
  rke::step "[llength $flops] scan flops clocked from $source"
}
set chains [rke::restitch_by_leaf [dict values $domains] 8 top_scan_in top_scan_out x {*_sync.first*}]
rke::write_chains $::env(TOP_REPORTS)/scan_chains.txt $chains
global_connect
estimate_parasitics -placement

# Repair setup and hold, then legalize
# With TOP_HOLD_REPAIR set to 0 only setup is repaired, so that routing can
# be judged while hold is still open.
if {$::env(TOP_HOLD_REPAIR)} {
  repair_timing_helper -setup
  # Cap the hold buffers
  # Crossings between axi_clk and clk miss hold at the fast corner by the two
  # trees' different corner scaling. With the install copy on that crossing,
  # unbounded repair ran into the stock cap (RSZ-0060) with 6,030 buffers.
  # The cap keeps the stage bounded, and what is left shows as a miss.
  if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
    puts "Hold repair stopped at the buffer cap: $message"
  }
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
} else {
  repair_timing_helper -setup
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
detailed_placement
check_placement -verbose
