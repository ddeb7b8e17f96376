Top: global route on the mended partition's routed base
=======================================================

build/top13 is the top from synthesis on the views of build/part8's routed
base (part-make-10), the partition of the mended RTL (commit 5a091b7) before
its three timing ECO rounds. Those views were written with
``make part-views PART_VARIANT=base``, one corner a session, while the
partition's ECO rounds went on, so that the top did not wait for them. The
top flow is that of commit 2bb50d8 at 8 threads.

.. code-block:: text

   make part-views PART_VARIANT=base PART_WORK=/work/main/build/part8
   make top-grt TOP_BUILD=/work/main/build/top13 PART_WORK=/work/main/build/part8 \
     PART_VARIANT=base TOP_PART_VIEWS=/work/main/build/part8/views
   synth 1 m, floorplan 150 s, cts 679 s, grt 1244 s

Global route (flow SDC, its own report on ``5_1_grt.odb``):

.. code-block:: text

   Total overflow 0 (M2 17.48%, M3 9.15%, M4 17.93% of resource used)
   [INFO RSZ-0032] Inserted 439 hold buffers.
   rke: cells 41132 (flops 5426, clock gates 0, clock buffers 246), cell area 5412 um2, macro area 213498 um2
   rke: setup wns -0.6 ps, tns -0.6 ps at slow
   rke: hold wns 26.5 ps, tns 0.0 ps at slow
   rke: hold wns 9.5 ps, tns 0.0 ps at fast
   u_install_stage  1  -0.6  u_axi_slave.aw_addr[8]$_DFFE_PP_/QN -> u_install_stage.beat[249]$_SDFFE_PN0P_/D

``make check-hold-buffers-top`` on the same database reads 4.92% of the
cell area (limit under 8%). The four shift phases were balanced with 10 to
15 delay buffers each, the pairs within 15.3 ps summed over both corners.

Against build/top11 on build/part7's views of the previous RTL (setup
-5.4 ps, hold +7.2 ps at FF at global route, runs/top/top-build-10.rst), the
top reads as well or better on the mended partition.

Detailed route (top-route-13)
-----------------------------

``make top-final`` on the same views (the command above with ``top-final``)
ran its detailed route at 8 threads beside the partition's ECO rounds. It
was stopped by the end of a session in its first start and started again.
The second start ran 7,097 s and was killed by the kernel for want of
memory (signal 9, peak 45.4 GB by ``time``; the machine has 47 GB and no
swap, and the partition's third ECO round held about 13 GB at the time):

.. code-block:: text

   iteration 0 to 4:            971 -> 201 -> 40 violations, 8.7 to 9.8 GB
   guides tiles iterations 5-7: 30, 28, 28 violations
   stubborn tiles iteration 8:  28 violations; 12.5 GB at 10%, 19.3 at 20%,
                                25.4 at 30%, 32.1 at 40%, 40.0 GB at 50%

The router's DRC report of iteration 5 (``5_route_drc.rpt-5.rpt``) lists
30 markers, all on M3 in the spine (y 155 to 183 um): 17 metal spacing
and 13 shorts, each between VSS or VDD and a signal net, 21 of them nets
named by the resizer (``net13229`` to ``net14069``) and 9 synthesis nets.
The top's grid joins the M2 rails to the M7 straps (``add_pdn_connect
-layers {M2 M7}``), so each crossing carries a via stack with M3 shapes on
the rails. An OpenROAD session on build/top13's ``5_1_grt.odb`` (a
one-off probe, not kept in the tree) compared the markers with the M3
shapes of the VSS and VDD special wires: each of the 30 markers touches the
M3 shape of one such via stack, 0.496 by 0.034 um across the vertical M3
tracks.
build/top10's route left one
marker of the same kind (``net13960`` to VSS on M3, runs/top/top-build-10.rst).
Each marker is a signal's M3 shape within spacing of, or over, the edge of
such a bar, in a column where the M7 strap above makes a bar on every rail.
A second probe listed the standard cells within 0.1 um of each marker: 22
of the 30 markers lie over an ``SDFHx1_ASAP7_75t_L`` scan flop, whose pins
are then reached beside the bars; the rest lie over small logic cells and
buffers.
Why the router could not clear them in its guide iterations, and why its
stubborn-tile iteration grew by about 6.5 GB at each tenth, were not traced.
Two ways to remove the cause were considered and not tried, since each
changes the top's placement or grid and needs a new top build: keep the
spine's cells from the M3 columns under the M7 straps, or join the M2 rails
to the straps through fewer stacks in the spine.
Nothing of this route is kept, and build/top13 is left at global route.

