# rke_top ECO procedures

source $::env(RKE_FLOW)/lib/setup.tcl
source $::env(RKE_FLOW)/lib/report.tcl
source $::env(RKE_FLOW)/lib/timing_eco.tcl
source $::env(RKE_FLOW)/lib/route_eco.tcl
source $::env(RKE_FLOW)/lib/clock.tcl
source $::env(RKE_FLOW)/lib/wires.tcl

# Stop unless every named variable of the environment names a readable file
proc rke::require_inputs {names} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      rke::fail "cannot read $name"
    }
  }
}

# Open the routed top of RKE_ODB with its parasitics (RKE_SPEF) and the
# flow's SDC, and report its figures
# The SDC picks its port reference registers by their clock arrival when it
# is read, so the parasitics belong first (spef_first); the first ECO round
# read the SDC first (top-eco-3), and its references were picked on the
# clock tree without wires.
proc rke::open_routed_top {order} {
  rke::open_database $::env(RKE_ODB)
  set unrouted [rke::unrouted_nets]
  if {$unrouted > 0} {
    rke::fail "$unrouted signal nets of [file tail $::env(RKE_ODB)] have no wires, so it is not a routed database"
  }
  set ::clock_tree_built 1
  if {$order eq "spef_first"} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RKE_SPEF)
    }
    read_sdc $::env(TOP_FLOW_SDC)
  } elseif {$order eq "sdc_first"} {
    read_sdc $::env(TOP_FLOW_SDC)
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RKE_SPEF)
    }
  } else {
    rke::fail "open_routed_top: order $order is spef_first or sdc_first"
  }
  est::set_parasitics_src placement
  set_dont_use $::env(DONT_USE_CELLS)
  rke::eco_figures "before"
}

# Delay edges out of a pin, as a dict from each load pin's full name to its edge
# get_timing_edges and set_assigned_delay search every edge out of the pin
# on each call, which at a partition's clock pin with about 900 outputs
# took about 4 ms a call; one pass here serves them all.
proc rke::out_edges {pin} {
  set edges [dict create]
  set iterator [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {![sta::timing_role_is_check [$edge role]]} {
      dict set edges [get_full_name [[$edge to] pin]] $edge
    }
  }
  $iterator finish
  return $edges
}

# Min delays of an edge's arcs at a corner, in ps, as a dict keyed by input
# and output transition ({rise fall} and so on)
# The edge's arc_delays lists each arc's delay in seconds at every analysis
# point, min and max for each corner in the order of CORNERS. The first
# call at each corner checks them against report_dcalc, whose report gives
# each arc as a line "FROM ^ -> TO v" followed by its calculation, the first
# "Delay = " after a header being that arc's delay; a difference, a missing
# arc or an unparsed report fails the step.
proc rke::arc_min_delays {edge corner} {
  set index [lsearch -exact $::env(CORNERS) $corner]
  if {$index < 0} {
    rke::fail "no corner $corner in CORNERS"
  }
  set from [[$edge from] pin]
  set to [[$edge to] pin]
  set delays [dict create]
  foreach arc [$edge timing_arcs] {
    set key [list [dict get {^ rise v fall} [$arc from_edge]] [dict get {^ rise v fall} [$arc to_edge]]]
    set values [$edge arc_delays $arc]
    if {[llength $values] != 2 * [llength $::env(CORNERS)]} {
      rke::fail "[llength $values] analysis points on the arc to [get_full_name $to], not two for each corner"
    }
    set value [expr {1e12 * [lindex $values [expr {2 * $index}]]}]
    if {![dict exists $delays $key] || $value < [dict get $delays $key]} {
      dict set delays $key $value
    }
  }
  if {[dict size $delays] == 0} {
    rke::fail "no arc from [get_full_name $from] to [get_full_name $to]"
  }
  if {![info exists ::rke::arc_delays_checked($corner)]} {
    set reported [rke::reported_min_delays $from $to $corner]
    if {[lsort [dict keys $reported]] ne [lsort [dict keys $delays]]} {
      rke::fail "report_dcalc gives the arcs [dict keys $reported] to [get_full_name $to], arc_delays [dict keys $delays]"
    }
    dict for {key value} $delays {
      if {abs($value - [dict get $reported $key]) > 0.01} {
        rke::fail [format "arc %s to %s at %s: %.4f ps by arc_delays, %.4f ps by report_dcalc" \
          $key [get_full_name $to] $corner $value [dict get $reported $key]]
      }
    }
    rke::step "arc delays of [get_full_name $to] at $corner agree with report_dcalc"
    set ::rke::arc_delays_checked($corner) 1
  }
  return $delays
}

# Min delays of the arcs between two pins at a corner by report_dcalc, in ps,
# keyed as by rke::arc_min_delays
proc rke::reported_min_delays {from to corner} {
  sta::redirect_string_begin
  report_dcalc -from $from -to $to -scene $corner -min -digits 4
  set text [sta::redirect_string_end]
  set reported [dict create]
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^\S+ ([\^v]) -> \S+ ([\^v])$} [string trim $line] -> from_edge to_edge]} {
      set current [list [dict get {^ rise v fall} $from_edge] [dict get {^ rise v fall} $to_edge]]
    } elseif {$current ne "" && [regexp {^Delay = (-?[0-9.]+)} [string trim $line] -> value]} {
      dict set reported $current $value
      set current ""
    }
  }
  return $reported
}

