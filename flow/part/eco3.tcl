# rke_part third timing ECO round, on the routed database of variant eco2
#
# eco2 left three kinds of miss (part-signoff-9), and each is mended here at
# its cause, with every wire that the round does not touch kept as routed:
#
# - Clock slew. A few leaf nets of the register tree have their sinks spread
#   so far that the wire alone takes the leaf's slew over the limit (68.8 ps
#   at TT on row 14's gated leaf, against 60). Each such leaf gets a clone
#   of its buffer, fed from the same net, which takes the half of the sinks
#   that lies away from the buffer. Both halves then arrive within a few ps
#   of the old leaf, so no path gains or loses more than that.
# - Data slew. One repeater's net reaches 28 loads over about 40 um, and its
#   far pins read 321.8 ps against 320. A new buffer at the far loads'
#   centre drives them.
# - Setup. The remaining misses all end at registers whose own outputs have
#   over 100 ps to spare (u_ob's stage 2 check, u_ib_sel's stage 2 error and
#   u_commit's stage 3 error). Their data paths start at slot_b and run
#   through the control word's row select and read merge, whose drivers are
#   already the largest of their kind; sizing them on eco2 gained nothing
#   once routed. Their clock pins are moved behind a delay buffer on their
#   own leaf, so that they capture later, as long as the setup slack of the
#   paths that they launch and the hold slack of the paths that they capture
#   keep the round's margins.
#
# The step "mend" makes these changes, legalizes the new cells, routes their
# nets and writes the filled database of variant eco3. The session cannot
# estimate the cloned leaves' nets, so their sinks time early there, and on
# build/part8 the extracted database then read hold -1.6 ps at fast on
# registers of the split leaves. The step "hold" therefore reads the
# variant's extracted database, repairs hold on it and routes the new cells'
# nets again. The step "swap" then closes any setup miss left by
# threshold-voltage swaps, as in eco2. With RKE_ECO_DRY set, the step "mend"
# stops before routing, after its figures.

source $::env(RKE_FLOW)/lib/report.tcl
source $::env(RKE_FLOW)/lib/timing_eco.tcl
source $::env(RKE_FLOW)/lib/route_eco.tcl
source $::env(RKE_FLOW)/lib/clock.tcl

set step $::env(RKE_ECO_STEP)
if {$step ni {mend hold swap}} {
  rke::fail "RKE_ECO_STEP is mend, hold or swap, not $step"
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
rke::eco_figures "eco3 $step, before"

# Margins of the round, in ps
# Clock slew at the slow corner: the TT slew that sign-off judges read 0.92
# times the slow corner's on eco2's row 14 leaf (68.8 against 74.5 ps), so
# 60 ps here stands for about 55 ps at TT, against the limit of 60.
set clock_slew_limit 60.0
# Data slew at either corner, against the limit of 320 ps
set data_slew_limit 300.0
# Setup that a delayed capture must reach, and the setup and hold slack that
# it must leave on the register's other paths
set setup_target 12.0
set launch_guard 25.0
set hold_guard 20.0

if {$step eq "swap"} {
  set swaps [rke::swap_failing_paths 10 10 5]
  rke::step "$swaps threshold-voltage swaps"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  rke::step "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
  exit
}

# Repair hold on the extracted database, keeping most of the setup target
if {$step eq "hold"} {
  rke::start_changes
  set ::rke_rewired {}
  repair_timing -hold -hold_margin 10 -setup_margin [expr {$setup_target / 2}]
  rke::eco_figures "after hold repair"
}

# Pin of the timing graph for a database pin
proc rke::sta_pin {iterm} {
  return [get_pins [rke::pin_name $iterm]]
}

# Worst slew at a pin over both corners and edges, in ps
proc rke::pin_slew {iterm} {
  return [get_property [rke::sta_pin $iterm] slew_max]
}

# Centre of a set of pins' cells in database units
proc rke::pins_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [rke::centre [$iterm getInst]] cx cy
    incr x $cx
    incr y $cy
  }
  set n [llength $iterms]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Split a net's loads in two along the longer side of their box, and return
# the half that lies away from the driver
proc rke::far_half {driver loads} {
  lassign [rke::centre [$driver getInst]] dx dy
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [rke::centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [rke::centre [$iterm getInst]] $index] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  set driver_coordinate [expr {$index == 0 ? $dx : $dy}]
  set middle [lindex [lindex $keyed $half] 0]
  return [expr {$driver_coordinate < $middle ? $high : $low}]
}

# Clone a clock leaf buffer: the clone takes the given sinks from the same
# input net, and is placed at their centre for the legalizer
# The session has no estimate for the three nets that change here (the
# estimator's per-net call stopped the session on eco2), so until they are
# routed and extracted they time with their old parasitics or none: the moved
# sinks read a few ps early. The hold repair below keeps a margin for that.
proc rke::clone_leaf_buffer {driver sinks} {
  set block [ord::get_db_block]
  set buffer [$driver getInst]
  set net [$driver getNet]
  set input [[$buffer findITerm A] getNet]
  set clone [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split"]
  set leaf [odb::dbNet_create $block "[$net getName]_split"]
  $leaf setSigType CLOCK
  [$clone findITerm A] connect $input
  [$clone findITerm Y] connect $leaf
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  # The old leaf's wires still reach the moved sinks, so they are routed again
  lappend ::rke_rewired $net
  lassign [rke::pins_centre $sinks] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return $clone
}

# Clock leaves whose sinks' slew is over the round's limit
proc rke::slow_clock_leaves {limit} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {[rke::pin_slew $clock] > $limit} {
      dict set leaves [[$clock getNet] getName] [$clock getNet]
    }
  }
  return [dict values $leaves]
}

