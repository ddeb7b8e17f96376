Top: the corrected ECO stage on build/top11 (top-eco-12)
========================================================

The first scripted ECO stage on build/top11 (top-eco-11) left the top's
whole sign-off run (top-signoff-8) with four kinds of miss, each traced to
the stage itself (runs/top/top-eco-11.rst). This record covers the stage as
corrected at commits 040a395 and b166aa3, run again from build/top11's
routed base:

.. code-block:: text

   make top-eco TOP_BUILD=build/top11 PART_WORK=build/part7 PART_VARIANT=eco2 \
     TOP_PART_VIEWS=<build/part7 eco2 views>

What changed, and why
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Step
     - Cause found in top-signoff-8
     - Change
   * - Phase 0 in shift mode
     - The step delayed the drivers whose tree did not reach the latest
       partition (``u_part0``), which on this build is only ``u_part6``'s
       branch (``clone_1__25608_``): 3 buffers, 87 ps at SS and 52 ps at
       FF, gave hold -75 ps into ``u_part6``.
     - Two delay buffers ahead of the top's own branch, the phase inputs of
       the root multiplexers (``_31500_/A``), and none on a partition's
       pin. The count comes from top-signoff-8's shift paths less the old
       buffers: into ``u_part6`` about -23 ps at FF and +12 ps at SS, out of
       it +57 ps at FF, into and out of ``u_part0`` +28 and +45 ps at FF.
       Two buffers (about 33 ps at FF, 52 ps at SS) leave each about
       +10 ps or more at FF.
   * - Long-net repeaters
     - Repeaters every 40 um on the straight line to the loads fell in the
       row-less channels or over the partitions and were legalized up to
       150 um away; 24 repeater inputs read up to 1,085 ps.
     - Repeaters stand only on the rows along the net's routed path, the
       farthest row point within 40 um of the last; a stage that crosses a
       place without rows is driven by a BUFx12f and routed on M4 and up.
   * - Slow output pins
     - The repeater step read input pins only; two output port buffers
       (348 and 384 ps) were over the limit before the stage and five
       after it.
     - Buffers whose output slew exceeds 272 ps at SS are sized up
       (BUFx4f to BUFx12f).
   * - Clock leaves
     - One buffer at the centre of a leaf's slow sinks, which spread over
       190 um of the spine, left 28 sinks at up to 128.3 ps at TT against
       60 ps.
     - Sinks over 55 ps at SS take buffers in groups no more than 30 um
       across.
   * - Hold at the AXI registers
     - Repaired to 5 ps on the session's estimate; the moved ``axi_clk``
       chain, once routed, clocked them later, and 11 paths missed by up to
       11.6 ps at SS.
     - Endpoints in ``u_axi_slave`` are mended to 20 ps.
   * - Route
     - The route stopped on DRT-1231 at a pin that the stage had not
       touched, and a second call in the same session kept 2,903 markers
       (58 min).
     - On that error the session clears the changed nets' wires, keeps the
       database and stops; the rule's second session
       (``flow/top/reroute.tcl``) routes every net without wires.
   * - Figures
     - Taken before legalization.
     - Also taken after legalization.

Repair, in the session (flow SDC, routed parasitics for untouched nets)
------------------------------------------------------------------------

.. code-block:: text

   rke: before: setup -45.0 ps (tns -856.3 ps) at slow, 170.6 ps at fast; hold -33.7 ps at slow, -22.8 ps at fast; 179 slew and 0 capacitance violations
   rke: _31500_/A: 2 delay buffers ahead of it
   rke: u_part0 on phase 0: registers 28.2 ps at slow and -14.7 ps at fast after the top's
   rke: u_part6 on phase 0: registers -65.2 ps at slow and 9.8 ps at fast after the top's
   rke: 217 repeaters on 192 nets with loads over 272 ps (189 traced on their routed wire), one every 40 um of wire at most where rows allow; 70 longer stages routed on M4 and up
   rke: 10 buffers sized for output slews over 272 ps
   rke: before the clock leaf buffers: 53 clock sink pins over 55 ps at the slow corner, worst 161.0 ps
   rke: after the clock leaf buffers: 0 clock sink pins over 55 ps at the slow corner, worst 50.1 ps
   rke: after 126 hold buffers at the AXI registers: setup 14.4 ps (tns 0.0 ps) at slow, 170.6 ps at fast; hold 11.1 ps at slow, 5.0 ps at fast; 1 slew and 0 capacitance violations
   rke: cells added or resized 871, threshold-voltage swaps 0
   rke: after legalization: setup 14.4 ps (tns 0.0 ps) at slow, 170.6 ps at fast; hold 11.1 ps at slow, 5.0 ps at fast; 1 slew and 0 capacitance violations