# Take the spread of the partitions' clock-to-output arcs off their min delays
# A partition's Liberty view holds one delay for each clock-to-output arc,
# that of the latest path (write_timing_model), so the top times hold on a
# partition's output from that path, not from the earliest one. The views
# stage writes each arc's spread, the latest arrival less the earliest
# (rke::write_output_spreads, flow/lib/views.tcl). Here each partition
# instance's arc gets, at each corner, its min delay less that spread as an
# assigned min delay, so that hold repair and every figure of the session
# time the earliest path. Max delays keep the view's. An assigned delay
# sets every arc of the edge to one output transition, so where both clock
# edges reach a port the earlier of the two takes both. The assigned delay
# is fixed, so a later change of the output's load is not followed. A
# missing or unparsed spreads file, a spread that matches no arc, or an
# assigned delay that the edge's arc_delays do not then give fails the
# step. Returns the count of assigned delays.
proc rke::apply_view_spreads {views} {
  set spreads [dict create]
  foreach {corner view} {slow SS fast FF} {
    set file $views/rke_part_$view.spreads
    if {![file readable $file]} {
      rke::fail "cannot read the output spreads $file"
    }
    set lines {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]] || [lindex $line 4] < 0
          || [lindex $line 1] ni {rise fall} || [lindex $line 3] ni {rise fall}} {
        close $channel
        rke::fail "$file: unparsed line '$line'"
      }
      lappend lines $line
    }
    close $channel
    dict set spreads $corner $lines
  }
  # Every delay is read before any is assigned, because each assignment
  # leaves the next read to time the design again.
  set widest {0.0 ""}
  set assigned {}
  foreach inst [get_cells -hierarchical -filter "ref_name == rke_part"] {
    set name [get_full_name $inst]
    set edges [dict create]
    foreach {corner view} {slow SS fast FF} {
      set earliest [dict create]
      # Each edge's delays are read once a corner, for both its transitions
      set read [dict create]
      foreach line [dict get $spreads $corner] {
        lassign $line clock edge port rf spread
        if {![dict exists $edges $clock]} {
          set clock_pin [get_pins -quiet $name/$clock]
          if {[llength $clock_pin] != 1} {
            rke::fail "rke_part_$view.spreads: $name has no pin $clock"
          }
          dict set edges $clock [rke::out_edges $clock_pin]
        }
        if {![dict exists $edges $clock $name/$port]} {
          rke::fail "rke_part_$view.spreads: no arc from $name/$clock to $name/$port"
        }
        set timing_edge [dict get $edges $clock $name/$port]
        if {![dict exists $read $clock $port]} {
          dict set read $clock $port [rke::arc_min_delays $timing_edge $corner]
        }
        set delays [dict get $read $clock $port]
        if {![dict exists $delays [list $edge $rf]]} {
          rke::fail "rke_part_$view.spreads: no $edge to $rf arc from $name/$clock to $name/$port"
        }
        set delay [expr {[dict get $delays [list $edge $rf]] - $spread}]
        set key [list $clock $port $rf]
        if {![dict exists $earliest $key] || $delay < [dict get $earliest $key]} {
          dict set earliest $key $delay
        }
        if {$spread > [lindex $widest 0]} {
          set widest [list $spread "$name/$port $rf at $corner"]
        }
      }
      dict for {key delay} $earliest {
        lassign $key clock port rf
        lappend assigned [list $corner $rf [dict get $edges $clock $name/$port] $delay]
      }
    }
  }
  set scenes [dict create]
  foreach entry $assigned {
    lassign $entry corner rf timing_edge delay
    if {![dict exists $scenes $corner]} {
      dict set scenes $corner [sta::find_scene $corner]
    }
    foreach arc [$timing_edge timing_arcs] {
      if {[$arc to_edge_name] eq $rf} {
        sta::set_arc_delay $timing_edge $arc [dict get $scenes $corner] min [sta::time_ui_sta $delay]
      }
    }
  }
  # Each assignment read back
  foreach entry $assigned {
    lassign $entry corner rf timing_edge delay
    dict for {key value} [rke::arc_min_delays $timing_edge $corner] {
      if {[lindex $key 1] eq $rf && abs($value - $delay) > 0.01} {
        rke::fail [format "assigned %.4f ps to %s %s at %s, the timer gives %.4f ps" \
          $delay [get_full_name [[$timing_edge to] pin]] $rf $corner $value]
      }
    }
  }
  rke::step [format "%d clock-to-output min delays of the partitions take off their spread, the widest %.1f ps (%s)" \
    [llength $assigned] {*}$widest]
  return [llength $assigned]
}

# Driver of a net, a pin or an input port, or nothing where it has not one
proc rke::single_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $driver] != 1} {
    rke::step "[get_full_name $net]: [llength $driver] drivers, left alone"
    return ""
  }
  return $driver
}

# The axi_clk delay chain and the AXI root multiplexer's functional input
# Returns the multiplexer pin on the axi_clk port's net and the chain's
# buffers from the multiplexer's output on, as database objects.
proc rke::axi_chain {} {
  set block [ord::get_db_block]
  set head NULL
  foreach inst [$block getInsts] {
    if {![string match axi_clk_delay_* [$inst getName]]} {
      continue
    }
    set driver [rke::net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && ![string match axi_clk_delay_* [[$driver getInst] getName]]} {
      if {$head ne "NULL"} {
        rke::fail "the axi_clk delay chain has two heads, [$head getName] and [$inst getName]"
      }
      set head $inst
      set mux [$driver getInst]
    }
  }
  if {$head eq "NULL"} {
    rke::fail "no axi_clk delay chain (axi_clk_delay_*)"
  }
  set chain [list $head]
  set inst $head
  while {1} {
    set loads [rke::net_loads [[$inst findITerm Y] getNet]]
    if {[llength $loads] != 1 || ![string match axi_clk_delay_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
  }
  set port_net [[$block findBTerm axi_clk] getNet]
  set mux_pin NULL
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] eq $port_net} {
      set mux_pin $iterm
    }
  }
  if {$mux_pin eq "NULL"} {
    rke::fail "the axi_clk port does not reach [$mux getName], the cell ahead of the delay chain"
  }
  rke::step "axi_clk delay chain: [llength $chain] buffers after [$mux getName]/[[$mux_pin getMTerm] getName]"
  return [list $mux_pin $chain]
}

