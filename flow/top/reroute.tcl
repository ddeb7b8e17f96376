# rke_top: second route of an ECO round whose detailed route did not finish
#
# The round's route can stop on a pin without access point (DRT-1231) on a
# net that the round did not touch. A second call in the same session kept
# all 2,903 markers that the stopped call had left on build/top11, where a
# route in a session of its own cleared them (top-eco-11). The round
# therefore keeps its database (RKE_ODB, 6_1_fill-failed.odb) with the wires
# of its changed nets cleared, or, where its route finished with markers,
# with the marker report (RKE_MARKERS). This session clears the wires of the
# nets named in the markers, routes every net without wires and writes the
# filled database of the variant.

source $::env(RKE_FLOW)/top/eco_procs.tcl

rke::require_inputs {RKE_ODB TOP_FLOW_SDC}
rke::open_database $::env(RKE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
# For the filled database's SDC only; this session times nothing.
read_sdc $::env(TOP_FLOW_SDC)

# Nets named in the markers
# A round whose route stopped on a pin without access point leaves no marker
# report, only nets without wires.
set names {}
if {[file exists $::env(RKE_MARKERS)]} {
  set stream [open $::env(RKE_MARKERS)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend names $name
      }
    }
  }
  close $stream
}
if {[llength $names] == 0 && [rke::unrouted_nets] == 0} {
  rke::fail "no net named in $::env(RKE_MARKERS) and no net without wires"
}

set cleared 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    rke::fail "no net $name, named in the markers"
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
rke::step "wires of $cleared of the [llength [lsort -unique $names]] nets named in the markers cleared"
rke::step "[rke::unrouted_nets] nets to route"

set violations [rke::route_detail [rke::route_args $::env(REPORTS_DIR)/eco_reroute_drc.rpt]]
if {$violations > 0} {
  rke::fail "$violations routing violations left after the second route"
}
rke::write_filled
