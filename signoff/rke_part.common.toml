# Selfheal-RKE partition sign-off, shared by the functional and shift-mode power runs
include = "signoff/rke_part.limits.toml"
design = "designs/rke_part.json"


# Build folder and finished variant (base, or eco, eco2 and eco3 after the
# first, second and third timing ECO rounds), which a run can point elsewhere
# with -D. The ECO
# rounds keep the synthesized netlist.
[vars]
part_work = "build/part"
part_variant = "eco3"

[files]
synth = "$part_work/results/asap7/rke_part/base/1_2_yosys.v"
odb = "$part_work/results/asap7/rke_part/$part_variant/6_final.odb"
gds = "$part_work/results/asap7/rke_part/$part_variant/6_final.gds"

# Bench with design probes
# The probes bind to the clock gate wrapper and the SRAM models, which a
# mutant's flat netlist keeps only for the SRAMs and a gate-level netlist not
# at all, so they run here for coverage and mutants and never in gatesim.
[[extra_bench]]
top = "rke_part_tb"
files = ["model/rke_model_pkg.sv", "tb/part/rke_part_tb.sv"]
inc = ["tb/common"]
defines = ["RKE_TB_PROBES"]
plusargs = ["+test=install", "+test=resets", "+test=shift"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rke_part.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rke_part.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rke_part.shift.sdc"]

# Memories
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Engine port budgets, as at the top
[[timing.port]]
name = ["ib_desc_*", "ob_desc_*"]
input_ns = [0.0, 0.450]
modes = ["func", "capture"]

[[timing.port]]
name = "vd_*"
input_ns = [0.0, 0.400]
modes = ["func", "capture"]

[[timing.port]]
name = ["ib_ctx_*", "ob_ctx_*"]
output_ns = [0.0, 0.500]
modes = ["func", "capture"]

# Ready outputs and commit results
[[timing.port]]
name = ["ib_desc_ready", "ob_desc_ready", "vd_ready"]
output_ns = [0.0, 0.600]
modes = ["func", "capture"]

[[timing.port]]
name = "cm_*"
output_ns = [0.0, 0.500]
modes = ["func", "capture"]

# Spine ports, registered on both sides of the partition edge
[[timing.port]]
name = ["rst_n", "test_mode", "scan_en", "scan_in*", "inst_*", "reg_valid", "reg_write", "reg_addr*", "reg_wdata*"]
input_ns = [0.0, 0.500]
modes = ["func", "capture"]

[[timing.port]]
name = ["scan_out*", "inst_busy", "reg_rvalid", "reg_rdata*", "evt_*", "drop_pulse*", "alarm"]
output_ns = [0.0, 0.500]
modes = ["func", "capture"]

# Shift mode: every port on the partition's shift phase
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
modes = ["shift"]

# Drivers and loads
[[timing.port]]
name = ["clk", "shift_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Clocks outside the locked modes
[[timing.clock]]
name = "clk"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
modes = ["shift"]

[[timing.clock]]
name = "shift_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
modes = ["func", "capture"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Reserved and unused fields, as the interface document gives them
[[allow]]
what = "unread_input"
names = [
  "ib_desc_data[106]", "ib_desc_data[107]", "ib_desc_data[108]", "ib_desc_data[109]",
  "ib_desc_data[110]", "ib_desc_data[111]", "ib_desc_data[112]", "ib_desc_data[113]",
  "ib_desc_data[114]", "ib_desc_data[115]", "ib_desc_data[116]", "ib_desc_data[117]",
  "ib_desc_data[118]", "ib_desc_data[119]", "ib_desc_data[120]", "ib_desc_data[121]",
  "ib_desc_data[122]", "ib_desc_data[123]", "ib_desc_data[124]", "ib_desc_data[125]",
  "ib_desc_data[126]", "ib_desc_data[127]"
]
reason = "inbound descriptor bits 127:106 are reserved and ignored on input"

[[allow]]
what = "unread_input"
names = [
  "ib_desc_data[80]", "ib_desc_data[81]", "ib_desc_data[82]", "ib_desc_data[83]",
  "ib_desc_data[84]", "ib_desc_data[85]", "ib_desc_data[86]", "ib_desc_data[87]",
  "ib_desc_data[88]", "ib_desc_data[89]", "ib_desc_data[90]", "ib_desc_data[91]",
  "ib_desc_data[92]", "ib_desc_data[93]", "ib_desc_data[94]", "ib_desc_data[95]"
]
reason = "the tag takes spi bits 15:0 only, so spi bits 31:16 (descriptor bits 95:80) are not read"

[[allow]]
what = "unread_input"
names = [
  "ob_desc_data[6]", "ob_desc_data[7]", "ob_desc_data[8]", "ob_desc_data[9]",
  "ob_desc_data[10]", "ob_desc_data[11]", "ob_desc_data[12]", "ob_desc_data[13]",
  "ob_desc_data[14]", "ob_desc_data[15]", "ob_desc_data[16]", "ob_desc_data[17]",
  "ob_desc_data[18]", "ob_desc_data[19]", "ob_desc_data[20]", "ob_desc_data[21]",
  "ob_desc_data[22]", "ob_desc_data[23]", "ob_desc_data[24]", "ob_desc_data[25]",
  "ob_desc_data[26]", "ob_desc_data[27]", "ob_desc_data[28]", "ob_desc_data[29]",
  "ob_desc_data[30]", "ob_desc_data[31]", "ob_desc_data[32]", "ob_desc_data[33]",
  "ob_desc_data[34]", "ob_desc_data[35]", "ob_desc_data[36]", "ob_desc_data[37]",
  "ob_desc_data[38]", "ob_desc_data[39]", "ob_desc_data[40]", "ob_desc_data[41]",
  "ob_desc_data[42]", "ob_desc_data[43]", "ob_desc_data[44]", "ob_desc_data[45]",
  "ob_desc_data[46]", "ob_desc_data[47]", "ob_desc_data[48]", "ob_desc_data[49]",
  "ob_desc_data[50]", "ob_desc_data[51]", "ob_desc_data[52]", "ob_desc_data[53]",
  "ob_desc_data[54]", "ob_desc_data[55]", "ob_desc_data[56]", "ob_desc_data[57]",
  "ob_desc_data[58]", "ob_desc_data[59]", "ob_desc_data[60]", "ob_desc_data[61]",
  "ob_desc_data[62]", "ob_desc_data[63]", "ob_desc_data[64]", "ob_desc_data[65]",
  "ob_desc_data[66]", "ob_desc_data[67]", "ob_desc_data[68]", "ob_desc_data[69]",
  "ob_desc_data[70]", "ob_desc_data[71]", "ob_desc_data[72]", "ob_desc_data[73]",
  "ob_desc_data[74]", "ob_desc_data[75]", "ob_desc_data[76]", "ob_desc_data[77]",
  "ob_desc_data[78]", "ob_desc_data[79]", "ob_desc_data[80]", "ob_desc_data[81]",
  "ob_desc_data[82]", "ob_desc_data[83]", "ob_desc_data[84]", "ob_desc_data[85]",
  "ob_desc_data[86]", "ob_desc_data[87]", "ob_desc_data[88]", "ob_desc_data[89]",
  "ob_desc_data[90]", "ob_desc_data[91]", "ob_desc_data[92]", "ob_desc_data[93]",
  "ob_desc_data[94]", "ob_desc_data[95]", "ob_desc_data[96]", "ob_desc_data[97]",
  "ob_desc_data[98]", "ob_desc_data[99]", "ob_desc_data[100]", "ob_desc_data[101]",
  "ob_desc_data[102]", "ob_desc_data[103]", "ob_desc_data[104]", "ob_desc_data[105]",
  "ob_desc_data[106]", "ob_desc_data[107]", "ob_desc_data[108]", "ob_desc_data[109]",
  "ob_desc_data[110]", "ob_desc_data[111]", "ob_desc_data[112]", "ob_desc_data[113]",
  "ob_desc_data[114]", "ob_desc_data[115]", "ob_desc_data[116]", "ob_desc_data[117]",
  "ob_desc_data[118]", "ob_desc_data[119]", "ob_desc_data[120]", "ob_desc_data[121]",
  "ob_desc_data[122]", "ob_desc_data[123]", "ob_desc_data[124]", "ob_desc_data[125]",
  "ob_desc_data[126]", "ob_desc_data[127]"
]
reason = "outbound descriptor bits 127:6 are reserved and ignored on input"

[[allow]]
what = "unread_input"
names = [
  "vd_data[8]", "vd_data[9]", "vd_data[10]", "vd_data[11]", "vd_data[12]", "vd_data[13]",
  "vd_data[14]", "vd_data[15]", "vd_data[16]", "vd_data[17]", "vd_data[18]", "vd_data[19]",
  "vd_data[20]", "vd_data[21]", "vd_data[22]", "vd_data[23]"
]
reason = "verdict bits 23:8 are reserved and ignored on input"

[[allow]]
what = "constant_output"
names = [
  "evt_data[9]", "evt_data[10]", "evt_data[11]", "evt_data[12]", "evt_data[13]",
  "evt_data[14]", "evt_data[15]"
]
reason = "event bits 15:9 are zero"

[[allow]]
what = "constant_output"
names = [
  "ib_ctx_data[388]"
]
reason = "tag_index bit 4 is zero, because the tracker holds IN_FLIGHT_ENTRIES + 2 = 14 entries"

[[allow]]
what = "constant_output"
names = [
  "ib_ctx_data[395]"
]
reason = "reason bit 1 of an inbound drop context is zero, because inbound drops carry only no_key (0), pn_range (1) and code (4)"

[[allow]]
what = "constant_output"
names = [
  "ib_ctx_data[397]", "ib_ctx_data[398]", "ib_ctx_data[399]"
]
reason = "inbound context bits 399:397 are reserved and driven to zero"

[[allow]]
what = "constant_output"
names = [
  "ob_ctx_data[440]", "ob_ctx_data[441]", "ob_ctx_data[442]", "ob_ctx_data[443]",
  "ob_ctx_data[444]", "ob_ctx_data[445]", "ob_ctx_data[446]", "ob_ctx_data[447]"
]
reason = "packet number bits 63:56 (context bits 447:440) are always zero"

[[allow]]
what = "constant_output"
names = [
  "ob_ctx_data[456]"
]
reason = "reason bit 0 of an outbound drop context is zero, because outbound drops carry only no_key (0), code (4) and pn_exhausted (6)"

[[allow]]
what = "constant_output"
names = [
  "ob_ctx_data[459]", "ob_ctx_data[460]", "ob_ctx_data[461]", "ob_ctx_data[462]",
  "ob_ctx_data[463]"
]
reason = "outbound context bits 463:459 are reserved and driven to zero"