# Mean clock arrival of a clock's registers, by corner, in ps
# Only the registers that the clock named in domain also reaches count.
proc rke::mean_arrivals {latencies clock domain} {
  set sums [dict create]
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    if {![dict exists $latencies $domain $pin]} {
      continue
    }
    incr count
    dict for {corner time} $corners {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + 1e12 * $time}]
    }
  }
  if {$count == 0} {
    rke::fail "$clock reaches no register of $domain"
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# Register latencies with shift phase 0 let through, and the phase's arrival
# at a pin if one is named
# The flow's constraints cut the stopped shift phases at the end of their
# buffers. Phase 0 is let through for the measurement and cut again after it.
proc rke::phase0_arrivals {{pin ""}} {
  set loads [clock_leaf_loads [get_nets -of_objects [phase_drivers 0]]]
  unset_disable_timing $loads
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  if {$pin ne ""} {
    set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise 1]
  }
  set_disable_timing $loads
  return [list $latencies $times]
}

# Shift-mode gap of the AXI registers to the core registers, by corner, in ps
proc rke::shift_gap {} {
  lassign [rke::phase0_arrivals] latencies
  if {![dict exists $latencies shift_clk0]} {
    rke::fail "shift_clk0 reaches no register with its cut lifted"
  }
  set axi [rke::mean_arrivals $latencies shift_clk0 axi_clk]
  set core [rke::mean_arrivals $latencies shift_clk0 clk]
  return [dict map {corner time} $axi {expr {$time - [dict get $core $corner]}}]
}

# Mean delay of one buffer of the chain, by corner, in ps
proc rke::chain_step {chain} {
  sta::worst_slack_cmd max
  set first [get_pins [[lindex $chain 0] getName]/A]
  set last [get_pins [[lindex $chain end] getName]/Y]
  set start [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $first] vertices] 0] rise 1]
  set end [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $last] vertices] 0] rise 1]
  set steps [dict create]
  dict for {corner time} [dict get $end axi_clk] {
    dict set steps $corner [expr {1e12 * ($time - [dict get $start axi_clk $corner]) / [llength $chain]}]
  }
  return $steps
}

# Move the first count buffers of the chain ahead of the multiplexer pin
# Returns the nets whose pins changed.
proc rke::move_chain_head {mux_pin chain count} {
  if {$count == 0} {
    return {}
  }
  if {$count >= [llength $chain]} {
    rke::fail "cannot move all [llength $chain] buffers of the chain"
  }
  set head [lindex $chain 0]
  set last [lindex $chain [expr {$count - 1}]]
  set next [lindex $chain $count]
  set mux_net [[$head findITerm A] getNet]
  set moved_net [[$last findITerm Y] getNet]
  set port_net [$mux_pin getNet]
  [$next findITerm A] disconnect
  [$next findITerm A] connect $mux_net
  [$head findITerm A] disconnect
  [$head findITerm A] connect $port_net
  $mux_pin disconnect
  $mux_pin connect $moved_net
  rke::step "moved [$head getName] to [$last getName] ahead of [[$mux_pin getInst] getName]/[[$mux_pin getMTerm] getName]"
  return [list $mux_net $moved_net $port_net]
}

# Location of a pin or a port, in microns
proc rke::pin_location {pin} {
  if {![catch {sta::sta_to_db_pin $pin} db_pin] && $db_pin ni {NULL ""}} {
    lassign [$db_pin getAvgXY] found x y
    if {!$found} {
      lassign [rke::centre [$db_pin getInst]] x y
    }
    return [list [rke::um $x] [rke::um $y]]
  }
  if {[catch {sta::sta_to_db_port $pin} bterm]} {
    set bterm [sta::sta_to_db_port [sta::get_port_pin_error pin $pin]]
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    rke::fail "port [get_full_name $pin] has no placed pin"
  }
  return [list [rke::um $x] [rke::um $y]]
}

# Centre of a list of pins, in microns
proc rke::pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [rke::pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  return [list $x $y]
}

# Pins over a slew target at the slow corner, by net name
proc rke::pins_over_slew {pins target} {
  set slow [dict create]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict lappend slow [get_full_name $net] $pin
    }
  }
  return $slow
}

# Input pins over a slew target at the slow corner, by net
# Clock nets are left to the clock leaf step.
proc rke::slow_loads {target} {
  set slow [rke::pins_over_slew [get_pins -hierarchical * -filter "direction == input"] $target]
  dict for {net_name loads} $slow {
    if {[[sta::sta_to_db_net [get_nets $net_name]] getSigType] eq "CLOCK"} {
      dict unset slow $net_name
    }
  }
  return $slow
}

# Slack of each endpoint among pins at a corner, in ps, by pin name
proc rke::endpoint_slacks {pins corner side} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $side -corner $corner -to $pins -slack_max 1e30 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# Worst setup slack at the slow corner of the paths that a partition
# launches, in ps
proc rke::partition_launch_setup {name} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -from [get_pins $name/clk] -slack_max 1e30 \
      -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Delay of a partition's clk pin
# The smallest delay that gives every input the setup margin, because each
# picosecond of it is taken from the inputs' hold, which only hold buffers
# can give back, and from the setup of the paths that the partition
# launches. Where those would fall below the margin, the shortfall is split
# between both sides. Returns the delay and the worst setup and hold slacks
# (slow, and fast at 0.62 of the delay, the ratio of the tree's buffers) that
# it leaves on the inputs.
proc rke::partition_delay {setup hold_slow hold_fast launch margin} {
  set into [tcl::mathfunc::min {*}[dict values $setup]]
  set need [expr {max(0.0, $margin - $into)}]
  set room [expr {$launch - $margin}]
  set gain [expr {$need <= $room ? $need : max(0.0, ($need + $room) / 2)}]
  # The capture clock's early derate takes 5% of the delay from setup, and
  # its late derate adds 5% to what hold loses.
  set delay [expr {$gain / 0.95}]
  set hold [expr {min([tcl::mathfunc::min {*}[dict values $hold_slow]] - 1.05 * $delay,
    [tcl::mathfunc::min {*}[dict values $hold_fast]] - 1.05 * 0.62 * $delay)}]
  return [list $delay [expr {$into + $gain}] [expr {$launch - 1.05 * $delay}] $hold]
}

