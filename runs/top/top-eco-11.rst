Top: the scripted ECO stage on build/top11
==========================================

build/top11 is the top from synthesis on the signed-off partition's views,
routed with no violation (top-route-11). Its timing preview (top-preview-11)
failed setup by 45.0 ps, func hold by 14.9 ps and shift hold by 229.2 ps,
with 177 pins over the slew limit; the causes are in the record of
build/top10 (runs/top/top-build-10.rst). This record covers ``make top-eco``
on it, the stage that finishes the top as variant ``eco``, now the default
finished top (``TOP_VARIANT``, commit 585dd5c).

.. code-block:: text

   make top-eco TOP_BUILD=build/top11 PART_WORK=build/part7 PART_VARIANT=eco2 \
     TOP_PART_VIEWS=<build/part7 eco2 views>

The first start at 08:59 was stopped with the session at 09:30, in its
route. The second start (10:19, same key ``13860592fd954ad4``) ran the
repair to the end.

Repair, in the session (flow SDC, routed parasitics for untouched nets)
------------------------------------------------------------------------

.. code-block:: text

   rke: before: setup -45.0 ps (tns -856.3 ps) at slow, 170.6 ps at fast; hold -33.7 ps at slow, -22.8 ps at fast; 179 slew and 0 capacitance violations
   rke: after 187 threshold-voltage swaps: setup 4.9 ps (tns 0.0 ps) at slow ...
   rke: shift-mode gap of the AXI registers to the core registers: 282.6 ps at slow, 153.7 ps at fast; chain of 29 buffers at 24.4 and 15.0 ps each; 11 move ahead of the multiplexer
   rke: gaps after the change: shift 14.8 ps at slow, -11.4 ps at fast; func 40.4 ps at slow, -22.2 ps at fast
   rke: 1323 repeaters on 192 nets with loads over 272 ps, one every 40 um at most
   rke: after the long-net repeaters: setup 14.4 ps (tns 0.0 ps) at slow ...; 3 slew and 0 capacitance violations
   rke: after hold repair: setup 14.4 ps (tns 0.0 ps) at slow, 170.6 ps at fast; hold 6.1 ps at slow, 5.0 ps at fast; 3 slew and 0 capacitance violations
   rke: cells added or resized 1828, threshold-voltage swaps 0
   rke: wires of 698 nets cleared
   rke: 2526 nets to route

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow SDC, in the session)
     - Before
     - After the repair
   * - Setup, slow
     - -45.0 ps (tns -856.3 ps)
     - +14.4 ps
   * - Hold, slow / fast
     - -33.7 / -22.8 ps
     - +6.1 / +5.0 ps
   * - Slew pins over the limit
     - 179
     - 3
   * - Shift-mode gap, AXI to core registers, slow / fast
     - 282.6 / 153.7 ps
     - 14.8 / -11.4 ps

These are the session's figures on estimated wires for the changed nets,
not a sign-off result.

Route
-----

The route of the 2,526 changed nets stopped at 30% of its first iteration
on a pin without access point on a net that the round had not touched
(``u_install_bcast.beat[480]`` SE, net13869). ``rke::route_detail`` cleared
that net and routed again in the same session. The second call went from
12,296 markers to 2,905 in four iterations and then kept 2,903 to its 64th,
each late iteration taking no time: 58 min 44 s, 12.6 GB peak.

.. code-block:: text

   [ERROR DRT-1231] Pin u_install_bcast.beat\[480\]$_DFFE_PP_/SE does not have access point
   rke: no access point for u_install_bcast.beat\[480\]$_DFFE_PP_/SE, routing again without the wires of net13869
   [INFO DRT-0199]   Number of violations = 2903.
   rke: FAIL 2903 routing violations after the ECO, database kept as 6_1_fill-failed.odb

The markers are 2,023 shorts, 558 end-of-line keep-outs, 240 metal
spacings and 82 others, on 1,210 nets. Binned by 20 um, they lie along the
spine (y 150 to 200 um) on M2 to M4 and in the west pin strip on M3 (about
125 at x under 20 um, among the scan pins). The spine carries most of the
1,323 new repeaters.

The partition's eco2 route stopped the same way and was finished by a
route in a session of its own of the nets named in its markers, without
their wires. ``flow/top/reroute.tcl`` does that for the top, and the
``top-eco`` rule now runs it when the round's session fails and has kept
its database (commit of this record). On build/top11 it was started by
hand on the kept database with the same environment as the rule, because
the repair had already run:

.. code-block:: text

   rke: wires of 1208 of the 1210 nets named in the markers cleared
   rke: 1208 nets to route
   [INFO DRT-0199]   Number of violations = 7142.      (first iteration, 22 min)

