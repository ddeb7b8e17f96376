# rke_part macro placement

source $::env(RKE_FLOW)/lib/floorplan.tcl

lassign [rke::core_box] core_x0 core_y0 core_x1 core_y1

# Find the macros by role
set key_slot0 [rke::find_instance fakeram7_64x256 u_key0.*]
set key_slot1 [rke::find_instance fakeram7_64x256 u_key1.*]
set salts [rke::find_instance fakeram7_64x256 u_salt.*]
set receive_state [rke::find_instance fakeram7_64x256 u_rx_state.*]
set transmit_pn [rke::find_instance fakeram7_128x64 u_tx_pn.*]

lassign [rke::master_size $key_slot0] wide_width wide_height
lassign [rke::master_size $transmit_pn] small_width small_height
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Leave a gap in each stack
# An upper SRAM's lowest pin sits 48 nm above its edge, and the macro below
# blocks all of M4, so abutting stacks break the 72 nm spacing of wide M4.
# Two M4 pitches keep the pins on their tracks and clear the rule.
set stack_gap 0.096

# Key slots stacked at the west end, pins facing east
# Both stacks sit against the inner edge, which leaves the context band along the outer edge.
lassign [rke::place_macro $key_slot1 $core_x0 [expr {$core_y1 - $wide_height}] MY] x y
rke::place_macro $key_slot0 $x [expr {$y - $stack_gap - $wide_height}] MY

# Salts and receive state stacked at the east end, pins facing west
set east_x [expr {$core_x1 - $wide_width}]
lassign [rke::place_macro $receive_state $east_x [expr {$core_y1 - $wide_height}] R0] x y
rke::place_macro $salts $x [expr {$y - $stack_gap - $wide_height}] R0

# Transmit PNs beside the east stack, against the inner edge
set pn_x [expr {$x - $halo_x - $small_width}]
rke::place_macro $transmit_pn $pn_x [expr {$core_y1 - $small_height}] R0
