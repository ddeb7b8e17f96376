# rke_part timing ECO

source $::env(RKE_FLOW)/lib/report.tcl
source $::env(RKE_FLOW)/lib/timing_eco.tcl
source $::env(RKE_FLOW)/lib/route_eco.tcl

# Whether a box overlaps a rectangle
proc rke::overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Via of a supply shape, or NULL for a wire
proc rke::sbox_via {sbox} {
  if {![$sbox isVia]} {
    return NULL
  }
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return $via
}

# Lowest layer of a supply shape
proc rke::sbox_layer {sbox} {
  set via [rke::sbox_via $sbox]
  if {$via eq "NULL"} {
    return [[$sbox getTechLayer] getName]
  }
  return [[$via getBottomLayer] getName]
}

# Supply shapes of the block
proc rke::supply_boxes {} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      lappend boxes {*}[$swire getWires]
    }
  }
  return $boxes
}

# Open a routed database of the partition with its extracted parasitics
# Placement is set as the source of estimates, so that the resizer times the
# nets that it changes with an estimated wire. Every other net keeps its
# extracted parasitics, and without a source the new nets have no wire at all.
set step $::env(RKE_ECO_STEP)
if {$step ni {repair finish reroute}} {
  rke::fail "RKE_ECO_STEP is repair, finish or reroute, not $step"
}
foreach input {RKE_ODB RKE_SPEF RKE_FLOW_SDC} {
  if {![file readable $::env($input)]} {
    rke::fail "cannot read $input ($::env($input))"
  }
}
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
rke::eco_figures "$step, before"

# Route the nets of the finishing step's markers again
# The finishing step's detailed route left shorts between the rebuffered net
# and its neighbours (68 markers on one build). A second route of the nets
# named in its markers, without their wires, cleared them in a session of its
# own, not in the same one, so this step reads the database that the
# finishing step kept.
if {$step eq "reroute"} {
  set stream [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set names {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend names $name
      }
    }
  }
  close $stream
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      rke::fail "no net $name, named in the finishing step's markers"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  rke::step "wires of $cleared nets named in the markers cleared"
  set violations [rke::route_detail [rke::route_args $::env(REPORTS_DIR)/eco_reroute_drc.rpt]]
  if {$violations > 0} {
    rke::fail "$violations routing violations left after the reroute"
  }
  rke::write_filled
  exit
}

