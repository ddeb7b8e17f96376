# Top wires over abutting pins

# Give each abutting port net a wire over its shared pin
# The engine ports lie exactly over the partition pins that they feed, so the
# router leaves those nets without a wire and the flow's routed check calls
# them open. A wire drawn inside the shared pin adds no shape to the layout.
source $::env(TOP_ROOT)/flow/top/abutting.tcl
set block [ord::get_db_block]
set joined 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set box [rke::abutting_box $net]
  if {$box eq ""} {
    continue
  }

  set layer [$box getTechLayer]
  set half [expr {[$layer getWidth] / 2}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  if {$height >= $width} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    $encoder addPoint $x [expr {[$box yMin] + $half}]
    $encoder addPoint $x [expr {[$box yMax] - $half}]
  } else {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $encoder addPoint [expr {[$box xMin] + $half}] $y
    $encoder addPoint [expr {[$box xMax] - $half}] $y
  }
  $encoder end
  incr joined
}
puts "rke: wires drawn over $joined abutting port pins"

# List what is still open
if {![design_is_routed -verbose]} {
  puts "rke: nets without wires remain"
}
