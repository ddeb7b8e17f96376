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

# Write a derated model at each data pin slew
# A slow pin into a hold buffer moved a setup arc by 18 ps, so setup arcs get a
# table over the data pin's slew.
set data_inputs [all_inputs -no_clocks]
set data_slews {0 100}
set sdf $views/rke_part_$corner.sdf
foreach slew $data_slews {
  sta::remove_delay_slew_annotations
  set_input_transition $slew $data_inputs
  write_sdf -digits 4 -no_timestamp $sdf
  rke::derate_sdf $sdf $sdf.derated
  read_sdf $sdf.derated
  write_timing_model -library_name rke_part_$corner -cell_name rke_part $views/rke_part_$corner.checks_$slew.lib
  rke::step "wrote derated check arcs at a data slew of $slew ps"
}
file delete $sdf $sdf.derated

# Put the derated check arcs into the view
# Hold arcs keep the ideal data slew. That errs to the safe side, and the top's
# lumped pin load already makes the data late by about as much as a slow slew.
set low [rke::check_arcs $views/rke_part_$corner.checks_[lindex $data_slews 0].lib]
set high [rke::check_arcs $views/rke_part_$corner.checks_[lindex $data_slews 1].lib]
set index [join [lmap slew $data_slews {format %.5f $slew}] ", "]
set channel [open $view r]
set lines [split [read $channel] \n]
close $channel
set channel [open $view w]
set edge ""
set table_written 0
set setup_arcs 0
set hold_arcs 0
foreach line $lines {
  if {!$table_written && [regexp {^\s*lu_table_template\(} $line]} {
    puts $channel "  lu_table_template(data_slew) {"
    puts $channel "    variable_1 : constrained_pin_transition;"
    puts $channel "    index_1(\"$index\");"
    puts $channel "  }"
    set table_written 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    if {[string match setup_* $type]} {
      set line "${indent}${edge}_constraint(data_slew) \{"
    }
  } elseif {$edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    set key [list $pin $clock $type $edge]
    if {![dict exists $low $key] || ![dict exists $high $key]} {
      rke::fail "no derated $type arc for $pin on $clock"
    }
    if {[string match setup_* $type]} {
      puts $channel "${indent}index_1(\"$index\");"
      set line "${indent}values(\"[dict get $low $key], [dict get $high $key]\");"
      incr setup_arcs
    } else {
      set line "${indent}values(\"[dict get $low $key]\");"
      incr hold_arcs
    }
    set edge ""
  }
  puts $channel $line
}
close $channel
file delete {*}[lmap slew $data_slews {string cat $views/rke_part_$corner.checks_$slew.lib}]
rke::step "derated $setup_arcs setup and $hold_arcs hold constraints in rke_part_$corner.lib"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rke_part.lef
  rke::step "wrote rke_part.lef"
}
