# rke_top timing ECO on the finished top
#
# Closes the setup misses that the routed top leaves by threshold-voltage
# swaps, which keep every cell's layout and pins, so that the routed wires and
# their extracted parasitics stay as they are and the slack seen here is the
# routed slack. A cell whose output has little hold slack at either corner
# keeps its threshold voltage, because a faster cell there would take hold
# below the margin. The result is the filled database of variant eco, which
# the flow's own final report and GDS steps then finish.

source $::env(RKE_FLOW)/lib/report.tcl
source $::env(RKE_FLOW)/lib/timing_eco.tcl

set setup_margin 10
set hold_guard 15
set passes 10

foreach input {RKE_ODB RKE_SPEF TOP_FLOW_SDC} {
  if {![info exists ::env($input)] || ![file readable $::env($input)]} {
    rke::fail "cannot read $input"
  }
}
rke::open_database $::env(RKE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RKE_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)
rke::eco_figures "before"
set hold_before [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]

set swaps [rke::swap_failing_paths $setup_margin $passes $hold_guard]
rke::eco_figures "after $swaps threshold-voltage swaps"

# The swaps may not take hold below zero, or lower a hold miss that was there
set hold_after [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
if {$hold_after < 0 && $hold_after < $hold_before} {
  rke::fail [format "the swaps took hold from %.1f ps to %.1f ps" $hold_before $hold_after]
}

# Write the filled database of variant eco
# The database keeps its fill and wires; a swap moves nothing.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
rke::step "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
