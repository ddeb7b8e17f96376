# Top pin placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($micron)}]

# Engine pins facing the partition pins
# Each pN_ engine port sits on the die edge at the x of the partition pin
# that it feeds, on the same layer, across the edge strip that holds its
# buffer.
set engine_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rke_part"} {
    continue
  }
  regexp {u_part([0-7])$} [$inst getName] -> number
  if {[$inst getOrient] eq "R0"} {
    set edge_y 0
  } else {
    set edge_y $die_height
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(ib|ob|vd|cm)_} $name]} {
      continue
    }
    set bterm [$block findBTerm p${number}_$name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set size [list [expr {[$box dx] / double($micron)}] [expr {[$box dy] / double($micron)}]]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $edge_y] \
      -pin_size $size -force_to_die_boundary
    incr engine_count
  }
}
puts "Engine pins placed: $engine_count"

# West edge order
# Every other port goes on the west edge, listed south to north. A scan run
# climbs the west channel and follows the spine east, so the south row's scan
# ports rise towards the spine in the west-to-east order of their partition
# pins, and the north row's fall towards it in the same order. The runs then
# nest without crossing, and the longest runs along the spine have the
# shortest climb.
proc ports_of {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Sort the partition scan ports by the x of their partition pins
set south_scan {}
set north_scan {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rke_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "[$inst getName]/[[$iterm getMTerm] getName] does not reach one top port"
    }
    set box [$iterm getBBox]
    set entry [list [expr {[$box xMin] + [$box xMax]}] [[lindex [$net getBTerms] 0] getName]]
    if {[$inst getOrient] eq "R0"} {
      lappend south_scan $entry
    } else {
      lappend north_scan $entry
    }
  }
}
set south_scan [lmap entry [lsort -integer -index 0 $south_scan] {lindex $entry 1}]
set north_scan [lmap entry [lsort -integer -decreasing -index 0 $north_scan] {lindex $entry 1}]

# Put the top's own ports between the rows
# Their logic sits at the spine's west end. The AXI read channel takes the
# south side and the write channel the north side, so that the top's chain
# pairs, modes, clocks and resets face the spine's rows.
set west $south_scan
foreach group {s_axi_ar* s_axi_r*} {
  lappend west {*}[ports_of $group]
}
foreach scan_in [ports_of top_scan_in*] scan_out [ports_of top_scan_out*] {
  lappend west $scan_in $scan_out
}
lappend west irq alarm rst_n axi_rst_n test_mode scan_en shift_clk_run test_clk clk axi_clk
foreach group {s_axi_aw* s_axi_w* s_axi_b*} {
  lappend west {*}[ports_of $group]
}
lappend west {*}$north_scan

# Spread the pins over the whole edge
# Pins alternate between M4 and M6 and are snapped to their tracks.
set pin_tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set low 1.0
set high [expr {$die_height - 1.0}]
set step [expr {($high - $low) / [llength $west]}]
set index 0
foreach name $west {
  set layer [lindex {M4 M6} [expr {$index % 2}]]
  lassign [dict get $pin_tracks $layer] offset pitch width
  set y [expr {$low + ($index + 0.5) * $step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.5 $width] \
    -force_to_die_boundary
  incr index
}
puts [format "West pins: %d from %.2f to %.2f um, step %.3f um" [llength $west] $low $high $step]
puts [format "West scan pins: %d of the south row below, %d of the north row above" \
  [llength $south_scan] [llength $north_scan]]

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no place"
}
