Partition: rebuild on the mended RTL
====================================

Commit 5a091b7 changed the partition RTL in three places: a control-word
write that leaves the word as it was no longer takes an armed injection, a
close found by a read before an install's control-word write is ordered
before the install, and the engine readies fall from the pin value of
``rst_n``. The partition was built again from synthesis with
``make part-views PART_WORK=build/part8`` at commit a575639, which also moved
every partition stage from four threads to eight. No database of build/part7
was left to apply the change to as an ECO, so this is a new run.

Synthesis gave 41,212 cells and 12,352.1 um2, against 40,756 cells and
12,279.7 um2 for build/part7. The 456 further cells were not traced to the
units that the change touched.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (func, SS unless named)
     - Setup
     - Hold SS / FF
     - Time
   * - Global placement
     - -62.1 ps
     - +6.8 / -8.9 ps
     - 442 s
   * - Clock tree, after repair
     - -6.5 ps
     - -31.1 / -38.9 ps
     - 739 s
   * - Global route (0 overflow)
     - -53.4 ps
     - -18.9 / -19.6 ps
     - 739 s
   * - Routed base (final)
     - -116.4 ps, tns -1,043.5 ps
     - -23.6 / -24.4 ps
     - 2,087 s route, 607 s final
   * - ECO round 1 (eco)
     - -51.1 ps, tns -174.9 ps
     - +21.5 / +7.5 ps
     - 6,435 s
   * - ECO round 2 (eco2)
     - -29.8 ps, tns -79.6 ps, 5 endpoints
     - +21.4 / +8.0 ps
     - 2,830 s

The first round's repair met +30.0 ps on estimated wires (705 cells added
or resized, 654 swaps) and came back at -74.0 ps once routed. Its finishing
swaps reached -51.1 ps, and its reroute step cleared the 24 markers that the
finishing route left. The second round sized the failing paths to +19.9 ps
on the routed database, and the routed result read -52.1 ps, so the sizing
gained nothing once its nets were routed. Its 29 threshold-voltage swaps then
gave -29.8 ps. In build/part7 the same two rounds went from -91.3 ps to
+7.8 ps.

.. code-block:: text

   rke: eco2 size, before: setup -51.1 ps (tns -174.9 ps) at slow, 257.5 ps at fast; hold 21.5 ps at slow, 7.5 ps at fast
   rke: after sizing: setup 19.9 ps (tns 0.0 ps) at slow, 257.5 ps at fast; hold 21.5 ps at slow, 7.5 ps at fast
   rke: 787 nets to route
   rke: detailed routing left 0 violations
   rke: eco2 swap, before: setup -52.1 ps (tns -188.2 ps) at slow, 257.1 ps at fast; hold 21.4 ps at slow, 8.0 ps at fast; 7 slew and 0 capacitance violations
   rke: 29 threshold-voltage swaps

The failing paths are the control-word reads of the B cycle, as before:
``slot_b`` to ``u_ob.s2_drop`` (-29.8 ps), ``u_ob.s2_error`` (-25.4 ps) and
``u_ob.s2_reason[2]`` (-11.5 ps), and ``u_ib_sel.read_sa[4]`` to
``u_ib_sel.s2_error`` (-11.6 ps) and ``u_commit.s3_ctrl_error`` (-1.3 ps).
None passes through logic that the RTL change added. Two causes are read
from the worst path:

- The clocks are not the cause. ``slot_b`` is clocked at 418.3 ps (late) and
  ``u_ob.s2_drop`` at 369.3 ps (early), and pessimism removal returns
  43.9 ps of the 49.0 ps, so the two clocks differ by 5.1 ps. A session on
  the written database reads their nominal arrivals 5.4 ps apart, the
  capture the later one. The miss is in the 970 ps of data path.
- Two cells of the read drive more than their size: the row select
  OA21x2 (24.2 fF, 139.9 ps slew, 75.7 ps) and the read merge AO22x2
  (21.8 fF, 126.1 ps slew, 62.5 ps), followed by the OA31x2 at 76.3 ps.

Sign-off
--------

``signoff run signoff/rke_part.toml -j 8 --record -D part_work=build/part8
-D part_variant=eco2`` (part-signoff-9, 19 minutes) gives
``SIGNOFF FAIL rke_part (not signed off): 25 passed; failed: slack, clocks,
electrical``. DRC, LVS, equivalence, gate-level simulation, the bench with
the new cases (16 of 16), coverage, mutants (29 of 30, control 20 of 20), IR
and power pass.

