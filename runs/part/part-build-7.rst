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

ECO and sign-off
----------------

The partition's ECO stage (``flow/part/eco.tcl``) repaired the routed base
to an estimate of +30.0 ps and routed the changes. The route left 146
violations at a pin without an access point, and its reroute step cleared
them. On the routed result setup is -18.4 ps:

.. code-block:: text

   rke: after hold repair: setup 30.0 ps (tns 0.0 ps) at slow, 197.8 ps at fast; hold 20.0 ps at slow, 10.0 ps at fast
   rke: reroute, before: setup -17.0 ps (tns -28.8 ps) at slow, 199.6 ps at fast; hold 16.8 ps at slow, 5.6 ps at fast
   rke: detailed routing left 0 violations
   -18.4  u_sa_table.install_read_b$_DFF_P_/QN -> u_ob.s2_error$_DFF_P_/D

The whole sign-off run (part-signoff-7) agrees and fails on that alone:

.. code-block:: text

   fail setup/func/SS: -0.018354 ns (at least 0), u_sa_table.install_read_b$_DFF_P_/QN to u_ob.s2_error$_DFF_P_/D; 4 of 19231 endpoints miss
   SIGNOFF FAIL rke_part (not signed off): 27 passed; failed: slack

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - part-signoff-6 (before)
     - part-signoff-7
   * - Setup at SS
     - +10.8 ps
     - -18.4 ps, 4 endpoints
   * - Hold
     - +7.8 ps
     - +6.4 ps
   * - Cells at synthesis (sign-off's count)
     - 37,874
     - 39,435
   * - Cell area
     - 7,124.2 um2
     - 7,337.4 um2
   * - Power at full load
     - 38.9 mW
     - 39.4 mW

The miss is on the path that the change made: the install row override
selects the outbound row in the B cycle, ahead of the decode, the read,
the check code and the drop decision. Two fixes were not tried: register
the outbound row with the install override in the A cycle (one AO222 from
the pin), or decode the install row in the A cycle and select between the
one-hot rows at the end of the decode. Each needs a new build of the
partition, about 3.5 hours from synthesis to views at four threads (ECO
stage 6,000 s).

Not checked: the shift-mode power and IR run of this database, and the
project's own checks on it (scan flush, chains, hold buffers).
