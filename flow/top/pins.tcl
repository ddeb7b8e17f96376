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
# Pins are listed south to north. The AXI pins take the ends of the edge,
# because the slave sits at the spine's west end, and clocks, resets and
# modes face the spine. The scan pins of the two west partitions lie beside
# their rows.
proc ports_of {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set south {}
foreach group {s_axi_ar* s_axi_r* top_scan_in* top_scan_out*} {
  lappend south {*}[ports_of $group]
}
lappend south {*}[ports_of p0_scan_in*] {*}[ports_of p0_scan_out*]

set middle {rst_n axi_rst_n test_mode scan_en shift_clk_run test_clk clk axi_clk irq alarm}

set north {}
lappend north {*}[ports_of p4_scan_in*] {*}[ports_of p4_scan_out*]
foreach group {s_axi_aw* s_axi_w* s_axi_b*} {
  lappend north {*}[ports_of $group]
}

# Spread each group over its stretch of the edge
# Pins alternate between M4 and M6 and are snapped to their tracks.
set partition [[ord::get_db] findMaster rke_part]
set spine_low [expr {$::env(TOP_EDGE_STRIP) + [$partition getHeight] / double($micron) + $::env(TOP_SPINE_CHANNEL)}]
set spine_high [expr {$spine_low + $::env(TOP_SPINE_HEIGHT)}]
set ::pin_tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}

proc spread {names low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex {M4 M6} [expr {$index % 2}]]
    lassign [dict get $::pin_tracks $layer] offset pitch width
    set y [expr {$low + ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.5 $width] \
      -force_to_die_boundary
    incr index
  }
  puts [format "West pins %s to %s: %d from %.2f to %.2f um" [lindex $names 0] [lindex $names end] $count $low $high]
}

spread $south 1.0 $spine_low
spread $middle $spine_low $spine_high
spread $north $spine_high [expr {$die_height - 1.0}]

# Scan pins in the channels
# The scan pins of each partition away from the west edge take the die edge
# at the mouth of the channel on its west side, so that each scan run is about as long as the
# channel and the partition's own edge. The pins use M5 tracks.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rke_part"} {
    continue
  }
  regexp {u_part([0-7])$} [$inst getName] -> number
  if {$number % 4 == 0} {
    continue
  }
  set names [concat [ports_of p${number}_scan_in*] [ports_of p${number}_scan_out*]]
  set high [expr {[lindex [$inst getLocation] 0] / double($micron) - 0.5}]
  set low [expr {$high + 1.0 - $::env(TOP_PARTITION_GAP)}]
  set edge_y [expr {$number < 4 ? 0 : $die_height}]
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$low + ($index + 0.5) * $step}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x $edge_y] -pin_size {0.024 0.5} -force_to_die_boundary
    incr index
  }
  puts [format "Scan pins of u_part%d: %d from %.2f to %.2f um" $number [llength $names] $low $high]
}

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
