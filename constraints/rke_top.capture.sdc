# rke_top capture mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock
# axi_clk is clk divided by two outside the block, rising edges aligned, so it
# is declared on its own port as a 2 ns clock synchronous to clk.
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Test clock
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Shared procedures
source [file join [file dirname [info script]] rke_top.procs.tcl]

# Shift phases
foreach phase {0 1 2 3} {
  set first [expr {1 + 2 * $phase}]
  create_generated_clock -name shift_clk$phase -source [get_ports test_clk] \
    -edges [list $first [expr {$first + 4}] [expr {$first + 8}]] [phase_drivers $phase]
  set_clock_uncertainty -setup 300 [get_clocks shift_clk$phase]
  set_clock_uncertainty -hold 8 [get_clocks shift_clk$phase]
}

# Mode
# Capture mode holds test_mode high
set_case_analysis 1 [get_ports test_mode]
# Capture mode holds scan_en low
set_case_analysis 0 [get_ports scan_en]

# Stopped shift phases
# The generator is parked in this mode. Each phase is cut at the end of its
# buffers (the root muxes and the partitions' shift_clk pins), because
# check_setup does not follow case analysis through the root muxes and a
# partition view keeps its shift_clk arcs, written as it is with the test
# inputs free. Cut there, the phase still reaches every shift_clk pin, so that
# none reads as an unclocked register pin, while its arcs are disabled.
foreach phase {0 1 2 3} {
  set_disable_timing [clock_leaf_loads [get_nets -of_objects [phase_drivers $phase]]]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port references
source /opt/signoff/sdc.tcl
set core [port_reference clk]
set axi [port_reference axi_clk]
set test [port_reference test_clk]

# Descriptors
set descriptors [get_ports {p*_ib_desc_valid p*_ib_desc_data* p*_ob_desc_valid p*_ob_desc_data*}]
set_input_delay {*}$core -max 450 $descriptors
set_input_delay {*}$core -min 0 $descriptors

# Verdicts
set verdicts [get_ports {p*_vd_valid p*_vd_data*}]
set_input_delay {*}$core -max 400 $verdicts
set_input_delay {*}$core -min 0 $verdicts

# Contexts and commit results
set contexts [get_ports {p*_ib_ctx_* p*_ob_ctx_* p*_cm_valid p*_cm_data*}]
set_output_delay {*}$core -max 500 $contexts
set_output_delay {*}$core -min 0 $contexts

# Ready outputs
set readies [get_ports {p*_ib_desc_ready p*_ob_desc_ready p*_vd_ready}]
set_output_delay {*}$core -max 600 $readies
set_output_delay {*}$core -min 0 $readies

# Scan and mode inputs
set test_inputs [get_ports {p*_scan_in* top_scan_in* test_mode scan_en}]
set_input_delay {*}$core -max 200 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

set test_outputs [get_ports {p*_scan_out* top_scan_out*}]
set_output_delay {*}$core -max 200 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# Scan data
# scan_en is 0 in this mode, so no flop selects its scan input and the scan
# ports carry no data at the core clock's period. Their setup against clk is
# not checked, while their delays and hold checks stay. A top chain that
# starts or ends on axi_clk registers keeps its setup check there, because
# the crossing needs a bound. The testbenches assert that scan_en stays low in
# every run of this mode.
set_false_path -setup -from [get_ports {p*_scan_in* top_scan_in*}] -to [get_clocks clk]
set_false_path -setup -from [get_clocks clk] -to [get_ports {p*_scan_out* top_scan_out*}]

# Alarm
set_output_delay {*}$core -max 500 [get_ports alarm]
set_output_delay {*}$core -min 0 [get_ports alarm]

# AXI4-Lite and interrupt
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi -max 900 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs

set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Shift-clock generator control
set_input_delay {*}$test -max 1000 [get_ports shift_clk_run]
set_input_delay {*}$test -min 0 [get_ports shift_clk_run]

# Resets
# rst_n and axi_rst_n are asserted asynchronously and only reach their
# synchronizers, so they are bounded by a maximum delay and have no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Constant context bits
# The partition drives these bits from tie cells, because they are reserved or
# never set (the top bit of a 16-entry tracker index, unused drop reasons), so
# its view gives them no arc. Case analysis marks them as the constants they are.
set constant_bits {
  ib_ctx_data[388] ib_ctx_data[395] ib_ctx_data[397] ib_ctx_data[398] ib_ctx_data[399]
  ob_ctx_data[440] ob_ctx_data[441] ob_ctx_data[442] ob_ctx_data[443] ob_ctx_data[444]
  ob_ctx_data[445] ob_ctx_data[446] ob_ctx_data[447] ob_ctx_data[456] ob_ctx_data[459]
  ob_ctx_data[460] ob_ctx_data[461] ob_ctx_data[462] ob_ctx_data[463]
}
foreach partition {0 1 2 3 4 5 6 7} {
  foreach bit $constant_bits {
    set_case_analysis 0 [get_pins u_part$partition/$bit]
  }
}
