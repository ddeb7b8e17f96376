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

Not done at this record: detailed route (``make top-final`` was started on
the same views after global route), the ECO stage and every sign-off run.
The views that the top's sign-off reads are those of the partition's
finished variant (eco3), and they have not been compared arc by arc with
the routed base's views that this build was placed and routed on.
