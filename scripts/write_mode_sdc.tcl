# Hand-off SDC of one mode

source $::env(RKE_FLOW)/lib/setup.tcl

# Load every corner of the views
# The written SDC names the reference registers that at_mean_arrival picks with
# all three corners loaded, so that one file serves the SS, TT and FF views.
# A session with one corner can pick another register: on build/top6 the func
# hold read back at SS differed by 0.8 ps from the mode file's own.
define_corners {*}$::env(RKE_CORNERS)
foreach corner $::env(RKE_CORNERS) {
  set libraries $::env(RKE_LIBS_$corner)
  if {[llength $libraries] == 0} {
    rke::fail "no libraries for corner $corner"
  }
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RKE_ODB)
read_spef $::env(RKE_SPEF)
rke::step "loaded [file tail $::env(RKE_ODB)] at $::env(RKE_CORNERS)"

# Read the mode's constraints as sign-off reads them
set ::clock_tree_built 1
cd $::env(RKE_ROOT)
source $::env(RKE_SDC)
set_propagated_clock [all_clocks]
rke::step "read [file tail $::env(RKE_SDC)], [llength [all_clocks]] clocks"

# Write them out whole
write_sdc -no_timestamp -digits 6 $::env(RKE_OUT)
rke::step "wrote [file tail $::env(RKE_OUT)]"
