# rke_top placement and routing ECO on the finished top
#
# Reads the routed top with its extracted parasitics and writes the filled
# database of variant eco, which the flow's own final report and GDS steps
# then finish. In order:
#   1. threshold-voltage swaps on the failing setup paths, which keep every
#      wire, so the slack seen there is the routed slack;
#   2. the shift-mode balance of the AXI tree: part of the axi_clk delay chain
#      moves ahead of the AXI root multiplexer's functional input, and
#      buffers of that part come out where func leaves the AXI registers
#      late;
#   3. repeaters on the rows along long routed nets whose loads exceed the
#      slew target, and larger buffers where an output exceeds it;
#   4. buffers for the clock sinks over the clock slew target, one for each
#      group of nearby sinks;
#   5. delay buffers ahead of each partition's clk pin, the smallest delay
#      that gives its engine inputs the setup margin;
#   6. setup and hold repair, and hold buffers or a slower driver at the
#      endpoints that repair_timing leaves, with hold timed from each
#      partition output's earliest path, which the views leave out;
#   7. legalization of the new and resized cells, and a new route of every
#      net whose pins changed or moved, finished in a session of its own
#      (flow/top/reroute.tcl) where the route stops or leaves markers.
# Every step times the nets that it changes on their placement estimate and
# every other net on its extracted parasitics. With RKE_ECO_DRY set to 1 the
# run stops after legalization and its figures and writes nothing, to judge
# the edits.

source $::env(RKE_FLOW)/top/eco_procs.tcl

set setup_margin 10
set hold_guard 15
set passes 10

rke::require_inputs {RKE_ODB RKE_SPEF TOP_FLOW_SDC PART_FAST_LIB}
# As in top-eco-3, the SDC is read before the parasitics (see
# rke::open_routed_top).
rke::open_routed_top sdc_first
# Hold from the partitions' earliest paths (see rke::apply_view_spreads)
rke::apply_view_spreads [file dirname $::env(PART_FAST_LIB)]
rke::eco_figures "with the partitions' output spreads"

# 1. Threshold-voltage swaps
# The swaps come before the global router follows changes, because swaps by
# the resizer under incremental routing took the wires of hundreds of nets
# away on the partition. A cell with little hold slack keeps its flavour.
set swaps [rke::swap_failing_paths $setup_margin $passes $hold_guard]
rke::eco_figures "after $swaps threshold-voltage swaps"

rke::start_changes
set rewired {}

# 2. Shift-mode balance of the AXI tree
# The axi_clk delay chain sits between the AXI root multiplexer and the AXI
# tree, where it balances axi_clk to clk in func. In shift mode both roots
# take shift phase 0, and the chain then clocks the AXI registers about
# 400 ps after the core registers at the slow corner (top-signoff-3), which
# fails hold on every path into them. Moving buffers from the chain's head
# to the multiplexer's functional input keeps the func path as it is and
# takes their delay out of the shift path. The gap is measured here with the
# phase let through its cut for the measurement only.
lassign [rke::axi_chain] mux_pin chain
set gaps [rke::shift_gap]
set per_buffer [rke::chain_step $chain]
set moved [rke::best_count $gaps $per_buffer [expr {[llength $chain] - 1}]]
rke::step [format "shift-mode gap of the AXI registers to the core registers: %.1f ps at slow, %.1f ps at fast;\
  chain of %d buffers at %.1f and %.1f ps each; %d move ahead of the multiplexer" \
  [dict get $gaps slow] [dict get $gaps fast] [llength $chain] \
  [dict get $per_buffer slow] [dict get $per_buffer fast] $moved]
lappend rewired {*}[rke::move_chain_head $mux_pin $chain $moved]

# In func the chain, balanced at the tree stage, leaves the AXI registers
# 43 ps after the core registers at slow and 11 ps before them at fast on
# this session's estimate, and routing the moved chain took them about 15 ps
# later (top-timing-5, the timing run on the first ECO, top-eco-2), which
# failed hold from the core into the AXI slave at both corners. Buffers
# taken from the moved part shorten the func path only.
set func_gaps [rke::func_gap]
set removed [rke::best_count $func_gaps $per_buffer [expr {$moved / 2}]]
rke::step [format "func-mode gap of the AXI registers to the core registers: %.1f ps at slow, %.1f ps at fast;\
  %d buffers of the moved part come out" [dict get $func_gaps slow] [dict get $func_gaps fast] $removed]
