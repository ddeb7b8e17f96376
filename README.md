# Selfheal-RKE

Selfheal-RKE is the MACsec and IPsec rekey engine of a 32-port 200G switch,
built in ASAP7 at 1.0 GHz. Eight identical partitions (`rke_part`), one per
port, each hold the keys, salts and packet-number state of 64 association
pairs in five SRAM macros, hand 400-bit and 464-bit key contexts to the
port's AES-GCM engine, track every packet in flight, and move the replay
window when the engine's verdict returns, so that a late verdict on the old
key of a rekey never disturbs the new one. The top (`rke_top`) holds the
AXI4-Lite slave, the key install broadcast, the rekey event queue, the drop
counters and the shift-clock generator for staggered-clock scan.

The design is **not signed off**: the partition is, the top is not.

- **RTL.** Commit 5a091b7 mended three faults of the partition: an
  install's reopen undone by a close found before it, a control-word
  injection taken by a write that left the word unchanged, and engine
  readies high in the first cycle of the units' reset. Each has a bench
  case that fails on the RTL before the mend.
- **Partition.** build/part8, built from synthesis on that RTL at commit
  7bbedf7 and finished by three scripted timing ECO rounds (part-make-12,
  part-eco3-12), gives `SIGNOFF PASS rke_part: 28 passed` (part-signoff-12):
  setup +15.6 ps at SS and hold +8.0 ps at FF over func, capture and
  shift. Every figure repeats the earlier builds of the same RTL
  (runs/part/part-build-8.rst).
- **Top.** build/top15 is built from synthesis on the eco3 views of that
  partition at commit 7bbedf7. Its global route repeats top-grt-14: 0
  overflow, setup +0.7 ps at SS, hold +8.8 ps at FF (top-grt-15). Its
  detailed route finished with 0 violations (top-route-15) and its final
  stage wrote the GDS (top-final-15). Its ECO stage gave no result
  (top-eco-18): the first step's session took the partitions' spreads off
  59,904 clock-to-output min delays and made the edits of the earlier runs,
  but its route stopped on a different pin without access point in each of
  three attempts and was stopped; a trial route of every net on that step's
  database did not converge either (top-reroute-trial-1,
  runs/top/top-build-15.rst). No sign-off run has read a top of the mended
  partition.
- **Hold on the partitions' outputs.** A Liberty arc holds one delay, and
  write_timing_model gives each clock-to-output arc the latest path's,
  while hold needs the earliest. The views stage writes each arc's spread,
  8.9 to 20.6 ps at FF and 18.3 to 38.8 ps at SS on eco3 (part-eco3-12),
  and the top's ECO stage takes it off the partitions' min delays and
  mends hold at output ports as well as at registers
  (runs/part/view-spreads.rst). Sign-off's own top run reads the views as
  written, so its hold on the partitions' outputs is optimistic by that
  spread; flat timing is the check that sees it.
- **Flat timing** has not run on databases that sign off; its last run
  (flat-10) is the one row in `signoff/pending`, as the open list below
  says.

The other top figures below come from build/top11, built on build/part7's
views of the previous RTL, and stand only as the record of that build. Its
last whole sign-off run (top-signoff-9) gave `SIGNOFF FAIL rke_top: 26
passed`. Every figure names its run, and the run table is `runs/runs.csv`.

![Routed partition of build/part8 after its third timing ECO round (variant eco3, the run of part-signoff-12): the two key SRAMs on the west edge, the receive-state and salt SRAMs on the east edge, the transmit packet-number SRAM on the north edge, and the standard cells between them](doc/images/rke_part.png)