# Delay a partition's clk pin by the best delay
# BUFx24 adds about 25 ps at the slow corner. The last buffer takes the size
# whose delay comes nearest the rest.
proc rke::delay_partition_clock {name margin} {
  set pin [get_pins $name/clk]
  set iterm [[ord::get_db_block] findITerm $name/clk]
  lassign [$iterm getAvgXY] found x y
  set location [list [rke::um $x] [rke::um $y]]
  set inputs [get_pins -filter "direction == input" $name/*]
  set setup [rke::endpoint_slacks $inputs slow max]
  set hold_slow [rke::endpoint_slacks $inputs slow min]
  set hold_fast [rke::endpoint_slacks $inputs fast min]
  set launch [rke::partition_launch_setup $name]
  lassign [rke::partition_delay $setup $hold_slow $hold_fast $launch $margin] delay into from hold
  set start [rke::arrival $name/clk]
  set target [expr {$start + $delay}]
  # One buffer adds 15 to 27 ps at the slow corner by its size, so the
  # buffers are counted from the largest and then sized one after the other
  # to come nearest the target.
  set count [expr {int(ceil($delay / 26.0))}]
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name ${name}_eco_clk_delay_$index
    [$iterm getNet] setSigType CLOCK
    # insert_buffer appends a number to the name, so the buffer is found as
    # the pin's driver
    lappend buffers [[[rke::net_driver [$iterm getNet]] getInst] getName]
  }
  set added [llength $buffers]
  foreach buffer $buffers {
    set best_master ""
    set best_gap 1e9
    foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
        BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
      replace_cell [get_cells $buffer] $master
      set gap [expr {abs($target - [rke::arrival $name/clk])}]
      if {$gap < $best_gap} {
        set best_gap $gap
        set best_master $master
      }
    }
    replace_cell [get_cells $buffer] $best_master
  }
  set arrival [rke::arrival $name/clk]
  rke::step [format "%s clk: %d delay buffers, %.1f ps later (aimed at %.1f ps for setup %.1f ps into it and %.1f ps\
    from it, input hold then %.1f ps before repair)" $name $added [expr {$arrival - $start}] $delay $into $from $hold]
  return $added
}

# Report the worst endpoints at a corner
proc rke::report_endpoints {side corner count} {
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    rke::step [format "  %s %s %.1f ps: %s from %s" $side $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

# Mend the hold misses that repair_timing leaves, one endpoint at a time
# repair_timing can leave a few (RSZ-0064). Each register endpoint within
# the margin at either corner first has its driver sized, if that is a
# buffer with no other load, then takes up to three buffers at its pin while
# they improve; an output port takes them at the input of its buffer. Each is
# sized to leave the most of the smaller of its hold slack and its
# setup slack less the margins. The buffers are named hold_eco_*, so that
# the hold-buffer check counts them. Only endpoints whose names match the
# pattern are mended. Returns the count of buffers.
proc rke::mend_hold {hold_margin setup_margin {pattern *}} {
  set ends [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[string match $pattern [get_full_name $pin]]} {
        dict set ends [get_full_name $pin] $pin
      }
    }
  }
  set added 0
  dict for {name end} $ends {
    # An output port takes its buffers ahead of the buffer that drives it,
    # which keeps its size, since it drives the port's load. A port that no
    # lone buffer drives is left as it is and named.
    set pin $end
    set port [get_property $end is_port]
    if {$port} {
      set driver [rke::net_driver [[sta::sta_to_db_port [get_ports [get_full_name $end]]] getNet]]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
          || [llength [rke::net_loads [$driver getNet]]] != 0} {
        rke::step "  hold at $name: the port has no lone driving buffer, left as it is"
        continue
      }
      set pin [get_pins [[$driver getInst] getName]/A]
    }
    set score_of {apply {{end hold_margin setup_margin} {
      expr {min([get_property $end slack_min] - $hold_margin, [get_property $end slack_max] - $setup_margin)}
    }}}
    set score [{*}$score_of $end $hold_margin $setup_margin]
    set start $score
    set count 0
    lassign [rke::pin_location $pin] x y
    # A buffer that drives only this endpoint is sized first: that keeps the
    # routed wire's extracted parasitics, where a new buffer would have its
    # net timed on the placement estimate, which is faster than the routed
    # wire on the long nets into the partitions and hides the buffer's delay.
    set driver [rke::net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {!$port && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && [llength [rke::net_loads [$driver getNet]]] == 1} {
      set cell [get_cells [[$driver getInst] getName]]
      set best_master [get_property $cell ref_name]
      set best_score $score
      foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R \
          BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_SL \
          BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R} {
        replace_cell $cell $master
        set trial [{*}$score_of $end $hold_margin $setup_margin]
        if {$trial > $best_score} {
          set best_score $trial
          set best_master $master
        }
      }
      replace_cell $cell $best_master
      set score $best_score
    }
    while {$score < 0 && $count < 3} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
        -buffer_name hold_eco_$added
      set buffer [get_cells [[[rke::net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst] getName]]
      set best_master ""
      set best_score -1e9
      foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R \
          BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R} {
        replace_cell $buffer $master
        set trial [{*}$score_of $end $hold_margin $setup_margin]
        if {$trial > $best_score} {
          set best_score $trial
          set best_master $master
        }
      }
      if {$best_score <= $score} {
        # No size helps: the buffer goes again
        if {[llength $buffer] != 1} {
          rke::fail "lost the hold buffer at $name"
        }
        remove_buffers $buffer
        break
      }
      replace_cell $buffer $best_master
      incr added
      incr count
      set score $best_score
    }
    rke::step [format "  hold at %s: %d buffers, smaller slack over its margin %.1f to %.1f ps" $name $count $start $score]
  }
  return $added
}

# Take a buffer out of a chain: its loads move to its input net
proc rke::remove_chain_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [rke::net_loads $output_net] {
    $iterm disconnect
    $iterm connect $input_net
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  rke::step "removed $name from the axi_clk delay chain"
  return $input_net
}

# Func-mode gap of the AXI registers to the core registers, by corner, in ps
proc rke::func_gap {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set axi [rke::mean_arrivals $latencies axi_clk axi_clk]
  set core [rke::mean_arrivals $latencies clk clk]
  return [dict map {corner time} $axi {expr {$time - [dict get $core $corner]}}]
}

# Count of steps that best meets gaps by corner, the steps' sum over the
# corners coming nearest the gaps' sum
proc rke::best_count {gaps steps limit} {
  set best 0
  set best_error 1e9
  for {set count 0} {$count <= $limit} {incr count} {
    set error 0.0
    dict for {corner gap} $gaps {
      set error [expr {$error + $gap - $count * [dict get $steps $corner]}]
    }
    if {abs($error) < $best_error} {
      set best_error [expr {abs($error)}]
      set best $count
    }
  }
  return $best
}

# Shift-mode gap of a partition's registers after the top's on phase 0
# The registers of the partition are its shift_clk pin plus its view's mean
# insertion at each corner; the top's are their mean.
proc rke::phase_gap {partition} {
  lassign [rke::phase0_arrivals [get_pins $partition/shift_clk]] latencies times
  set top [rke::mean_arrivals $latencies shift_clk0 clk]
  set gaps [dict create]
  foreach {corner view} [list slow $::env(PART_SLOW_LIB) fast $::env(PART_FAST_LIB)] {
    set insertion [view_insertion $view shift_clk]
    dict set gaps $corner [expr {1e12 * [dict get $times shift_clk0 $corner] + $insertion - [dict get $top $corner]}]
  }
  return $gaps
}

# The partition on phase 0 whose registers come last after the top's, and
# its gaps by corner
proc rke::latest_phase0_partition {} {
  set leaves [lmap pin [clock_leaf_loads [get_nets -of_objects [phase_drivers 0]]] {get_full_name $pin}]
  set latest ""
  set latest_gaps {}
  foreach pin [get_pins u_part*/shift_clk] {
    if {[get_full_name $pin] ni $leaves} {
      continue
    }
    set partition [get_full_name [get_cells -of_objects $pin]]
    set gaps [rke::phase_gap $partition]
    rke::step [format "%s on phase 0: registers %.1f ps at slow and %.1f ps at fast after the top's" \
      $partition [dict get $gaps slow] [dict get $gaps fast]]
    if {$latest eq "" || [dict get $gaps slow] > [dict get $latest_gaps slow]} {
      set latest $partition
      set latest_gaps $gaps
    }
  }
  return [list $latest $latest_gaps]
}