.. code-block:: text

   FAIL  slack        52 of 54 items passed
         fail setup/func/SS: -0.02985 ns (at least 0), slot_b$_SDFF_PN1_/QN to u_ob.s2_drop$_DFF_P_/D; 5 of 19263 endpoints miss, by 0.07958 ns in all
   FAIL  electrical   13 of 19 items passed
         fail slew/func/SS: 4 pins over; worst _43569_/B2 0.3218 ns (at most 0.32), _43558_/A2 0.3218 ns (at most 0.32)
   FAIL  clocks       12 of 15 items passed
         fail slew/func/TT: 68.755 ps (at most 60), u_sa_table.g_row[14].row_word[27]$_DFF_P_/CLK; 4 of 9019 pins over

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - build/part7 eco2 (part-signoff-8)
     - build/part8 eco2 (part-signoff-9)
   * - Setup at SS
     - +7.8 ps
     - -29.8 ps, 5 endpoints
   * - Hold
     - +9.9 ps
     - +8.0 ps
   * - Cells at synthesis (sign-off's count)
     - 39,435
     - 41,207
   * - Cell area
     - 7,344.4 um2
     - 7,665.6 um2
   * - Utilization
     - 53.6%
     - 55.1%
   * - Power at full load
     - 39.4 mW
     - 39.9 mW
   * - IR drop VDD / VSS
     - 0.39% / 0.45%
     - 0.39% / 0.39%

The four data pins over the slew limit are 1.8 ps over and were left by the
second round's swap step, which repairs no slew. The four clock pins over
60 ps at TT are row-register clock pins behind the control-word row gates.

The picture of the routed partition, ``doc/images/rke_part.png``, was made
from this result with ``make part-image PART_WORK=build/part8`` and later
drawn again from the third round's result (below).

The shift-mode run (part-shift-9, ``signoff run signoff/rke_part_shift.toml
--only power,ir``) passes with 15.87 mW and IR drop of 0.16% on each rail.

Not done: the top has not been built on these views, so every top figure
still comes from build/top11 on build/part7's views of the previous RTL.

Third ECO round (eco3)
----------------------

``make part-eco3 PART_WORK=build/part8`` at commit c1a79ea (flow/part/eco3.tcl,
8 threads, 3,112 s) works on eco2's routed database in three keyed steps,
each followed by the flow's report on its own extraction.

- ``mend``: the clock leaves whose sinks read over 60 ps of slew at SS get a
  clone of their buffer, which takes the far half of the sinks. Three leaves
  were split: ``u_install.g_beat[0]`` (63.9 to 54.5 ps),
  ``g_row[14]`` (74.5 to 57.5 ps) and ``g_row[40]`` (60.8 to 57.1 ps). The
  one data net over 300 ps (``net9768``, a BUFx6f with 28 loads, 321.8 ps)
  gets a buffer at the centroid of its far half and reads 85.1 ps with 14
  loads behind it. The capture clocks of the setup endpoints under +12 ps
  are delayed by BUFx2 chains on their leaf (two buffers for
  ``u_ob.s2_drop``, ``s2_error`` and ``s2_reason[2]``, two for
  ``u_ib_sel.s2_error``, one for ``u_commit.s3_ctrl_error``), each kept
  only where the launches from that leaf keep 25 ps of hold and the
  captures 20 ps. The session read setup +17.7 ps. 35 cells were added and
  65 nets routed to 0 violations.
- ``hold``: on the mend's extraction setup read +15.5 ps and hold -1.6 ps at
  FF, on captures behind the cloned leaves, which the mend's session timed
  without parasitics. Hold repair added 14 cells and routed 29 nets to 0
  violations.
- ``swap``: threshold-voltage swaps on paths still failing, then the
  report and GDS. The count of this first run was not kept; in the
  rebuild below the step made 0 swaps.

.. code-block:: text

   eco3 flow report (func, build/part8, commit c1a79ea)
   setup +15.6 ps at SS; hold +26.9 ps at SS, +8.0 ps at FF
   capture: setup +126.1 ps, hold +14.3 ps at FF; shift: hold +22.5 ps at FF
   cells 50,433; cell area 7,670 um2; utilization 54.9%

A whole sign-off run on eco3 (part-signoff-10, ``--record``, with the three
partition rows taken out of ``signoff/pending``) was started on this result.
Its slack (54 of 54 items), electrical (19 of 19) and corners checks had
passed when last read, 718 s into the run, with DRC, LVS, equivalence, the
bench (16 of 16) and the other checks still running. The machine was
replaced before its verdict was read, and build/part8 went with it, so no
verdict of that run is claimed and the pending rows stay.

Rebuild at commit 2bb50d8 and its sign-off
------------------------------------------

``make part-views PART_WORK=build/part8`` from synthesis on a new machine,
at the same flow and RTL and at 8 threads (part-make-10, part-eco3-10).
Every stage repeats the first build's figures: synthesis 41,212 cells,
global placement setup -62.1 ps and hold +6.8 / -8.9 ps, global route
-53.4 ps, the routed base -116.4 ps (tns -1,043.5 ps) with hold -23.6 /
-24.4 ps, the first round's repair +30.0 ps on estimated wires (705 cells,
654 swaps) and its result -51.1 ps, the second round's -29.8 ps on 5
endpoints (tns -79.6 ps), and the third round's +15.6 ps at SS and +8.0 ps
at FF. The third round's swap step made 0 swaps. The second round was
stopped by the end of a session and ran again whole from its start under
the same stage key.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - This machine
     - Previous machine
   * - Tree, global route, detailed route
     - 1,500, 1,401, 3,966 s
     - 739, 739, 2,087 s
   * - ECO rounds eco, eco2, eco3
     - 10,894, 4,365, 5,151 s
     - 6,435, 2,830, 3,112 s
   * - Views, one corner a session
     - 609 s
     - not kept
   * - Synthesis to views, summed
     - 29,856 s (8.3 h)
     -

