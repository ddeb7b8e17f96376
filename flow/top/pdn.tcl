# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump lattice
# Bumps sit on a 50 um array centred on the die, VDD and VSS alternating, so
# each rail's nearest bumps are about 71 um apart. Every bump column gets six
# M9 straps under its 16 um pad, three of VDD on the west half and three of
# VSS on the east half, because M8 and M9 straps are at most 2 um wide. The
# offset is the centre of the first strap.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set bump_pitch 50.0
set pad 16.0
set columns [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $bump_pitch) + 1}]
set bump_x [expr {($die_width - $bump_pitch * ($columns - 1)) / 2.0}]
set bump_y [expr {($die_height - $bump_pitch * ($rows - 1)) / 2.0}]
puts [format "Bumps: %d x %d, first at %.2f %.2f um" $columns $rows $bump_x $bump_y]

# Standard-cell rails and top straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch $bump_pitch \
  -nets {VDD VDD VDD VSS VSS VSS} -offset [expr {$bump_x - 6.75}]

# Connect the layers
# The cut pitches keep the V6 to V8 arrays at the deck's spacing, which
# pdngen's default arrays break. In the rail stacks the V6 cuts stood 34 nm
# apart against the deck's 45 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Each partition brings its grid up to M6 with supply pins there, and the
# top's M7 straps drop onto them wherever they cross.
define_pdn_grid -name partitions -macro -cells rke_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
