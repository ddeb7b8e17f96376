# rke_top: second route of an ECO round whose detailed route left markers
#
# The round's route can stop on a pin without access point (DRT-1231) on a
# net that the round did not touch. rke::route_detail clears that net and
# routes again in the same session, but on build/top11 the second call ran
# its 64 iterations in no time and kept all 2,903 markers that the stopped
# call had left on the round's half-routed nets. A route in a session of its
# own, of the nets named in the markers without their wires, is what cleared
# the partition's markers in the same case, so this session reads the
# database that the round kept (RKE_ODB, 6_1_fill-failed.odb) and its marker
# report, and writes the filled database of the variant.

source $::env(RKE_FLOW)/top/eco_procs.tcl

rke::require_inputs {RKE_ODB RKE_MARKERS TOP_FLOW_SDC}
rke::open_database $::env(RKE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
# For the filled database's SDC only; this session times nothing.
read_sdc $::env(TOP_FLOW_SDC)

# Nets named in the markers
set stream [open $::env(RKE_MARKERS)]
set names {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend names $name
    }
  }
}
close $stream
if {[llength $names] == 0} {
  rke::fail "no net named in $::env(RKE_MARKERS)"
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