Not done at this record: detailed route, the ECO stage and every sign-off
run.
The views that the top's sign-off reads are those of the partition's
finished variant (eco3). A one-off comparison of the two SS and FF views
(a script not kept in the tree, pairing the 9,370 tables of each file in
order; the arcs and the LEF are the same) found 9,316 tables changed, 1,974
of them by more than 1 ps and 304 by more than 5 ps at SS in some entry,
the largest the fall delay of ``ib_ctx_data[273]`` from ``clk`` (73.0 ps
at SS, 26.6 ps at FF). The top is therefore built again from synthesis on
the eco3 views, as build/top14.

Top on the eco3 views (build/top14)
-----------------------------------

build/top14 is the same top flow from synthesis on the views of build/part8
variant eco3, the partition signed off in part-signoff-11. Its flow is that
of commit 2bb50d8; the commits after it up to c603a10 changed no top flow
file.

.. code-block:: text

   make top-grt TOP_BUILD=/work/main/build/top14 PART_WORK=/work/main/build/part8 \
     TOP_PART_VIEWS=/work/main/build/part8/results/asap7/rke_part/eco3/views
   synth 123 s, floorplan 136 s, place 491 s, cts 728 s, grt 1399 s

Global route (top-grt-14, flow SDC, its own report on ``5_1_grt.odb``):

.. code-block:: text

   Total overflow 0 (M2 18.00%, M3 9.22%, M4 17.29% of resource used)
   [INFO RSZ-0032] Inserted 352 hold buffers.
   rke: cells 41166 (flops 5426, clock gates 0, clock buffers 248), cell area 5419 um2, macro area 213498 um2
   rke: setup wns 0.7 ps, tns 0.0 ps at slow
   rke: hold wns 22.5 ps, tns 0.0 ps at slow
   rke: hold wns 8.8 ps, tns 0.0 ps at fast

``scripts/check_hold_buffers.tcl`` on the same database reads 4.92% of the
cell area (limit under 8%). The four shift phases were balanced with 11 or
12 delay buffers each, the pairs within 4.9 ps summed over both corners.
Its detailed route (``make top-final`` with the same variables,
top-route-14) finished in 6,211 s with 0 violations at a peak of 34.9 GB by
``time``, running beside other work on the same 47 GB machine. Its final
stage (top-final-14) wrote the report and GDS in 391 s.

Sign-off's timing checks on the routed base (top-slack-11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base variant is the ECO stage's input, not a sign-off candidate; these
checks were run to see what the stage has to mend.

.. code-block:: text

   signoff run signoff/rke_top.toml -j 4 --only slack,electrical --out <own folder> \
     -D part_work=<build/part8> -D part_variant=eco3 -D part_views=<build/part8 eco3 views> \
     -D top_work=<build/top14> -D top_variant=base

.. code-block:: text

   FAIL  slack        45 of 54 items passed, 322 s
           fail setup/func/SS: -0.008917 ns (at least 0), u_axi_slave.ar_held$_SDFF_PN0_/QN to u_install_stage.beat[342]$_SDFFE_PN0P_/D; 11 of 12553 endpoints miss
           fail hold/func/SS: -0.006868 ns (at least 0), top_scan_in[7] to u_axi_slave.ar_addr[15]$_DFFE_PP_/SI; 1 of 12688 endpoints miss
           fail hold/func/FF: -0.007557 ns (at least 0), s_axi_araddr[13] to u_axi_slave.ar_addr[13]$_DFFE_PP_/D; 3 of 12688 endpoints miss
           fail hold/shift/SS: -0.23982 ns (at least 0), u_install_stage.beat[542]$_SDFFE_PN0P_/QN to u_axi_slave.s_axi_rdata[30]$_SDFFE_PN0P_/D; 48 of 12688 endpoints miss
           fail hold/shift/FF: -0.15814 ns (at least 0), u_top_regs.state[0]$_SDFFE_PN0P_/QN to u_axi_slave.state[2]$_DFF_P_/D; 97 of 12688 endpoints miss
   FAIL  electrical   10 of 19 items passed, 323 s
           fail slew/func/SS: 123 pins over; worst _30059_/A 0.4703 ns (at most 0.32)

(Capture repeats func; shift at TT misses by -185.9 ps on 75 endpoints.)
The shift-mode misses are the AXI registers' clock gap to the core
registers, which the ECO stage's axi_clk chain closes; the slew pins are the
long nets that its repeaters split.

