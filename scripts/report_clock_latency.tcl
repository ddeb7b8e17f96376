# Clock latency and skew by clock and mode

source $::env(RKE_FLOW)/lib/setup.tcl
source $::env(RKE_FLOW)/lib/sessions.tcl

set script [file normalize [info script]]

# One mode at one corner
if {[info exists ::env(RKE_MODE)]} {
  set tag [rke::open_session]
  set_propagated_clock [all_clocks]

  # Report every clock, with the views' internal latency
  report_clock_latency -include_internal_latency -digits 1 > $::env(RKE_OUT)/latency_$::env(RKE_MODE)_$tag.rpt

  # Summarize the rise edges by clock
  set channel [open $::env(RKE_OUT)/latency_$::env(RKE_MODE)_$tag.rpt]
  set clock ""
  set edge ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      continue
    }
    if {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
      set latency($clock) [list $early $late]
    }
    if {$edge eq "rise" && [regexp {^\s+([-0-9.]+) skew$} $line -> skew]} {
      rke::step [format "%s %s: %s latency %s to %s ps, skew %s ps" \
        $::env(RKE_MODE) $tag $clock {*}$latency($clock) $skew]
    }
  }
  close $channel
  if {[array size latency] == 0} {
    rke::fail "$::env(RKE_MODE) $tag: no clock latency in the report"
  }
  exit 0
}

# Check the inputs
foreach name {RKE_ODB RKE_SPEF} {
  if {![file exists $::env($name)]} {
    rke::fail "no file $::env($name)"
  }
}
file mkdir $::env(RKE_OUT)

# Report each mode at each corner in its own session
set failed [rke::run_sessions $script $::env(RKE_MODES)]
if {[llength $failed] > 0} {
  rke::fail "no latency report for [join $failed {, }]"
}
rke::step "latency reports in $::env(RKE_OUT)"