# Finish the variant that the flow routed after the repair step
# The repair step itself follows below.
if {$step eq "finish"} {
  file delete $::env(RESULTS_DIR)/6_1_fill-failed.odb

  # Close setup by threshold-voltage swaps on the failing paths
  # A swap keeps the cell's layout, so every wire and its extracted parasitics
  # stay and the slack seen here is the routed slack. The cells are swapped
  # directly and before the global router follows changes, because swaps by
  # the resizer under incremental routing took the wires of 603 nets away.
  set swaps [rke::swap_failing_paths 10 10]
  rke::eco_figures "after $swaps threshold-voltage swaps"

  # Repair slew on the routed wires
  # A route on M2 and M3 instead of M4 and M5 can take a high-fanout net over
  # the limit although its placement estimate had margin, so the remaining
  # misses are buffered here with 10% of margin.
  rke::start_changes
  repair_design -slew_margin 10 -cap_margin 10
  rke::eco_figures "after slew repair"

  # Find the loads within 10% of the slew limit on the extracted wires
  # repair_design times the nets that it examines on their placement estimate.
  # A 28-load net of the ECO, routed over 221 um with half of it on M2 and M3,
  # read 95 ps there against 364 ps extracted, so repair_design left it alone.
  set slew_target [expr {0.9 * 320.0}]
  set slow_loads [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $slew_target} {
      dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }

  # Drive each net's slow loads from a buffer at their centre
  set rewired {}
  set buffered 0
  dict for {net_name loads} $slow_loads {
    set x 0
    set y 0
    foreach pin $loads {
      lassign [rke::centre [[sta::sta_to_db_pin $pin] getInst]] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [rke::um [expr {$x / [llength $loads]}]] [rke::um [expr {$y / [llength $loads]}]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins $loads -location $location \
      -buffer_name slew_buffer_$buffered -net_name slew_net_$buffered
    rke::step "buffered [llength $loads] loads of $net_name at ($location)"
    lappend rewired [$block findNet $net_name]
    incr buffered
  }

  # Move late port registers onto a leaf near the mean clock arrival
  # The reset and alarm port registers hang below a branch with 108 fF of wire,
  # which clocks them 66 to 79 ps after the mean of the port registers at the
  # slow corner, beyond the port skew limit. Each takes the leaf below the same
  # clock gate within 20 um whose arrival is nearest the mean of every register
  # clock pin. The arrivals are those of the later clock at each pin, which
  # shares the tree below the root mux, so only their differences are used.
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  rke::step [format "mean clock arrival %.1f ps over %d register clock pins" $mean_arrival [llength $arrivals]]
  foreach register_name {reset_n$_DFF_P_ u_part_regs.alarm$_SDFF_PN0_} {
    set register [$block findInst $register_name]
    if {$register eq "NULL"} {
      rke::fail "no register $register_name"
    }
    set clock_pin [$register findITerm CLK]
    set old_leaf [$clock_pin getNet]
    set gate [rke::clock_source $old_leaf]
    lassign [rke::centre $register] register_x register_y
    set best_leaf NULL
    set best_gap 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
          || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      lassign [rke::centre $inst] leaf_x leaf_y
      if {[rke::um [expr {abs($leaf_x - $register_x) + abs($leaf_y - $register_y)}]] > 20} {
        continue
      }
      set leaf_net [$output getNet]
      set sinks [lmap iterm [$leaf_net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set iterm
      }]
      if {[llength $sinks] == 0 || [rke::clock_source $leaf_net] ne $gate} {
        continue
      }
      set gap [expr {abs([get_property [get_pins [$inst getName]/Y] arrival_max_rise] - $mean_arrival)}]
      if {$best_leaf eq "NULL" || $gap < $best_gap} {
        set best_leaf $leaf_net
        set best_gap $gap
      }
    }
    if {$best_leaf eq "NULL" || $best_gap > 25} {
      rke::fail "no clock leaf within 20 um of $register_name is clocked within 25 ps of the mean"
    }
    set before [get_property [get_pins $register_name/CLK] arrival_max_rise]
    $clock_pin disconnect
    $clock_pin connect $best_leaf
    rke::step [format "moved %s from %s (%.1f ps) to %s, %.1f ps from the mean" $register_name \
      [$old_leaf getName] $before [$best_leaf getName] $best_gap]
    lappend rewired $old_leaf $best_leaf
  }
  rke::eco_figures "after slew buffers and clock leaf moves"

  # Repair hold on the moved registers' fanout
  # The registers that they drive stay on the late branch, so their hold
  # slack falls by as much as the launch moved.
  repair_timing -hold -hold_margin 5 -setup_margin 5
  rke::eco_figures "after hold repair"

  # Take the wires off every net whose pins changed or moved
  set changed [rke::legalize_changed]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend rewired [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $rewired] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Route the new and moved cells' nets
  if {[llength $rewired] > 0} {
    global_route -end_incremental
    rke::step "[rke::unrouted_nets] nets to route"
    set route_args [rke::route_args $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log]
    set violations [rke::route_detail $route_args]
    if {$violations > 0} {
      write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
      rke::fail "$violations routing violations after the slew repair, database kept as 6_1_fill-failed.odb for the reroute step"
    }
  }
  rke::write_filled
  exit
}

# Start the repair of the finished partition
rke::start_changes

# Find stacked macros that abut
# A fakeram's lowest pin sits 48 nm above its edge, and the macro below blocks
# all of M4, so an abutting stack breaks the 72 nm spacing of wide M4 there.
set wide_spacing [rke::dbu 0.072]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set clearances [dict create]
foreach upper $macros {
  set upper_box [$upper getBBox]
  set pin_bottom [$upper_box yMax]
  foreach iterm [$upper getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_bottom [expr {min($pin_bottom, [[$iterm getBBox] yMin])}]
    }
  }
  foreach lower $macros {
    set lower_box [$lower getBBox]
    if {$lower eq $upper || [$lower_box xMax] <= [$upper_box xMin] || [$lower_box xMin] >= [$upper_box xMax]} {
      continue
    }
    set gap [expr {$pin_bottom - [$lower_box yMax]}]
    if {$gap >= 0 && $gap < $wide_spacing} {
      rke::step "[$upper getName] has a pin [rke::um $gap] um above [$lower getName]"
      set clearance [expr {$wide_spacing - $gap}]
      if {![dict exists $clearances $lower] || [dict get $clearances $lower] < $clearance} {
        dict set clearances $lower $clearance
      }
    }
  }
}