The figures after legalization equal those before it to the last digit,
so the session's estimate did not follow the legalized positions, or the
cells did not move; this run does not tell which. 53 of the 192 slow nets
were left without repeaters, because their routed path runs in the
row-less bands along the partitions' spine edges (y 144.7 to 154.5 um and
184.5 to 194.4 um) or over the partitions; their loads were under the
320 ps limit in the session.

Route
-----

The route of 1,660 nets stopped at 30% of its first iteration on the same
pin as in top-eco-11 (``u_install_bcast.beat[480]`` SE, a net the stage
had not touched). The session cleared that net, kept the database and
stopped; the rule's second session routed all 1,661 nets without wires:
6,832 markers after its first iteration, 0 after its last. The whole stage,
with the flow's final report and GDS, took 4,846 s (``make`` stage log);
in top-eco-11 the stopped route and its same-session retry alone took
58 min 44 s and the second route 4,006 s.

.. code-block:: text

   rke: FAIL no access point for u_install_bcast.beat\[480\]$_DFFE_PP_/SE: wires of 1 nets cleared, 1661 nets to route in a session of their own, database kept as 6_1_fill-failed.odb
   rke: 1661 nets to route
   [INFO DRT-0199]   Number of violations = 6832.
   [INFO DRT-0199]   Number of violations = 0.
   rke: detailed routing left 0 violations
   eco: done in 4846 s

Sign-off run on the variant (top-signoff-9)
-------------------------------------------

