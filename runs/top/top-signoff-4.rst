Top: placement and routing ECO and sign-off
===========================================

The top's ECO (``flow/top/eco.tcl``, variant ``eco``) became a placement
and routing ECO on the routed top. It ran twice on build/top5, a copy of
build/top4's routed base (the database of top-signoff-3 before its
threshold-voltage ECO), and was judged on the partition of part-signoff-5
(build/part5, its views written one corner a session). Both runs used the
recipe of ``make top-eco`` by hand (build/top5 has no stage keys), four
threads:

.. code-block:: text

   openroad -exit -no_init -no_splash -threads 4 flow/top/eco.tcl   (RKE_ODB, RKE_SPEF: base 6_final)
   make -C $FLOW_HOME ... FLOW_VARIANT=eco do-6_report; ... do-gds
   signoff run signoff/rke_top.toml -j 9 -D part_work=build/part5 -D part_variant=eco \
     -D part_views=build/part5/results/asap7/rke_part/eco/views -D top_work=build/top5 -D top_variant=eco --record
   signoff run signoff/rke_top_shift.toml -j 2 (same variables) --only power,ir

First ECO (top-eco-2, commit 0457c44) and its timing run (top-timing-5)
------------------------------------------------------------------------

The first ECO moved 17 of the 28 ``axi_clk`` delay buffers ahead of the
AXI root multiplexer's functional input (the shift-mode gap of the AXI
registers to the core registers, measured in the session with phase 0's cut
lifted, fell from 424.0 to 13.0 ps at slow and from 249.5 to -4.0 ps at
fast), added 131 repeaters by ``repair_design`` and one repeater halfway to
each slow load, a buffer for five clock sinks over the slew target, and
delay buffers ahead of each partition's ``clk`` pin (20 to 84 ps), and
sized the port buffers that drive the engine inputs whose hold the clock
delay took. Its own timing, on extracted wires and placement estimates for
the changed nets, read setup +1.0 ps and hold -0.1 ps at slow before
routing; the route ended with 0 violations (52 min, 13.0 GB).

``signoff run --only slack,electrical,clocks`` on it (top-timing-5):

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.040209 ns, p2_scan_in[9] to u_part2/scan_in[9]; 2 of 11190 endpoints miss
                      output_setup/func/SS: -0.12352 ns, u_part1/scan_out[15] to p1_scan_out[15]; 2 of 7113 endpoints miss
                      hold/func/SS: -0.019674 ns, u_top_regs.state[1] to u_axi_slave.request; 23 of 11190 endpoints miss
                      hold/func/FF: -0.015553 ns, u_top_regs.alarm_bits[4] to u_axi_slave.s_axi_rdata[4]; 18 endpoints
                      hold/shift/SS: -0.12489 ns, p6_ib_desc_data[105] to u_part6/ib_desc_data[105]; 108 endpoints
   OPEN  electrical   slew/func/SS: 33 pins over; worst input895/A 0.8184 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.064458 ns (at most 0.05), slice[0].u_spine.top_drop_pulse[7]

The engine inputs' setup misses of top-signoff-3 (-77.0 ps) were gone, the
AXI registers' shift-mode hold (-366.5 ps) too, and the clock-pin slew item
passed. What was left had four causes:

- The repeaters were timed on the placement estimate and routed over M2
  and M3 again: ``wire22309``, placed by ``repair_design`` beside its
  driver at the south edge, drove 250 um of M2 and M3 to ``input895`` (818
  ps), and ``wire22277`` left ``wire14063`` a 600 ps input on the path to
  ``p1_scan_out[15]``.
- Routing the moved chain took the AXI registers about 15 ps later in func
  at both corners (906.6 ps mean at SS against 890.2 ps before), which
  failed hold from the core into the AXI slave.
- ``u_part6``'s ``shift_clk`` pin hangs on a repeater chain of its own
  (four BUFx16f over 355 um) from the generator, and its registers come
  after the top's on phase 0, to whose registers its ports count. Its
  inputs had missed hold in shift in top-signoff-3 too (90 endpoints),
  behind the AXI registers' larger miss.
- The clock leaf buffer mended the slew of ``top_drop_pulse[7]``, a port
  register, and clocked it 64 ps after the mean of the port registers.

