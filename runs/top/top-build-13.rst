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
stage was running when this was written, so no routed timing is given.
