# Placement figures

set reports $::env(TOP_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count the top's own cells
# Taps, fill and decap are left out, and so are the partitions.
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron) / $micron}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($micron) / $micron}]
}

# Measure the channels
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  }
}
set gaps {}
foreach a $boxes {
  foreach b $boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 > $ax1 && $ay0 == $by0} {
      lappend gaps [expr {$bx0 - $ax1}]
    }
  }
}
set partition_gap [tcl::mathfunc::min {*}$gaps]
set west_channel [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set middle [expr {[[$block getDieArea] dy] / 2.0 / $micron}]
set south_top [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 3] < $middle ? [lindex $box 3] : 0}}]]
set north_bottom [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 1] > $middle ? [lindex $box 1] : 1e9}}]]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $west_channel * $micron && [$box yMin] > $south_top * $micron && [$box yMax] < $north_bottom * $micron} {
    lappend rows $row
  }
}
set spine_low [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spine_high [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set spine_channel [expr {min($spine_low / double($micron) - $south_top, $north_bottom - $spine_high / double($micron))}]

# Measure the edge strips
set south_bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set north_top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set edge_strip [expr {min($south_bottom, [[$block getDieArea] dy] / double($micron) - $north_top)}]

# Write the figures
set out [open $reports/place.figures w]
puts $out [format "die_um %.3f x %.3f" [expr {[[$block getDieArea] dx] / double($micron)}] [expr {[[$block getDieArea] dy] / double($micron)}]]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out [format "placed_cells %d" $cells]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "row_area_um2 %.1f" $row_area]
puts $out [format "row_utilization_pct %.2f" [expr {100.0 * $cell_area / $row_area}]]
puts $out [format "west_channel_um %.3f" $west_channel]
puts $out [format "partition_channel_um %.3f" $partition_gap]
puts $out [format "spine_channel_um %.3f" $spine_channel]
puts $out [format "edge_strip_um %.3f" $edge_strip]
set slow [sta::find_scene slow]
puts $out [format "setup_wns_slow_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $out [format "setup_tns_slow_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
close $out
puts "Figures written to $reports/place.figures"

# Keep the worst paths
report_checks -corner slow -path_delay max -group_path_count 20 -format end > $reports/place.worst_endpoints.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place.worst_paths.rpt
report_tns -digits 1 > $reports/place.tns.rpt
report_wns -digits 1 >> $reports/place.tns.rpt
