Partition: slew and port skew in the ECO's finishing step
=========================================================

part-signoff-4 left two misses on the finished partition: 9 input pins over
the 320 ps slew limit at SS (worst 359.1 ps at ``_41572_/B2``) and port skew
of 66.6 ps at SS against 50 ps at the ``reset_n`` port register.

Cause
-----

All 9 slew pins are loads of one net, ``net8013``: a BUFx10 (``place8015``)
drives 28 OA22 and OA211 loads spread over about 30 x 48 um, and the ECO's
reroute gave it 221 um of wire (47 fF extracted). The slew is set by the
wire's RC, so it reads about 360 ps at every corner. The finishing step's
``repair_design`` times the nets on placement estimates, which read 83 to
96 ps on these pins, so it saw nothing to repair. The flow's SPEF and
sign-off's extraction agree (364.5 ps at the worst pin).

``reset_n$_DFF_P_`` sits 2.2 um from its leaf buffer, which is lightly
loaded. The branch above it is not: ``clkbuf_3_7_0_root_clk_regs`` drives
107.6 fF with 131 ps of slew, and every leaf below the next stage arrives
70 to 79 ps after the mean. ``u_part_regs.alarm$_SDFF_PN0_`` was the second
port register over (+66 ps in the flow's timing).

Fix
---

After its ``repair_design``, the finishing step of ``flow/part/eco.tcl``
now:

1. measures every input pin's slew on the extracted wires and drives the
   loads above 288 ps (the limit less 10%) from a BUFx4 at their centre (12
   loads of ``net8013``);
2. moves the two late port registers to the leaf within 20 um, under the
   same clock gate, whose arrival is nearest the mean of all register clock
   pins (``reset_n`` to ``clknet_leaf_36``, 11.5 ps from the mean; ``alarm``
   to ``clknet_leaf_95``, 2.1 ps);
3. repairs hold with the flow's 5 ps margin, because the moved registers'
   fanout stays on the late branch (8 buffers);
4. routes the changed nets incrementally.

That route left 68 markers, shorts between the rebuffered net and its
neighbours. A second route of the 42 nets that the markers name, without
their wires, did not clear them in the same session (68 markers again, twice)
but did in a session of its own. The ECO stage therefore keeps the database
when the finishing step's route fails (``6_1_fill-failed.odb``) and runs a
reroute step on it (``RKE_ECO_STEP=reroute``, from ``make part-eco``).

Result
------

The fix was first measured on a copy of build/part3 (build/part4), with the
second route run by hand. Run part-finish-5 then took the committed steps on
another copy (build/part5), from the same rerouted database: the finishing
step, whose route left the 68 markers, then the reroute step (642 markers
after its first iteration, 0 at the end), the flow's report and the GDS.
Its reroute step read the markers of the finishing step's last in-session
route, because that run had been started with a version that tried the
second route in the same session. The reroute step was run once more, on a
scratch copy of the result, after its route and write were made procedures
shared with the finishing step: 0 markers.

.. code-block:: text

   rke: moved reset_n$_DFF_P_ from clknet_leaf_41_root_clk_regs (1963.4 ps) to clknet_leaf_36_root_clk_regs, 11.5 ps from the mean
   rke: after hold repair: setup 7.5 ps (tns 0.0 ps) at slow, 219.3 ps at fast; hold 19.3 ps at slow, 5.9 ps at fast; 0 slew and 0 capacitance violations
   rke: FAIL 68 routing violations after the slew repair, database kept as 6_1_fill-failed.odb
   rke: wires of 42 nets named in the markers cleared
   rke: detailed routing left 0 violations

Sign-off on build/part5 (``signoff run signoff/rke_part.toml --only
electrical,clocks,slack,routing -D part_work=build/part5``): every item
passed except the two pending rows that no longer had a miss under them,
which are now removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-4
     - part-finish-5
   * - Slew pins over 320 ps
     - 9 at SS, worst 359.1 ps
     - 0 in every mode and corner
   * - Port skew SS / TT / FF
     - 66.6 / 54.9 / 48.1 ps
     - 21.2 / 17.2 / 15.5 ps
   * - Setup WNS SS / TT / FF (func)
     - 11.0 / 168.4 / 235.2 ps
     - 10.8 / 166.9 / 235.1 ps
   * - Hold WNS func SS / TT / FF
     - 14.9 / 10.5 / 3.4 ps
     - 25.6 / 16.4 / 8.1 ps
   * - Hold WNS shift SS / TT / FF
     - 8.9 / 6.5 / 0.4 ps
     - 19.6 / 15.2 / 7.8 ps
   * - Routing
     - 0 violations
     - 0 violations
   * - Wire length
     - 501.7 mm
     - 501.7 mm

Not run
-------

The partition's whole sign-off run has not been repeated on build/part5, so
DRC, LVS, IR drop, equivalence and the other checks stand as in
part-signoff-4 for the database before the finishing step. The top of
build/top4 was placed and its tree built on the views of build/part3, which
differ from build/part5 by the 9 cells and the reroute above; the views of
build/part5 have not been written. ``make part-eco`` has not run the
changed stage whole (repair, full reroute, finishing and reroute steps),
and its repair step has changed since the database that both copies start
from. The slow-corner setup margin is thin (10.8 ps).
