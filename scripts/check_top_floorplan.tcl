# Top pin sides

source $::env(RKE_FLOW)/lib/setup.tcl

# Open the database
if {![file exists $::env(RKE_ODB)]} {
  rke::fail "no database $::env(RKE_ODB)"
}
read_db $::env(RKE_ODB)
if {[info exists ::env(RKE_BREAK)]} {
  rke::step "breaking the database with [file tail $::env(RKE_BREAK)]"
  source $::env(RKE_BREAK)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set failures {}
rke::step "checking [file tail $::env(RKE_ODB)]"

# Find the side of each port
# Engine ports of u_part0 to u_part3 belong on the south edge and those of
# u_part4 to u_part7 on the north edge. Every other port belongs on the west
# edge.
set sides {south 0 north 0 west 0}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^p([0-7])_(ib|ob|vd|cm)_} $name -> number]} {
    set expected [expr {$number < 4 ? "south" : "north"}]
    set layers {M5}
  } else {
    set expected west
    set layers {M4 M6}
  }

  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend failures "port $name is not placed"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $layers} {
    lappend failures "port $name is on $layer, expected [join $layers { or }]"
  }

  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {$side ne $expected} {
    lappend failures [format "port %s is on the %s edge at %.3f %.3f um, expected %s" $name $side \
      [rke::um [$box xMin]] [rke::um [$box yMin]] $expected]
    continue
  }
  dict incr sides $side
  if {$side eq "west"} {
    lappend west_pins [list $layer [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  }
}
dict for {side count} $sides {
  rke::step "$count ports on the $side edge"
}
if {[dict get $sides west] == 0} {
  lappend failures "no port on the west edge"
}

# Check the west pins against their tracks
# Each pin must sit on a track of its layer, and no two pins may share one.
foreach layer {M4 M6} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$grid eq "NULL"} {
    lappend failures "no $layer tracks in the block"
    continue
  }
  set tracks {}
  foreach y [$grid getGridY] {
    dict set tracks $y 1
  }
  set pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $west_pins $layer]]
  set previous ""
  set closest ""
  foreach entry $pins {
    lassign $entry -> y name
    if {![dict exists $tracks $y]} {
      lappend failures [format "port %s at %.3f um is off the %s tracks" $name [rke::um $y] $layer]
    }
    if {$previous ne ""} {
      set gap [expr {$y - $previous}]
      if {$gap == 0} {
        lappend failures "port $name shares its $layer track with another port"
      }
      if {$closest eq "" || $gap < $closest} {
        set closest $gap
      }
    }
    set previous $y
  }
  if {$closest ne ""} {
    rke::step [format "%d west pins on %s, closest %.3f um apart" [llength $pins] $layer [rke::um $closest]]
  }
}

# Verdict
foreach failure [lrange $failures 0 49] {
  puts "rke: $failure"
}
if {[llength $failures] > 0} {
  rke::fail "[llength $failures] problems in the top's pins"
}
rke::step "top pins pass"
