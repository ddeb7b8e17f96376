# Flat timing of the whole hierarchy

set started [clock seconds]

# Report progress
proc step {message} {
  puts "flat: $message ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

# Stop the run
proc fail {message} {
  puts "flat: FAIL $message"
  flush stdout
  exit 1
}

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set mode [setting RKE_MODE]
set corner [setting RKE_CORNER]
set sdc [setting RKE_SDC]
set libs [setting RKE_LIBS]
set top_netlist [setting RKE_TOP_NETLIST]
set part_netlist [setting RKE_PART_NETLIST]
set part_spefs [setting RKE_PART_SPEFS]
set top_spef [setting RKE_TOP_SPEF]
set out [setting RKE_OUT]
set annotation_limit [setting RKE_ANNOTATION_LIMIT 10]
set path_count [setting RKE_PATH_COUNT 5]
file mkdir $out
step "mode $mode, corner $corner, reports in $out"

# Check the inputs
foreach {what path} [list "top netlist" $top_netlist "partition netlist" $part_netlist "SDC" $sdc] {
  if {![file readable $path]} {
    fail "no $what $path"
  }
}
foreach lib $libs {
  if {![file readable $lib]} {
    fail "no Liberty file $lib"
  }
}
if {[llength $part_spefs] % 2 != 0} {
  fail "RKE_PART_SPEFS must pair each partition instance with a SPEF file"
}
foreach {copy spef} $part_spefs {
  if {![file readable $spef]} {
    fail "no SPEF $spef for $copy"
  }
}
if {$top_spef ne "none" && ![file readable $top_spef]} {
  fail "no top SPEF $top_spef"
}

# Read the libraries
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
step "read [llength $libs] Liberty files"

# Refuse the partition's timing view, which would shadow its netlist
if {[llength [get_lib_cells -quiet */rke_part]] > 0} {
  fail "a Liberty view of rke_part is loaded, which flat timing must not read"
}

# Link both netlists
read_verilog $part_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes rke_top} message]} {
  fail "rke_top does not link: $message"
}
step "linked rke_top with [llength [get_cells -hierarchical *]] instances"

# Check the partition copies
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "rke_part"} {
    lappend copies [get_full_name $cell]
  }
}
if {[llength $copies] == 0} {
  fail "rke_top holds no instance of rke_part"
}
foreach copy $copies {
  if {[get_property [get_cells $copy] is_hierarchical] != 1} {
    fail "$copy is not linked to the partition netlist"
  }
  if {[lsearch -exact [dict keys $part_spefs] $copy] < 0} {
    fail "$copy has no SPEF in RKE_PART_SPEFS"
  }
}
foreach copy [dict keys $part_spefs] {
  if {[lsearch -exact $copies $copy] < 0} {
    fail "RKE_PART_SPEFS names $copy, which is no partition instance of rke_top"
  }
}
step "[llength $copies] partition copies: [join $copies {, }]"

# Read the parasitics
# Read the top's SPEF first. A partition SPEF read under -path then extends the
# top's network of every net across its edge, while a top SPEF read later would
# replace those networks with its own half.
if {$top_spef ne "none"} {
  read_spef $top_spef
  step "read [file tail $top_spef] onto rke_top"
} else {
  step "no top SPEF (RKE_TOP_SPEF=none), so the top's nets carry no parasitics"
}
foreach {copy spef} $part_spefs {
  read_spef -path $copy $spef
  step "read [file tail $spef] onto $copy"
}

# Count the drivers without parasitics
# A driver whose net reaches no load (a dummy clock load, an unused port)
# carries nothing to time and is left out.
proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "annotation report names $name, which is no pin or port"
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Name the partition copy that holds an object, or the top
proc owner {name copies} {
  foreach copy $copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return top
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt r]
set section ""
set missing {}
set partial {}
set dangling 0
foreach owner [concat $copies top] {
  dict set missing $owner 0
  dict set partial $owner 0
}
while {[gets $channel line] >= 0} {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section missing
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "missing" && [regexp {^ (\S+)$} $line -> driver]} {
    if {[has_loads $driver]} {
      dict incr missing [owner $driver $copies]
    } else {
      incr dangling
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    dict incr partial [owner $driver $copies]
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
  } elseif {$line ne ""} {
    fail "annotation.rpt: line not read: $line"
  }
}
close $channel
if {$section ne "partial"} {
  fail "annotation.rpt holds no report of partially annotated drivers"
}
step "drivers without parasitics: [join [lmap {owner count} $missing {format "%s %d" $owner $count}] {, }] ($dangling more drive no load)"
step "drivers with part of their loads annotated: [join [lmap {owner count} $partial {format "%s %d" $owner $count}] {, }]"
dict for {owner count} $missing {
  if {$owner eq "top" && $top_spef eq "none"} {
    continue
  }
  if {$count > $annotation_limit} {
    fail "$owner: $count drivers have no parasitics (at most $annotation_limit), see annotation.rpt"
  }
}
dict for {owner count} $partial {
  if {$top_spef eq "none"} {
    continue
  }
  if {$count > $annotation_limit} {
    fail "$owner: $count drivers have parasitics to only part of their loads (at most $annotation_limit), see annotation.rpt"
  }
}

