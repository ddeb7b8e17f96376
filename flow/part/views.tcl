# rke_part timing views

source $::env(RKE_FLOW)/lib/setup.tcl
source $::env(RKE_FLOW)/lib/views.tcl

set corner $::env(RKE_VIEW_CORNER)
set views $::env(RKE_VIEWS)

# Load one corner only
# With several corners in one session, every view gets the slow clock-to-output.
set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES TT RKE_TYPICAL_LIB_FILES} $corner]
define_corners $corner
foreach lib $::env($libraries) {
  read_liberty -corner $corner $lib
}
read_db $::env(RKE_ODB)
rke::step "loaded [file tail $::env(RKE_ODB)] with the $corner libraries"

# Time the routed partition
set ::clock_tree_built 1
read_sdc $::env(RKE_SDC)
read_spef -corner $corner $::env(RKE_SPEF)
set_propagated_clock [all_clocks]

# Leave the source latency to the top
set_clock_latency -source 0 [all_clocks]

# Write the Liberty view
# Its delay arcs and clock tree paths come from this model as they are,
# because the top derates them itself.
set view $views/rke_part_$corner.lib
write_timing_model -library_name rke_part_$corner -cell_name rke_part $view
rke::step "wrote rke_part_$corner.lib"

# Spread of its clock-to-output arcs, read before the check-arc models below
# change the delays
rke::write_output_spreads $views/rke_part_$corner.spreads

# Derate the check arcs
# write_timing_model sets the SDC's derates aside, and the top does not derate
# a view's setup and hold arcs, so these would leave out the partition's OCV
# (21 ps of hold and 33 ps of setup on ib_desc_data[103] at SS). The delays are
# therefore written as SDF, scaled by the SDC's derates and read back, and the
# check arcs are taken from models written on them.

# Drive the clock pins as the top does
# The top's tree reaches the eight copies' clock pins with these slews (ps, at
# their least and most). The late clock takes the larger, for hold, and the
# early clock the smaller, for setup.
set clock_slews [dict get {
  SS {clk {15 50} shift_clk {10 60}}
  TT {clk {10 35} shift_clk {5 45}}
  FF {clk {10 25} shift_clk {5 40}}
} $corner]
dict for {clock range} $clock_slews {
  set_input_transition -min [lindex $range 0] [get_ports $clock]
  set_input_transition -max [lindex $range 1] [get_ports $clock]
}

# Write derated models and take their check arcs into the view
set data_slews {0 100}
set models [rke::write_derated_models rke_part rke_part_$corner $views/rke_part_$corner $data_slews]
rke::merge_check_arcs $view $models $data_slews

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rke_part.lef
  rke::step "wrote rke_part.lef"
}