if {$step eq "mend"} {
  rke::start_changes
  set ::rke_rewired {}

  # Split the clock leaves over the slew limit
  foreach net [rke::slow_clock_leaves $clock_slew_limit] {
    set driver [rke::net_driver $net]
    if {$driver eq "NULL" || ![rke::is_clock_buffer [$driver getInst]]} {
      rke::fail "clock net [$net getName] is over the slew limit and has no buffer to clone"
    }
    set sinks [rke::net_loads $net]
    set worst [tcl::mathfunc::max {*}[lmap iterm $sinks {rke::pin_slew $iterm}]]
    set clone [rke::clone_leaf_buffer $driver [rke::far_half $driver $sinks]]
    set after [tcl::mathfunc::max {*}[lmap iterm [concat [rke::net_loads $net] [rke::net_loads [[$clone findITerm Y] getNet]]] {rke::pin_slew $iterm}]]
    rke::step [format "clock leaf %s: %d sinks, %.1f ps, split by %s: %.1f ps" \
      [$net getName] [llength $sinks] $worst [$clone getName] $after]
  }

  # Buffer the far half of the data nets over the slew limit
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [rke::net_driver $net] eq "NULL"} {
      continue
    }
    foreach load [rke::net_loads $net] {
      if {[rke::pin_slew $load] > $data_slew_limit} {
        lappend slow_nets $net
        break
      }
    }
  }
  foreach net $slow_nets {
    set driver [rke::net_driver $net]
    set loads [rke::net_loads $net]
    set far [rke::far_half $driver $loads]
    lassign [rke::pins_centre $far] x y
    set worst [tcl::mathfunc::max {*}[lmap load $loads {rke::pin_slew $load}]]
    set name [$net getName]
    insert_buffer -net $name -load_pins [lmap load $far {rke::pin_name $load}] \
      -buffer_cell [[[$driver getInst] getMaster] getName] -location [list [rke::um $x] [rke::um $y]] \
      -buffer_name ${name}_far -net_name ${name}_far
    set after [tcl::mathfunc::max {*}[lmap load $loads {rke::pin_slew $load}]]
    rke::step [format "data net %s: %d loads at up to %.1f ps, %d of them behind a buffer: %.1f ps" \
      $name [llength $loads] $worst [llength $far] $after]
  }
  rke::eco_figures "after the slew splits"
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end

  # Delay the capture clock of the remaining setup misses
  set late {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
      -group_path_count 100 -endpoint_path_count 1] {
    lappend late [get_full_name [get_property $path endpoint]]
  }
  set delayed [dict create]
  foreach end_name $late {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $end_name]]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      rke::step "setup end $end_name is not a register's data pin: left for the swap step"
      continue
    }
    dict lappend delayed [[$clock getNet] getName] $clock
  }
  dict for {leaf clocks} $delayed {
    set names [lmap clock $clocks {rke::pin_name $clock}]
    lassign [rke::pins_centre $clocks] x y
    set net_name $leaf
    for {set stage 1} {$stage <= 4} {incr stage} {
      insert_buffer -net $net_name -load_pins $names -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [rke::um $x] [rke::um $y]] -buffer_name ${leaf}_late -net_name ${leaf}_late
      set net_name [[[lindex $clocks 0] getNet] getName]
      set setup [tcl::mathfunc::min {*}[lmap name $names {
        regsub {/CLK$} $name {/D} data
        get_property [get_pins $data] slack_max
      }]]
      set hold [tcl::mathfunc::min {*}[lmap name $names {
        regsub {/CLK$} $name {/D} data
        get_property [get_pins $data] slack_min
      }]]
      set launch [tcl::mathfunc::min {*}[lmap name $names {
        regsub {/CLK$} $name {} reg
        set q [get_pins -quiet $reg/QN]
        if {$q eq ""} { set q [get_pins $reg/Q] }
        get_property $q slack_max
      }]]
      rke::step [format "leaf %s, %d registers behind %d delay buffers: setup %.1f, hold %.1f, launched setup %.1f ps" \
        $leaf [llength $names] $stage $setup $hold $launch]
      if {$setup >= $setup_target || $hold < $hold_guard + 10 || $launch < $launch_guard + 20} {
        break
      }
    }
    if {$hold < $hold_guard || $launch < $launch_guard} {
      rke::fail "the delayed capture on leaf $leaf leaves hold $hold ps or launched setup $launch ps"
    }
  }
  rke::eco_figures "after the delayed captures"

  # Repair hold with the earlier rounds' margin, keeping most of the setup target
  repair_timing -hold -hold_margin 10 -setup_margin [expr {$setup_target / 2}]
  rke::eco_figures "after hold repair"

  if {[info exists ::env(RKE_ECO_DRY)] && $::env(RKE_ECO_DRY) ne ""} {
    rke::step "dry run: stopped before routing"
    exit
  }
}

# Legalize the new cells and take the wires off every net that they touch,
# and off every net that lost pins to another
set rewired $::rke_rewired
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
rke::step "wires of $cleared nets of new cells cleared"
rke::eco_figures "after legalization"

# Route the changed nets
global_route -end_incremental
rke::step "[rke::unrouted_nets] nets to route"
set route_args [rke::route_args $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [rke::route_detail $route_args]
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  rke::fail "$violations routing violations after the round, database kept as 6_1_fill-failed.odb for the reroute step"
}
rke::write_filled