Flat timing of the routed base (flat-10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing FLAT_JOBS=1`` on build/part8 eco3 and build/top14 base,
with sign-off's extraction and report of top-slack-11 named by
``FLAT_TOP_SPEF`` and ``FLAT_TOP_REPORT``, at commit f015ee5:

.. code-block:: text

   mode    corner inside setup/hold  crossing setup/hold  top setup/hold (ps)
   func    SS     15.6 / 26.9        4.7 / 24.6           -8.9 / -6.9
   func    FF     355.7 / 8.0        188.6 / -3.8         330.3 / -7.6
   capture SS, FF as func
   shift   SS     8745.6 / 26.9      1132.4 / 27.5        555.4 / -239.8
   shift   FF     9085.7 / 8.0       1543.7 / -28.8       745.1 / -158.1

Inside paths equal part-signoff-11's. The crossing hold miss at FF in func
and capture is on 8 endpoints; the five that the report lists are
``u_part3`` ``cm_data`` bits 15, 0, 3, 2 and 5 into the ports
``p3_cm_data``, as in flat-9 on the previous partition. Top-slack-11 reads the same path at +5.4 ps on the views. On
``cm_data[15]`` the clock reaches the partition pin at about 246 ps in both;
the view's clock-to-output arc is 254.2 ps after the top's 0.95 early
derate, and flat timing's path from that pin to the partition's output
buffer is 244.8 ps, so the view reads this hold about 9 ps too well. The
ECO stage mends hold at register endpoints only, on the views, so it does
not see these ports. The shift crossing miss at FF is the same AXI gap as
the top's.

The ECO stage (top-eco-15, top-eco-16, top-eco-17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   make top-eco TOP_BUILD=/work/main/build/top14 PART_WORK=/work/main/build/part8 \
     TOP_PART_VIEWS=/work/main/build/part8/results/asap7/rke_part/eco3/views

top-eco-15, at commit f015ee5, made its edits in about 8 minutes:

.. code-block:: text

   rke: before: setup -8.9 ps (tns -52.0 ps) at slow, 188.3 ps at fast; hold -8.0 ps at slow, -8.6 ps at fast; 127 slew and 0 capacitance violations
   rke: after 72 threshold-voltage swaps: setup 3.5 ps (tns 0.0 ps) at slow, ...
   rke: gaps after the change: shift 25.9 ps at slow, -5.0 ps at fast; func 26.9 ps at slow, -32.3 ps at fast
   rke: 709 repeaters on 204 nets with loads over 272 ps (203 traced on their routed wire), ... 506 of them beside the path on rows within 12 um; 6 longer stages routed on M4 and up
   rke: 6 clock leaf buffers for sinks over 55 ps, groups at most 30 um across
   rke: after 110 hold buffers at the AXI registers: setup 3.5 ps (tns 0.0 ps) at slow, 188.3 ps at fast; hold 16.0 ps at slow, 4.3 ps at fast; 1 slew and 0 capacitance violations
   rke: cells added or resized 1285, threshold-voltage swaps 0
   rke: wires of 732 nets cleared
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   eco_route: FAILED after 4219 s

The incremental global route ran about an hour at its default 50
iterations and stopped without a report. On build/top11 the same procedure
had routed (top-eco-14). Reports of OpenROAD's incremental global route
stopping in this way name ``-allow_congestion`` as the way through; the
cause inside the router was not traced here.

top-eco-16, at commit 16665e8, gave the incremental route
``-allow_congestion``, the flow's 30 iterations and ``-verbose``. The same
edits then routed 1,933 nets globally in minutes with overflow left:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1459465         36232            2.48%             5 /  0 / 583
   M3             1691059         14587            0.86%             0 /  3 / 661
   M4             1300559         21131            1.62%             5 /  0 / 220
   M5             1353700          4450            0.33%             0 /  2 / 15
   M6             1073952          3405            0.32%             1 /  0 / 27
   M7              828054           202            0.02%             0 /  1 /  2
   Total          7706789         80007            1.04%            11 /  6 / 1508

Its detailed route stopped on DRT-1231 (no access point for
``slice[7].u_drops.count[115]`` SE), and the second session started on
1,994 nets. That run was stopped by hand so that the procedure's comment,
which named a congestion report file that the route had not written and
gave the first stop's time wrongly, could be corrected (commit 5625209);
the option went with it. top-eco-17 runs the corrected stage from its
start; it was running when this record was written, so the stage has no
result here.
