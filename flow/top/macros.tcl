# Partition placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($micron)}]

# Place two rows of four
# u_part0 to u_part3 sit along the south edge and u_part4 to u_part7 along
# the north edge, mirrored about the east-west axis so that every partition
# faces the die edge with its engine pins and west stays west. The edge strip
# between them holds the port buffers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rke_part"} {
    continue
  }
  regexp {u_part([0-7])$} [$inst getName] -> number
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($micron)}]
  set height [expr {[$master getHeight] / double($micron)}]
  set column [expr {$number % 4}]
  set x [expr {$::env(TOP_WEST_CHANNEL) + $column * ($width + $::env(TOP_PARTITION_GAP))}]
  if {$number < 4} {
    set y $::env(TOP_EDGE_STRIP)
    set orientation R0
  } else {
    set y [expr {$die_height - $::env(TOP_EDGE_STRIP) - $height}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "%s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}
