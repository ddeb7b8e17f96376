Top: the ECO stage in two steps on build/top11 (top-eco-14)
===========================================================

The top's whole sign-off run on its ECO stage (top-signoff-9, record
runs/top/top-eco-12.rst) missed by about 10 ps or on 2 pins, and a session
on that routed result with the flow's own extraction read the same figures
as sign-off. So the misses came from the stage timing its own new nets on
their placement estimate. At commit 92abb42 the stage runs in two steps,
each a keyed step of ``make top-eco`` with a database of its own:

.. code-block:: text

   make top-eco TOP_BUILD=build/top11 PART_WORK=build/part7 PART_VARIANT=eco2 \
     TOP_PART_VIEWS=<build/part7 eco2 views>

1. ``eco_route`` (``flow/top/eco.tcl``): the edits of top-eco-12 and their
   route, from build/top11's routed base.
2. ``eco`` (``flow/top/eco_repair.tcl``): a repair of the routed
   ``eco_route`` on its own extraction (``6_final.spef`` of the flow's final
   report), then a route of its changes.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Step
     - Cause found in top-signoff-9
     - Change
   * - Phase 0 in shift mode
     - Two delay buffers ahead of the top's own phase 0 branch (about
       34 ps at FF, 52 ps at SS) made the top late against both phase 0
       partitions: in a one-corner session, out of ``u_part6`` into the
       spine -10.5 ps at FF, and every other pair +45.7 ps or more at SS
       and +10.1 ps or more at FF.
     - No delay buffer. The step measures the phase for the log only.
   * - Long-net repeaters
     - A 616 um stage along the row-less band at the spine's edge
       (y 184.5 to 194.4 um), with rows under 1 um away, read 1,069 ps.
     - Where the rows along a path leave a gap over twice the 40 um
       spacing, the repeater goes at the farthest point within 40 um whose
       rows lie within 12 um beside the path.
   * - Repair on the routed result (new)
     - The stage's own session read setup at least 23 ps better and the AXI
       read data's hold 31.6 ps better than the routed wires did.
     - A second step times the routed result on its extraction, swaps data
       cells on setup paths within 10 ps (registers and the launch clock
       tree keep their threshold voltage), mends routed slews over 304 ps
       and hold within 5 ps, and routes its changes.

Two findings from trial sessions of the repair step on top-eco-12's routed
result (dry runs, nothing written):

- After threshold-voltage swaps, the session's incremental timing read the
  worst setup as -1,577.9 ps at slow and -942.6 ps at fast, on no path
  that ``report_checks`` showed; timed again in full
  (``sta::delays_invalid``) the same database read +10.5 ps. The step
  therefore times again in full after its swaps and after its hold buffers.
  This is the -2,095 ps that top-eco-12's record left untraced.
- The hold of the commit data output ports (``p3_cm_data``), which flat
  timing reads at -3.2 ps at FF (flat-9), reads +25.9 ps in the step's
  session with both corners loaded, so the step cannot see that miss, and
  no port is mended.

Step 1, the edits (variant eco_route)
-------------------------------------

.. code-block:: text

   rke: before: setup -45.0 ps (tns -856.3 ps) at slow, 170.6 ps at fast; hold -33.7 ps at slow, -22.8 ps at fast; 179 slew and 0 capacitance violations
   rke: after 187 threshold-voltage swaps: setup 4.9 ps (tns 0.0 ps) at slow, 170.6 ps at fast; hold -33.7 ps at slow, -22.8 ps at fast; 179 slew and 0 capacitance violations
   rke: u_part0 on phase 0: registers 80.6 ps at slow and 19.3 ps at fast after the top's
   rke: u_part6 on phase 0: registers -12.9 ps at slow and 43.9 ps at fast after the top's
   rke: 769 repeaters on 192 nets with loads over 272 ps (189 traced on their routed wire), one every 40 um of wire at most where rows allow, 589 of them beside the path on rows within 12 um; 4 longer stages routed on M4 and up
   rke: 10 buffers sized for output slews over 272 ps
   rke: after the clock leaf buffers: 0 clock sink pins over 55 ps at the slow corner, worst 50.1 ps
   rke: after 126 hold buffers at the AXI registers: setup 14.4 ps (tns 0.0 ps) at slow, 170.6 ps at fast; hold 11.1 ps at slow, 5.0 ps at fast; 0 slew and 0 capacitance violations
   rke: cells added or resized 1421, threshold-voltage swaps 0
   rke: FAIL no access point for u_install_bcast.beat\[480\]$_DFFE_PP_/SE: wires of 1 nets cleared, 2210 nets to route in a session of their own, database kept as 6_1_fill-failed.odb
   rke: detailed routing left 0 violations
   eco_route: done in 5645 s

