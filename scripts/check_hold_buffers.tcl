# Hold-buffer share of the cell area

source $::env(RKE_FLOW)/lib/setup.tcl

set limit_pct 8.0
set patterns [expr {[info exists ::env(RKE_HOLD_PATTERNS)] ? $::env(RKE_HOLD_PATTERNS) : "hold*"}]

# Open the database
if {![file exists $::env(RKE_ODB)]} {
  rke::fail "no database $::env(RKE_ODB)"
}
read_db $::env(RKE_ODB)
rke::step "read [file tail $::env(RKE_ODB)]"
if {[info exists ::env(RKE_BREAK)] && $::env(RKE_BREAK) ne ""} {
  rke::step "breaking the database with [file tail $::env(RKE_BREAK)]"
  source $::env(RKE_BREAK)
}
set failures {}

# Sum the cell area and the hold buffers
# Taps, fill, decap and macros are left out of the cell area. One database
# serves every mode, so the share covers the hold repair of all modes at once.
set cell_area 0
set hold_area 0
set hold_count 0
set hold_buffers {}
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      dict set hold_buffers [$inst getName] $area
      break
    }
  }
}
if {$cell_area == 0} {
  rke::fail "no standard cells in $::env(RKE_ODB)"
}
set micron2 [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
set share [expr {100.0 * $hold_area / $cell_area}]
rke::step [format "%d hold buffers (%s), %.1f of %.1f um2 of cell area, %.2f%%" $hold_count $patterns \
  [expr {$hold_area / $micron2}] [expr {$cell_area / $micron2}] $share]

# List the hold buffers by class
# Each chain of hold buffers is followed back to the pin that drives it and on
# to the pins that it feeds. A chain is classed by its source (a port, a
# partition pin or the top unit of a cell) and its sinks (partition pins by
# name, register data or scan inputs by unit, or other logic).
proc unit_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return "partition"
  }
  set unit [lindex [split [$inst getName] ./] 0]
  regsub -all {\\?\[[0-9]+\\?\]} $unit {} unit
  return $unit
}

proc pin_group {name} {
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow the net back through hold buffers and other single-input cells
proc chain_source {net} {
  while 1 {
    set driver [rke::net_driver $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return "port [pin_group [[lindex $bterms 0] getName]]"
      }
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return "partition [pin_group [[$driver getMTerm] getName]]"
    }
    if {[$master isSequential]} {
      return "[unit_of $inst] register"
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return "logic"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Follow the net forward through hold buffers and logic to registers, partition pins and ports
proc chain_sinks {net {depth 0}} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set sinks "port [pin_group [$bterm getName]]" 1
    }
  }
  foreach load [rke::net_loads $net] {
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set sinks "partition [pin_group $pin]" 1
    } elseif {[$master isSequential]} {
      dict set sinks "[unit_of $inst] [expr {$pin eq "SI" ? "scan input" : "register"}]" 1
    } elseif {$depth < 8 && [signal_output $inst] ne "NULL"} {
      foreach key [dict keys [chain_sinks [signal_output $inst] [expr {$depth + 1}]]] {
        dict set sinks $key 1
      }
    } else {
      dict set sinks "logic" 1
    }
  }
  return $sinks
}

set classes {}
set counts {}
dict for {name area} $hold_buffers {
  set inst [[ord::get_db_block] findInst $name]
  set input [[lindex [signal_inputs $inst] 0] getNet]
  set class "[chain_source $input] to [join [lsort [dict keys [chain_sinks [signal_output $inst]]]] {, }]"
  dict incr counts $class
  dict set classes $class [expr {[dict exists $classes $class] ? [dict get $classes $class] + $area : $area}]
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $classes]
rke::step "hold buffers by class, largest first (count, um2, share of the cell area):"
set shown 0
set rest_count 0
set rest_area 0
foreach {class area} $ranked {
  if {$shown < 25} {
    rke::step [format "  %5d %7.1f %5.2f%%  %s" [dict get $counts $class] [expr {$area / $micron2}] \
      [expr {100.0 * $area / $cell_area}] $class]
    incr shown
  } else {
    incr rest_count [dict get $counts $class]
    set rest_area [expr {$rest_area + $area}]
  }
}
if {$rest_count > 0} {
  rke::step [format "  %5d %7.1f %5.2f%%  %d further classes" $rest_count [expr {$rest_area / $micron2}] \
    [expr {100.0 * $rest_area / $cell_area}] [expr {[dict size $classes] - $shown}]]
}

# Hold repair runs after the clock tree, so a database without one has not been repaired yet.
if {$tree_buffers == 0} {
  lappend failures "no clock tree buffers (clkbuf_*), so hold repair has not run on this database"
}
if {$share >= $limit_pct} {
  lappend failures [format "hold buffers are %.2f%% of the cell area, limit under %.1f%%" $share $limit_pct]
}

# Verdict
foreach failure $failures {
  rke::step $failure
}
if {[llength $failures] > 0} {
  rke::fail "hold-buffer check failed"
}
rke::step [format "hold buffers %.2f%% of the cell area, limit under %.1f%%, pass" $share $limit_pct]