![Routed top of build/top11 after its ECO stage (variant eco, the run of top-signoff-9): eight partitions in two rows, the top's logic in the spine between them, the test pins in the west strip and the engine port buffers in the strips along the north and south edges](doc/images/rke_top.png)

## Targets and measured figures

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Inbound throughput, half ambiguous | at least 298 Mpps | 333.2 (partition), 333.3 (worst top port) | `make sim-part`, `make sim-top` at commit 191173b |
| Outbound throughput | at least 298 Mpps | 500.0 | same |
| Descriptor to first context, from idle | at most 6 cycles | 5 | same, run `latency` |
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks; setup +15.6 ps at SS, hold +8.0 ps at FF over func, capture and shift; worst data slew 259.4 ps, clock slew 56.3 ps at TT (variant eco3) | part-signoff-12 (build/part8, commit 7bbedf7) |
| Partition IR, full load | 0.5% a rail | VDD 0.39%, VSS 0.39% | part-signoff-12 |
| Partition IR in shift mode | 0.5% a rail | VDD 0.16%, VSS 0.16% | part-shift-12 |
| Partition outline | 52% utilization, at most 27,200 um2 | 190.08 x 140.4 um, 26,687.2 um2, 55.1% | part-signoff-12 |
| Top setup, routed, SS | slack not negative | +6.1 ps worst over every mode and corner after the two-step ECO stage (top-eco-14) | top-slack-10 |
| Top hold, routed | slack not negative | +0.2 ps worst over func, capture and shift at every corner (top-eco-14) | top-slack-10 |
| Top slew | 320 ps data, 60 ps clock | no data pin over (top-eco-14); clock slew passed in top-signoff-9 | top-slack-10, top-signoff-9 |
| Top constraints (sdc, constrained, exceptions) | pass | 31 of 31, 26 of 26, 3 of 3 | top-signoff-9 |
| Top global route | no overflow | on the signed-off partition's eco3 views: 0 overflow, setup +0.7 ps, hold +22.5 ps SS and +8.8 ps FF (flow SDC), 352 hold buffers | top-grt-15 (build/top15, commit 7bbedf7) |
| Top routing, DRC, LVS | as the limits | 0 routing violations and 0 opens; DRC and LVS pass on build/top11's ECO variant | top-signoff-9 |
| Top static IR drop | 1.9% a rail | full load VDD 1.62%, VSS 1.66%; shift VDD 0.64%, VSS 0.65% | top-signoff-9, top-shift-9 |
| Top outline | about 2.5:1, at most 276,500 um2 | 800.5 x 339.1 um, 271,464.2 um2 | top-signoff-9 |
| Power | as measured | partition 39.9 mW, top 330.5 mW at full load; 15.9 and 131.7 mW in shift | part-signoff-12, top-signoff-9, part-shift-12, top-shift-9 |
| Idle standard-cell power | at most 15% of full load | 6.4% | `make check-idle-power` on part-signoff-3's database |
| Hold buffers | under 8% of cell area | partition 4.20%; top 4.97% (3,660 buffers, 271.8 of 5,468.4 um2) after its ECO stage | `make check-hold-buffers-part` on build/part8 eco3 (part-checks-12), `make check-hold-buffers-top` on build/top11's eco variant (top-eco-12) |
| SLVT share | at most 28% of cells | partition 9.4%, top 7.3% | `make check-slvt` on build/part8 eco3 (part-checks-12) and build/top11's eco variant (top-eco-12) |
| Scan chains | 16 a partition, 8 at the top, within 5% | partition 16 of 563 to 564 flops (0.18%, part-checks-12), top 8 of 676 to 677 (0.15%, on the previous partition) | `make check-chains-part` on build/part8, `make doc-chains` on build/top11 |
| Scan flush, four-state outputs | every chain, no unknown control output | pass | `make checks` |
| Coverage | 90% of lines and branches | partition 99.73% / 99.45%, top 99.45% / 98.48% | part-signoff-12; top in CI at commit 0edb2ba |
| Mutants | 85% of the draw, 70% of control | 29 of 30 and 20 of 20 at each level | part-signoff-12; top at commit fc5cf9f |
| Flat timing of the hierarchy | as the levels | on build/part8 eco3 and build/top14 before its ECO stage: inside paths as part-signoff-11; crossing hold -3.8 ps at FF in func and capture on 8 endpoints (views +5.4 ps), -28.8 ps at FF in shift; top paths as top-slack-11 | flat-10 |

## State

Closed:
- Specification, interface and integration notes, with the review findings
  (`doc/design_review.rst`), and the Murphi models (`make model`).
- Reference model and self-checking testbenches of both levels. Every run
  passes. An extra bench with design probes (`RKE_TB_PROBES`) runs in the
  coverage and mutant checks and asserts the clock gate enables, the SRAM
  reads of dropped descriptors and `scan_en` low outside shift.
- The partition on the mended RTL: `SIGNOFF PASS` on build/part8's eco3
  variant (part-signoff-12), its shift-mode power and IR (part-shift-12)
  and the project's SLVT, hold-buffer and scan-chain checks
  (part-checks-12).
- On the previous RTL, the top's constraints in every mode passed sign-off's
  sdc, constrained and exceptions checks, and its routing, DRC, LVS, IR in
  both modes, crossings and clock slew passed (top-signoff-9, top-shift-9).
- The hand-off views of both levels (`make views`) and the integration notes.
- The project's own checks, each seen to fail on its bad input
  (`make checks-bad`, `make part-check-bad`, `make top-check-bad`,
  `make flat-timing-bad`).

Open (flat timing is the one row in `signoff/pending`; the top has no
sign-off run on the mended partition to hold rows):
- The top on the mended partition: the ECO stage's route. Rerunning `make
  top-eco TOP_BUILD=build/top15 PART_WORK=build/part8
  TOP_PART_VIEWS=build/part8/results/asap7/rke_part/eco3/views` as it
  stands is expected to repeat top-eco-18, since every earlier stage
  repeated exactly. In the trial route, 157 of 359 markers
  were shorts of the `p0_ib_desc_data` and `p4_ib_desc_data` port nets into
  `u_part0` and `u_part4` at the west edge, where the stage's hold repair
  put new hold buffers on those nets in the corner strips; why those
  inputs' hold fell during the stage was not read. After the route: the
  top's whole sign-off run, its shift run, the project's checks, `make
  top-image` and `make flat-timing` with the top's sign-off extraction.
- Flat timing on the databases that sign off. The last run (flat-10) read
  the eco3 partition with build/top14's routed top before its ECO stage:
  inside paths equal the partition's sign-off figures; crossing hold at FF
  missed by -3.8 ps on 8 endpoints, among them `u_part3` `cm_data` into
  the ports `p3_cm_data`, and by -28.8 ps in shift. The ECO stage that
  takes the views' spreads off their min delays (C5) had not run on a
  routed top then.
- The top's detailed route can leave markers on the spine's M3 via-stack
  shapes and then outgrow a 47 GB machine: build/top13's did, growing
  about 6.5 GB at each tenth of its stubborn-tile iteration (top-route-13),
  while build/top14's cleared them at a peak of 34.9 GB. The cause was not
  removed.
- A rebuild from synthesis to the top's sign-off takes longer than one
  working session: on the present machine the partition's flow, three ECO
  rounds and views took 13,495 s (part-make-12, part-eco3-12), and the
  top's flow, route and ECO stage and both levels' sign-off runs come on
  top.
- Clock latency (C7): at SS, about 880 ps from `clk` to the top's
  registers (build/top11) and 329.2 to 477.9 ps inside the partition in
  func with a skew of 148.7 ps, and 58.3 ps of skew in capture (build/part8
  eco3, `make report-clock-latency-part`, part-latency-11). The two skews
  do not cover the same registers. In func the spread runs from the salt
  SRAM's clock pin (329.2 ps), on the fourth level of the register tree,
  to `u_ob.s2_drop` (477.9 ps), whose leaf the third ECO round delayed by
  two BUFx2 for a setup capture. Both sit behind the idle clock gate
  `u_clk_root.u_idle_gate`, whose test enable is `test_mode`, and OpenSTA
  passes no rising edge through an ICG with that pin held at 1; so the
  capture and shift rise figures cover only the registers outside that
  gate, such as the port registers, and their falling edges through the
  gate spread as widely (358.2 to 523.6 ps at SS in capture). This was read
  from the latency reports and a one-off trace of the clock nets in
  eco3's `6_final.v`, which is not kept.
- Two clock-gate mutants survive (the partition's beat-8 install gate
  enable and a top row gate's test enable). The probe bench asserts both
  gates, and each assertion fails on its mutant when run on the RTL, but
  sign-off's mutant runs flatten the design and keep only the SRAM
  instances, so no probe can see a clock gate there. Sign-off names the
  partition's survivor as `inst_valid` stuck at 1 in beat 8's gate enable
  (part-signoff-12). Read from `rtl/part/rke_install.sv`, that mutant also
  loads beat 8's register in a gap before the last beat, and the last beat
  writes it again before `complete` lets it be read, so no port shows it;
  this was reasoned from the source, not shown by a run.
- Left from the review of the mended RTL: in `rke_sa_table` the retire
  condition repeats its inner `if`, and `stale_set` decodes a second row
  mask; the partition bench's `find_command_write` finds an install's
  command slot from the pattern of `vd_ready` at the pins, so it depends on
  that timing. None changes a result, and changing the RTL would need a new
  partition build.
- No clean `make signoff` has reached the top's sign-off. On the previous
  RTL, one started at commit 585dd5c repeated part-signoff-8 line for line
  before it was stopped. Release 1.0 is not made.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | What CI runs: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement with the floorplan and scan check, and `signoff run --early` at both levels |
| `make signoff` | Both levels from a clean checkout to GDS, every `signoff` run (with the shift-mode power and IR runs) and the project's own checks |
| `make sim-part`, `make sim-top` | The testbenches in Verilator |
| `make model`, `make model-cex` | The Murphi models, and their counterexamples shown again (outside CI) |
| `make part-place` ... `part-eco`, `part-eco2`, `part-eco3`, `part-views`, `top-place` ... `top-final`, `top-eco-route`, `top-eco` | The flows stage by stage, each stage redone only when the content of its inputs, its settings or an earlier stage changes; `PART_WORK` and `TOP_BUILD` choose the build folders, `PART_VARIANT` (`eco3` by default, or `eco2`, `eco` and `base`) the partition that later stages take, and `TOP_VARIANT` (`eco` by default, the scripted ECO stage on the routed top after its repair step, or `base`) the finished top |
| `make checks`, `make checks-bad` | The project's own checks, and each one shown failing on its bad input |
| `make flat-timing` | Flat timing of the whole hierarchy in every mode at SS and FF |
| `make doc-chains` | The chain and phase description, `doc/scan_chains.csv` |
| `make views` | The hand-off views of both levels in `build/views` |

The test command is `make ci` (from `.ci/run`). It needs the tools installed
on this machine: OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which the project needs and does not contain. Only `SIGNOFF PASS`
from `signoff` is a sign-off. `make model` needs Debian's `rumur`.

## Documents

- `doc/specification.rst`: function, pipelines, memories, check codes,
  resets, modes, scan, floorplan and power
- `doc/interface.rst`: every port, register and field of both levels
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: review findings and the test or run of each
- `doc/model_checking.rst`: the Murphi models and what they found
- `runs/runs.csv` and `runs/part`, `runs/top`: the run table and a record of
  each run that decided something