# Graph of a routed net's wire: for each vertex "x y" (database units), the
# vertices that a wire segment joins it to and the segment's length in um
# A wire's paths start anywhere on an earlier path, so every vertex that
# lies on a segment within tol (dbu) splits it, and vertices within tol of
# each other are joined. Vias join the layers at one vertex, so layers are
# not kept apart.
proc rke::wire_graph {net {tol 50}} {
  set graph [dict create]
  set segments {}
  set vertices [dict create]
  foreach path [rke::wire_paths $net] {
    set previous ""
    foreach item $path {
      # Vias join the layers at one vertex
      if {[llength $item] != 3} {
        continue
      }
      set point [lrange $item 0 1]
      dict set vertices $point 1
      if {$previous ne "" && $point ne $previous} {
        lappend segments [list $previous $point]
      }
      set previous $point
    }
  }
  set vertices [dict keys $vertices]
  foreach vertex $vertices {
    dict set graph $vertex {}
  }
  # Each segment, split at the vertices on it
  foreach segment $segments {
    lassign $segment a b
    lassign $a ax ay
    lassign $b bx by
    set on [list [list 0 $a] [list [expr {abs($bx - $ax) + abs($by - $ay)}] $b]]
    foreach vertex $vertices {
      if {$vertex eq $a || $vertex eq $b} {
        continue
      }
      lassign $vertex vx vy
      if {$vx < min($ax, $bx) - $tol || $vx > max($ax, $bx) + $tol
          || $vy < min($ay, $by) - $tol || $vy > max($ay, $by) + $tol} {
        continue
      }
      if {($ax == $bx && abs($vx - $ax) <= $tol) || ($ay == $by && abs($vy - $ay) <= $tol)} {
        lappend on [list [expr {abs($vx - $ax) + abs($vy - $ay)}] $vertex]
      }
    }
    set on [lsort -real -index 0 $on]
    for {set index 1} {$index < [llength $on]} {incr index} {
      set from [lindex $on [expr {$index - 1}] 1]
      set to [lindex $on $index 1]
      set length [rke::um [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]]
      dict lappend graph $from [list $to $length]
      dict lappend graph $to [list $from $length]
    }
  }
  # Vertices that nearly coincide
  set count [llength $vertices]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $vertices $i] x0 y0
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $vertices $j] x1 y1
      if {abs($x1 - $x0) <= $tol && abs($y1 - $y0) <= $tol} {
        set length [rke::um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        dict lappend graph [lindex $vertices $i] [list [lindex $vertices $j] $length]
        dict lappend graph [lindex $vertices $j] [list [lindex $vertices $i] $length]
      }
    }
  }
  return $graph
}

