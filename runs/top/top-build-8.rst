Top: west-edge test pins, scan and shift constraints, staging on clk
=====================================================================

The top was rebuilt from synthesis to global route twice on the views of
build/part5 (the partition of part-signoff-5, before its index pins were
registered), four threads a stage, to judge the floorplan and constraint
changes that the first full pass left open. Neither build was routed in
detail, because the partition's new views gate the top's final route.

.. code-block:: text

   make top-grt TOP_BUILD=build/top7 PART_WORK=build/part5 TOP_PART_VIEWS=<build/part5 eco views>   (commit 8c81452)
   make top-grt TOP_BUILD=build/top8 PART_WORK=build/part5 TOP_PART_VIEWS=<build/part5 eco views>   (commit d212765)
   signoff run signoff/rke_top.toml -j 4 --only sdc,constrained,exceptions,slack ... --out build/so/top-sdc-8
   signoff run signoff/rke_top.toml -j 4 --only constrained,exceptions,slack ... --out build/so/top-sdc-9
   make flat-timing ... FLAT_TOP_REPORT=build/so/top-sdc-8/report.json FLAT_DIR=build/flat8

Test pins on the west edge
--------------------------

Every test, AXI4-Lite, clock and reset pin now lies on the west edge (402
pins from 1.0 to 338.1 um, alternating M4 and M6), and each scan net climbs
the west channel and follows the spine to its partition's inner edge. The
scan ports of each row are ordered by the x of their partition pins, so the
runs nest without crossing. ``make top-check`` reads the floorplan and fails
on any port off its side. It passes on build/top7 and fails on the bad case
that moves ``p5_scan_in[0]`` to the north edge:

.. code-block:: text

   rke: port p5_scan_in[0] is on the north edge at 209.860 338.620 um, expected west
   rke: FAIL 2 problems in the top's pins

After placement every one of the 741 repeaters on the partition scan nets
is in the spine (648) or the west strip (93); build/top5 had 130 of 377 in
the edge strips. Global route found no overflow.

Scan ports in func and capture, ports in shift
----------------------------------------------

The func and capture SDCs no longer check setup from the scan inputs and to
the scan outputs against ``clk``, because ``scan_en`` is 0 there and no flop
selects its scan input; the delays and hold checks stay, and the benches
assert that ``scan_en`` stays low. The first form of the exception (any
capture clock) left two top chains that start on ``axi_clk`` registers
without a bound on their ``clk`` to ``axi_clk`` crossing, which the
constrained check failed:

.. code-block:: text

   fail crossings/func: clk to axi_clk: no bound on the paths to u_axi_slave.aw_addr[0]$_DFFE_PP_/SI, u_install_stage.beat[299]$_SDFFE_PN0P_/SI

Limited to ``clk`` captures (commit 6af792f), constrained passes 26 of 26.

In shift mode every port now counts from its phase at the block boundary
by the tester's timing set (inputs change 1.5 to 2.5 ns after the phase's
edge, outputs are strobed 8.0 ns after it). Phases 1 to 3 clock no register
of the top, so their ports count from the generated edge, where they had
counted from a partition's ``shift_clk`` pin plus its view's insertion. The
sdc check, which had read that insertion as a minimum input delay over the
budget, passes 31 of 31 (top-sdc-8), and the ``tool:`` row is gone.

Flat timing now counts the top's ports from the references of the top's
sign-off run, read from that run's constraints. In shift mode its hold went
from -240.9 ps to +27.7 ps at SS; at FF it reads -8.4 ps on the partitions'
``reg_rdata`` into the spine, where the top's run reads +1.4 ps.

Hold buffers at the install crossing
------------------------------------

The hold-buffer check now lists the buffers by source and sink. On
build/top6 (eco3) the install copy from ``u_install_stage`` (``axi_clk``)
into ``u_install_bcast`` (``clk``) held about 3,500 of the 5,868:

.. code-block:: text

   rke:    1678   122.3  2.29%  logic to u_install_bcast register
   rke:    1656   120.7  2.26%  u_install_stage register to u_install_bcast register
   rke:    1324    96.5  1.81%  partition reg_rdata to slice register

The two clocks enter on two ports and share no tree, so 5% OCV acts on
about 880 ps of each. The staging registers now run on ``clk`` (commit
191173b), so that only the 38-bit staging write crosses.

Merged spine registers
----------------------

build/top7 reached global route at -147.6 ps of setup on
``u_part3/reg_wdata[8]``. Synthesis had merged the eight spine slices' equal
outbound registers into one register, which drove all eight partitions
across the spine (1,611 ps of slew on its last wire). Each slice's outbound
registers are now kept (commit d212765), which adds 749 flops (26,606 cells
at synthesis, within the size check's 1.5 times 26,000).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route, build/part5 views
     - build/top7 (8c81452)
     - build/top8 (d212765)
   * - Overflow
     - 0
     - 0
   * - Hold buffers, clock tree and global route
     - 4,028 (cap reached) and 2,064
     - 2,091 and 603
   * - Setup at SS
     - -147.6 ps (merged spine register)
     - -72.3 ps (``u_part3`` index inputs)
   * - Hold at SS and FF
     - +8.4 and +7.1 ps
     - -3.4 and +7.7 ps
   * - Global route time
     - 2,126 s
     - 725 s

The worst setup paths of build/top8 end at the index inputs of ``u_part3``
(``ob_desc_data[5]``, ``ib_desc_data[105]``), whose arcs in build/part5's
view still include the 6-to-64 decode that the partition's new RTL moves
behind a register.

On the registered-index partition
---------------------------------

The same top was built twice more on the views of build/part7, the
partition whose index pins are registered, with the views' check arcs
derated and the top's global route hook that balances the shift phases
(commit d682859): build/top9 on the routed base's views, build/top10 on the
views of its ECO (part-signoff-7's database). The engine index inputs no
longer limit the top:

.. code-block:: text

   rke: shift phase 1: 11 delay buffers before u_part1/shift_clk, u_part7 later by -6.3 ps (both corners summed)
   rke: setup wns -6.4 ps, tns -16.3 ps at slow
   rke: hold wns 7.1 ps, tns 0.0 ps at fast
   -6.4  p3_ib_desc_valid -> u_part3/ib_desc_valid
   -5.7  u_axi_slave.w_held$_SDFF_PN0_/QN -> u_install_stage.beat[360]$_SDFFE_PN0P_/D
   rke: 3214 hold buffers (hold*), 234.3 of 5394.6 um2 of cell area, 4.34%

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global route
     - build/top8 (build/part5 views)
     - build/top9 (part7 base)
     - build/top10 (part7 eco)
   * - Setup at SS
     - -72.3 ps
     - -11.8 ps
     - -6.4 ps
   * - Hold at FF
     - +7.7 ps
     - +1.2 ps
     - +7.1 ps
   * - Hold buffers (tree and global route)
     - 2,694
     - 2,845
     - 2,724 reported by the two stages; the check counts 3,214 cells named hold*, 4.34% of the cell area

A global route run of build/top9 first stopped in the new hook, which read
``RKE_FLOW`` from the environment; the top's flow sets ``TOP_ROOT`` instead,
and the hook now uses it. The detailed route of build/top10 was started at
the end of this round.

Not done or not checked
-----------------------

No build was judged by a whole sign-off run, and none had finished its
detailed route when this record was written. The ECO rounds of the first
pass (``make top-eco``, ``top-eco2``, ``top-eco3``) were written for the old
pins and have not been run or reduced to one stage.
