# Clock-tree slew on the routed layout

source $::env(RKE_FLOW)/lib/setup.tcl
source $::env(RKE_FLOW)/lib/sessions.tcl

set script [file normalize [info script]]

# Read the clock-path slew limits of one SDC as clock and limit pairs
# A clock list of "*" stands for all_clocks.
proc read_limits {sdc} {
  set limits {}
  set file [open $sdc]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
      continue
    }
    if {![regexp {\s([0-9.]+)\s} "$line " -> value]} {
      rke::fail "no limit in $sdc: $line"
    }
    if {[regexp {\[all_clocks\]} $line]} {
      lappend limits * $value
    } elseif {[regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      foreach name $names {
        lappend limits $name $value
      }
    } else {
      rke::fail "no clock named in $sdc: $line"
    }
  }
  return $limits
}

# Pins of the clock tree below a net
# The walk passes through every cell on the way (buffers, inverters, muxes and
# clock gates) and stops at register and macro clock pins.
proc tree_pins {net} {
  set pins {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $pins
}

# One mode at one corner
if {[info exists ::env(RKE_MODE)]} {
  set corner $::env(RKE_CORNER)
  rke::open_session

  set block [ord::get_db_block]
  set over 0
  set measured 0
  foreach {pattern limit} [read_limits $::env(RKE_SDC)] {
    foreach clock [expr {$pattern eq "*" ? [all_clocks] : [get_clocks $pattern]}] {
      set worst 0.0
      set worst_pin ""
      foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        } else {
          lassign [split $name /] inst_name pin_name
          set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        }
        foreach pin_name [concat [list $name] [tree_pins $net]] {
          set pin [sta::find_pin $pin_name]
          if {$pin eq "NULL" || $pin eq ""} {
            rke::fail "no timing pin $pin_name"
          }
          set slew [get_property $pin slew_max]
          incr measured
          if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
          }
          if {$slew > $limit} {
            incr over
            if {$over <= 20} {
              rke::step [format "%s %s: %s slew %.1f ps over %.1f ps" $::env(RKE_MODE) $corner $pin_name $slew $limit]
            }
          }
        }
      }
      rke::step [format "%s %s: clock %s, worst slew %.1f ps at %s, limit %.1f ps" \
        $::env(RKE_MODE) $corner [get_name $clock] $worst $worst_pin $limit]
    }
  }
  if {$measured == 0} {
    rke::fail "$::env(RKE_MODE) $corner: no clock-tree pin measured"
  }
  if {$over > 0} {
    rke::fail "$::env(RKE_MODE) $corner: $over of $measured clock-tree pins over their limit"
  }
  rke::step "$::env(RKE_MODE) $corner: $measured clock-tree pins within their limit"
  exit 0
}

# Check the inputs
# The limit is judged on the routed layout only, so a database without wires
# fails here.
if {![file exists $::env(RKE_ODB)]} {
  rke::fail "no routed database $::env(RKE_ODB)"
}
read_db $::env(RKE_ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  rke::fail "[file tail $::env(RKE_ODB)] has no routed nets, so the clock tree cannot be measured yet"
}
rke::step "[file tail $::env(RKE_ODB)] has $routed routed nets"
if {![file exists $::env(RKE_SPEF)]} {
  rke::fail "no parasitics $::env(RKE_SPEF) of the routed database"
}

# Find the modes that limit clock-path slew
set limited {}
foreach {mode sdc} $::env(RKE_MODES) {
  set limits [read_limits $sdc]
  if {[llength $limits] > 0} {
    lappend limited $mode $sdc
    rke::step "$mode: clock-path slew limits [join $limits { }] ps"
  } else {
    rke::step "$mode: [file tail $sdc] sets no clock-path slew limit"
  }
}
if {[llength $limited] == 0} {
  rke::step "no SDC of this level sets set_max_transition -clock_path, so there is no clock slew limit to measure"
  rke::step "not applicable"
  exit 0
}

# Measure each mode at each corner in its own session
set failed [rke::run_sessions $script $limited]
if {[llength $failed] > 0} {
  rke::fail "clock slew over its limit, or not measured, in [join $failed {, }]"
}
rke::step "clock slew within its limits in every limited mode at both corners, pass"