# Lower the bottom macro of each such stack by whole M4 tracks
# The move is the smallest that clears the spacing and keeps the pins on their
# tracks. The macro's M4-M5 grid vias move with it along the M5 straps, so
# every rail keeps its vias and none is left in the gap.
set track [[[ord::get_db_tech] findLayer M4] getPitch]
dict for {macro clearance} $clearances {
  set shift [expr {$track * int(ceil(double($clearance) / $track))}]
  set box [$macro getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set bottom [expr {$y0 - $shift}]
  if {$bottom < [[$block getCoreArea] yMin]} {
    rke::fail "no room below [$macro getName] for [rke::um $shift] um"
  }
  foreach inst [$block getInsts] {
    if {$inst ne $macro && [rke::overlaps [$inst getBBox] $x0 $bottom $x1 $y0]} {
      rke::fail "[$inst getName] lies below [$macro getName], where it would move"
    }
  }

  # Check that no supply shape lies where the macro will block
  set blocked_layers [lsort -unique [lmap obstruction [[$macro getMaster] getObstructions] {
    [$obstruction getTechLayer] getName
  }]]
  foreach sbox [rke::supply_boxes] {
    if {[rke::sbox_layer $sbox] in $blocked_layers && [rke::overlaps $sbox $x0 $bottom $x1 $y0]} {
      rke::fail "a supply shape on [rke::sbox_layer $sbox] lies below [$macro getName], where it would move"
    }
  }

  set status [$macro getPlacementStatus]
  $macro setPlacementStatus PLACED
  lassign [$macro getLocation] x y
  $macro setLocation $x [expr {$y - $shift}]
  $macro setPlacementStatus $status
  rke::step "lowered [$macro getName] by [rke::um $shift] um"

  set moved 0
  foreach sbox [rke::supply_boxes] {
    set via [rke::sbox_via $sbox]
    if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $blocked_layers} {
      continue
    }
    lassign [$sbox getViaXY] via_x via_y
    if {$via_x > $x0 && $via_x < $x1 && $via_y > $y0 && $via_y < $y1} {
      odb::dbSBox_create [$sbox getSWire] $via $via_x [expr {$via_y - $shift}] [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr moved
    }
  }
  if {$moved == 0} {
    rke::fail "[$macro getName] has no grid vias to move with it"
  }
  rke::step "moved $moved grid vias with [$macro getName]"
}

# Repair slew and capacitance with margin
# The margin is the clock tree stage's, because routed wires came out up to 7%
# slower than their placement estimate there.
repair_design -slew_margin 20 -cap_margin 20
rke::eco_figures "after slew repair"

# Repair setup by sizing, then by buffering what is left
# The nets that the repair changes are timed on placement estimates, which
# came out up to 90 ps fast on the high-fanout nets once routed, so this
# margin only narrows the work left to the finishing step.
set setup_margin 30
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
rke::eco_figures "after sizing"
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(TNS_END_PERCENT)
  rke::eco_figures "after buffering"
}

# Repair hold with 10 ps of margin, keeping the setup margin
# The flow's 5 ps is doubled, because sign-off read hold at the fast corner
# 1.5 ps worse than the flow, and hold inside a partition reads 4 to 6 ps worse
# in flat timing of the whole hierarchy.
repair_timing -hold -hold_margin 10 -setup_margin $setup_margin
rke::eco_figures "after hold repair"
rke::legalize_changed
global_route -end_incremental

# Check that every net has route guides
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  rke::fail "$unguided signal nets have no route guides"
}

# Destroy every signal wire
# Routed in detail around the fixed wires of all other nets, the nets of the
# lowered macros and the repair left 4,870 violations that the router stopped
# working on after four passes. The flow's detailed routing therefore routes
# every net again, on the global route guides kept from the finished partition.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
rke::step "destroyed the wires of $destroyed nets"

# Write the globally routed database of this variant
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
rke::step "wrote $::env(RESULTS_DIR)/5_1_grt.odb"
