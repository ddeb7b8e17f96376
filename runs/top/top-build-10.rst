Top: routed on the new pins and partition, and its timing preview
==================================================================

build/top10 (commit d682859, on the views of build/part7's first ECO round)
was routed in detail with ``make top-final`` at four threads. The route
took 7,323 s with a peak of 31.2 GB and left one violation, a metal spacing
between ``net13960`` and VSS on M3 at (341.03, 158.78) um, which the flow's
final steps carry into the GDS.

.. code-block:: text

   make top-final TOP_BUILD=build/top10 PART_WORK=build/part7 TOP_PART_VIEWS=<build/part7 eco views>
   route: done in 7323 s
   [INFO DRT-0199]   Number of violations = 1.
   final: done in 351 s

The partition's second ECO round then changed its views (22 arcs by more
than 1 ps, runs/part/part-signoff-8.rst). The top was timed on those views
by sign-off's timing checks alone, with the run's own folder (top-preview-10):

.. code-block:: text

   signoff run signoff/rke_top.toml -j 4 -D part_work=build/part7 -D part_variant=eco2 \
     -D part_views=<build/part7 eco2 views> -D top_work=build/top10 -D top_variant=base \
     --only slack,electrical,clocks,sdc,constrained,exceptions --out build/signoff-only/top10-preview

   FAIL  electrical   10 of 19 items passed
   OPEN  slack        45 of 54 items passed
   FAIL  clocks       27 of 30 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Item
     - Worst
     - Where
   * - Setup, func and capture, SS
     - -33.4 ps
     - ``u_axi_slave.w_held`` into ``u_install_stage.beat``, 37 endpoints
   * - Hold, func and capture, SS
     - -14.3 ps
     - ``u_install_stage.beat`` into ``u_axi_slave.s_axi_rdata``, 8 endpoints
   * - Hold, func and capture, FF
     - -8.7 ps
     - ``u_part3/reg_rdata`` into the spine's ``top_reg_rdata``, 9 endpoints
   * - Hold, shift, SS / TT / FF
     - -243.6 / -181.2 / -154.1 ps
     - Core registers into the AXI slave, about 48 endpoints
   * - Slew, SS
     - 459 ps (limit 320)
     - 394 pins, the worst the spine's ``part_inst_data`` registers
   * - Clock slew, TT
     - 153.9 ps (limit 60)
     - 30 spine clock pins, the worst ``slice[2].u_spine.part_reg_wdata[29]``

The staging registers moved to ``clk`` (commit 191173b), so the AXI slave's
write into them and its read back from them now cross between the core and
AXI trees. The flow balances the two trees in func only. In shift mode both
roots take phase 0, and the ``axi_clk`` delay chain between the AXI root
multiplexer and its tree then clocks the AXI registers 290 ps after the core
registers at SS and 154 ps at FF (measured by the ECO round below). The
first ECO round of the first pass moves part of that chain ahead of the
multiplexer's functional input for exactly this. The slew misses are long
spine nets routed on M2 and M3, which the same round buffers along their
routed paths.

ECO round on the new top
------------------------

``make top-eco`` (the first ECO round, variant eco) had never run on a
freshly built top. On build/top10, with the first round's partition views
that the build was made with, its edits, timed on the extracted wires with
the changed nets estimated, gave:

.. code-block:: text

   rke: before: setup -33.4 ps (tns -497.5 ps) at slow, 172.5 ps at fast; hold -14.3 ps at slow, -9.5 ps at fast; 400 slew and 0 capacitance violations
   rke: shift-mode gap of the AXI registers to the core registers: 290.1 ps at slow, 153.8 ps at fast; chain of 29 buffers at 24.4 and 15.0 ps each; 11 move ahead of the multiplexer
   rke: gaps after the change: shift 23.2 ps at slow, -11.2 ps at fast; func 33.9 ps at slow, -29.4 ps at fast
   rke: 1375 repeaters on 212 nets with loads over 272 ps, one every 40 um at most
   rke: after hold repair: setup 17.1 ps (tns 0.0 ps) at slow, 172.5 ps at fast; hold 5.1 ps at slow, 5.0 ps at fast; 3 slew and 0 capacitance violations
   rke: cells added or resized 1745, threshold-voltage swaps 0
   rke: 2330 nets to route

After the round's 109 threshold-voltage swaps, the session's worst slack read
-1,560 ps and recovered with the next edit, as in the partition's swap step
(runs/part/part-signoff-8.rst). It is a figure of the session, not of the
design.

The round's detailed route of the 2,330 changed nets stopped twice on pins
without an access point (``u_install_stage.beat[357]/SE`` and
``slice[7].u_drops.count[66]/SE``, on nets that the round had not touched)
and started again each time without those nets' wires. Its third start
was stopped at 07:37, 24 minutes in, with the machine's memory spent: the
detailed route of build/top11 below had grown to 39.5 GB in its stubborn
tiles iterations, against a peak of 31.2 GB for build/top10's. The round's
routed result on build/top10 was therefore not reached, and nothing of it
is kept.

Top on the signed-off partition
-------------------------------

build/top11 is the same top built from synthesis on the views of build/part7
eco2, so that its stage keys match the flow's default partition:

