# Selfheal-RKE top sign-off, shared by the functional and shift-mode power runs
include = "signoff/rke_top.limits.toml"
design = "design.json"
patience = 4

# Related clocks
# axi_clk is clk divided by two outside the block with rising edges aligned,
# so paths between the two are timed as synchronous and need no synchronizer.
related_clocks = [["clk", "axi_clk"]]


# Build folders, the partition's finished variant (base, or eco, eco2 and
# eco3 after its timing ECO rounds) and its views, and the top's finished variant
# (eco after the scripted ECO stage on the routed database, or base as the
# flow leaves it), which a run can point elsewhere with -D
[vars]
part_work = "build/part"
part_variant = "eco3"
part_views = "build/part/results/asap7/rke_part/eco3/views"
top_work = "build/top"
top_variant = "eco"

[files]
synth = "$top_work/results/asap7/rke_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/rke_top/$top_variant/6_final.odb"
gds = "$top_work/results/asap7/rke_top/$top_variant/6_final.gds"

# Bench with design probes
# The probes bind to the clock gate wrapper and the SRAM models, which a
# mutant's flat netlist keeps only for the SRAMs and a gate-level netlist not
# at all, so they run here for coverage and mutants and never in gatesim.
[[extra_bench]]
top = "rke_top_tb"
files = ["model/rke_model_pkg.sv", "tb/top/rke_top_tb_pkg.sv", "tb/top/rke_axi_master.sv", "tb/top/rke_top_tb.sv"]
inc = ["tb/top", "tb/common"]
defines = ["RKE_TB_PROBES"]
plusargs = ["+test=axi", "+test=shift"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rke_top.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rke_top.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rke_top.shift.sdc"]

# Hardened partition
[[macro]]
name = "rke_part"
lef = "$part_views/rke_part.lef"
gds = "$part_work/results/asap7/rke_part/$part_variant/6_final.gds"
lib = { slow = "$part_views/rke_part_SS.lib", typical = "$part_views/rke_part_TT.lib", fast = "$part_views/rke_part_FF.lib" }

# Memories inside the partition
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Ready outputs and commit results
[[timing.port]]
name = ["p*_ib_desc_ready", "p*_ob_desc_ready", "p*_vd_ready"]
output_ns = [0.0, 0.600]
modes = ["func", "capture"]

[[timing.port]]
name = "p*_cm_*"
output_ns = [0.0, 0.500]
modes = ["func", "capture"]

# Test and status ports
[[timing.port]]
name = ["p*_scan_in*", "top_scan_in*", "test_mode", "scan_en"]
input_ns = [0.0, 0.200]
modes = ["func", "capture"]

[[timing.port]]
name = ["p*_scan_out*", "top_scan_out*"]
output_ns = [0.0, 0.200]
modes = ["func", "capture"]

[[timing.port]]
name = "shift_clk_run"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "alarm"
output_ns = [0.0, 0.500]
modes = ["func", "capture"]

[[timing.port]]
name = "irq"
output_ns = [0.0, 0.900]
modes = ["func", "capture"]

# Shift mode: every port on its shift phase, by the tester's timing set
# (inputs change 1.5 to 2.5 ns after the phase's edge, outputs are strobed
# 8.0 ns after it)
[[timing.port]]
name = "*"
input_ns = [1.5, 2.5]
output_ns = [0.0, 2.0]
modes = ["shift"]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks outside the locked modes
[[timing.clock]]
name = "shift_clk*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
modes = ["func", "capture"]

[[timing.clock]]
name = "test_clk"
period_ns = 2.5
uncertainty_ns = [0.008, 0.300]
modes = ["func", "capture"]

[[timing.clock]]
name = "clk"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
modes = ["shift"]

[[timing.clock]]
name = "axi_clk"
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]
modes = ["shift"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["top_scan_in*", "top_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Unused AXI4-Lite fields, as the interface document gives them
[[allow]]
what = "unread_input"
names = ["s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "the slave ignores the protection type of every access"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, never EXOKAY or DECERR, so the low response bit is always 0"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asserted asynchronously and released through two-flop synchronizers on clk, axi_clk and test_clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
reason = "the AXI reset is asserted asynchronously and released through a two-flop synchronizer on axi_clk"

# Spine and partition pins
[[crossing]]
scheme = "other"
from = ["slice[*].u_spine.part_*"]
to = ["u_part*.*"]
modes = ["func", "capture"]
reason = "The partition's clock root selects clk while scan_en is 0, so its pin registers run on clk in func and capture. The view's shift_clk arcs apply in shift mode only."

[[crossing]]
scheme = "other"
from = ["u_part*.*"]
to = ["slice[*].u_spine.top_*"]
modes = ["func", "capture"]
reason = "The partition's clock root selects clk while scan_en is 0, so its pin registers run on clk in func and capture. The view's shift_clk arcs apply in shift mode only."

# Scan inputs into the partitions outside shift mode
[[crossing]]
scheme = "other"
from = ["p*_scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "capture"]
reason = "scan_en is 0 by case analysis in func and capture, so no flop of the partition selects its scan input; the func and capture SDCs keep these ports' delays and hold checks and take their setup out (design review C2), and the testbenches assert that scan_en stays low in every func and capture run."

# Constant context bits
[[crossing]]
scheme = "static"
from = ["u_part*.ib_ctx_data[388]", "u_part*.ib_ctx_data[395]",
  "u_part*.ib_ctx_data[397]", "u_part*.ib_ctx_data[398]",
  "u_part*.ib_ctx_data[399]", "u_part*.ob_ctx_data[440]",
  "u_part*.ob_ctx_data[441]", "u_part*.ob_ctx_data[442]",
  "u_part*.ob_ctx_data[443]", "u_part*.ob_ctx_data[444]",
  "u_part*.ob_ctx_data[445]", "u_part*.ob_ctx_data[446]",
  "u_part*.ob_ctx_data[447]", "u_part*.ob_ctx_data[456]",
  "u_part*.ob_ctx_data[459]", "u_part*.ob_ctx_data[460]",
  "u_part*.ob_ctx_data[461]", "u_part*.ob_ctx_data[462]",
  "u_part*.ob_ctx_data[463]"]
reason = "These bits are constant in the partition's RTL, so its view has no arc for them. They are the reserved bits, PN bits 63:56, tag_index bit 4 (14 tracker entries) and the reason bit that no drop reason of that direction sets."
