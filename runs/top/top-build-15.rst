Top on the rebuilt eco3 partition (build/top15)
===============================================

build/top15 is the top from synthesis on the views of build/part8 variant
eco3 as rebuilt at commit 7bbedf7 (part-make-12, part-eco3-12), the
partition signed off in part-signoff-12. The top flow is that of commit
2bb50d8 for every stage up to the final one; the ECO stage is that of
commits 5625209 (the incremental global route allows congestion) and
7c4ae72 to 7bbedf7 (the partitions' clock-to-output spreads, C5 in the
review findings). 8 threads.

.. code-block:: text

   make top-eco TOP_BUILD=/work/main/build/top15 PART_WORK=/work/main/build/part8 \
     TOP_PART_VIEWS=/work/main/build/part8/results/asap7/rke_part/eco3/views
   synth 67 s, floorplan 80 s, place 304 s, cts 374 s, grt 937 s, route 3,602 s, final 311 s

Every figure up to the final stage repeats build/top14's (top-grt-14,
top-route-14), which was built on the eco3 views of part-make-10 and
part-eco3-10, the earlier build of the same partition RTL and flow.

Global route (top-grt-15, flow SDC, its own report on ``5_1_grt.odb``):

.. code-block:: text

   Total overflow 0 (M2 18.00%, M3 9.22%, M4 17.29% of resource used)
   [INFO RSZ-0032] Inserted 352 hold buffers.
   rke: cells 41166 (flops 5426, clock gates 0, clock buffers 248), cell area 5419 um2, macro area 213498 um2
   rke: setup wns 0.7 ps, tns 0.0 ps at slow
   rke: hold wns 22.5 ps, tns 0.0 ps at slow
   rke: hold wns 8.8 ps, tns 0.0 ps at fast

The four shift phases took 11 or 12 delay buffers each, the pairs within
4.9 ps summed over both corners.

Detailed route (top-route-15): 0 violations after 19 iterations in
3,602 s, at a peak of 34.9 GB by the flow's own count. The violations after
each iteration were 14,327, 3,836, 3,390, 189, 22, 19, 19, 4, 4, 4, 4, 3,
3, 3, 3, 2, 1, 1 and 0, as in top-route-14. The final stage (top-final-15)
wrote the report and GDS in 311 s.

ECO stage, first step (eco_route)
---------------------------------

The step's session opens the routed top with its SPEF and assigns each
partition instance's clock-to-output min delays, less the views' spreads,
before any edit. Its first lines:

.. code-block:: text

   rke: before: setup -8.9 ps (tns -52.0 ps) at slow, 188.3 ps at fast; hold -8.0 ps at slow, -8.6 ps at fast; 127 slew and 0 capacitance violations
   rke: arc delays of u_part0/vd_ready at slow agree with report_dcalc
   rke: arc delays of u_part0/ib_desc_ready at fast agree with report_dcalc
   rke: 59904 clock-to-output min delays of the partitions take off their spread, the widest 38.8 ps (u_part0/ob_ctx_data[452] fall at slow)
   rke: with the partitions' output spreads: setup -8.9 ps (tns -52.0 ps) at slow, 188.3 ps at fast; hold -8.0 ps at slow, -8.6 ps at fast; 127 slew and 0 capacitance violations
   rke: after 72 threshold-voltage swaps: setup 3.5 ps (tns 0.0 ps) at slow, 188.3 ps at fast; hold -8.0 ps at slow, -8.6 ps at fast; 127 slew and 0 capacitance violations

With the spreads taken off, the worst hold at each corner is unchanged: the
partitions' outputs are not the worst hold endpoints in this session. The
edits that follow repeat top-eco-15's (72 swaps; the axi_clk chain of 29
buffers with 12 moved ahead of the multiplexer and 1 removed, the shift gap
from 315.3 to 25.9 ps at slow). The step then put 709 repeaters on 204 long
nets (506 beside the path), sized 11 buffers with slow outputs and added 6
clock leaf buffers. No partition's clock pin took a delay buffer. Hold
repair (repair_timing, which also sees the assigned delays) left -8.0 ps at
FF on ``ib_desc_valid`` of ``u_part0`` and ``u_part4``, which the
single-endpoint mend raised to +5.0 ps by sizing the buffer that drives
each (0 buffers added), and the mend at the AXI registers then added hold
buffers there: 110 of them, leaving the session at setup +3.5 ps, hold
+16.0 ps at SS and +4.3 ps at FF and 1 slew pin on placement estimates, as
in top-eco-15.

Its route then took the path of top-eco-16. The incremental global route
finished with congestion: 1,965 nets, 1,508 overflow (M2 583, M3 661, M4
220), as in top-eco-16. The detailed route stopped on a pin without access
point (``slice[7].u_drops.count[115]`` SE), so the round kept its database
(``6_1_fill-failed.odb``) and ``flow/top/reroute.tcl`` took over in a
session of its own with 2,026 nets to route. That session stopped on a
second such pin (``u_top_regs.reg_wdata[19]`` SE, at 20% of iteration 0)
and a third (``slice[1].u_drops.count[33]`` SI, at 80%, with 10,247
violations), clearing each net's wires and routing again; each attempt took up to
about 10 minutes. The third attempt stood at 19,444 violations at 80% of
iteration 0 when the session was stopped by hand at 12:13 UTC, and the make
run ended ``eco_route: FAILED after 2146 s``. The step has no key, its
second step (eco) and every sign-off run of build/top15 have not run, and
top-eco-18 has no result.

Trial: every net routed again (top-reroute-trial-1)
---------------------------------------------------

'signoff help closing' gives, for DRT-1231 after an ECO, clearing every
wire and keeping the guides. A scratch session, not kept in the tree, read
a copy of the step's ``6_1_fill-failed.odb`` with the step's variables,
cleared the wires of all 50,361 routed signal nets (52,387 nets carry
guides) and ran one ``detailed_route`` with the arguments of
``rke::route_args`` at 8 threads. It met no pin without access point, but
it does not converge as the base route did:

.. code-block:: text

   violations after iterations 0 to 4:   18,907  5,200  4,061  759  557
   after iteration 9, 19, 29 and 32:     463  386  225  213
   (base route, top-route-15: 0 after iteration 18)

Of the 359 markers in its report after iteration 25 (232 shorts, 81
end-of-line keep-outs, 34 cut spacings, 12 spacings), 157 are shorts
between the port nets ``p0_ib_desc_data`` (109) or ``p4_ib_desc_data``
(48) and the instances ``u_part0`` or ``u_part4``, on M3 at x = 11.41 um
near y 11.6 um and 322 um, at the west edge; by layer the markers are
mostly on M5 (89) and M6 (125). A reading of the two databases with odb
found that the step's legalization moved only 10 existing cells, among
them the input buffers ``input1348`` and ``input152`` by 2.7 and 2.9 um
west, and that ``p0_ib_desc_data[38]``, which in the base runs from its
port pin at (17.95, 0) um to the hold buffer ``hold18161`` at (17.1, 0.5)
um, runs in the step's database to a new hold buffer ``hold20287`` at
(10.3, 1.35) um, in the strip under ``u_part0`` (whose outline starts at
x 10.37 um, y 4.32 um). The step's hold repair worked on those inputs
(u_part0 and u_part4 input hold -15.5 ps at FF after the partition clock
step). That the new hold buffers crowd the corner strips and cause both
the markers and the lost access points is read from these figures and
one net; it was not traced further, nor why those inputs' hold fell
during the step. The trial was still routing when this record was
written, and nothing of it is kept.