``make checks`` on it passed every check (hold buffers 7.81%, SLVT 5.3%,
the scan flush of the top's chains on its netlist).

Second ECO (top-eco-3, commit 3ef5c60)
--------------------------------------

The script now takes one buffer of the moved chain part out by the func
gap, delays the top's phase 0 tree by seven BUFx24 so that it meets
``u_part6`` (the count whose delay over both corners comes nearest the
measured gaps, 120.4 ps at slow and 139.6 ps at fast), and drives every load
over 272 ps on the extracted wires through a chain of repeaters at most
40 um apart, in place of ``repair_design``:

.. code-block:: text

   rke: before: setup -77.0 ps (tns -2680.7 ps) at slow, 149.0 ps at fast; hold -11.4 ps at slow, -13.0 ps at fast; 116 slew and 0 capacitance violations
   rke: shift-mode gap of the AXI registers to the core registers: 424.0 ps at slow, 249.5 ps at fast; chain of 28 buffers at 24.3 and 15.0 ps each; 17 move ahead of the multiplexer
   rke: func-mode gap of the AXI registers to the core registers: 42.6 ps at slow, -11.0 ps at fast; 1 buffers of the moved part come out
   rke: u_part6 on phase 0: registers 120.4 ps at slow and 139.6 ps at fast after the top's
   rke: _24530_: 7 delay buffers ahead of its tree
   rke: 822 repeaters on 180 nets with loads over 272 ps, one every 40 um at most
   rke: u_part3 clk: 5 delay buffers, 104.6 ps later (aimed at 104.9 ps for setup 3.0 ps into it and 67.0 ps from it, input hold then -31.4 ps before repair)
   rke: after 0 hold buffers at single endpoints: setup -0.8 ps (tns -1.4 ps) at slow, 188.4 ps at fast; hold -0.5 ps at slow, 2.2 ps at fast; 1 slew and 0 capacitance violations
   rke: cells added or resized 939, threshold-voltage swaps 7
   rke: detailed routing left 0 violations

The route took 59 min (12.9 GB). The engine inputs' setup and hold share
a window of 10 to 19 ps at SS on a few descriptor bits (``ib_desc_data``
bits 103 and 105 of every partition), which the views give and the top
cannot widen; the ECO centres those bits by sizing the port buffer that
drives each, which keeps its routed wire.

Result (top-signoff-4)
----------------------

.. code-block:: text

   PASS  lock, design, size, placement, structure, grid, equiv, bench, macros, crossings, coverage, parasitics,
         corners, power, gatesim, rtl, routing, lvs, exceptions, constrained, mutants, levels, goals
   FAIL  clocks       30 of 31: every clock item passes; only the stale pending row fails
   OPEN  slack        setup/func/SS: -0.13868 ns, p5_scan_in[13] to u_part5/scan_in[13]; 16 of 11190 endpoints miss
                      output_setup/func/SS: -0.12811 ns, u_part7/scan_out[15] to p7_scan_out[15]; 3 of 7113 endpoints miss
                      hold/func/SS: -0.015061 ns, p3_ib_desc_data[105] to u_part3/ib_desc_data[105]; 26 endpoints
                      hold/func/FF: -0.004824 ns, p7_ib_desc_data[70] to u_part7/ib_desc_data[70]; 72 endpoints
                      hold/shift/FF: -0.007197 ns, u_part0/drop_pulse[7] to slice[0].u_spine.top_drop_pulse[7]; 5 endpoints
                      output_hold/shift/FF: -0.009838 ns, u_part3/cm_data[0] to p3_cm_data[0]; 279 of 7113 endpoints
   OPEN  electrical   slew/func/SS: 57 pins over; worst slew_repeater_60622814/A 0.937 ns (at most 0.32)
   OPEN  ir           drop/VSS 1.9044 % (at most 1.9), 13.3 mV at u_part7; drop/VDD passes
   OPEN  drc          rule/M5.S.2: 12 markers at (405.85, 0.50), (406.14, 0.50) and 10 more, next to scan port pins
   OPEN  sdc          29 of 31: the two shift-mode partition port items (tool: row)
   figures: cell_area_um2=5308 wire_length_um=4.4038e+05 power_mw=323.77

   rke_top_shift (top-shift-4): PASS power 130.09 mW; PASS ir drop/VDD 0.63371 %, drop/VSS 0.75671 %

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3
     - top-timing-5 (top-eco-2)
     - top-signoff-4 (top-eco-3)
   * - Setup WNS, SS
     - -77.0 ps, 73 endpoints (70 engine inputs)
     - -123.5 ps, 4 scan ports
     - -138.7 ps, 19 scan ports
   * - Hold WNS, func
     - -11.0 ps SS, -13.0 ps FF
     - -19.7 ps SS, -15.6 ps FF
     - -15.1 ps SS, -4.8 ps FF
   * - Hold WNS, shift
     - -366.5 ps SS (224 endpoints)
     - -124.9 ps SS (108, u_part6)
     - -7.2 ps FF (5), output hold -9.8 ps FF (279)
   * - Slew pins over 320 ps
     - 116 (worst 660 ps)
     - 33 (worst 818 ps)
     - 57 (worst 937 ps)
   * - Clock items
     - clock-pin slew 203.6 ps at TT
     - port skew 64.5 ps at SS
     - all pass
   * - Hold buffers
     - 7.87%
     - 7.81%
     - 7.80%

The engine inputs, the AXI registers in shift, ``u_part6``'s phase 0 and
the clock tree are closed. What is left:

- Scan ports and slew. ``p5_scan_in[13]`` and the other scan ports reach
  their partitions' pins on the spine side through the 10 um channels
  between the partitions. The repeaters were placed on the straight line
  from driver to loads, which crosses the partitions, and the legalizer
  moved them off to the die edges and the spine: ``slew_repeater_60722815``
  at the north edge drives ``slew_repeater_60622814`` 153 um away by the
  channel at x = 210.8 um, on M3 (937 ps). 54 of the 57 slew pins are
  inputs of the ECO's repeaters; only this one was read. Repeaters need to
  be placed along the routed path, which the script does not do yet.
- Hold in func. The engine input bits that miss hold by up to 15 ps at SS
  were centred by the ECO's own timing, 2 ps from its margin, and the
  routed, extracted nets differ from that estimate by more than that. Bits
  103 and 105 of ``ib_desc_data`` have setup and hold windows of 10 to 19 ps
  at SS, from the partition views, so no top-level change gives them more
  than a few ps either way.
- Shift-mode output hold at FF (279 partition outputs, -9.8 ps): each
  output is one port buffer from its port, and the output delay counts
  from the partition's registers. These misses were in top-signoff-3 too
  (behind the AXI registers' larger miss). The ECO times func only.
- VSS drop and DRC: unchanged by the ECO (the grid and the scan pins'
  approach are the floorplan's).

The layout picture (doc/images/rke_top.png) was drawn from this database
by ``make top-image``.

Not run
-------

``make top-eco`` has not run end to end on a fresh top build; build/top5's
ECO ran as its recipe by hand. Flat timing on this database is in the run
table (flat-5): crossing setup -174.8 ps and hold -39.8 ps at SS in func,
shift hold -248.4 ps at SS; its paths were not read.