The rows beside the path took far more repeaters than intended: 589 of the
769 stand beside a path, against 217 repeaters in all in top-eco-12. The
rule places one every 40 um along any gap over 80 um that has rows within
12 um, and most of the long nets run along the spine's edges, so the
"long stage" case became the common one. The route stopped on the same pin
as in top-eco-11 and top-eco-12 (DRT-1231), and the second session routed
the 2,210 nets to 0 violations.

Step 2, the repair (variant eco)
--------------------------------

The routed ``eco_route``, on its own extraction, read setup -6.8 ps, hold
-8.0 ps at slow and -2.3 ps at fast and 3 slew pins, against the edits'
session's +14.4, +11.1 and +5.0 ps and none: the same gap as in top-eco-12.

.. code-block:: text

   rke: before: setup -6.8 ps (tns -25.4 ps) at slow, 173.1 ps at fast; hold -8.0 ps at slow, -2.3 ps at fast; 3 slew and 0 capacitance violations
   rke:   pass 1: 43 data cells on paths within 10 ps, 23 swapped
   rke: after 23 threshold-voltage swaps: setup 11.9 ps (tns 0.0 ps) at slow, 173.1 ps at fast; hold -8.0 ps at slow, -2.3 ps at fast; 3 slew and 0 capacitance violations
   rke: 20 repeaters on 53 nets with loads over 304 ps (53 traced on their routed wire), one every 40 um of wire at most where rows allow, 14 of them beside the path on rows within 12 um; 0 longer stages routed on M4 and up
   rke: after the long-net repeaters: setup 11.9 ps (tns 0.0 ps) at slow, 173.1 ps at fast; hold -8.0 ps at slow, -2.3 ps at fast; 0 slew and 0 capacitance violations
   rke: after 9 hold buffers: setup 11.9 ps (tns 0.0 ps) at slow, 173.1 ps at fast; hold 1.6 ps at slow, 3.0 ps at fast; 0 slew and 0 capacitance violations
   rke: cells added or resized 33, threshold-voltage swaps 0
   rke: wires of 19 nets cleared
   rke: 50 nets to route

Two hold endpoints stayed under the 5 ps margin because no buffer size
helped within the setup margin: ``u_axi_slave.ar_addr[15]`` SI from
``top_scan_in[7]`` (+3.2 ps) and ``slice[7].u_spine.part_inst_data[33]``
SI (+3.0 ps); both still pass. The step's new nets (33 cells) are timed
on their placement estimate.

The route of the 50 nets read 449 markers after its first iteration and
0 after its last; the step, with the flow's final report and GDS, took
4,484 s (``make`` stage log), on top of the edits' 5,645 s.

.. code-block:: text

   rke: detailed routing left 0 violations
   eco: done in 4484 s

Sign-off's timing checks on the result (top-slack-10)
-----------------------------------------------------

.. code-block:: text

   signoff run signoff/rke_top.toml -j 8 --only slack,electrical --out <own folder> \
     -D part_work=<build/part7> -D part_variant=eco2 -D part_views=<build/part7 eco2 views> \
     -D top_work=<build/top11> -D top_variant=eco

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 141 s
           fail pending/*: nothing fails under the pending row rke_top:electrical: remove the row
   FAIL  slack        54 of 55 items passed, 141 s
           fail pending/*: nothing fails under the pending row rke_top:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.006069 hold_slack_ns=0.000167

Every slack and electrical item passes; the one failed item of each is its
pending row, which nothing fails under any more, and both rows are removed.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - top-signoff-9 (top-eco-12)
     - top-slack-10 (this stage)
   * - Setup, worst over modes and corners
     - -8.6 ps at SS, 6 endpoints
     - +6.1 ps
   * - Hold, worst over modes and corners
     - -10.5 ps (shift, FF), -9.7 ps (func, SS)
     - +0.2 ps
   * - Data slew pins over 320 ps
     - 2
     - 0

What is left
------------

Only the slack and electrical checks have run on this result; the
whole sign-off run has not, so the figures above besides those two checks
are the step's own session figures, not sign-off's; the README's sign-off figures
still come from top-signoff-9 on top-eco-12's result, which build/top11 no
longer holds (its variant eco is now this run's). Next: the whole sign-off
run on build/top11's variant eco, the shift-mode run and flat timing, and
the repeater count of the rows-beside-the-path rule (769 in step 1), which
should be limited to the stages that it was written for.
