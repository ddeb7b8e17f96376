# rke_top ECO procedures

source $::env(RKE_FLOW)/lib/setup.tcl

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

# Drive the slow loads of each net through a chain of repeaters spaced
# along the line from the driver to the loads' centre
# The slow loads are found on the extracted wires. A repeater every spacing
# um keeps each new net short enough for its slew wherever the router puts
# it, where one repeater halfway, timed on the placement estimate, was routed
# again over M2 and M3 and missed the limit after routing. Returns the nets
# whose pins changed.
proc rke::repeat_slow_nets {target spacing} {
  set rewired {}
  set added 0
  set slow [rke::slow_loads $target]
  dict for {net_name loads} $slow {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $driver] != 1} {
      rke::step "$net_name: [llength $driver] drivers, left alone"
      continue
    }
    lassign [rke::pin_location $driver] driver_x driver_y
    lassign [rke::pins_centre $loads] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set count [expr {max(1, int(ceil($distance / $spacing)) - 1)}]
    lappend rewired [sta::sta_to_db_net $net]
    # From the loads back to the driver, each repeater driving the last
    set targets $loads
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / ($count + 1)}]
      set location [list [expr {$driver_x + $fraction * ($x - $driver_x)}] \
        [expr {$driver_y + $fraction * ($y - $driver_y)}]]
      set db_pin [sta::sta_to_db_pin [lindex $targets 0]]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects [lindex $targets 0]] \
        -load_pins $targets -location $location -buffer_name slew_repeater_$added
      set repeater [[rke::net_driver [$db_pin getNet]] getInst]
      lappend rewired [[$repeater findITerm Y] getNet]
      set targets [get_pins [$repeater getName]/A]
      incr added
    }
  }
  rke::step [format "%d repeaters on %d nets with loads over %.0f ps, one every %.0f um at most" \
    $added [dict size $slow] $target $spacing]
  return $rewired
}

# Give the clock sinks over a slew target at the slow corner a buffer of
# their own, one for each leaf, at their centre
# Returns the nets whose pins changed.
proc rke::split_clock_leaves {target} {
  set block [ord::get_db_block]
  set slow [rke::pins_over_slew [all_registers -clock_pins] $target]
  set rewired {}
  set added 0
  dict for {net_name loads} $slow {
    lassign [rke::pins_centre $loads] x y
    set net [get_nets $net_name]
    lappend rewired [sta::sta_to_db_net $net]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name clock_leaf_buffer_$added -net_name clock_leaf_net_$added
    set new_net [$block findNet clock_leaf_net_$added]
    if {$new_net ne "NULL"} {
      $new_net setSigType CLOCK
      lappend rewired $new_net
    }
    rke::step [format "clock leaf %s: %d sinks over %.0f ps take a buffer at (%.1f, %.1f)" \
      $net_name [llength $loads] $target $x $y]
    incr added
  }
  return $rewired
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
# repair_timing can leave a few (RSZ-0064). Each endpoint within the margin
# at either corner first has its driver sized, if that is a buffer with no
# other load, then takes up to three buffers at its pin while they improve,
# each sized to leave the most of the smaller of its hold slack and its
# setup slack less the margins. The buffers are named hold_eco_*, so that
# the hold-buffer check counts them. Returns the count of buffers.
proc rke::mend_hold {hold_margin setup_margin} {
  set ends [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      dict set ends [get_full_name $pin] $pin
    }
  }
  set added 0
  dict for {name pin} $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set score_of {apply {{pin hold_margin setup_margin} {
      expr {min([get_property $pin slack_min] - $hold_margin, [get_property $pin slack_max] - $setup_margin)}
    }}}
    set score [{*}$score_of $pin $hold_margin $setup_margin]
    set start $score
    set count 0
    lassign [rke::pin_location $pin] x y
    # A buffer that drives only this endpoint is sized first: that keeps the
    # routed wire's extracted parasitics, where a new buffer would have its
    # net timed on the placement estimate, which is faster than the routed
    # wire on the long nets into the partitions and hides the buffer's delay.
    set driver [rke::net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && [llength [rke::net_loads [$driver getNet]]] == 1} {
      set cell [get_cells [[$driver getInst] getName]]
      set best_master [get_property $cell ref_name]
      set best_score $score
      foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R \
          BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_SL \
          BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R} {
        replace_cell $cell $master
        set trial [{*}$score_of $pin $hold_margin $setup_margin]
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
        set trial [{*}$score_of $pin $hold_margin $setup_margin]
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

# Delay the phase 0 drivers whose tree does not reach the partition
# Returns the nets whose pins changed.
proc rke::delay_phase_roots {partition count} {
  set rewired {}
  if {$count == 0} {
    return $rewired
  }
  set target [get_full_name [get_pins $partition/shift_clk]]
  foreach driver [get_cells -of_objects [phase_drivers 0]] {
    set output [get_pins -of_objects $driver -filter "direction == output"]
    set net [get_nets -of_objects $output]
    set leaves [lmap pin [clock_leaf_loads $net] {get_full_name $pin}]
    if {$target in $leaves} {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set db_driver [sta::sta_to_db_pin $output]
    lassign [rke::centre [$db_driver getInst]] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $net -load_pins $loads \
        -location [list [rke::um $x] [rke::um $y]] -buffer_name phase0_delay_$index
      set buffer [[rke::net_driver [[sta::sta_to_db_pin [lindex $loads 0]] getNet]] getInst]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      lappend rewired [[$buffer findITerm Y] getNet]
      set loads [get_pins [$buffer getName]/A]
    }
    lappend rewired [$db_driver getNet]
    rke::step "[get_full_name $driver]: $count delay buffers ahead of its tree"
  }
  return $rewired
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