# Hold every clock gate's SE pin at 0
# The kit's ICG cells give their enabled state a falling arc only, and OpenSTA
# drops the unconditional arc once that state is constant. With SE held at 1 by
# test_mode (capture and shift) no rising edge would pass, and every register
# behind a gate would go untimed. At 0 the clock arc is the same, and the
# gate's enable is checked as in func mode.
set gate_pins {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  lappend gate_pins [get_pins [get_full_name $gate]/SE]
}
if {[llength $gate_pins] > 0} {
  suppress_msg 1521
  set_case_analysis 0 $gate_pins
}
step "held SE at 0 on [llength $gate_pins] clock gates"

# Take the port references of the top's sign-off run
# The flat netlist holds the partitions' registers, so the clocks' mean
# arrival here would differ from the top's. The SDC's port_reference procedure
# reads these references instead (rke_top constraint procedures).
set effective [file join [file dirname [setting RKE_TOP_REPORT]] timing $mode $corner effective.sdc]
if {![file readable $effective]} {
  fail "no constraints of the top's sign-off run for $mode at $corner ($effective)"
}
set channel [open $effective r]
while {[gets $channel line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    fail "[file tail $effective]: no clock in: $line"
  }
  if {![info exists ::port_references($clock)]} {
    set ::port_references($clock) ""
  }
  # Delays set on the clock alone, such as the resets', leave the reference as it is
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    continue
  }
  if {$::port_references($clock) ni [list "" $pin]} {
    fail "[file tail $effective]: $clock has two references, $::port_references($clock) and $pin"
  }
  set ::port_references($clock) $pin
}
close $channel
if {[array size ::port_references] == 0} {
  fail "[file tail $effective] holds no port delay"
}
foreach clock [lsort [array names ::port_references]] {
  set reference [expr {$::port_references($clock) eq "" ? "its own edge" : $::port_references($clock)}]
  step "port delays on $clock count from $reference, as in the top's sign-off run"
}

# Read the constraints
# The SDC places its port delays at the clocks' mean arrival, which it measures
# only once the clocks are propagated.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
step "read [file tail $sdc] with [llength [all_clocks]] clocks, propagated"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  step "port delays on [string range $key 0 [expr {$comma - 1}]] count from [string range $key [expr {$comma + 1}] end]"
}

# Derate the fakeram macros by 10%, as the partition's SDCs do, because the
# kit gives them one Liberty view for every corner. The top's SDCs leave them
# out, since its timing views hide the macros.
set macros [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_128x64}]
if {[llength $macros] > 0} {
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
  step "derated [llength $macros] fakeram Liberty cells by 10%"
}

# Check what is left untimed
# These are the checks of check_setup, which must be clean at the top as well.
set untimed {}
set channel [open $out/check_timing.rpt w]
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  puts $channel [lindex $error 0]
  foreach name [lrange $error 1 end] {
    puts $channel "  $name"
  }
  step "check_timing: [lindex $error 0]"
  lappend untimed [lindex $error 0]
}
close $channel

# Time every endpoint
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set figures [dict create mode $mode corner $corner]
foreach {side word} {max setup min hold} {
  dict set figures ${word}_wns_ps [ps [sta::worst_slack_cmd $side]]
  dict set figures ${word}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
  dict set figures ${word}_violations [sta::endpoint_violation_count $side]
  step "$word: worst [dict get $figures ${word}_wns_ps] ps, total [dict get $figures ${word}_tns_ps] ps,\
    [dict get $figures ${word}_violations] endpoints violated"
}

# Split the endpoints by their worst path
# A path is inside when it starts and ends in one partition copy, top when
# neither end is in a partition, and crossing otherwise.
proc path_class {start end copies} {
  set from [owner $start $copies]
  set to [owner $end $copies]
  if {$from ne $to} {
    return crossing
  }
  return [expr {$from eq "top" ? "top" : "inside"}]
}

