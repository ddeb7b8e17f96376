# rke_top shift mode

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
# Shift mode holds test_mode high
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# Stopped core and AXI clocks
# The tester holds clk and axi_clk low in this mode. Each is cut at the end of
# its buffers (the root muxes and the partitions' clk pins), because
# check_setup does not follow case analysis through the root muxes and a
# partition view keeps its clk arcs, written as it is with the test inputs
# free. Cut there, clk still reaches every partition clk pin, so that none
# reads as an unclocked register pin, while its arcs are disabled.
set_disable_timing [clock_leaf_loads [get_nets {clk axi_clk}]]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port references
# Every port counts from its phase at the block boundary. Phases 1 to 3 clock
# no register of the top, so at_mean_arrival gives their generated edge, the
# phase as the tester makes it from test_clk.
source /opt/signoff/sdc.tcl
foreach phase {0 1 2 3} {
  set shift($phase) [port_reference shift_clk$phase]
}
set test [port_reference test_clk]

# Tester timing set
# Inputs change from 1.5 to 2.5 ns after their phase's edge, and outputs are
# strobed 8.0 ns after it, within the 10 ns shift period.
set input_early 1500
set input_late 2500
set output_required 2000

# Partition ports on their phases
foreach {partition phase} {0 0 1 1 2 2 3 3 4 2 5 3 6 0 7 1} {
  set inputs [get_ports -filter "direction == input" p${partition}_*]
  set_input_delay {*}$shift($phase) -max $input_late $inputs
  set_input_delay {*}$shift($phase) -min $input_early $inputs

  set outputs [get_ports -filter "direction == output" p${partition}_*]
  set_output_delay {*}$shift($phase) -max $output_required $outputs
  set_output_delay {*}$shift($phase) -min 0 $outputs
}

# Top ports on phase 0
set top_inputs [get_ports -filter "direction == input" {s_axi_* top_scan_in* test_mode scan_en}]
set_input_delay {*}$shift(0) -max $input_late $top_inputs
set_input_delay {*}$shift(0) -min $input_early $top_inputs

set top_outputs [get_ports -filter "direction == output" {s_axi_* top_scan_out* irq alarm}]
set_output_delay {*}$shift(0) -max $output_required $top_outputs
set_output_delay {*}$shift(0) -min 0 $top_outputs

# Shift-clock generator control
set_input_delay {*}$test -max 1000 [get_ports shift_clk_run]
set_input_delay {*}$test -min 0 [get_ports shift_clk_run]

# Resets
# rst_n and axi_rst_n are asserted asynchronously and only reach their
# synchronizers, so they are bounded by a maximum delay and have no hold check.
set_input_delay -clock shift_clk0 0 [get_ports {rst_n axi_rst_n}]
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
