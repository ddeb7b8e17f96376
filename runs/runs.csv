run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,placed_cells,commit_or_note
top-place-1,rke_top,place,-9237.9,-15884335.9,,,,3415.3,21541,placed partition views with clock tree arcs; superseded
top-place-2,rke_top,place,-29.7,-61.6,,,,3741.2,25545,placed partition views; hold not measured
top-cts-1,rke_top,cts,,,,,,,,signal 11 in the tree builder after repair_clock_inverters took the phase inverters
top-cts-2,rke_top,cts,,,-552.5,,,,,clk 503 ps later than axi_clk; hold repair stopped by hand
top-cts-3,rke_top,cts,-54.5,-460.9,-160.8,,,,,axi_clk balanced at slow; port delays read twice; RSZ-0060 after 6059 hold buffers
top-cts-4,rke_top,cts,-54.5,-460.9,-127.7,,,,,port delays fixed; engine input hold left to the views; RSZ-0060
top-cts-5,rke_top,cts,-54.5,-460.9,-91.5,,,,,axi_clk split +55/-46 ps over the corners; RSZ-0060 after 6058 hold buffers
top-cts-6,rke_top,cts,-54.5,-460.9,-174.7,,,,,setup repair only (TOP_HOLD_REPAIR=0); hold TNS -78753 ps
top-place-3,rke_top,place,-28.2,-60.6,,,,3741.2,25545,chains filled one clock domain at a time
top-grt-1,rke_top,grt,-54.5,-461.1,-150.6,0,,3889.7,25998,setup repair only; placement parasitics; hold TNS -75599 ps at FF
part-place-1,rke_part,place,34.2,0.0,-11.8,,,6318,38612,IN_FLIGHT_ENTRIES 12; ideal clocks; SS setup and hold
part-cts-1,rke_part,cts,-501.1,,-4701.2,,,6927,43716,first tree before repair (IN_FLIGHT_ENTRIES 16); stopped; see part/part-cts-1.rst
part-cts-2,rke_part,cts,-45.1,,-128.4,,,6318,38612,unbounded hold repair stalled at -103.1 ps after 5414 buffers; stopped; see part/part-cts-2.rst
part-cts-3,rke_part,cts,9.0,0.0,-117.9,,,6812,41764,hold repair capped at 2% (864 buffers); FF hold -86.2 ps
top-route-1,rke_top,route,,,,,10511,3889.7,25998,stopped after the first detailed-route iteration; 10511 markers on M2 to M4 in the spine
part-grt-1,rke_part,grt,-24.5,-1904.4,-122.5,0,,6812,41764,global-route parasitics; FF hold -91.3 ps; detailed routing started
part-route-1,rke_part,route,,,,0,20319,6812,41764,detailed routing iteration 0 of the part-grt-1 database (violations mostly M2 end-of-line and shorts); still running
part-route-1,rke_part,route,,,,,20319,6812,41764,first pass 20319 markers mostly M2; second pass at 11351 when the run ended; no routed database
part-place-2,rke_part,place,34.2,0.0,,,,6318,38612,clean checkout of d0db760 (CI run); 49.7%; FF setup +215.4 ps
part-route-2,rke_part,route,,,,,2,6812,41764,detailed route converged in 2536 s; 2 M4 spacing markers; 459 mm of wire; not finalised
part-signoff-1,rke_part,signoff,-36.9,,-104.1,,2,6811.9,41764,part-route-2 filled to GDS; whole sign-off FAIL (19 passed); see part/part-signoff-1.rst
part-grt-2,rke_part,grt,-6.3,-26.4,-83.0,0,,,,leaf-ordered chains; shift-mode skew of the two root multiplexers left hold at -72.2 ps FF; stopped for the single-multiplexer root
top-cts-7,rke_top,cts,,,-99.6,,,,,views of part-route-2; platform clock-wire estimate; axi_clk 350 ps behind clk on M5; 3018 hold buffers at the 10% cap; see top/clock-estimate.rst
top-route-2,rke_top,route,,,,,8067,,,top-cts-7 database; stopped in the second detailed-route iteration for the next run
part-grt-3,rke_part,grt,-29.5,-586.5,4.7,0,,7014,44518,single-multiplexer root; leaf-ordered chains; hold repaired at global route with 1110 buffers; hold +12.1 SS / +4.7 FF
part-signoff-2,rke_part,signoff,-50.0,-1366,-5.4,0,2,7013.8,44518,single-multiplexer root and leaf-ordered chains (build/part2); FAIL with 24 passed (slack electrical ir routing); see part/part-signoff-2.rst
top-place-4,rke_top,place,-12.9,-18.9,,,,3726.3,25476,placed on the views of part-route-2 (build/top3); partition LEF equal to that of part-signoff-2
top-cts-8,rke_top,cts,,,-59.2,,,,,M5 clock-wire estimate; axi_clk +23.5 ps SS / -21.5 ps FF of clk after 27 delay buffers; 3016 hold buffers at the 10% cap; hold TNS -23.8 ns
top-grt-3,rke_top,grt,,,,0,,,,global route repair stopped with RSZ-3006 (a dont_touch shift phase driver is a load of a net it buffered); rerun without the stage's repair
top-route-3,rke_top,route,,,,,0,,,detailed route of top-grt-3 converged from 11086 markers to 0 in 54 iterations (6871 s; 33 GB); the flow then stopped with "Design has unrouted nets" and wrote no database; see top/route-3.rst
top-route-4,rke_top,route,,,,,0,,,detailed route of top-grt-3 repeated with the hook that draws wires over 9352 abutting port pins; 0 markers in 6405 s (33 GB); routed database written; see top/route-4.rst
top-signoff-1,rke_top,signoff,-242.0,,-375.0,,65138,4080.7,,first whole sign-off run of the top (build/top3 finished to GDS with the partition of part-signoff-2); FAIL with 18 passed (gatesim structure crossings ir drc parasitics slack clocks electrical constrained levels); see top/top-signoff-1.rst
part-route-3,rke_part,route,-85.6,-3387.3,-36.9,0,0,7024,44707,rebuilt from synthesis (build/part3) with M5 pairs over the row ends and a 0.096 um gap in each SRAM stack; routed to 0 markers in 2332 s; hold repair at global route hit its 3% cap
part-signoff-3,rke_part,signoff,-35.8,-274.2,0.4,0,0,7123.5,46001,timing ECO (variant eco) on part-route-3 with a full reroute; FAIL with 23 passed (routing and ir only on stale pending rows; clocks port skew 66.6 ps); open slack and electrical; IR 0.39% on both rails; see part/part-signoff-3.rst
part-signoff-4,rke_part,signoff,11.0,0,0.4,0,0,7123.5,46001,"finishing step of the timing ECO (131 threshold-voltage swaps on the routed database) on part-signoff-3; FAIL only on the stale pending row for slack, 25 passed; open electrical (9 slew pins to 359.1 ps) and clocks (port skew 66.6 ps); see part/part-signoff-3.rst"
top-signoff-2,rke_top,signoff,-278.1,,-381.4,,,4080.7,,all but RTL bench gatesim DRC and levels on the views and GDS of part-signoff-3 (out build/signoff-only/rke_top_p3); slack electrical clocks constrained parasitics fail as in top-signoff-1; crossings failed (entries written after the run started); power and IR invalid (no partition power counted); see top/top-signoff-1.rst
part-shift-3,rke_part,signoff,,,,,,,,"shift-mode power and IR of part-signoff-3's database (signoff/rke_part_shift.toml --only power,ir): 15.56 mW; drop VDD 0.15% and VSS 0.16%; pass"
top-shift-1,rke_top,signoff,,,,,,,,"shift-mode power and IR of the top (signoff/rke_top_shift.toml --only power,ir): not run; the workload test=shift fails on the final netlist (scan output not low); see top/top-signoff-1.rst"
flat-3,both,flat,,,,,,,,"make flat-timing on build/part3 (eco) and build/top3: every session stopped at its annotation gate (886 drivers per copy with partial parasitics, the abutting engine port nets); no figures; see top/top-signoff-1.rst"
top-place-5,rke_top,place,-38.6,-126.2,,,,4556.6,35003,build/top4 at commit 14fc2c0: engine ports buffered in 4.32 um edge strips (9575 port buffers); timing-driven placement reweights once (its second pass stops on an OpenSTA assertion); die 800.5 x 339.1 um; see top/top-build-5.rst
top-cts-9,rke_top,cts,-90.0,-13344.3,-51.7,,,,,build/top4: 28 axi_clk delay buffers after the AXI root multiplexer; 1 or 2 delay buffers before each partition clk pin; hold TNS -3836.4 ps with the 10% cap reached (4037 hold buffers); worst setup a spine bit fanned out to four partitions; see top/top-build-5.rst
top-shift-2,rke_top,signoff,,,,,,,,"shift-mode power and IR of the top of top-signoff-1 (build/top3) with the new shift test (signoff/rke_top_shift.toml --only power,ir): 129.48 mW; drop VDD 0.64% and VSS 0.77% against 1.9%; both pass apart from the then stale pending rows"
part-finish-5,rke_part,eco,10.8,0,7.8,0,0,,,"finishing step of the timing ECO with the load split of net8013 and the two port registers moved to leaves near the mean, then the reroute step (68 markers to 0), on a copy of part-signoff-3's rerouted database (build/part5); signoff --only electrical clocks slack routing: all pass (slew 0 pins, port skew 21.2 ps SS); see part/part-finish-5.rst"
top-grt-4,rke_top,grt,-69.8,-14095.5,10.0,0,,,41440,build/top4: 0 overflow (M2 14.4% used); repair_design buffered the long spine and phase nets; setup 85 endpoints left (worst u_part3/ob_desc_data[5]); hold met with 1583 more buffers at a 10 ps margin; detailed route started after this row; see top/top-build-5.rst
part-signoff-5,rke_part,signoff,10.8,0,7.8,0,0,7124.2,,"whole signoff run on build/part5 (the finished copy of part-finish-5): SIGNOFF PASS, 28 checks; shift-mode power 15.57 mW and IR VDD 0.15% VSS 0.16%; 6 mutants survive (26 of 30 and 18 of 20 caught); see part/part-signoff-5.rst"
top-route-5,rke_top,route,,,,0,0,,,build/top4 detailed route from top-grt-4 (four threads): 13762 markers after the first pass and 0 after the 36th stubborn-tile pass; 1 h 54 min; peak 40.4 GB; 430.6 mm of wire; see top/top-signoff-3.rst
top-eco-1,rke_top,eco,-77.0,-1918.0,-13.0,,,,,"threshold-voltage ECO of commit 707ceec on build/top4 (variant eco): 504 swaps; worst setup unchanged (a port buffer already in SLVT), TNS from -2680.7 ps; flow timing on the views of part-signoff-5; see top/top-signoff-3.rst"
top-signoff-3,rke_top,signoff,-77.0,,-366.5,0,12,5206.3,,whole signoff run on build/top4 (eco) with the partition of part-signoff-5: FAIL with 19 passed; gatesim parasitics constrained and levels fail only on stale pending rows; sdc fails (a null net in the new stopped-clock procedure and the shift-mode partition ports); open slack electrical clocks ir (VSS 1.904%) drc (12 M5.S.2); see top/top-signoff-3.rst
top-shift-3,rke_top,signoff,,,,,,,,"shift-mode power and IR of top-signoff-3's database (signoff/rke_top_shift.toml --only power,ir): 130.0 mW; drop VDD 0.63% and VSS 0.76%; pass"
flat-4,both,flat,-230.3,-15358.2,-368.2,,,,,make flat-timing on build/part5 and build/top4 (eco): inside paths as part-signoff-5; crossing setup -230.3 ps and hold -56.0 ps at SS in func (top run on views -77.0 and -11.0 ps); shift hold -368.2 ps at SS; every session fails; see top/top-signoff-3.rst
part-make-6,rke_part,eco,10.8,0,7.8,0,,,,make part-views from synthesis on build/part with the committed flow: final netlist and LEF byte-identical to build/part5 (part-signoff-5); signoff --only slack electrical clocks routing all pass; see part/part-signoff-5.rst
part-bench-6,both,function,,,,,,,,"signoff --only bench,coverage,mutants at commit 72f889a (partition on the RTL; top likewise): partition 28 of 30 and 20 of 20 caught (survivors 5 and 8); top unchanged (survivors 8 and 12); signoff --only gatesim,bench on build/part5 with the new checks: 24 of 24 and 16 of 16 pass"
top-sdc-4,rke_top,signoff,,,,,,,,signoff run --only sdc on build/top4 (eco) at commit 9b613ca after the dummy-load fix of f51c81f: 29 of 31 items pass; only the two shift-mode partition port items fail (tool: row rke_top:sdc); see top/top-signoff-3.rst
top-sdc-5,rke_top,signoff,,,,,,,,signoff 1.6d run --only sdc on build/top4 (eco) at commit 7a8b844 (the tool: row tried again after the tool's update): 29 of 31 items pass; the two shift-mode partition port items fail as in top-sdc-4
top-eco-2,rke_top,eco,1.0,0,-0.1,,0,,,first placement and routing ECO (flow/top/eco.tcl at commit 0457c44) on build/top5 (a copy of build/top4's routed base): 17 axi_clk delay buffers ahead of the AXI root mux (shift gap 424 to 13 ps at slow); 131 repeaters; 2 clock leaf buffers; partition clk delays 20 to 84 ps; driver sizing at 27 hold endpoints; figures are the ECO's own estimate before routing; detailed route 0 violations (52 min; 13.0 GB); superseded by top-eco-3
top-timing-5,rke_top,signoff,-123.5,,-124.9,,,,,signoff run --only slack electrical clocks on top-eco-2: setup misses only on p2_scan_in[9] (-40.2 ps) and p1_scan_out[15] (-123.5 ps); hold -19.7 ps SS and -15.6 ps FF in func (core to AXI slave and engine input bits within 10 ps); shift hold -124.9 ps SS on u_part6 inputs (phase 0 branch late); 33 slew pins (repeaters routed over M2 and M3 again; worst 818 ps); make checks on it all pass (hold buffers 7.81%; SLVT 5.3%)
top-eco-3,rke_top,eco,-0.8,-1.4,-0.5,,0,5308.0,,placement and routing ECO (flow/top/eco.tcl at commit 3ef5c60) on build/top5's routed base: 17 axi_clk delay buffers ahead of the AXI root mux and 1 taken out (shift gap 424 to 13 ps at slow; func 42.6 to 18.8 ps); 7 BUFx24 ahead of the top's phase 0 tree (u_part6 120.4 ps after the top at slow before); 822 repeaters on 180 nets at most 40 um apart; 2 clock leaf buffers; partition clk delays 20 to 105 ps; port buffer sizing at 36 hold endpoints; figures are the ECO's own estimate before routing; detailed route 0 violations (59 min; 12.9 GB)
top-signoff-4,rke_top,signoff,-138.7,,-15.1,,0,5308.0,,whole signoff run on build/top5 (eco of top-eco-3) with build/part5 at commit 3ef5c60: 23 checks pass (clocks now pass but for the stale pending row); setup -138.7 ps on 16 scan inputs and 3 scan outputs; hold -15.1 ps SS and -4.8 ps FF on engine input bits in func; shift hold -7.2 ps FF (5) and output hold -9.8 ps FF (279); 57 slew pins; IR VSS 1.9044%; 12 M5.S.2 DRC markers; sdc 29 of 31 (tool: row); power 323.8 mW; see top/top-signoff-4.rst
top-shift-4,rke_top,signoff,,,,,,,,signoff run signoff/rke_top_shift.toml --only power ir on build/top5 (eco): power 130.09 mW; IR VDD 0.634% VSS 0.757%; both pass
top-checks-5,rke_top,checks,,,,,,5308.0,,make check-hold-buffers-top check-slvt-top check-chains-top check-scan-flush-top check-clock-slew-top on build/top5 (eco of top-eco-3): hold buffers 7.80% (5676 buffers 413.8 um2); SLVT 5.2%; chains pass (4661 of 4661 flops; 3.74% across levels); scan flush of the 8 top chains passes; clock slew not applicable (no SDC limit)
part-make-7,rke_part,eco,,,,,,,,"make part-views on build/part after the partition ECO's routing procedures moved to flow/lib/route_eco.tcl (commit 0457c44): eco stage rerun (6158 s); final netlist and LEF byte-identical to build/part5 (part-signoff-5); the SS, TT and FF Liberty views differ in 23, 26 and 25 lines, each by under 0.001 ps"
flat-5,both,flat,-174.8,-16759.1,-248.4,,,,,make flat-timing on build/part5 and build/top5 (eco of top-eco-3): inside paths as part-signoff-5 (setup 10.8 ps; hold 27.7 ps SS); crossing setup -174.8 ps on 1092 endpoints and hold -39.8 ps at SS in func (top run on views -138.7 and -15.1 ps); crossing hold -29.1 ps at FF; shift crossing hold -248.4 ps at SS and -183.1 ps at FF; every session fails; see top/top-signoff-4.rst
top-eco-4-dry,rke_top,eco,-0.8,-1.4,-0.5,,,,,"flow/top/eco.tcl with RKE_ECO_DRY=1 on build/top5's base after the procedures were shared (phase 0 measurement, slew collection, the flow library's rke::arrival): its 148 log lines up to the dry stop are identical to top-eco-3's; nothing routed or written"
top-sdc-6,rke_top,signoff,,,,,,,,signoff 1.6d run --only sdc on build/top5 (eco of top-eco-3) at commit 368a32d (the tool: row tried again after the tool's closing guide changed): 29 of 31 items pass; the two shift-mode partition port items fail as in top-sdc-5 (3904 s)
top-eco-5-dry,rke_top,eco,-0.8,-1.4,-0.5,,,,,flow/top/eco.tcl with RKE_ECO_DRY=1 on build/top5's base after its opening and routing block became shared procedures (commit 99a58e8): its 148 log lines up to the dry stop are identical to top-eco-3's; nothing routed or written
top-eco2-1,rke_top,eco,-1.9,-2.6,-5.1,,0,5369.9,,second ECO round (flow/top/eco2.tcl at commit 06a0fa1) on build/top5's first-round database (eco of top-eco-3) with its parasitics read before the SDC: 238 threshold-voltage swaps; 403 repeaters on 77 slow nets placed along their routed paths (76 traced); setup repair; 25 hold buffers on func endpoints; 362 port buffers sized and 167 hold buffers for the 284 shift-mode hold misses listed by flow/top/shift_hold.tcl; 12 scan port pins cut back from the grid's M5; figures are the ECO's own estimate before routing; detailed route 0 violations (54 min; 12.8 GB)
top-signoff-5,rke_top,signoff,-107.3,,-5.0,,0,5369.9,,whole signoff run on build/top5 (eco2 of top-eco2-1) with build/part5 at commit 06a0fa1: 24 checks pass (drc now passes); setup -107.3 ps on 4 scan inputs and -20.1 ps on 1 scan output whose nets run 150 um of M3 through row-less channels; hold -5.0 ps SS and -0.25 ps TT in func on engine input bits 103 and 105; shift-mode hold and FF pass; 6 slew pins (worst 418 ps); IR VSS 1.9044%; sdc 29 of 31 (tool: row); power 323.8 mW; see top/top-signoff-5.rst
top-shift-5,rke_top,signoff,,,,,,,,signoff run signoff/rke_top_shift.toml --only power ir on build/top5 (eco2): power 130.14 mW; IR VDD 0.63% VSS 0.76%; both pass
top-checks-6,rke_top,checks,,,,,,5369.9,,make check-hold-buffers-top check-slvt-top check-chains-top check-scan-flush-top check-clock-slew-top on build/top5 (eco2 of top-eco2-1): hold buffers 7.99% (5868 buffers 428.8 um2); SLVT 5.6%; chains pass (4661 of 4661 flops); scan flush of the 8 top chains passes; clock slew not applicable (no SDC limit)
flat-6,both,flat,-143.0,-23352.5,-240.2,,,,,make flat-timing on build/part5 and build/top5 (eco2 of top-eco2-1): inside paths as part-signoff-5 (setup 10.8 ps; hold 27.7 ps SS); crossing setup -143.0 ps on 1301 endpoints and hold -30.8 ps at SS in func (top run on views -107.3 and -5.0 ps); crossing hold -23.8 ps at FF; shift crossing hold -240.2 ps at SS and -179.8 ps at FF; top paths hold -2.2 ps FF func and -15.2 ps shift; every session fails; see top/top-signoff-5.rst
top-eco3-trial,rke_top,eco,-94.6,-257.6,-5.8,,81,,,trial third ECO round on build/top5's eco2 (not kept): the 14 nets with loads over 272 ps routed again at double width and spacing with BUFx12f drivers; figures are its estimate on the old wires; detailed routing kept 81 violations after 10 iterations (71 Rect Only on net13200 and 6 on net23141) and was stopped; nothing written
top-eco2-2-dry,rke_top,eco,-1.9,-2.6,-5.1,,,,,"flow/top/eco2.tcl with RKE_ECO_DRY=1 on build/top5's first-round database after the review mends (the wire graph built once a net, rke::slack_at on rke::endpoint_slacks, the partition outlines without a margin): its 710 log lines up to the dry stop are identical to top-eco2-1's; nothing routed or written"
top-eco3-1,rke_top,eco,-0.8,-0.8,-5.8,,0,,,third ECO round (flow/top/eco3.tcl at commit 8a76d60) on build/top5's second-round database (eco2 of top-eco2-1): 190 buffer chains with over 50 um in a channel; the 22 within 30 ps of setup or over 272 ps of slew rebuilt (284 buffers replaced by 102: BUFx12f at the channel's end; BUFx4f near the ends and every 60 um at most on the legs); figures are its own timing with the new nets on placement estimates (from setup -108.1 ps and 6 slew pins); channel nets routed globally on the clock layers M4 to M7 and detailed-routed to M5 (150 um each); 0 routing violations; 53 min; 16.5 GB; then 8 VSS partition-centre straps (flow/top/grid_eco.tcl)
top-eco3-2-dry,rke_top,eco,-0.8,-0.8,-5.8,,,,,flow/top/eco3.tcl with RKE_ECO_DRY=1 on build/top5's eco2 after the wire decoder became rke::wire_paths (commit 3783543): its 128 log lines up to the dry stop are identical to top-eco3-1's; nothing routed or written
top-eco2-3-dry,rke_top,eco,-1.9,-2.6,-5.1,,,,,flow/top/eco2.tcl with RKE_ECO_DRY=1 on build/top5's first-round database after the wire decoder became rke::wire_paths: its 710 log lines up to the dry stop are identical to top-eco2-1's; nothing routed or written
top-signoff-6,rke_top,signoff,-0.6,-0.8,-5.3,,0,5344.2,,whole signoff run on build/top5 (eco3 of top-eco3-1 with the partition-centre straps) with build/part5: 25 checks pass; the scan port setup misses are gone (worst setup -0.59 ps on u_part7/ib_desc_data[105]); hold -5.3 ps SS and -0.11 ps TT in func on engine input bits 103 and 105 and -2.0 ps at FF on top_scan_in[1] (its reference register moved); 1 slew pin (input886/A of p2_scan_in[15] 328.1 ps; its M5 channel run now has new M5 neighbours); IR VDD 1.5917% VSS 1.6359% (pass; the pending row then fails as stale); sdc 29 of 31 (tool: row); power 323.78 mW; see top/top-signoff-6.rst
top-shift-6,rke_top,signoff,,,,,,,,signoff run signoff/rke_top_shift.toml --only power ir on build/top5 (eco3 of top-eco3-1): power 130.08 mW; IR VDD 0.634% VSS 0.650%; both pass
part-signoff-6,rke_part,signoff,10.8,0,7.8,0,0,7124.2,,"whole signoff run (--out build/so/part-signoff-6) on build/part, the partition that make part-views rebuilt from synthesis (part-make-6 and part-make-7): SIGNOFF PASS, 29 checks; setup +10.8 ps; hold +7.75 ps; power 38.9 mW; die 26687 um2; the same figures as part-signoff-5 on build/part5"
top-eco3-3,rke_top,eco,-0.8,-0.8,-5.8,,0,,,"third ECO round (flow/top/eco3.tcl at commit b44be80, the channel nets on the clock layers M6 and M7) on build/top6 (links build/top5's eco2 database): the same 22 chains and figures as top-eco3-1 up to its routing; each channel net routed 150 um on M7; 0 routing violations; 54 min 39 s; 16.6 GB; then the same 8 VSS partition-centre straps"
top-signoff-7,rke_top,signoff,-0.6,-0.8,-5.3,,0,5344.2,,"whole signoff run on build/top6 (eco3 of top-eco3-3) with build/part5 at commit b44be80: 25 checks pass, slew and IR drop among them (IR VDD 1.5917% VSS 1.6359%); setup -0.59 ps on u_part7/ib_desc_data[105]; hold -5.3 ps SS and -0.11 ps TT on engine input bits 103 and 105 and -2.0 ps FF on top_scan_in[1]; sdc 29 of 31 (tool: row); ir and electrical fail only on their stale pending rows; power 323.78 mW; see top/top-signoff-6.rst"
top-shift-7,rke_top,signoff,,,,,,,,signoff run signoff/rke_top_shift.toml --only power ir on build/top6 (eco3 of top-eco3-3): power 130.09 mW; IR VDD 0.634% VSS 0.650%; both pass
top-checks-7,rke_top,checks,,,,,,5344.2,,make check-hold-buffers-top check-slvt-top check-chains-top check-scan-flush-top check-clock-slew-top on build/top6 (eco3 of top-eco3-3): hold buffers 8.02% (5868 buffers 428.8 um2; over the limit of under 8% after 284 other buffers left); SLVT 5.4%; chains pass; scan flush of the 8 top chains passes; clock slew not applicable (no SDC limit)
flat-7,both,flat,-38.8,-22842.7,-240.9,,,,,make flat-timing on build/part5 and build/top6 (eco3 of top-eco3-3) against top-signoff-7: inside paths as part-signoff-5 (setup 10.8 ps; hold 27.7 ps SS); crossing setup -38.8 ps on 1286 endpoints (engine input bits 100 to 105 into u_sa_table reads) and hold -31.0 ps at SS in func (top run on views -0.6 and -5.3 ps); crossing hold -23.8 ps at FF; shift crossing hold -240.9 ps at SS and -180.3 ps at FF; top paths hold -13.8 ps FF func and -18.1/-23.4 ps SS/FF shift on top_scan_in[1]; every session fails; see top/top-signoff-6.rst
ir-trial-1,rke_top,ir,,,,,,,,sign-off's own IR scripts (VSS and VDD) run by hand on copies of build/top5's eco2 database in build/irx: M8 straps with their V7 and V8 vias moved by -0.95 to +5 um left VSS at 13.3 to 14.3 mV; a VSS M7 strap over each partition's centre line gave VSS 11.4 mV and VDD 11.1 mV (13.3 and 11.1 without); the straps went into flow/top/grid_procs.tcl; nothing of the copies was kept; see top/top-signoff-6.rst
top-eco3-4-dry,rke_top,eco,-0.8,-0.8,-5.8,,,,,"flow/top/eco3.tcl with RKE_ECO_DRY=1 on build/top5's eco2 after the review mends (chain end locations by rke::pin_location, names by rke::pin_name, the round's own procedures moved to flow/top/channel_procs.tcl): its 128 log lines up to the dry stop are identical to top-eco3-1's; nothing routed or written"
top-sdc-8,rke_top,signoff,-0.6,-0.8,-5.3,,,,,signoff run --only sdc constrained exceptions slack on build/top6 (eco3) with build/part5 at commit 1e92eb6 (scan setup excepted in func and capture; shift ports by the tester timing set from each phase's edge): sdc 31 of 31 pass (the tool: row's two shift items now pass); exceptions 3 of 3; constrained fails on two top chains that start at axi_clk registers (clk to axi_clk with no bound); slack as top-signoff-7 with every shift item passing
flat-8,both,flat,-32.4,-15123.9,-35.3,,,,,make flat-timing on build/part5 and build/top6 (eco3) with the port references of top-sdc-8 (commit 8fbb1a8): shift hold -240.9 to +27.7 ps at SS and -8.4 ps at FF (partition reg_rdata into the spine); func crossing setup -32.4 ps and hold -35.3 ps at SS on engine input bits 100 to 105 (pre-C4 partition netlist); the views read these 30 to 45 ps better than flat
top-grt-7,rke_top,grt,-147.6,-2839.8,7.1,0,,,,build/top7 at commit 8c81452 (every test pin on the west edge; scan setup excepted; placed on build/part5's views): 0 overflow; 2064 hold buffers at global route; setup -147.6 ps on u_part3/reg_wdata[8] because synthesis had merged the eight spine slices' outbound registers into one driving all eight partitions (1611 ps slew on its last wire)
top-sdc-9,rke_top,signoff,-0.6,-0.8,-5.3,,,,,signoff run --only constrained exceptions slack on build/top6 (eco3) with build/part5 at commit 6af792f (scan setup exception limited to clk): constrained 26 of 26 and exceptions 3 of 3 pass; slack as top-sdc-8
top-cts-10,rke_top,cts,,,-7.5,,,,,"build/top8 at commit d212765 (staging registers on clk; spine slices' registers kept; west-edge pins; build/part5 views): 30 axi_clk delay buffers; 2091 hold buffers for 856 endpoints without reaching the cap (build/top7 at commit 8c81452: 4028 and the cap reached, -21.3 ps)"
top-grt-8,rke_top,grt,-72.3,-3359.5,-3.4,0,,,,"build/top8 at commit d212765 on build/part5's views: 0 overflow; 603 hold buffers at global route (2694 with the clock tree's, against 6092 in build/top7); setup -72.3 ps on u_part3 engine index inputs (ob_desc_data[5], ib_desc_data[105]) whose view is the partition before its index pins were registered; every scan repeater in the spine or the west strip"
top-grt-9,rke_top,grt,-11.8,-28.5,1.2,0,,5410.0,40994,build/top9 at commit d682859 on the views of build/part7's routed base (registered index; views with derated check arcs): 0 overflow; setup -11.8 ps on p3_ib_desc_valid and -6.4 ps on the AXI slave's staging write into u_install_stage; hold +1.2 ps at FF; 2377 hold buffers at the tree and 468 at global route; the four shift phases balanced with 42 delay buffers (pairs within 11 ps summed over both corners)
part-make-8,rke_part,eco,-18.4,-33.8,6.4,0,0,7337.4,,"make part-views on build/part7 from synthesis at commit be05e18 (registered index, read selects kept): routed base setup -91.3 ps on 97 endpoints; the eco stage's repair estimated +30.0 ps, and after its route and reroute (146 then 0 violations) setup -18.4 ps on 4 endpoints (u_sa_table.install_read_b into u_ob.s2_error), hold +16.5 ps SS and +6.4 ps FF; views with derated check arcs (commit a1b64b2); 53.6% utilization"
part-signoff-7,rke_part,signoff,-18.4,-33.8,6.4,0,0,7337.4,,"whole signoff run on build/part7 (eco) at commit d682859: SIGNOFF FAIL, 27 checks pass (DRC, LVS, IR, clocks, sdc, gatesim, equiv, rtl, mutants among them); slack fails on setup -18.4 ps at SS in func and capture on 4 endpoints, the outbound B-cycle control read through the install row override; power 39.4 mW"
top-grt-10,rke_top,grt,-6.4,-16.3,7.1,0,,5394.6,40761,"build/top10 at commit d682859 on build/part7's eco views (part-signoff-7's partition): 0 overflow; setup -6.4 ps on p3_ib_desc_valid and -5.7 ps on the AXI slave's staging write; hold +23.6 ps SS and +7.1 ps FF; 3214 hold buffers, 4.34% of the cell area (make check-hold-buffers-top on 5_1_grt.odb; 755 of them partition reg_rdata into the spine); shift phase pairs within 17 ps summed; detailed route started after this row"
part-eco2-8,rke_part,eco2,7.8,0.0,9.9,0,0,7344.4,,make part-eco2 on build/part7 (commits 543682b and 78f7e50): sizing on the routed database with extracted parasitics (+20.1 ps estimated; 110 cells added or resized; 66 swaps); routing of 484 nets left 306 violations and the reroute of 223 marked nets 0; extracted -6.4 ps on slot_b into u_ob.s2_error; 59 threshold-voltage swaps then +7.8 ps; hold +22.7 ps SS and +9.9 ps FF; 3994 s; runs/part/part-signoff-8.rst
part-signoff-8,rke_part,signoff,7.8,0.0,9.9,0,0,7344.4,,whole signoff run on build/part7 (eco2) at commit 78f7e50 with the rke_part:slack pending row removed: SIGNOFF PASS with 28 checks; power 39.4 mW; IR VDD 0.39% and VSS 0.45%; mutants 29 of 30 and 20 of 20; 16 min at 8 jobs; runs/part/part-signoff-8.rst
part-shift-8,rke_part,signoff,,,,,,,,"signoff run signoff/rke_part_shift.toml --only power,ir on build/part7 (eco2) at commit 9581c52: shift power 15.53 mW; IR VDD 0.16% and VSS 0.19% against 0.5%; pass; the top's shift run now counts each partition at 15.53 mW"
top-preview-10,rke_top,signoff,-33.4,-498.5,-243.6,,,,,"signoff run signoff/rke_top.toml --only slack,electrical,clocks,sdc,constrained,exceptions on build/top10 (routed base on the eco views; 1 routing violation left) with build/part7 eco2 views at commit 78f7e50: setup -33.4 ps at SS in func and capture (u_axi_slave.w_held into u_install_stage.beat, 37 endpoints); hold -14.3 ps SS (u_install_stage.beat into u_axi_slave.s_axi_rdata) and -8.7 ps FF (u_part3 reg_rdata into the spine) in func and capture; shift hold -243.6 ps SS (the AXI tree against the core tree); 394 slew pins over 320 ps (worst 459 ps into the spine's part_inst_data); clock slew 153.9 ps on 30 spine clock pins; sdc, constrained and exceptions pass"
top-route-11,rke_top,route,,,,,0,,,"make top-final on build/top11 (the top from synthesis on build/part7 eco2 views at commit 78f7e50's flow): global route 0 overflow, setup -5.4 ps, hold +7.2 ps FF on the flow SDC; detailed route 8267 s, 0 violations, 40.6 GB peak; chains 8 of 676 to 677 flops (make doc-chains)"
top-preview-11,rke_top,signoff,-45.0,-856.3,-229.2,,0,,,"signoff run signoff/rke_top.toml --only slack,electrical,sdc,constrained,exceptions on build/top11 (routed base on the signed-off partition's views) at commit 1890353: setup -45.0 ps at SS in func and capture (spine part_reg_valid into u_part7/reg_valid, 77 endpoints); hold -14.9 ps SS (u_install_stage.beat into u_axi_slave.s_axi_rdata) and -10.4 ps FF (s_axi_araddr into u_axi_slave) in func and capture; shift hold -229.2 ps SS, -147.7 ps FF (core registers into the AXI slave); 177 slew pins over 320 ps at SS (worst 477 ps); sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3 pass; clocks not run"
top-route-10,rke_top,route,,,,,1,,,"make top-final on build/top10 (commit d682859 on build/part7's eco views): detailed route 7323 s, 31.2 GB peak, 1 violation left (metal spacing of net13960 to VSS on M3); final 351 s; runs/top/top-build-10.rst"
top-eco-10,rke_top,eco,17.1,0.0,5.0,,,,,"make top-eco on build/top10 (first ECO round on a fresh top, eco views): in-session setup +17.1 ps, hold +5.0 ps, 3 slew pins, shift-mode AXI gap 290.1 to 23.2 ps at SS; 1745 cells added or resized; the route of 2330 nets restarted twice on pins without access points and was stopped for memory beside build/top11's route; no routed result; runs/top/top-build-10.rst"
top-eco-11,rke_top,eco,,,,,0,,,"make top-eco on build/top11 (top-route-11) at commit 585dd5c's flow: in the session setup -45.0 -> +14.4 ps at slow, hold -33.7/-22.8 -> +6.1/+5.0 ps, 179 -> 3 slew pins, shift gap 282.6 -> 14.8 ps (estimated wires on changed nets); route of 2526 nets stopped on DRT-1231, the same-session retry kept 2903 markers (58 min 44 s, 12.6 GB); second route in a session of its own (flow/top/reroute.tcl, by hand with the rule's commands): 1208 nets, 0 violations in 4006 s, 17.9 GB; final report and GDS 322 s; stage key written by hand"
top-signoff-8,rke_top,signoff,2.6,0.0,-75.1,,0,5572.2,,"whole signoff run on build/top11 variant eco (top-eco-11) with build/part7 eco2 views at commit 986e084: SIGNOFF FAIL, 25 passed; setup +2.6 ps; func hold -11.6 ps SS (11 endpoints), shift hold -75.1 ps SS (u_part6 phase 0 branch delayed instead of the top's); 24 slew pins (repeaters legalized out of row-less channels, worst 1085 ps); 28 clock slew pins (128.3 ps TT); crossings 128 unlisted scan inputs in func/capture; DRC, LVS, routing, IR (1.6163/1.6601%), power 330.48 mW pass; runs/top/top-eco-11.rst"
top-crossings-8,rke_top,signoff,,,,,,,,"signoff run --only crossings on build/top11 variant eco after the scan-input crossing entry (p*_scan_in to u_part*.scan_in, func and capture, scheme other): PASS 10 of 10; runs/top/top-eco-11.rst"
top-eco-12,rke_top,eco,,,,,0,5468.4,41422,"make top-eco on build/top11 (top-route-11) at commit b166aa3's flow: phase 0 delay on the top's branch (2 buffers), 217 repeaters on the rows along routed paths with 70 row-less stages on M4 and up, 10 output buffers sized, 10 clock leaf buffers (0 sinks over 55 ps at SS), 126 AXI hold buffers; session setup +14.4 ps, hold +11.1/+5.0 ps, 1 slew pin; route stopped on DRT-1231 and the second session routed 1661 nets to 0 violations; 4846 s with report and GDS; hold buffers 4.97%, SLVT 7.3%; runs/top/top-eco-12.rst"
top-signoff-9,rke_top,signoff,-8.6,-39.3,-10.5,,0,5468.4,41422,"whole signoff run --record on build/top11 variant eco (top-eco-12) with build/part7 eco2 views: SIGNOFF FAIL, 26 passed; failed only the stale rke_top:clocks pending row; setup -8.6 ps SS (6 endpoints), func hold -9.7 ps SS (4) and -0.7 ps FF (1), shift hold -10.5 ps FF (23, u_part6 into the spine); 2 slew pins (worst 1069 ps); clock slew, crossings, DRC, LVS, routing, IR (VDD 1.6163% VSS 1.6601%) pass; power 330.5 mW; 59 min 25 s; runs/top/top-eco-12.rst"
top-shift-9,rke_top,signoff,,,,,,,,"signoff run signoff/rke_top_shift.toml --only power,ir on build/top11 variant eco (top-eco-12): shift power 131.7 mW; IR VDD 0.638% VSS 0.654%; both pass"
top-eco-13-trial,rke_top,eco,,,,,,,,"stopped in its route and not in the tree: no phase 0 delay, repeaters on rows within 12 um of the path (1359 repeaters), repair margins setup 25 ps, hold 10 ps, AXI registers 40 ps, which left hold -11.9 ps at fast in its own session; build/top11 keeps top-eco-12's results and key; runs/top/top-eco-12.rst"
flat-9,both,flat,-8.6,-39.3,-18.1,,,,,"make flat-timing on build/part7 (eco2) and build/top11 (eco of top-eco-12) with the port references of top-signoff-9: func and capture SS setup -8.6 ps and hold -9.7 ps on the top paths as top-signoff-9, crossing setup +7.7 ps and hold +38.9 ps; FF hold -3.2 ps on crossing paths (u_part3 cm_data into its port, 7 endpoints; the top run on views reads them passing) and -0.7 ps on a top path; shift SS passes (hold +22.7 ps); shift FF crossing hold -18.1 ps on 44 endpoints (u_part6 reg_rdata into the spine; top-signoff-9 reads -10.5 ps); inside paths as part-signoff-8 (setup +7.8 ps, hold +9.9 ps FF); 8 min 47 s with 3 sessions at once"
top-eco-14,rke_top,eco,,,,,0,,,"make top-eco on build/top11 at commit 92abb42, in two steps: eco_route (no phase 0 delay; 769 repeaters, 589 beside the path on rows within 12 um; 126 AXI hold buffers; session setup +14.4 ps, hold +11.1/+5.0 ps; route stopped on DRT-1231, second session routed 2210 nets to 0; 5645 s) and eco (repair on its own extraction: before setup -6.8 ps, hold -8.0/-2.3 ps, 3 slew pins; 23 swaps, 20 repeaters, 9 hold buffers; after setup +11.9 ps, hold +1.6/+3.0 ps, 0 slew in its session; 50 nets routed to 0 violations; 4484 s); not signed off; runs/top/top-eco-14.rst"
top-slack-10,rke_top,signoff,6.1,,0.2,,,,,"signoff run signoff/rke_top.toml --only slack,electrical on build/top11 variant eco (top-eco-14) with build/part7 eco2 views: slack 54 of 55 and electrical 19 of 20, the one failed item of each being its now stale pending row (removed); setup +6.1 ps, hold +0.2 ps over func, capture and shift at every corner; no slew pin over; the other checks not run; runs/top/top-eco-14.rst"
part-make-9,rke_part,eco2,-29.8,-79.6,8.0,0,0,7665.6,50384,"make part-views on build/part8 from synthesis at commit a575639 (the mended RTL of 5a091b7; every stage at 8 threads): synthesis 41212 cells; global route 0 overflow, setup -53.4 ps; routed base -116.4 ps; eco -51.1 ps; eco2 sizing +19.9 ps estimated and -52.1 ps routed, then 29 swaps -29.8 ps on 5 endpoints (slot_b to u_ob.s2_drop); runs/part/part-build-8.rst"
part-signoff-9,rke_part,signoff,-29.8,-79.6,8.0,0,0,7665.6,50384,"whole signoff run --record on build/part8 (eco2) at commit a575639: SIGNOFF FAIL, 25 passed (DRC, LVS, equiv, gatesim, bench 16 of 16, coverage, mutants 29 of 30 and 20 of 20, IR VDD 0.39% VSS 0.39%, power 39.9 mW); failed slack (setup -29.8 ps on 5 endpoints), electrical (4 data pins at 321.8 ps over 320 ps) and clocks (4 row-register clock pins at 68.8 ps over 60 ps at TT); runs/part/part-build-8.rst"
part-checks-9,rke_part,checks,,,,,,7665.6,,"make check-slvt-part check-hold-buffers-part check-chains-part on build/part8 (eco2): SLVT 9.4%; hold buffers 4.17%; 16 chains of 563 to 564 flops (0.18%); all pass"
part-shift-9,rke_part,signoff,,,,,,,,"signoff run signoff/rke_part_shift.toml --only power,ir on build/part8 (eco2) at commit a575639: shift power 15.87 mW; IR VDD 0.16% and VSS 0.16% against 0.5%; pass"
part-eco3-9,rke_part,eco3,15.6,0.0,8.0,,0,7670.0,50433,"make part-eco3 on build/part8 (eco2 of part-make-9) at commit c1a79ea: mend step split 3 clock leaves over 60 ps at SS (worst 74.5 to 57.5 ps) and the 321.8 ps data net (85.1 ps), delayed 3 capture leaves by 1 to 2 BUFx2 (session setup +17.7 ps), 35 cells, 65 nets routed to 0 violations; extracted setup +15.5 ps, hold -1.6 ps FF behind the cloned leaves; hold step 14 cells, 29 nets to 0; final report setup +15.6 ps SS, hold +26.9 ps SS and +8.0 ps FF, capture hold +14.3 ps FF, shift hold +22.5 ps FF; 3112 s; the sign-off run started on it (part-signoff-10) passed slack 54 of 54 and electrical 19 of 19 when last read, and its verdict was not read before the machine and build/part8 were replaced; runs/part/part-build-8.rst"
part-make-10,rke_part,final,-116.4,-1043.5,-24.4,0,,7609.0,49789,"make part-views PART_WORK=build/part8 from synthesis at commit 2bb50d8 on a replaced machine (8 threads): synthesis 41212 cells, global placement, global route (-53.4 ps) and the routed base repeat part-make-9 exactly; the eco stage's repair again estimated +30.0 ps with 705 cells and 654 swaps; the tree, global route and detailed route took 1500, 1401 and 3966 s (739, 739 and 2087 s on the previous machine); its ECO rounds and views are part-eco3-10; runs/part/part-build-8.rst"
top-grt-13,rke_top,grt,-0.6,-0.6,9.5,0,,5412.0,41132,"make top-grt on build/top13 at commit 2bb50d8 on the views of build/part8's routed base (part-make-10, the mended RTL before its ECO rounds): 0 overflow; setup -0.6 ps on 1 endpoint (u_axi_slave.aw_addr[8] into u_install_stage.beat[249]); hold +26.5 ps SS and +9.5 ps FF; 439 hold buffers at global route; hold buffers 4.92% of the cell area (make check-hold-buffers-top on 5_1_grt.odb); shift phase pairs within 15.3 ps summed; detailed route started after this row"
part-eco3-10,rke_part,eco3,15.6,0.0,8.0,,0,7669.7,50433,"make part-views PART_WORK=build/part8 continued from part-make-10 at 8 threads, the flow of commit 2bb50d8 (views at 4e35507): eco 10894 s (repair +30.0 ps on estimated wires with 705 cells and 654 swaps, result -51.1 ps), eco2 4365 s (-29.8 ps, tns -79.6 ps, 5 endpoints), eco3 5151 s (setup +15.6 ps SS, hold +26.9 ps SS and +8.0 ps FF, its swap step 0 swaps), views 609 s; every figure as part-make-9 and part-eco3-9; synthesis to views 29856 s on this machine; runs/part/part-build-8.rst"
part-signoff-11,rke_part,signoff,15.6,0.0,8.0,,0,7669.7,50433,"whole signoff run --record on build/part8 variant eco3 (part-eco3-10) at commit 4e35507 with the three rke_part rows taken out of signoff/pending: SIGNOFF PASS rke_part, 28 passed; slack 54 of 54, electrical 19 of 19 (worst data slew 259.4 ps), clocks 15 of 15 (clock slew 56.3 ps at TT), routing 0 violations, DRC, LVS, equiv, gatesim 24 of 24, bench 16 of 16, coverage 99.73% and 99.45%, mutants 29 of 30 and 20 of 20, IR VDD 0.39% and VSS 0.39%, power 39.9 mW; 1697 s; runs/part/part-build-8.rst"
part-shift-11,rke_part,signoff,,,,,,,,"signoff run signoff/rke_part_shift.toml --only power,ir on build/part8 variant eco3 at commit 4e35507: shift power 15.87 mW; IR VDD 0.16% and VSS 0.16% against 0.5%; pass"
part-checks-11,rke_part,checks,,,,,,7669.7,,"make check-slvt-part check-hold-buffers-part check-chains-part on build/part8 variant eco3 at commit 4e35507: SLVT 9.4%; hold buffers 4.20%; 16 chains of 563 to 564 flops (0.18%); all pass"
top-route-13,rke_top,route,,,,,,,,"make top-final on build/top13 (build/part8's routed base views) at commit 2bb50d8, 8 threads: detailed route killed for want of memory after 7097 s (signal 9, peak 45.4 GB by time; 47 GB machine with the partition's eco3 beside it) in stubborn-tile iteration 8 with 28 violations; the 30 markers of iteration 5 are all on M3 in the spine, each on a VSS or VDD via-stack shape; nothing kept; runs/top/top-build-13.rst"
top-grt-14,rke_top,grt,0.7,0.0,8.8,0,,5419.0,41166,"make top-grt on build/top14 at commit c603a10's flow (that of 2bb50d8) on the views of build/part8 variant eco3, the signed-off partition (part-signoff-11): 0 overflow; setup +0.7 ps at SS; hold +22.5 ps SS and +8.8 ps FF; 352 hold buffers at global route; hold buffers 4.92% of the cell area (scripts/check_hold_buffers.tcl on 5_1_grt.odb); synth 123 s, floorplan 136 s, place 491 s, cts 728 s, grt 1399 s; runs/top/top-build-13.rst"
part-latency-11,rke_part,checks,,,,,,,,"make report-clock-latency-part PART_WORK=build/part8 (variant eco3) at commit 800ff70: clk latency at SS 329.2 to 477.9 ps in func (skew 148.7 ps), 377.8 to 436.1 ps in capture (58.3 ps); shift_clk 420.3 to 477.9 ps at SS (57.5 ps); FF func 195.5 to 286.2 ps; a report without a limit"
top-route-14,rke_top,route,,,,,0,,,"make top-final on build/top14 (eco3 views) at the flow of commit 2bb50d8, 8 threads: detailed route done in 6211 s with 0 violations (peak 34.9 GB by time); violations 14327 after its first iteration, 22 after the fifth, 4 after the eighth and 0 after the nineteenth; its final stage was running when this row was written, so no timing of the routed top is given; runs/top/top-build-13.rst"
top-final-14,rke_top,final,,,,,,,,make top-final on build/top14 (eco3 views) at the flow of commit 2bb50d8: final report and GDS done in 391 s after top-route-14; its timing is read by sign-off in top-slack-11
top-slack-11,rke_top,signoff,-8.9,-52.0,-239.8,,,,,"signoff run signoff/rke_top.toml -j 4 --only slack,electrical on build/top14 variant base (before its ECO stage) with build/part8 eco3 views at commit f015ee5 (322 s): setup -8.9 ps at SS on 11 endpoints (u_axi_slave.ar_held into u_install_stage.beat[342]); func hold -6.9 ps SS (1 endpoint) and -7.6 ps FF (3, AXI address inputs); shift hold -239.8 ps SS (48), -185.9 ps TT (75), -158.1 ps FF (97; core registers into the AXI registers, the gap that the ECO stage's axi_clk chain closes); 123 slew pins at SS, worst 470.3 ps; the ECO stage's input, not a sign-off candidate"
flat-10,both,flat,-8.9,-52.0,-239.8,,,,,"make flat-timing FLAT_JOBS=1 on build/part8 (eco3) and build/top14 variant base with sign-off's extraction of top-slack-11 (FLAT_TOP_SPEF and FLAT_TOP_REPORT from that run) at commit f015ee5: inside paths equal part-signoff-11 (setup 15.6 ps SS; hold 26.9 ps SS and 8.0 ps FF); func and capture crossing setup +4.7 ps and hold +24.6 ps at SS; crossing hold -3.8 ps at FF on 8 endpoints (the five listed are u_part3 cm_data into the ports p3_cm_data, where top-slack-11 on the views reads +5.4 ps on cm_data[15]: the view's clk to cm_data[15] arc is 254.2 ps after the top's early derate and flat timing's inside path 244.8 ps); shift crossing hold -28.8 ps at FF; top paths as top-slack-11; every session fails"
top-eco-15,rke_top,eco,3.5,0.0,4.3,,,,,"make top-eco on build/top14 at commit f015ee5: eco_route edits (before: setup -8.9 ps, hold -8.0/-8.6 ps, 127 slew pins; 72 threshold-voltage swaps; axi_clk chain of 29 buffers with 12 moved ahead of the multiplexer and 1 removed, shift gap 315.3 to 25.9 ps at slow; 709 repeaters on 204 nets, 506 beside the path; 11 buffers sized; 6 clock leaf buffers; 110 AXI hold buffers; 1285 cells added or resized; session setup +3.5 ps, hold +16.0/+4.3 ps, 1 slew pin, on placement estimates); global_route -end_incremental then stopped with GRT-0232 after about an hour (3730 s of the stage's 4219 s) and wrote no congestion report; nothing written"
top-eco-16,rke_top,eco,3.5,0.0,4.3,,,,,"make top-eco on build/top14 at commit 16665e8 (the incremental global route allows congestion at 30 iterations, and named a congestion report file): the same edits and session figures as top-eco-15; global route of 1933 nets in minutes with 1508 overflow left (M2 583, M3 661, M4 220; at most 11 horizontal and 6 vertical on one edge), and no report file written; detailed route stopped on DRT-1231 (no access point for slice[7].u_drops.count[115] SE) and its second session, routing 1994 nets, was stopped by hand so that the procedure's comment could be corrected (commit 5625209); no result"
top-eco-17,rke_top,eco,,,,,,,,"make top-eco on build/top14 at commit 5625209, started at 14:27 UTC; in its first detailed-route session (9,896 violations at 70% of iteration 0 when last read) when the session ended, and build/top14 went with the machine before a later session read it: no result"
part-make-11,rke_part,final,-116.4,-1043.5,-24.4,0,,7609.0,49789,"make part-views PART_WORK=build/part8 from synthesis at commit c267b89 on a replaced machine (8 threads; the partition stages' flow is that of 4e35507): synthesis 41212 cells (184 s), global placement setup -62.1 ps and hold +6.8/-8.9 ps (774 s), tree 1386 s, global route 0 overflow and -53.4 ps (1379 s), detailed route 3906 s, routed base -116.4 ps (tns -1043.5 ps) with hold -23.6/-24.4 ps (final 893 s), first ECO round -51.1 ps (repair +30.0 ps on estimated wires with 705 cells and 654 swaps; 10265 s): every figure as part-make-10; eco2, eco3 and the views were running when this row was written; runs/part/part-build-8.rst"
view-spreads-1,rke_part,views,,,,,,,,"rke::write_output_spreads (commit 7c4ae72) on build/part8: at FF on 4_cts.odb every one of 3744 clock-to-output arcs spreads by 5 ps or more (clk mean 8.2 ps, cm_data[15] 9.5 ps); the views script on the routed base's 6_final.odb, SS and FF: clk 18.2 to 36.9 ps at SS and 8.9 to 19.7 ps at FF (cm_data[15] 22.0 and 10.6 ps), FF Liberty view byte for byte that of commit c267b89; rke::apply_view_spreads on a scratch top of placed views took 825 s at 7c4ae72 and 20 s at 75d90dc, moving p3_cm_data[0] hold at FF from 65.5 to 57.5 ps; runs/part/view-spreads.rst"
part-make-12,rke_part,final,-116.4,-1043.5,-24.4,0,,7609.0,49789,"make part-views PART_WORK=build/part8 from synthesis at commit 7bbedf7 on a replaced machine (8 threads; the partition stages' flow is that of 4e35507): synthesis 41212 cells (79 s), floorplan 51 s, global placement setup -62.1 ps and hold +6.7/-9.5 ps after placement (299 and 76 s), tree 572 s, global route 0 overflow and -53.4 ps (686 s), detailed route 1765 s, routed base -116.4 ps (tns -1043.5 ps) with hold -23.6/-24.4 ps (final 467 s): every figure as part-make-10 and part-make-11, each stage about 2.1 to 2.6 times as fast as on the previous machine; runs/part/part-build-8.rst"
part-eco3-12,rke_part,eco3,15.6,0.0,8.0,,0,7669.7,50433,"make part-views continued from part-make-12 at commit 7bbedf7: eco 4969 s (+30.0 ps on estimated wires with 705 cells and 654 swaps; -51.1 ps after 108 swaps), eco2 1837 s (+19.9 ps estimated; -52.1 ps routed, 29 swaps, result -29.8 ps, tns -79.6 ps), eco3 2357 s (setup +15.6 ps SS, hold +26.9 ps SS and +8.0 ps FF, 0 swaps; 50433 cells), views 337 s (one corner a session; spreads of 3744 clock-to-output arcs 8.9 to 20.6 ps at FF and 18.3 to 38.8 ps at SS); every figure as part-eco3-10; synthesis to views 13495 s; runs/part/part-build-8.rst"
part-signoff-12,rke_part,signoff,15.6,0.0,8.0,,0,7669.7,50433,"whole signoff run --record -j 6 on build/part8 variant eco3 (part-eco3-12) at commit 7bbedf7: SIGNOFF PASS rke_part, 28 passed (frozen, antenna, rebuilt, levels, faults, record not applicable); runs/signoff.csv unchanged, every figure as part-signoff-11: slack 54 of 54 (setup +15.6 ps SS, hold +8.0 ps FF), electrical 19 of 19 (worst data slew 259.4 ps), clocks 15 of 15 (clock slew 56.3 ps at TT, port skew 38.6 ps), routing 0 violations, DRC, LVS, equiv, gatesim 24 of 24, bench 16 of 16, coverage 99.73% and 99.45%, mutants 29 of 30 (survivor: inst_valid stuck at 1 in beat 8's gate enable) and 20 of 20, IR VDD and VSS 0.39%, power 39.9 mW; 1553 s; runs/part/part-build-8.rst"
part-shift-12,rke_part,signoff,,,,,,,,"signoff run signoff/rke_part_shift.toml --only power,ir on build/part8 variant eco3 at commit 7bbedf7: shift power 15.87 mW; IR 0.16% a rail against 0.5%; pass"
part-checks-12,rke_part,checks,,,,,,7669.7,,"make check-slvt-part check-hold-buffers-part check-chains-part on build/part8 variant eco3 at commit 7bbedf7: SLVT 9.4%; hold buffers 4.20%; 16 chains of 563 to 564 flops (0.18%), 9019 of 9019 scan flops; all pass; make part-image drew doc/images/rke_part.png byte for byte as before"
