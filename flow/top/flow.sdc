# rke_top flow constraints

# Functional constraints with free test inputs
# The flow leaves test_mode and scan_en free, so that repair buffers the mode
# nets, which run to every partition, and port buffering reaches them too.
# Sign-off holds them by case analysis in each mode.
source $::env(TOP_ROOT)/constraints/rke_top.func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Mode inputs
# test_mode and scan_en change only while the clocks are stopped, and every
# sign-off mode holds them constant, so their paths to the scan enables and
# the partitions are not timed in the flow. Hold repair on them took over
# 300 endpoints of buffers at the axi_clk registers alone.
set_false_path -from [get_ports {test_mode scan_en}]
