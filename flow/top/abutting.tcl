# Abutting engine port pins

namespace eval rke {}

# Shared pin box of an abutting port net, or empty for any other net
# The top's pin placement puts each engine port exactly over the partition
# pin that it feeds, on the same layer, so such a net has one partition pin,
# one port and one box between them.
proc rke::abutting_box {net} {
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[llength $iterms] != 1 || [llength $bterms] != 1} {
    return ""
  }
  set iterm [lindex $iterms 0]
  set bpins [[lindex $bterms 0] getBPins]
  if {![[[$iterm getInst] getMaster] isBlock] || [llength $bpins] != 1} {
    return ""
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    return ""
  }
  set box [lindex $boxes 0]
  set pin [$iterm getBBox]
  if {[$box xMin] != [$pin xMin] || [$box yMin] != [$pin yMin] || [$box xMax] != [$pin xMax] || [$box yMax] != [$pin yMax]} {
    return ""
  }
  return $box
}