The make rule of eco3 named its step logs by make's ``$(wildcard)``, which
make expands before the round has written them. On this fresh build the
round finished and wrote its key, then ``grep`` got no file, read its empty
input and stopped make before the views. Commit 4e35507 names the logs by a
shell pattern. The rule is outside every stage key, so the views ran on the
keyed eco3 result.

Sign-off on eco3 (part-signoff-11)
----------------------------------

.. code-block:: text

   signoff run signoff/rke_part.toml -j 8 --record \
     -D part_work=/work/main/build/part8 -D part_variant=eco3
   SIGNOFF PASS rke_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was made at commit 4e35507 with the three partition rows taken out
of ``signoff/pending`` (a pending row for a passing check fails sign-off);
that edit and the run's ``runs/signoff.csv`` figures land together after
it. The run took 1,697 s. Its figures:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Figure
   * - slack (54 of 54)
     - setup +15.6 ps, hold +8.0 ps over func, capture and shift at every corner
   * - electrical (19 of 19)
     - worst data slew 259.4 ps (limit 320 ps), worst load 11.65 fF; 0 pins over
   * - clocks (15 of 15)
     - clock slew 56.3 ps at TT (limit 60 ps), port skew 38.6 ps at SS
       (limit 50 ps) about a mean arrival at the port registers of 406 ps
       (``clk``) and 445 ps (``shift_clk``) at SS
   * - routing, drc, lvs, equiv
     - 0 router violations, 0 opens, 0 shorts; 0 judged DRC markers on the
       deck's 60 windows; LVS and equivalence pass
   * - placement
     - 190.08 x 140.4 um, 26,687.2 um2, 50,433 cells, 55.1%
   * - ir, power
     - VDD 0.39%, VSS 0.39% (limit 0.5%); 39.9 mW at TT on the workload
   * - bench, gatesim, coverage
     - 16 of 16 tests; 24 of 24 gate-level items; lines 99.73%, branches 99.45%
   * - mutants
     - 29 of 30 (96.7%) and control 20 of 20; the survivor is the beat-8
       install gate enable (``inst_valid`` stuck at 1)

Its shift-mode run (part-shift-11, ``signoff run signoff/rke_part_shift.toml
--only power,ir``) and the project's checks on eco3 (part-checks-11: SLVT
9.4%, hold buffers 4.20%, 16 chains of 563 to 564 flops, 0.18%) are in
``runs/runs.csv``. ``make part-image`` drew ``doc/images/rke_part.png`` from
this eco3 database.