# Vertex of a wire graph nearest to a point in um, with its distance in um
proc rke::nearest_vertex {graph x y} {
  set best ""
  set best_distance 1e30
  foreach vertex [dict keys $graph] {
    set distance [expr {abs([rke::um [lindex $vertex 0]] - $x) + abs([rke::um [lindex $vertex 1]] - $y)}]
    if {$distance < $best_distance} {
      set best $vertex
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The routed path between two points in um on a net's wire graph
# (rke::wire_graph), as a list of points in um from the first to the
# second, or nothing where the wire does not join them (a point more than
# 2 um from the wire, or a broken graph)
proc rke::routed_path {graph from to} {
  if {[dict size $graph] == 0} {
    return {}
  }
  lassign [rke::nearest_vertex $graph {*}$from] source source_distance
  lassign [rke::nearest_vertex $graph {*}$to] sink sink_distance
  if {$source_distance > 2.0 || $sink_distance > 2.0} {
    return {}
  }
  # Dijkstra over the vertices, by wire length
  set distance [dict create $source 0.0]
  set previous [dict create]
  set open [list $source]
  set done [dict create]
  while {[llength $open] > 0} {
    set best_index 0
    set best_distance 1e30
    set index 0
    foreach vertex $open {
      if {[dict get $distance $vertex] < $best_distance} {
        set best_distance [dict get $distance $vertex]
        set best_index $index
      }
      incr index
    }
    set vertex [lindex $open $best_index]
    set open [lreplace $open $best_index $best_index]
    if {$vertex eq $sink} {
      break
    }
    dict set done $vertex 1
    foreach edge [dict get $graph $vertex] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {$best_distance + $length}]
      if {![dict exists $distance $next]} {
        lappend open $next
      } elseif {$through >= [dict get $distance $next]} {
        continue
      }
      dict set distance $next $through
      dict set previous $next $vertex
    }
  }
  if {![dict exists $distance $sink]} {
    return {}
  }
  set path {}
  set vertex $sink
  while {1} {
    set path [linsert $path 0 [list [rke::um [lindex $vertex 0]] [rke::um [lindex $vertex 1]]]]
    if {$vertex eq $source} {
      break
    }
    set vertex [dict get $previous $vertex]
  }
  return $path
}

# Length of a path of points in um
proc rke::path_length {path} {
  set length 0.0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x0 y0
    lassign [lindex $path $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Point at a distance in um along a path of points in um
proc rke::path_point {path distance} {
  set walked 0.0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x0 y0
    lassign [lindex $path $index] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $step >= $distance && $step > 0} {
      set fraction [expr {($distance - $walked) / $step}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set walked [expr {$walked + $step}]
  }
  return [lindex $path end]
}

# Outlines of the hardened partitions in um
proc rke::partition_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [rke::um [$box xMin]] [rke::um [$box yMin]] [rke::um [$box xMax]] [rke::um [$box yMax]]]
    }
  }
  return $boxes
}

# Clear the wires of each of some nets once, and return how many had wires
proc rke::clear_wires {nets} {
  set cleared 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Legalize the new and resized cells, report the figures, clear the wires of
# the nets whose pins changed or moved (rewired, and every net on a changed
# cell), route them and write the filled database of this variant; with
# RKE_ECO_DRY set to 1, stop after the figures
# Nets in upper are routed globally as clock nets, on the clock nets' layers
# (MIN_CLK_ROUTING_LAYER and up), and are signal nets again before the
# detailed route.
proc rke::route_changes {rewired {upper {}}} {
  set changed [rke::legalize_changed]
  # The figures after legalization, which moves the new cells to the rows
  rke::eco_figures "after legalization"
  rke::clock_slew_figures "after legalization" 55.0
  foreach {side corner} {max slow min slow min fast} {
    rke::report_endpoints $side $corner 4
  }
  if {[info exists ::env(RKE_ECO_DRY)] && $::env(RKE_ECO_DRY) eq "1"} {
    rke::step "dry run: legalized, nothing routed or written"
    exit
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend rewired [$iterm getNet]
      }
    }
  }
  rke::step "wires of [rke::clear_wires $rewired] nets cleared"
  foreach net $upper {
    $net setSigType CLOCK
  }
  # Each global_route call sets its own iterations and congestion mode. The
  # incremental route of the changed nets takes the flow's 30 iterations,
  # keeps its guides where overflow is left and prints its congestion table,
  # and the detailed route's markers decide the step: at the default 50
  # iterations without leave to keep overflow it can stop with GRT-0232
  # (top-eco-15).
  global_route -end_incremental -allow_congestion -congestion_iterations 30 -verbose
  foreach net $upper {
    $net setSigType SIGNAL
  }
  if {[llength $upper] > 0} {
    rke::step "[llength $upper] nets routed globally on the clock nets' layers"
  }
  rke::step "[rke::unrouted_nets] nets to route"
  file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/eco_route_drc.rpt*]
  set violations [rke::route_once [rke::route_args $::env(REPORTS_DIR)/eco_route_drc.rpt] $rewired]
  if {$violations > 0} {
    write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
    rke::fail "$violations routing violations after the ECO, database kept as 6_1_fill-failed.odb"
  }
  # No timing here: the final report extracts the routed database again.
  rke::write_filled
}

