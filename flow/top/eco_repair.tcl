# rke_top repair of the routed ECO variant
#
# Reads variant eco_route, which flow/top/eco.tcl edited and routed, with
# the flow's own extraction of it, so that every net, the ones that the
# edits made too, is timed on its routed wires as sign-off times it. The
# edits' session timed its new nets on their placement estimate, which read
# setup at least 23 ps and hold up to 31.6 ps better than their routed wires
# (top-eco-12 against top-signoff-9). In order:
#   1. threshold-voltage swaps on the setup paths within the margin;
#   2. larger buffers where an output exceeds the slew target, and repeaters
#      on the rows along the nets whose loads still exceed it;
#   3. hold buffers or a slower driver at each register endpoint, and hold
#      buffers at each output port, within the hold margin, with hold timed
#      from each partition output's earliest path, which the views leave out;
#   4. legalization of the new and resized cells, and a new route of every
#      net whose pins changed or moved, finished in a session of its own
#      (flow/top/reroute.tcl) where the route stops or leaves markers.
# The nets that this step changes are timed on their placement estimate. With
# RKE_ECO_DRY set to 1 the run stops after legalization and its figures.

source $::env(RKE_FLOW)/top/repair_procs.tcl

set setup_margin 10
set hold_guard 15
set passes 10

rke::require_inputs {RKE_ODB RKE_SPEF TOP_FLOW_SDC PART_FAST_LIB}
rke::open_routed_top sdc_first
# Hold from the partitions' earliest paths (see rke::apply_view_spreads)
rke::apply_view_spreads [file dirname $::env(PART_FAST_LIB)]
foreach {side corner} {max slow min slow min fast} {
  rke::report_endpoints $side $corner 8
}

# 1. Threshold-voltage swaps
# As in flow/top/eco.tcl, before the global router follows changes, but on
# the data cells only.
set swaps [rke::swap_data_paths $setup_margin $passes $hold_guard]
# The incremental update after the swaps reads setup misses of over a
# nanosecond that a full update does not (see rke::swap_data_paths).
sta::delays_invalid
rke::eco_figures "after $swaps threshold-voltage swaps"

rke::start_changes

# 2. Output slews
# The sign-off limit is 320 ps at SS. The edits aimed at 272 ps on their
# estimate; here the slews are the routed ones, so the target keeps 5%.
rke::size_slow_drivers [expr {0.95 * 320.0}]
rke::eco_figures "after the buffers with slow outputs"
lassign [rke::repeat_on_rows [expr {0.95 * 320.0}] 40.0 12.0] rewired upper
rke::eco_figures "after the long-net repeaters"
rke::clock_slew_figures "clock sinks" 55.0

# 3. Hold
set mended [rke::mend_hold 5 2]
sta::delays_invalid
rke::eco_figures "after $mended hold buffers"
foreach {side corner} {max slow min slow min fast} {
  rke::report_endpoints $side $corner 8
}

# 4. Legalize and route the changes
rke::route_changes $rewired $upper