Third build at commit c267b89 (part-make-11)
--------------------------------------------

The machine was replaced again, and build/part8 with every other build
folder went with it. ``make part-views PART_WORK=build/part8`` ran from
synthesis on the new machine at commit c267b89, whose flow is that of
4e35507 for every partition stage, at 8 threads. Up to the routed base
each stage repeats part-make-10's figures:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - 41,212 cells, 12,352.1 um2
     - 184 s
   * - Floorplan, global placement, placement
     - setup -62.1 ps at SS; hold +6.8 / -8.9 ps, then +6.7 / -9.5 ps
     - 105, 774, 176 s
   * - Tree
     - hold -31.1 / -38.9 ps before global route's repair
     - 1,386 s
   * - Global route
     - 0 overflow; 49,789 cells; setup -53.4 ps (tns -818.9 ps); hold
       -18.9 / -19.6 ps
     - 1,379 s
   * - Detailed route, final
     - setup -116.4 ps (tns -1,043.5 ps); hold -23.6 / -24.4 ps
     - 3,906, 893 s

   * - First ECO round (eco)
     - repair +30.0 ps on estimated wires (705 cells, 654 swaps); after
       its route -74.0 ps, after 108 swaps -51.1 ps (tns -174.8 ps); hold
       +21.5 / +7.5 ps
     - 10,265 s

The second round started at 03:50 UTC and was running when this record was
written; the rounds and the views go on from the first stage without a key
when ``make part-views PART_WORK=build/part8`` is run again.

Fourth build at commit 7bbedf7 (part-make-12, part-eco3-12, part-signoff-12)
-----------------------------------------------------------------------------

The machine was replaced once more while the third build's third ECO
round ran, and build/part8 went with it. ``make part-views PART_WORK=build/part8`` ran from
synthesis at commit 7bbedf7 at 8 threads, on a machine that ran each stage
2.1 to 2.6 times as fast. The partition stages' flow is that of 4e35507;
the views stage also writes the clock-to-output spreads
(runs/part/view-spreads.rst). Every figure repeats part-make-10 and
part-eco3-10:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - 41,212 cells, 12,352.1 um2
     - 79 s
   * - Floorplan, global placement, placement
     - setup -62.1 ps at SS; hold +6.7 / -9.5 ps after placement
     - 51, 299, 76 s
   * - Tree
     - hold -31.1 / -38.9 ps before global route's repair
     - 572 s
   * - Global route
     - 0 overflow; 49,789 cells; setup -53.4 ps (tns -818.9 ps); hold
       -18.9 / -19.6 ps
     - 686 s
   * - Detailed route, final
     - setup -116.4 ps (tns -1,043.5 ps); hold -23.6 / -24.4 ps
     - 1,765, 467 s
   * - First ECO round (eco)
     - repair +30.0 ps on estimated wires (705 cells, 654 swaps); after
       108 swaps -51.1 ps (tns -174.8 ps); hold +21.5 / +7.5 ps
     - 4,969 s
   * - Second ECO round (eco2)
     - sizing +19.9 ps on estimated wires; routed -52.1 ps; 29 swaps;
       result -29.8 ps (tns -79.6 ps)
     - 1,837 s
   * - Third ECO round (eco3)
     - setup +15.6 ps at SS; hold +26.9 ps at SS and +8.0 ps at FF;
       50,433 cells; its swap step 0 swaps
     - 2,357 s
   * - Views, one corner a session
     - spreads of 3,744 clock-to-output arcs: 8.9 to 20.6 ps at FF, 18.3
       to 38.8 ps at SS
     - 337 s

Synthesis to views took 13,495 s.

.. code-block:: text

   signoff run signoff/rke_part.toml -j 6 --record \
     -D part_work=/work/main/build/part8 -D part_variant=eco3
   SIGNOFF PASS rke_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run (part-signoff-12) took 1,553 s and left ``runs/signoff.csv``
unchanged: each figure equals part-signoff-11's in the table above, the
mutant survivor included. Its shift-mode run (part-shift-12: 15.87 mW, IR
0.16% a rail) and the project's checks (part-checks-12: SLVT 9.4%, hold
buffers 4.20%, 16 chains of 563 to 564 flops) pass, and ``make
part-image`` drew ``doc/images/rke_part.png`` byte for byte as before.
