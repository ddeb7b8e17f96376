# Spine, edge and west strip rows

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster rke_part]
set part_height [expr {[$partition getHeight] / double($micron)}]
set strip $::env(TOP_EDGE_STRIP)
set spine_low [expr {$strip + $part_height + $::env(TOP_SPINE_CHANNEL)}]
set spine_high [expr {$spine_low + $::env(TOP_SPINE_HEIGHT)}]
set die_height [expr {[[$block getDieArea] yMax] / double($micron)}]

# Cut the rows back to the spine and the strips
# The spine and the north and south edge strips keep their rows across the
# die. Elsewhere only a strip along the west edge keeps rows, for the port
# buffers and the repeaters of the runs to the pins at both ends of the edge.
# The rest of the west channel and every other channel carry wires only.
set strip_sites $::env(TOP_WEST_STRIP_SITES)
set spine_rows 0
set edge_rows 0
set dropped_rows 0
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {[$box yMin] / double($micron)}]
  set high [expr {[$box yMax] / double($micron)}]

  # Drop the rows on the die edge
  # Their outer rail would lie on the edge, where no strap via reaches it.
  if {$low < 0.001 || $high > $die_height - 0.001} {
    odb::dbRow_destroy $row
    incr dropped_rows
    continue
  }

  if {$low >= $spine_low - 0.001 && $high <= $spine_high + 0.001} {
    incr spine_rows
    continue
  }
  if {$high <= $strip + 0.001 || $low >= $die_height - $strip - 0.001} {
    incr edge_rows
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site 0 [lindex $origin 1] $orient HORIZONTAL $strip_sites [$site getWidth]
  incr strip_rows
}
puts [format "Spine rows: %d, from %.3f to %.3f um" $spine_rows $spine_low $spine_high]
puts [format "West strip rows: %d, %d sites wide" $strip_rows $strip_sites]
puts [format "Edge strip rows: %d, rows dropped on the die edge: %d" $edge_rows $dropped_rows]

# Scan flops
source $::env(TOP_ROOT)/flow/top/scan_replace.tcl