for {set index 0} {$index < $removed} {incr index} {
  lappend rewired [rke::remove_chain_buffer [lindex $chain $index]]
}
set gaps [rke::shift_gap]
set func_gaps [rke::func_gap]
rke::step [format "gaps after the change: shift %.1f ps at slow, %.1f ps at fast; func %.1f ps at slow, %.1f ps at fast" \
  [dict get $gaps slow] [dict get $gaps fast] [dict get $func_gaps slow] [dict get $func_gaps fast]]
rke::eco_figures "after the AXI chain change"

# Phase 0 in shift mode
# Phase 0 clocks the top and two partitions. Measured for the log only: no
# branch is delayed. With two delay buffers ahead of the top's own branch
# (top-signoff-9), the paths between the top and the phase 0 partitions
# held -10.5 to +56.6 ps at FF and +45.7 to +118.2 ps at SS in a session
# with one corner loaded; those buffers, about 34 ps at FF and 52 ps at SS,
# leave each of them at +21 ps or more at FF and +30 ps or more at SS once
# taken out. This session cannot time them at the fast corner itself,
# because with both corners loaded the generated phase gets the slow
# corner's latency up to its divider at both.
rke::latest_phase0_partition

# 3. Repeaters on long nets
# Global route put some long nets on M2 and M3, where their routed slew is
# about twice their placement estimate, and repair_design sees them on the
# estimate only. Repeaters on the straight line to the loads, one every
# 40 um, fell in the row-less channels between the partitions or over the
# partitions, and legalization moved them up to 150 um to the edge strips
# and the spine: 24 of their inputs missed the slew limit after routing,
# the worst at 1,085 ps (top-signoff-8). The repeaters therefore go on the
# rows along each net's routed path, and the stages that cross a place
# without rows are driven by a strong repeater and routed on M4 and up.
lassign [rke::repeat_on_rows [expr {0.85 * 320.0}] 40.0 12.0] repeated upper
lappend rewired {*}$repeated
rke::eco_figures "after the long-net repeaters"
rke::size_slow_drivers [expr {0.85 * 320.0}]
rke::eco_figures "after the buffers with slow outputs"

# 4. Clock leaves
# The sign-off limit on clock slew is 60 ps at the typical corner, and the
# slow corner's slew is the larger, so sinks over 55 ps at the slow corner
# take buffers, one for each group of sinks within 30 um.
rke::clock_slew_figures "before the clock leaf buffers" 55.0
lappend rewired {*}[rke::split_clock_leaves_by_place 55.0 30.0]
rke::clock_slew_figures "after the clock leaf buffers" 55.0
rke::eco_figures "after the clock leaf buffers"

# 5. Partition clock pins
# The engine inputs of each partition miss setup by 15 to 77 ps at the slow
# corner (top-signoff-3), with setup to spare on the partition's outputs.
# Delay buffers go ahead of the clk pin by the smallest delay that gives the
# inputs the setup margin (rke::partition_delay); the inputs' hold that it
# takes is left to hold repair.
foreach partition {0 1 2 3 4 5 6 7} {
  rke::delay_partition_clock u_part$partition 3.0
}
rke::eco_figures "after the partition clock delays"

# 6. Setup and hold repair
repair_timing -setup -setup_margin 5 -skip_pin_swap
rke::eco_figures "after setup repair"
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 3 -max_buffer_percent 2} message]} {
  rke::step "hold repair stopped: $message"
}
rke::eco_figures "after hold repair"
set mended [rke::mend_hold 2 2]
rke::eco_figures "after $mended hold buffers at single endpoints"
# The AXI registers' clock runs through the moved chain, whose new nets are
# timed here on their placement estimate. Routed, they clocked the AXI
# registers later than this session's estimate, and 11 paths from the core
# into the AXI read data missed hold by up to 11.6 ps at the slow corner
# after a repair to 5 ps (top-signoff-8), so those endpoints keep 20 ps.
set mended [rke::mend_hold 20 5 u_axi_slave.*]
rke::eco_figures "after $mended hold buffers at the AXI registers"
foreach {side corner} {max slow min slow min fast} {
  rke::report_endpoints $side $corner 8
}

# 7. Legalize and route the changes
rke::route_changes $rewired $upper
