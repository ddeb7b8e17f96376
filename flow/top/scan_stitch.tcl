# rke_top scan chains

source $::env(TOP_ROOT)/flow/lib/eco.tcl

set block [ord::get_db_block]
set chain_count 8

# Collect the scan flops by clock domain
# In shift mode clk and axi_clk are both replaced by phase 0, but through two
# root multiplexers and two trees. Each domain therefore fills whole chains in
# turn, the larger first, so that only one chain crosses from the core flops
# to the AXI flops.
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set domains [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $domains]
set placed {}
dict for {clock flops} $domains {
  rke::step "[llength $flops] scan flops on $clock"
  set entries {}
  foreach inst $flops {
    lassign [rke::centre $inst] x y
    lappend entries [list $x $y $inst]
  }
  lappend placed {*}[lsort -integer -index 0 $entries]
}
set total [llength $placed]
rke::step "ordering $total scan flops into $chain_count chains"

# Order the chains by placement
# The spine is long and low, so the flops of a domain are cut from west to
# east into stripes of equal count, one a chain. A chain runs east through
# the south half of its stripe and back west through the north half, so both
# of its ends lie at the west end of the stripe, nearest the scan pins.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set order {}
  set stripe [lrange $placed $first $last]
  foreach clock [dict keys $domains] {
    set part [lmap entry $stripe {
      if {[[[[lindex $entry 2] findITerm CLK] getNet] getName] ne $clock} continue
      set entry
    }]
    set part [lsort -integer -index 1 $part]
    set half [expr {[llength $part] / 2}]
    set east [lsort -integer -increasing -index 0 [lrange $part 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 0 [lrange $part $half end]]
    lappend order {*}[lmap entry [concat $east $west] {lindex $entry 2}]
  }
  lappend chains $order
}

# Stitch each chain between its scan pins
set chain 0
set lengths {}
foreach order $chains {
  if {[string match *_sync.first* [[lindex $order end] getName]]} {
    rke::fail "chain $chain ends on the synchronizer stage [[lindex $order end] getName]"
  }
  rke::stitch_chain $block "top_scan_in\[$chain\]" "top_scan_out\[$chain\]" $order
  lappend lengths [llength $order]
  incr chain
}
global_connect

# Check the balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
rke::step "stitched $chain_count chains on shift phase 0, lengths $shortest to $longest"
if {$longest > 1.05 * $shortest} {
  rke::fail "chain lengths $shortest to $longest differ by more than 5%"
}

# Write the chain order, scan-in end first
file mkdir $::env(TOP_REPORTS)
set report [open $::env(TOP_REPORTS)/scan_chains.txt w]
set chain 0
foreach order $chains {
  puts $report "chain $chain length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  incr chain
}
close $report
rke::step "wrote $::env(TOP_REPORTS)/scan_chains.txt"
