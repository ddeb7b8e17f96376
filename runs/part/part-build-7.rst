Partition: registered association index
=======================================

The association index pins (``ib_desc_data[105:100]``, ``ob_desc_data[5:0]``)
passed the ready and slot multiplexers into the SA table's 6-to-64 decode
and its 128 select registers in the cycle of their 450 ps input delay. The
view of build/part5 gave ``ib_desc_data[103]`` a setup arc of -9.7 ps and a
hold arc of 336 ps (-216 ps and 259 ps for ``ib_desc_data[10]``), and flat
timing missed setup by 38.8 ps on 1,286 endpoints (flat-7).

The SA table now reads the inbound and outbound rows of the B cycle from the
units' stage 1 registers (``u_ib_sel.s1_sa``, ``u_ob.s1_sa``) and decodes them
in that cycle, so each index pin reaches one register through at most one
gate (commit e3f2acb). The commit and update rows of the A cycle keep their
registered one-hot selects. The outbound row reads exactly as before; the
inbound row differs only in B cycles with no descriptor in stage 1, whose
read is unused. The partition bench passes every run, with the same
throughput (333.2 and 500.0 Mpps) and latency (5 cycles).

Synthesis first built the B cycle's read twice, once from the index and once
from the A cycle's selects. Keeping the read selects as single nets took that
out (commits 53a63e0 and be05e18):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Synthesis of rke_part
     - Cells
     - Area (um2)
   * - Before the change (build/part)
     - 37,879
     - 11,952.8
   * - Registered index
     - 41,272
     - 12,366.4
   * - Read selects kept
     - 39,440
     - 12,145.5
   * - Read and row selects kept
     - 40,756
     - 12,279.7

The partition was then built from synthesis in build/part7 with
``make part-views PART_WORK=build/part7`` at four threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - build/part (before)
     - build/part7
   * - Cells after the tree
     - 43,339
     - 46,935 at global route
   * - Utilization after global route
     - 52.4%
     - 53.4%
   * - Setup at SS, global route
     - -67.9 ps, 364 endpoints
     - -49.0 ps, 125 endpoints
   * - Setup at SS, routed base (func)
     - -85.6 ps, 259 endpoints
     - -91.3 ps, 97 endpoints
   * - Hold at FF, routed base (func)
     - -36.9 ps
     - -17.4 ps

Stage times: synthesis 101 s, floorplan 73 s, global placement 607 s,
placement 127 s, tree 716 s, global route 1,050 s, detailed route 2,934 s,
final report 535 s.

The routed base's worst paths are the new B cycle reads, from the
install override (``u_sa_table.install_read_b`` to ``u_ob.s2_error``,
-85.2 ps) and from ``u_ib_sel.read_sa[4]`` (-64.8 ps into
``u_ob.ob_desc_ready``), beside the register view's ``sa_select`` decode
(-91.3 ps), which the ECO closed before.
