# rke_part second timing ECO round, on the routed database of variant eco
#
# The first round's repair met its setup margin on placement estimates, but
# its routed wires on the install row override's high-fanout select nets came
# out slower, and its finishing step's threshold-voltage swaps left -18.4 ps
# on four endpoints behind u_sa_table.install_read_b (part-signoff-7). This
# round sizes the failing paths on the routed database, where every wire that
# it does not touch keeps its extracted parasitics, so that only the resized
# cells' nets are estimated. It then repairs hold with the first round's
# margin, legalizes the changed cells alone, routes their nets again and
# writes the filled database of variant eco2. A routing that leaves markers
# keeps its database as 6_1_fill-failed.odb for the first round's reroute
# step, which clears the marked nets' wires in a session of its own.

source $::env(RKE_FLOW)/lib/report.tcl
source $::env(RKE_FLOW)/lib/timing_eco.tcl
source $::env(RKE_FLOW)/lib/route_eco.tcl

set step $::env(RKE_ECO_STEP)
if {$step ni {size swap}} {
  rke::fail "RKE_ECO_STEP is size or swap, not $step"
}
foreach input {RKE_ODB RKE_SPEF RKE_FLOW_SDC} {
  if {![file readable $::env($input)]} {
    rke::fail "cannot read $input ($::env($input))"
  }
}
file delete $::env(RESULTS_DIR)/6_1_fill-failed.odb
rke::open_database $::env(RKE_ODB)
set block [ord::get_db_block]
set unrouted [rke::unrouted_nets]
if {$unrouted > 0} {
  rke::fail "$unrouted signal nets of [file tail $::env(RKE_ODB)] have no wires, so it is not a routed database"
}
set ::clock_tree_built 1
read_sdc $::env(RKE_FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RKE_SPEF)
}
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)
rke::eco_figures "eco2 $step, before"

# Swap the cells of the paths still failing on the extracted wires
# The sized cells' routed wires came out up to 26 ps slower than their
# estimates (build/part7: +20.1 ps estimated, -6.4 ps extracted). A threshold
# voltage swap keeps every wire, so this step reads the variant's own final
# database and parasitics and needs no routing. Cells with less than 5 ps of
# hold slack keep their threshold voltage. The session's worst slack after the
# swaps read -580.6 ps on build/part7, where no path report found a path below
# -50 ps and a new session read +7.8 ps, so the figures come from the flow's
# timing report of the written database.
if {$step eq "swap"} {
  set swaps [rke::swap_failing_paths 10 10 5]
  rke::step "$swaps threshold-voltage swaps"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  rke::step "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
  exit
}

# Size the failing paths, keeping every cell's place where it can
# The margin covers the difference between a resized cell's estimated and
# routed wires: a probe of this round on build/part7 reached +20.1 ps with
# 137 resized cells and no buffers.
rke::start_changes
set setup_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
rke::eco_figures "after sizing"

# Repair hold with the first round's margin, keeping most of the setup margin
repair_timing -hold -hold_margin 10 -setup_margin [expr {$setup_margin / 2}]
rke::eco_figures "after hold repair"

# Legalize the changed cells and take the wires off their nets
set rewired {}
foreach inst [rke::legalize_changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend rewired $net
    }
  }
}
set cleared 0
foreach net [lsort -unique $rewired] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
rke::step "wires of $cleared nets of changed cells cleared"

# Route the changed nets
global_route -end_incremental
rke::step "[rke::unrouted_nets] nets to route"
set route_args [rke::route_args $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [rke::route_detail $route_args]
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  rke::fail "$violations routing violations after the sizing, database kept as 6_1_fill-failed.odb for the reroute step"
}
rke::write_filled
