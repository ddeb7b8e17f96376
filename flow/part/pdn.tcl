# rke_part power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partition grid with its supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Find the row ends beside the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} { dict set row_ends [$box xMin] west }
  if {[$box xMax] < [$core xMax]} { dict set row_ends [$box xMax] east }
}

# Add an M5 pair over each row end
# The macros' row halo ends the rows between two regular M5 pairs, so without
# these pairs the last 4 to 5 um of those rails is fed from one side only.
# pdngen drops without a message a strap that comes within 0.144 um (twice the
# spacing) of another net's strap. Each pair therefore stays 0.2 um inside its
# row end, clear of a regular strap that lies over the end. The offset is to the
# first strap's centre line, and a pair spans 0.312 um.
dict for {end side} $row_ends {
  set x [expr {($end - [$core xMin]) / $micron}]
  if {$side eq "west"} {
    set offset [expr {$x + 0.2 + 0.06}]
  } else {
    set offset [expr {$x - 0.2 - 0.312 + 0.06}]
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