.. code-block:: text

   make top-final TOP_BUILD=build/top11 PART_WORK=build/part7 PART_VARIANT=eco2 TOP_PART_VIEWS=<build/part7 eco2 views>

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route
     - build/top10 (top-grt-10)
     - build/top11
   * - Overflow
     - 0
     - 0
   * - Setup at SS (flow SDC)
     - -6.4 ps, 6 endpoints
     - -5.4 ps, 1 endpoint
   * - Hold at SS / FF
     - +23.6 / +7.1 ps
     - +22.8 / +7.2 ps
   * - Cell area
     - 5,394.6 um2
     - 5,379 um2
   * - Shift phase pairs, both corners summed
     - within 17 ps
     - within 14.8 ps

Stage times: synthesis 71 s, floorplan 89 s, placement 280 s, tree 409 s,
global route 909 s.

Causes of the preview's timing misses
-------------------------------------

The func and capture reports of top-preview-10 are the same at every
corner, because ``test_mode`` goes only to the partition pins and the top's
root multiplexers select on ``scan_en``. A session on the preview's own
database, parasitics and SDCs reproduced every figure above and gave the
register groups' mean clock arrivals (early and late, ps):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - Core root mux
     - ``u_install_stage``
     - ``u_axi_slave``
     - AXI minus staging
   * - func SS
     - 466 / 532
     - 773 / 889
     - 823 / 933
     - +46.7
   * - func FF
     - 311 / 354
     - 518 / 596
     - 505 / 572
     - -18.5
   * - shift SS
     - 599 / 690
     - 906 / 1047
     - 1183 / 1351
     - +290.8
   * - shift FF
     - 345 / 396
     - 553 / 638
     - 700 / 798
     - +153.7

In func the core side spends about 499 ps (SS) before its root multiplexer,
in the ``clk`` trunk and the tree builder's delay buffers that balance the
top's branch against the partition clock pins, and the AXI side 67 ps. The
29-buffer ``axi_clk`` chain that the tree stage adds makes up the difference,
but it sits after the AXI root multiplexer. In shift mode both multiplexers
take the shift-phase term, which reaches the core multiplexer 188 ps after
the AXI one, so the chain leaves the AXI registers 244 ps late at SS. The
D-pin checks in shift mode are not physical (the SDFHx1 takes SI while
``scan_en`` is 1), but the Liberty's unconditional hold arc on D is timed,
and one real scan hop into the AXI slave (``request_wdata[21]/SI``) misses
by 25.4 ps there too.

In func the AXI registers end 47 ps after the staging registers at SS after
routing, where the tree stage estimated 18 ps. With 5% OCV on about 880 ps
of two trees that share nothing, that fails the staging write's setup
(-33.4 ps, 796 ps of write-enable decode into 576 registers) and the read
back's hold (-14.3 ps). The FF hold miss into the spine is ``u_part3``'s
clock pin, whose registers end 50 ps before the spine's at FF although the
tree stage had balanced them.

What-if sessions on the same database, not routed, gave:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Base
     - 11 chain buffers moved ahead of the multiplexer
     - and SLVT chain, 128 swaps on the write decode, one buffer ahead of ``u_part3/clk``
   * - func SS setup, AXI to staging
     - -33.4 ps
     - +4.2 ps
     - +61.4 ps (whole design +19.5)
   * - func SS hold, core to AXI
     - -14.3 ps
     - +23.4 ps
     - +37.6 ps
   * - func FF hold, whole design
     - -8.7 ps
     - not read
     - -1.1 ps on 3 endpoints
   * - shift hold SS / TT / FF
     - -243.6 / -181.2 / -154.1 ps
     - +38.6 / +32.0 / +20.4 ps
     - +27.6 / +11.7 / -1.1 ps

The lasting fix belongs in the tree stage: the part of the chain that
balances func only goes ahead of the AXI multiplexer, and the part after it
is sized on the shift-mode gap, both checked again on global-route
parasitics. A multicycle from ``axi_clk`` into the staging registers cannot
be argued, because the write address and the write enable switch at the same
edge.

Not run yet: the routed result of the ECO round, the slew figures after it,
the whole sign-off run of either top build, DRC of the routed top (one
routing violation is known), and flat timing on the new databases.

The project's own checks on the routed base of build/top10 and the
partition of part-signoff-8 (``make check-hold-buffers-top
check-hold-buffers-part check-slvt``): hold buffers 4.34% of the top's cell
area (3,214, of which 755 on the partitions' ``reg_rdata`` into the spine)
and 4.50% of the partition's (4,529), SLVT 7.4% of the top's cells and 9.1%
of the partition's, every one under its limit.

build/top11's detailed route took 8,267 s with a peak of 40.6 GB and left
no violation; its final stage took 353 s. ``make doc-chains`` on it and on
the signed-off partition wrote the chain description again: 16 chains of
562 to 563 flops a partition and 8 of 676 to 677 at the top, each level
within 0.15%, with the top's chains 20.5% longer than the partition's.

The same timing preview on build/top11 (top-preview-11, clocks left out):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - build/top10 (top-preview-10)
     - build/top11 (top-preview-11)
   * - Setup, func and capture, SS
     - -33.4 ps, 37 endpoints
     - -45.0 ps, 77 endpoints (spine ``part_reg_valid`` into ``u_part7``)
   * - Hold, func and capture, SS / FF
     - -14.3 / -8.7 ps
     - -14.9 / -10.4 ps
   * - Hold, shift, SS / FF
     - -243.6 / -154.1 ps
     - -229.2 / -147.7 ps
   * - Slew pins over 320 ps at SS
     - 394 (worst 459 ps)
     - 177 (worst 477 ps)

The shift-mode miss is the same chain, and the func misses the same
crossings, so the ECO round and the tree-stage fix above apply to
build/top11 unchanged.
