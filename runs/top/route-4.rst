Top: fourth detailed route
==========================

Run top-route-4 repeated the detailed route of top-route-3 on the same
global route (top-grt-3) with the same four threads, and this time wrote
the routed database.

Cause
-----

The third route had converged to zero markers, but the flow's routed check
(``design_is_routed``) then stopped it. A two-iteration route of the same
global route, written out by a hook, listed the nets that the check found
open. All 9,352 were engine port nets of the eight partitions (``pN_ib_*``,
``pN_ob_*``, ``pN_vd_*`` and ``pN_cm_*``), each with one partition pin and
one top port:

.. code-block:: text

   inst u_part0 R0 bbox 10368 0 200448 140400
     iterm bbox 196848 0 196872 84
     bterm p0_cm_data[0] M5 196848 0 196872 84 status FIRM

The top's pin placement puts each engine port exactly over the partition
pin that it feeds, on the same layer, so the two shapes are one and the
router has nothing to route. The net is joined in the layout, but it has no
wire in the database, which is what the check reads.

Fix
---

``flow/top/route_post.tcl`` (the flow's post-route hook) draws a wire
inside the shared pin of each such net before the check. It adds no shape
to the layout. Each of the 9,352 nets got its wire, and the check passed.

Result
------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Took 6405 seconds: detailed_route ... -droute_end_iter 64
   rke: wires drawn over 9352 abutting port pins
   Elapsed time: 1:47:35  Peak memory: 34091168KB

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - Markers after the last iteration
     - 0
     - 0
   * - Router time
     - 6,871 s
     - 6,405 s
   * - Wire length
     - 434,707 um
     - 434,715 um
   * - Routed database
     - none
     - 5_2_route.odb

The router's iterations repeated those of the third run (11,086 markers
after the first, 0 after the 54th), as expected at a fixed thread count.
The spine buses still load M2 and M4 most, and the route still takes close
to two hours and 33 GB. Moving those buses to M5 to M7 was not tried.