# Areas of the standard-cell rows in um, as boxes {x0 y0 x1 y1}: rows of one
# extent in x that stack without a gap make one box
# The channels between the partitions and most of the west pin strip have no
# rows, so a cell placed there is legalized to the nearest row, which can lie
# 150 um away (top-signoff-8).
proc rke::row_areas {} {
  set by_extent [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend by_extent [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set areas {}
  dict for {extent spans} $by_extent {
    lassign $extent x0 x1
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] y0 y1
    foreach span [lrange $spans 1 end] {
      lassign $span next_y0 next_y1
      if {$next_y0 <= $y1} {
        set y1 [expr {max($y1, $next_y1)}]
        continue
      }
      lappend areas [list [rke::um $x0] [rke::um $y0] [rke::um $x1] [rke::um $y1]]
      set y0 $next_y0
      set y1 $next_y1
    }
    lappend areas [list [rke::um $x0] [rke::um $y0] [rke::um $x1] [rke::um $y1]]
  }
  return $areas
}

# The point on the rows nearest to a point in um, searched across at most
# reach um in x and in y in steps of 0.5 um, or nothing
# Routed paths run for hundreds of um in the row-less bands between the
# spine's rows and the partitions' edges (top-signoff-9: a 616 um stage of
# one net along such a band, with rows under 1 um from it).
proc rke::near_rows {areas boxes x y reach} {
  if {[rke::on_rows $areas $boxes $x $y]} {
    return [list $x $y]
  }
  for {set offset 0.5} {$offset <= $reach} {set offset [expr {$offset + 0.5}]} {
    foreach {dx dy} [list 0 $offset 0 -$offset $offset 0 -$offset 0] {
      if {[rke::on_rows $areas $boxes [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return {}
}

# Whether a point in um lies on the rows, at least 0.5 um inside their
# ends, and off the partitions
proc rke::on_rows {areas boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 + 0.5 && $x <= $x1 - 0.5 && $y >= $y0 + 0.3 && $y <= $y1 - 0.3} {
      return 1
    }
  }
  return 0
}

# The routed path of a net from its driver to the farthest of some loads, as
# points in um, or the straight line to the loads' centre where the wire
# cannot be traced; and how it was found
proc rke::driver_path {db_net driver loads} {
  set from [rke::pin_location $driver]
  set graph [rke::wire_graph $db_net]
  set path {}
  foreach load $loads {
    set load_path [rke::routed_path $graph $from [rke::pin_location $load]]
    if {$load_path eq ""} {
      set path {}
      break
    }
    if {[rke::path_length $load_path] > [rke::path_length $path]} {
      set path $load_path
    }
  }
  if {$path eq ""} {
    return [list [list $from [rke::pins_centre $loads]] "straight line"]
  }
  return [list $path "routed path"]
}

# Drive the slow loads of each net through repeaters on the rows along its
# routed path
# The loads over the target at the slow corner are found on the extracted
# wires. Repeaters stand only where the path crosses rows, so that
# legalization moves them little: from the driver on, each goes at the
# farthest point on the rows within spacing um of wire of the last. Where
# the path has no rows for longer (a channel between partitions, or a
# partition that the wire passes over), it goes at the first point on the
# rows after the gap, unless the gap exceeds twice the spacing and rows lie
# within reach um beside the path (a row-less band along the spine's edge):
# then at the farthest point within spacing um whose rows are that near, and
# beside the path. Such a long stage is driven by a strong repeater and is routed on the
# clock nets' layers (M4 and up), whose resistance per um is about half that
# of M2 and M3. A net that needs no stage for its length takes one repeater
# on the rows nearest its middle. Returns the nets whose pins changed and
# the nets of the long stages.
proc rke::repeat_on_rows {target spacing reach} {
  set near_stops 0
  set areas [rke::row_areas]
  set boxes [rke::partition_boxes]
  set rewired {}
  set upper {}
  set added 0
  set traced 0
  set long_stages 0
  set slow [rke::slow_loads $target]
  dict for {net_name loads} $slow {
    set net [get_nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    set driver [rke::single_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [rke::driver_path $db_net $driver $loads] path how
    if {$how eq "routed path"} {
      incr traced
    }
    set length [rke::path_length $path]
    # Points on the rows along the path, every 0.5 um
    set free {}
    for {set distance 0.5} {$distance < $length} {set distance [expr {$distance + 0.5}]} {
      lassign [rke::path_point $path $distance] x y
      if {[rke::on_rows $areas $boxes $x $y]} {
        lappend free [list $distance $x $y]
      }
    }
    if {[llength $free] == 0} {
      rke::step [format "  %s: no row along its %.1f um %s, left alone" $net_name $length $how]
      continue
    }
    # Stages from the driver
    set stops {}
    set last 0.0
    while {$length - $last > $spacing} {
      set within ""
      set beyond ""
      foreach point $free {
        set distance [lindex $point 0]
        if {$distance <= $last + 1.0} {
          continue
        }
        if {$distance <= $last + $spacing} {
          set within $point
        } elseif {$beyond eq ""} {
          set beyond $point
        }
      }
      set stop [expr {$within ne "" ? $within : $beyond}]
      # Where the rows along the path leave a gap of over twice the spacing,
      # the farthest point within spacing um whose rows lie within reach um
      # of the path
      if {$within eq "" && ($beyond eq "" || [lindex $beyond 0] > $last + 2 * $spacing)} {
        for {set distance [expr {min($last + $spacing, $length - 0.5)}]} {$distance > $last + 1.0} \
          {set distance [expr {$distance - 0.5}]} {
          set near [rke::near_rows $areas $boxes {*}[rke::path_point $path $distance] $reach]
          if {$near ne ""} {
            set stop [list $distance {*}$near]
            incr near_stops
            break
          }
        }
      }
      if {$stop eq ""} {
        break
      }
      lappend stops $stop
      set last [lindex $stop 0]
    }
    if {[llength $stops] == 0} {
      set best ""
      foreach point $free {
        if {$best eq "" || abs([lindex $point 0] - $length / 2) < abs([lindex $best 0] - $length / 2)} {
          set best $point
        }
      }
      set stops [list $best]
    }
    # Each stage's length: from its stop to the next, the last to the loads
    set lengths {}
    for {set index 0} {$index < [llength $stops]} {incr index} {
      set next [expr {$index + 1 < [llength $stops] ? [lindex $stops [expr {$index + 1}] 0] : $length}]
      lappend lengths [expr {$next - [lindex $stops $index 0]}]
    }
    lappend rewired $db_net
    if {[lindex $stops 0 0] > 1.5 * $spacing} {
      lappend upper $db_net
      incr long_stages
    }
    # From the loads back to the driver, each repeater driving the last
    set targets $loads
    set index [llength $stops]
    foreach stop [lreverse $stops] stage [lreverse $lengths] {
      incr index -1
      set long [expr {$stage > 1.5 * $spacing}]
      set cell [expr {$long ? "BUFx12f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
      set db_pin [sta::sta_to_db_pin [lindex $targets 0]]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $targets 0]] \
        -load_pins $targets -location [lrange $stop 1 2] -buffer_name slew_repeater_$added
      set repeater [[rke::net_driver [$db_pin getNet]] getInst]
      set output_net [[$repeater findITerm Y] getNet]
      lappend rewired $output_net
      if {$long} {
        lappend upper $output_net
        incr long_stages
      }
      set targets [get_pins [$repeater getName]/A]
      incr added
    }
    rke::step [format "  %s: %d loads over %.0f ps, %.1f um along its %s, %d repeaters on the rows, stages %s um" \
      $net_name [llength $loads] $target $length $how [llength $stops] \
      [join [lmap stage [linsert $lengths 0 [lindex $stops 0 0]] {format %.0f $stage}] " "]]
  }
  rke::step [format "%d repeaters on %d nets with loads over %.0f ps (%d traced on their routed wire),\
    one every %.0f um of wire at most where rows allow, %d of them beside the path on rows within %.0f um;\
    %d longer stages routed on M4 and up" \
    $added [dict size $slow] $target $traced $spacing $near_stops $reach $long_stages]
  return [list $rewired $upper]
}

# Give the clock sinks over a slew target at the slow corner buffers of
# their own: the sinks of each leaf are grouped by place, no group wider or
# taller than span um, and each group takes a buffer at its centre
# One buffer for the slow sinks of a leaf that spread over 190 um of the
# spine left 21 of them at 128 ps at the typical corner, against the 60 ps
# limit (top-signoff-8). Returns the nets whose pins changed.
proc rke::split_clock_leaves_by_place {target span} {
  set slow [rke::pins_over_slew [all_registers -clock_pins] $target]
  set rewired {}
  set added 0
  dict for {net_name loads} $slow {
    # Groups by x, then by y within each
    set placed [lsort -real -index 1 [lmap pin $loads {list $pin {*}[rke::pin_location $pin]}]]
    set groups {}
    set group {}
    foreach item $placed {
      if {[llength $group] > 0 && [lindex $item 1] - [lindex $group 0 1] > $span} {
        lappend groups $group
        set group {}
      }
      lappend group $item
    }
    lappend groups $group
    set net [get_nets $net_name]
    lappend rewired [sta::sta_to_db_net $net]
    foreach group $groups {
      set by_y [lsort -real -index 2 $group]
      set part {}
      foreach item $by_y {
        if {[llength $part] > 0 && [lindex $item 2] - [lindex $part 0 2] > $span} {
          lappend rewired {*}[rke::clock_group_buffer $net_name $part $target $added]
          incr added
          set part {}
        }
        lappend part $item
      }
      lappend rewired {*}[rke::clock_group_buffer $net_name $part $target $added]
      incr added
    }
  }
  rke::step "$added clock leaf buffers for sinks over [format %.0f $target] ps, groups at most [format %.0f $span] um across"
  return $rewired
}

# One clock leaf buffer for a group of sinks {pin x y} of a net
proc rke::clock_group_buffer {net_name group target index} {
  set pins [lmap item $group {lindex $item 0}]
  lassign [rke::pins_centre $pins] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins -location [list $x $y] \
    -buffer_name clock_leaf_buffer_$index -net_name clock_leaf_net_$index
  set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  $new_net setSigType CLOCK
  rke::step [format "clock leaf %s: %d sinks over %.0f ps take a buffer at (%.1f, %.1f)" \
    $net_name [llength $pins] $target $x $y]
  return [list $new_net]
}

# Count and worst of the clock sink pins over a slew target at the slow
# corner
proc rke::clock_slew_figures {label target} {
  set worst 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $target} {
      incr count
    }
  }
  rke::step [format "%s: %d clock sink pins over %.0f ps at the slow corner, worst %.1f ps" $label $count $target $worst]
}

# Route in detail once and return the router's violation count
# On build/top11 the ECO's route stopped twice at 30% of its first iteration
# on a pin without access point (DRT-1231) on a net that the ECO had not
# touched, and a second call in the same session kept 2,903 markers after 64
# iterations, where a route in a session of its own cleared them
# (top-eco-11). So on that error the wires of the changed nets and of the
# pin's net are cleared, the database is kept as 6_1_fill-failed.odb with no
# marker report, and the stage's rule routes every net without wires in a
# session of its own (flow/top/reroute.tcl).
proc rke::route_once {route_args rewired} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    set violations [drt::detailed_route_num_drvs]
    rke::step "detailed routing left $violations violations"
    return $violations
  }
  if {![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
    rke::fail "detailed routing stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    rke::fail "detailed routing stopped at $inst_name/$pin_name, which is not in the database"
  }
  set cleared [rke::clear_wires [linsert $rewired end [[$inst findITerm $pin_name] getNet]]]
  file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/eco_route_drc.rpt*]
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  rke::fail "no access point for $inst_name/$pin_name: wires of $cleared nets cleared,\
    [rke::unrouted_nets] nets to route in a session of their own, database kept as 6_1_fill-failed.odb"
}

# Size up the buffers whose output slew at the slow corner exceeds a target
# Two output port buffers drove their ports at 348 and 384 ps at SS before
# the ECO and five after it (top-preview-11, top-signoff-8); the repeater step
# looks at input pins only. Each such buffer takes the smallest of BUFx4f,
# BUFx6f, BUFx8 and BUFx12f in its threshold voltage that meets the target,
# or the largest. Returns the count of buffers sized.
proc rke::size_slow_drivers {target} {
  set sized 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set original [get_property $cell ref_name]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_([A-Z]+)$} $original -> vt]} {
      rke::step [format "  %s: %.1f ps from a %s, left alone" [get_full_name $pin] $slew $original]
      continue
    }
    set chosen $original
    foreach size {BUFx4f BUFx6f BUFx8 BUFx12f} {
      set master ${size}_ASAP7_75t_$vt
      replace_cell $cell $master
      set chosen $master
      if {[get_property $pin slew_max] <= $target} {
        break
      }
    }
    rke::step [format "  %s: %.1f ps, %s to %s, now %.1f ps" [get_full_name $pin] $slew $original $chosen \
      [get_property $pin slew_max]]
    incr sized
  }
  rke::step "$sized buffers sized for output slews over [format %.0f $target] ps"
  return $sized
}