.. code-block:: text

   signoff run signoff/rke_top.toml -j 8 --record -D part_work=<build/part7> -D part_variant=eco2 \
     -D part_views=<build/part7 eco2 views> -D top_work=<build/top11> -D top_variant=eco
   (59 min 25 s)

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  bench        12 of 12 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 412 s
   OPEN  electrical   10 of 19 items passed, 418 s
   OPEN  slack        47 of 54 items passed, 418 s
   PASS  corners      14 of 14 items passed, 424 s
   PASS  coverage     3 of 3 items passed, 426 s
   PASS  crossings    10 of 10 items passed, 427 s
   PASS  macros       7 of 7 items passed, 470 s
   PASS  gatesim      14 of 14 items passed, 524 s
   PASS  power        4 of 4 items passed, 555 s
   PASS  routing      5 of 5 items passed, 718 s
   PASS  ir           2 of 2 items passed, 801 s
   PASS  lvs          7 of 7 items passed, 815 s
   PASS  rtl          6 of 6 items passed, 935 s
   PASS  exceptions   3 of 3 items passed, 1975 s
   FAIL  clocks       30 of 31 items passed, 1976 s
   PASS  constrained  26 of 26 items passed, 1976 s
   PASS  sdc          31 of 31 items passed, 1990 s
   PASS  mutants      2 of 2 items passed, 2017 s
   PASS  drc          3 of 3 items passed, 3557 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rke_top (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check failed on one item only: nothing failed under the pending
row ``rke_top:clocks`` any more, so the row is removed. Its clock slew items
pass in every mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - top-signoff-8 (top-eco-11)
     - top-signoff-9 (this stage)
     - Limit
   * - Setup, SS, func and capture
     - +2.6 ps
     - -8.6 ps, 6 endpoints (``u_axi_slave.state`` into ``u_install_stage.beat``)
     - 0
   * - Hold, func and capture
     - -11.6 ps at SS, 11 endpoints
     - -9.7 ps at SS, 4 endpoints (``u_install_stage.beat`` into ``u_axi_slave.s_axi_rdata``); -0.7 ps at FF, 1 endpoint (a spine scan input)
     - 0
   * - Hold, shift
     - -75.1 / -76.6 / -74.8 ps (SS / TT / FF), about 105 endpoints into ``u_part6``
     - passes at SS and TT; -10.5 ps at FF, 23 endpoints (``u_part6`` outputs into the spine)
     - 0
   * - Data slew pins over, SS
     - 24 (worst 1,085 ps)
     - 2 (``slew_repeater_14318737/A`` 1,069 ps; ``slice[0].u_spine.top_reg_rdata[20]`` D 360.5 ps)
     - 320 ps
   * - Clock slew, TT
     - 28 pins over (128.3 ps)
     - pass
     - 60 ps
   * - Crossings
     - fail (128 scan inputs unlisted)
     - pass, 10 of 10
     -
   * - Routing, DRC, LVS
     - pass
     - pass (0 violations, 0 opens; DRC 258 rules)
     -
   * - IR drop VDD / VSS
     - 1.6163% / 1.6601%
     - 1.6163% / 1.6601% (11.3 and 11.6 mV)
     - 1.9%
   * - Power, full load, TT
     - 330.48 mW
     - 330.5 mW
     - as measured
   * - Cell area
     - 5,572.2 um2
     - 5,468.4 um2
     - as measured

What the misses come from, read from the run's worst paths and the stage's
log:

- Setup: the path from ``u_axi_slave.state[0]`` (``axi_clk``) into
  ``u_install_stage.beat[96]`` (``clk``) runs through two of the stage's
  repeaters on a spine net with 22 loads (85 and 51 ps at SS). The session
  read every endpoint at +14.4 ps or better, so its estimate of the changed
  nets was at least 23 ps optimistic here.
- Hold at the AXI registers: ``u_install_stage.beat[529]`` into
  ``u_axi_slave.s_axi_rdata[17]``: the capture register's clock arrives at
  0.947 ns and the launching register's at 0.771 ns at SS, against a data
  path of 180 ps. The session read +21.9 ps on this endpoint, above its
  20 ps margin, so it took no buffer; sign-off reads -9.7 ps.
- Shift hold at FF: from ``u_part6/drop_pulse[2]`` into
  ``slice[6].u_spine.top_drop_pulse[2]``. A timing session on this run's
  databases with one corner loaded (the sign-off run's libraries,
  parasitics and shift SDC, not a sign-off run) reads the phase 0 paths
  between the top and its partitions at:

  .. list-table::
     :header-rows: 1

     * - Paths
       - FF
       - SS
     * - top into ``u_part6``
       - +55.4 ps
       - +118.2 ps
     * - ``u_part6`` into the top
       - -10.5 ps
       - +45.7 ps
     * - top into ``u_part0``
       - +56.6 ps
       - +82.5 ps
     * - ``u_part0`` into the top
       - +10.1 ps
       - +95.2 ps

  The top's registers are now late against both partitions by more than
  the two delay buffers give (about 34 ps at FF, 52 ps at SS): taken out,
  every row above stays positive by this table. The estimate from
  top-signoff-8, which had put the paths into ``u_part6`` at about -23 ps
  at FF without any delay, did not hold.
- Slew: ``slew_repeater_14318737`` ends a 616 um stage of ``net2491``
  (785 um, 8 slow loads), whose routed path runs in the row-less band at the
  spine's north edge (y 184.5 to 194.4 um): the stage placed its repeaters
  only on rows on the path itself. The second pin was not traced.

A trial of further changes on the same base (no phase 0 delay, repeaters on
rows within 12 um of the path, larger repair margins) was stopped in its
route: it placed 1,359 repeaters and its mend of the AXI registers to 40 ps
left hold at -11.9 ps at the fast corner in its own session. It is not in
the tree; the stage's key and results on build/top11 are this record's
(``5991656cdd91bd6e``), but its session log under
``reports/asap7/rke_top/eco/eco.log`` is the stopped trial's.

Shift-mode power and IR (top-shift-9)
-------------------------------------

.. code-block:: text

   signoff run signoff/rke_top_shift.toml -j 4 ... --only power,ir --out build/signoff-only/rke_top_shift
   PASS  power   131.7 mW on the run test=shift, mode shift, corner TT
   PASS  ir      drop/VDD 0.63843 % (at most 1.9), 4.47 mV; drop/VSS 0.65371 % (at most 1.9), 4.58 mV

Other checks on the variant
---------------------------

.. code-block:: text

   make check-hold-buffers-top check-slvt-top ...
   rke: 3660 hold buffers (hold*), 271.8 of 5468.4 um2 of cell area, 4.97%
   rke: hold buffers 4.97% of the cell area, limit under 8.0%, pass
   rke: SLVT share 7.3%, limit 28.0%, pass

``make top-image`` drew the README's picture from this variant.

What is left
------------

A session on the routed variant with the flow's SDC and the flow's own
extraction (``6_final.spef``) reads the same figures as sign-off: setup
-8.6 ps, hold -9.7 ps at slow and -0.7 ps at fast, 2 slew pins. The misses
therefore come from the stage's estimate of the nets it changes, not from a
difference between the flow's and sign-off's timing. A repair pass on the
stage's own routed result, inside the same stage, would see them as
sign-off does. In a trial session of that kind (not in the tree, nothing
written), 26 threshold-voltage swaps raised the 6 setup endpoints to
+10.5 ps and more, but the session's worst setup then read -2,095 ps on
paths that its endpoint report did not show; that was not traced.

Stage key
---------

A later commit tidies the stage's scripts without changing what they do:
the header of ``flow/top/eco.tcl`` now lists the steps as they run, the two
places in ``flow/top/eco_procs.tcl`` that cleared a list of nets' wires share
``rke::clear_wires``, and two unused variables and a one-line wrapper are
gone. Those files are the stage's inputs, so its key changed from
``5991656cdd91bd6e`` to ``f2901b70f99cb743``; the new key was written into
build/top11 by hand over this record's results, as in top-eco-11, and no
run has yet made them under it.
