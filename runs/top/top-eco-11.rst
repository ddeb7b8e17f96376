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

The flow's final report of the variant carries no timing figure. The top's
whole sign-off run on variant ``eco`` was started after this and is not in
this record, so no timing, DRC, LVS or IR figure of the ECO'd top is
claimed here.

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
