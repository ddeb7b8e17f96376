# rke_top clock tree preparation

# Keep the shift phase drivers for the tree
# Each phase is a generated clock on the inverter after its generator flop.
# The tree builder clones that inverter beside the phase's far loads, and it
# crashes on a clock pin that repair removes (signal 11), so the inverters
# are held until the tree is built. The SDC puts the phase on every clone.
set phase_drivers [get_cells -of_objects [get_pins -of_objects [get_nets {shift_clk[*]}] -filter "direction == output"]]
set_dont_touch $phase_drivers
puts "Shift phase drivers kept for the tree: [llength $phase_drivers]"

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is nearly three times M5's. With
# it the tree put clk at 982 ps and axi_clk at 282 ps at slow, and the
# crossing balance added 31 delay buffers to axi_clk, which on M5 wires left
# axi_clk 350 ps behind clk and 47 register reads 343 ps short of hold.
set_wire_rc -clock -layer M5