report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $out/setup_worst.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $out/hold_worst.rpt
set classes {inside crossing top}
foreach {side word} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  foreach class $classes {
    dict set split $class [dict create endpoints 0 wns "" tns 0.0 violations 0 paths {}]
  }
  set seen {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    set class [path_class [get_full_name [get_property $end startpoint]] $endpoint $copies]
    set slack [$end slack]
    dict with split $class {
      incr endpoints
      if {$wns eq ""} {
        set wns $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr violations
      }
      if {[llength $paths] < $path_count} {
        lappend paths $end
      }
    }
  }
  step "$word: [dict size $seen] endpoints timed, [sta::endpoint_count] in the design"
  foreach class $classes {
    dict with split $class {
      set shown [expr {$wns eq "" ? "none" : [ps $wns]}]
      dict set figures ${class}_${word}_wns_ps $shown
      dict set figures ${class}_${word}_tns_ps [ps $tns]
      dict set figures ${class}_${word}_violations $violations
      step "$word, $class paths: $endpoints endpoints, worst $shown ps, total [ps $tns] ps, $violations violated"
    }
  }

  # Write the worst paths of each class
  # Progress lines are left out here, because the redirection takes stdout too.
  sta::redirect_file_begin $out/${word}_paths.rpt
  foreach class $classes {
    dict with split $class {
      sta::report_line "$class paths, $endpoints endpoints, worst [dict get $figures ${class}_${word}_wns_ps] ps"
      if {[llength $paths] > 0} {
        sta::report_path_ends $paths
      }
    }
  }
  sta::redirect_file_end
}

# Compare with the sign-off run of each level
# The top's run times the partitions by their Liberty views, so it covers the
# crossing and top paths, and the partition's own run covers the paths inside.
# Flat timing may read worse by the margin only: hold inside a block reads 4 to
# 6 ps worse in a flat run on this kit (signoff help closing), while a view
# written with the clock port's driving cell is 23 to 25 ps optimistic, which
# the margin must still catch.
set margin [setting RKE_MARGIN_PS 10]
set failures {}

# Read one figure of a sign-off report, in ps
proc signoff_figure {report name} {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  if {![regexp "\"$name\"\\s*:\\s*(-?\[0-9.eE+\]+)" $text -> value]} {
    return ""
  }
  return [format %.1f [expr {$value * 1000.0}]]
}

# Take the least of some slacks, skipping classes without endpoints
proc worst {args} {
  set values [lmap value $args {expr {$value eq "none" ? [continue] : $value}}]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
}

foreach {level report classes} [list top [setting RKE_TOP_REPORT] {crossing top} part [setting RKE_PART_REPORT] {inside}] {
  foreach word {setup hold} {
    set flat [worst {*}[lmap class $classes {dict get $figures ${class}_${word}_wns_ps}]]
    set reference none
    if {![file readable $report]} {
      lappend failures "no sign-off report of the $level level at $report, so its $word slack is not compared"
    } else {
      set reference [signoff_figure $report ${word}_slack_${mode}_${corner}_ns]
      if {$reference eq ""} {
        set reference none
        lappend failures "$report holds no ${word}_slack_${mode}_${corner}_ns"
      } elseif {$flat ne "none" && $flat < $reference - $margin} {
        lappend failures "flat $word slack of [join $classes { and }] paths is $flat ps, worse than the $level run's $reference ps by more than $margin ps"
      }
    }
    dict set figures signoff_${level}_${word}_ps $reference
    step "$word of [join $classes { and }] paths: flat $flat ps, $level sign-off $reference ps"
  }
}

# Judge the run
foreach word {setup hold} {
  if {[dict get $figures ${word}_wns_ps] < 0} {
    lappend failures "flat $word slack is [dict get $figures ${word}_wns_ps] ps on [dict get $figures ${word}_violations] endpoints"
  }
}
foreach finding $untimed {
  lappend failures "check_timing: $finding, see check_timing.rpt"
}
if {$top_spef eq "none"} {
  lappend failures "no top SPEF was read, so these figures leave out the top's wires"
}
dict set figures untimed [llength $untimed]
dict set figures top_parasitics [expr {$top_spef eq "none" ? "none" : "read"}]
dict set figures seconds [expr {[clock seconds] - $started}]
dict set figures status [expr {[llength $failures] ? "fail" : "pass"}]
puts "flat-summary [join [lmap {key value} $figures {string cat $key = $value}] { }]"
foreach failure $failures {
  step "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
step "flat timing of $mode at $corner passes"
