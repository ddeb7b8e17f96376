# Flow library routing ECO on a routed database

source [file join [file dirname [info script]] setup.tcl]

# Route in detail and return the router's violation count
# DRT-1231 (a pin without access point) can stop an ECO route on a net that the
# ECO did not touch. The error carries only its number, so the router's log is
# kept to find the pin, and that net is routed again without its wires.
proc rke::route_detail {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 5 || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
      rke::fail "detailed routing stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      rke::fail "detailed routing stopped at $inst_name/$pin_name, which is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    rke::step "no access point for $inst_name/$pin_name, routing again without the wires of [$net getName]"
  }
  set violations [drt::detailed_route_num_drvs]
  rke::step "detailed routing left $violations violations"
  return $violations
}

# Detailed route arguments of the flow, with the given marker report
proc rke::route_args {report args} {
  set route_args [list -output_drc $report {*}$args \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
  foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k \
      VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
      REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend route_args $flag $::env($variable)
    }
  }
  return $route_args
}

# Fill, connect the supplies and write the filled database of this variant
# Every signal net must have its wires first. No extraction may run before
# the database is written, because it drops the router's patches.
proc rke::write_filled {} {
  set unrouted [rke::unrouted_nets]
  if {$unrouted > 0} {
    rke::fail "$unrouted nets have no wires"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file delete $::env(RESULTS_DIR)/6_1_fill-failed.odb
  rke::step "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
}

# Count the signal nets without wires
proc rke::unrouted_nets {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  return $unrouted
}

# Record the master of every cell
proc rke::record_masters {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set ::master_of([$inst getName]) [[$inst getMaster] getName]
  }
}

# Legalize the cells that were added or resized since the masters were
# recorded, and return them
# A threshold-voltage swap keeps the cell's layout and pins, so it stays put.
proc rke::legalize_changed {} {
  set block [ord::get_db_block]
  set changed {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists ::master_of($name)]} {
      lappend changed $inst
    } elseif {$master ne $::master_of($name)} {
      if {[regsub {_ASAP7_75t_[A-Z]+$} $master {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $::master_of($name) {}]} {
        incr swapped
      } else {
        lappend changed $inst
      }
    }
  }
  rke::step "cells added or resized [llength $changed], threshold-voltage swaps $swapped"
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# First cell above a clock net that is not a buffer, such as its clock gate
proc rke::clock_source {net} {
  while {[set driver [rke::net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Take out the fill and let the global router follow the changes
# The resizer needs the router's incremental state, and without it a cell
# swap on a routed database crashes in the router's callback.
proc rke::start_changes {} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  rke::record_masters
  global_route -start_incremental
}