The second route cleared every marker: 1,208 nets, 7,142 markers after
its first iteration, 0 after its stubborn-tile passes, 4,006 s with the
filled database written, 17.9 GB peak. The flow's final report and GDS of
the variant then took 322 s.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   rke: detailed routing left 0 violations
   rke: wrote .../build/top11/results/asap7/rke_top/eco/6_1_fill.odb
   reroute done in 4006 s
   tail done in 4328 s

The flow's final report of the variant carries no timing figure.

Sign-off run on the variant (top-signoff-8)
-------------------------------------------

.. code-block:: text

   signoff run signoff/rke_top.toml -j 8 -D part_work=<build/part7> -D part_variant=eco2 \
     -D part_views=<build/part7 eco2 views> -D top_work=<build/top11> -D top_variant=eco \
     --out build/signoff-only/top11-eco-signoff

   OPEN  electrical   10 of 19 items passed
   OPEN  slack        49 of 54 items passed
   FAIL  crossings    7 of 9 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  clocks       27 of 30 items passed
   PASS  drc          3 of 3 items passed, 4048 s
   FAIL  record       10 of 18 items passed
   SIGNOFF FAIL rke_top (not signed off): 25 passed; failed: crossings, record; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Item
     - top-preview-11 (base)
     - top-signoff-8 (eco)
     - Limit
   * - Setup, SS, every mode
     - -45.0 ps
     - +2.6 ps
     - 0
   * - Hold, func and capture, SS
     - -14.9 ps
     - -11.6 ps, 11 endpoints (``u_install_stage.beat`` into ``u_axi_slave.s_axi_rdata``)
     - 0
   * - Hold, shift, SS / TT / FF
     - -229.2 ps at SS
     - -75.1 / -76.6 / -74.8 ps, about 105 endpoints (spine ``part_inst_*`` into ``u_part6``)
     - 0
   * - Data slew pins over, SS
     - 177 (worst 477 ps)
     - 24 (worst 1,085 ps, inputs of the round's repeaters)
     - 320 ps
   * - Clock slew pins over, TT
     - 30 on build/top10 (153.9 ps)
     - 28 (128.3 ps, ``slice[7].u_spine.top_drop_pulse[5]``)
     - 60 ps
   * - IR drop VDD / VSS
     - not run
     - 1.6163% / 1.6601%
     - 1.9%
   * - Power
     - not run
     - 330.48 mW
     - as measured

Causes, from the round's log and a read of the database:

- Shift hold into ``u_part6``: the phase 0 step put 3 delay buffers ahead
  of ``clone_1__25608_``, which moved ``u_part6``'s registers from -12.9 to
  +72.8 ps at slow (43.9 to 96.7 ps at fast) after the top's registers. It
  delayed the partition's branch where the top's branch needed the delay.
- Slew: each failing repeater input is driven by a repeater about 150 um
  away across a channel between partitions, for example
  ``slew_repeater_81119406`` at (115.5, 184.1) um driven by
  ``slew_repeater_81219407`` at (87.4, 337.0) um on the north edge strip.
  The repeaters were spaced along routed paths that cross the channels,
  which have no rows, and legalization moved them to the nearest rows. The
  session counted 3 pins before legalization.
- Crossings: 128 crossings from ``p*_scan_in`` into ``u_part*.scan_in`` in
  func and capture, read as asynchronous because those SDCs take the scan
  ports' setup out (design review C2). This is the first run of the
  crossings check since that change; the previews did not run it.
  The top's sign-off configuration now lists them as a crossing of scheme
  ``other`` in func and capture, with that reason and the benches' assertion
  that ``scan_en`` stays low. The crossings check alone on the same
  variant then passes (top-crossings-8):

  .. code-block:: text

     signoff run signoff/rke_top.toml -j 4 ... -D top_variant=eco --only crossings \
       --out build/signoff-only/top11-eco-crossings
     PASS  crossings    10 of 10 items passed, 52 s

- Record: the run was not a ``--record`` run, and the recorded figures are
  the old top's.

DRC, LVS (metal traced to pins), routing, IR, power, sdc (31/31),
constrained (26/26) and exceptions (3/3) pass on the variant.

Hold buffers
------------

``make check-hold-buffers-top`` on the variant: 3,532 hold buffers, 257.5 of
5,572.2 um2 of cell area, 4.62% against the limit of under 8%, pass (4.34%
on build/top10's routed base before any ECO).

Stage key
---------

The rule's inputs now include ``flow/top/reroute.tcl``, so the stage's key
differs from the one that the repair ran under. The tail (reroute session,
``do-6_report``, ``do-gds``) ran by hand with the rule's environment and
commands, and the key of the new inputs (``95298fff1a3ffb5c``) was then
written by hand, as for the partition's eco2 tail
(runs/part/part-signoff-8.rst); ``make top-eco`` on build/top11 now
reports the stage as unchanged. A clean ``make`` runs the whole stage,
repair and both routes, which no run has yet done in one go.
