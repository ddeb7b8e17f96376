# rke_top timing views and abstract

source $::env(RKE_FLOW)/lib/setup.tcl
source $::env(RKE_FLOW)/lib/views.tcl

set corner $::env(RKE_VIEW_CORNER)
set views $::env(RKE_VIEWS)
set work $::env(RKE_WORK)

# Load one corner only
# With several corners in one session, every view gets the slow clock-to-output.
define_corners $corner
foreach lib $::env(RKE_LIBS_$corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(RKE_ODB)
read_spef -corner $corner $::env(RKE_SPEF)
rke::step "loaded [file tail $::env(RKE_ODB)] with the $corner libraries"

# Read the flow SDC without its driving cells
# The flow SDC defines every clock of the top and leaves test_mode and scan_en
# free. Its set_driving_cell is skipped, because write_timing_model would
# count the driver's delay into every arc.
set skipped 0
rename set_driving_cell {}
proc set_driving_cell {args} {
  incr ::skipped
}
set ::clock_tree_built 1
source $::env(RKE_SDC)
set_propagated_clock [all_clocks]
rke::step "read [file tail $::env(RKE_SDC)] with $skipped set_driving_cell skipped"

# Write the Liberty view
# Its delay arcs come from this model as they are, because the chip derates
# them itself. A model arc needs a clock port, and the shift phases are
# generated inside the top, so the view holds the arcs of clk, axi_clk and
# test_clk but none of shift mode.
set view $views/rke_top_$corner.lib
write_timing_model -library_name rke_top_$corner -cell_name rke_top $view
rke::step "wrote rke_top_$corner.lib"

# Derate the check arcs
# write_timing_model sets the SDC's derates aside, and the chip does not derate
# a view's setup and hold arcs, so these would leave out the top's own OCV on
# the port buffers and spine wires (20 to 70 ps at SS). The delays are
# therefore written as SDF, scaled and read back, as for the partition's
# views, and the check arcs are taken from models written on them. The
# partition's scaling serves unchanged, because its 5% on cells and nets is
# the top SDC's derate and the top holds no fakeram of its own.

# Write derated models and take their check arcs into the view
set data_slews {0 100}
set models [rke::write_derated_models rke_top rke_top_$corner $work/rke_top_$corner $data_slews]
rke::merge_check_arcs $view $models $data_slews

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rke_top.lef
  rke::step "wrote rke_top.lef"
}
