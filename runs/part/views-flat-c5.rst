Partition views against flat timing
===================================

The top is signed off on Liberty views of the routed partition, which
``flow/part/views.tcl`` writes with ``write_timing_model``, one corner a
session. On the partition's eco database (build/part5) and the top's eco3
database (build/top6), flat timing read paths across a partition edge about
38 ps worse in setup and 30 ps worse in hold at SS than the top did on the
views. The worst hold path was traced through both analyses:

.. code-block:: text

   flat, p3_ib_desc_data[103] to u_part3/u_ib_sel.s1_sa[3]$_DFFE_PP_/D
     899.0 v u_part3/u_ib_sel.s1_sa[3]$_DFFE_PP_/D   data arrival time
     917.7 ^ u_part3/u_ib_sel.s1_sa[3]$_DFFE_PP_/CLK
     -35.3   slack (VIOLATED)
   top on the view
     0.8507 v u_part3/ib_desc_data[103] (rke_part)   data arrival time
     0.5118 ^ u_part3/clk (rke_part)
     0.3362 0.8560   library hold time
    -0.0053   slack (VIOLATED)

Cause
-----

The view's check arcs are scalars that hold the partition's own clock
latency, data delay and library check. In a session of its own, the
partition gives the hold arc of ``ib_desc_data[103]`` from 400.1 ps of late
clock latency, 50.6 ps of early data delay and 8.4 ps of hold time, all with
the SDC's 5% derates. Taken without the derates, these give 381.1 - 53.2 +
8.4 = 336.2 ps, which is exactly the view's arc. ``write_timing_model`` sets
the SDC's derates aside while it writes the model, and the top derates only
the view's delay arcs (at FF, a clock-to-output arc of 291.9 ps read 277.2 ps
in the top's shift hold report), never its setup and hold arcs. The partition's OCV
was therefore missing from every check arc at its input pins.

Two smaller pieces came from the ideal slews at the view's ports. The top
drives ``u_part3/clk`` with 47 ps, which makes the root multiplexer 6 ps
slower than with an ideal edge. On the setup path from
``p7_ib_desc_data[104]``, the first cell inside is a hold buffer (BUFx2)
that took 55 ps with the ideal edge and 74 ps with the 55 ps slew that the
top gives at that pin.

The view was rewritten with one change at a time. The hold and setup arcs of
``ib_desc_data[103]`` at SS moved as follows (rise and fall, in ps).

.. list-table::
   :header-rows: 1

   * - View written
     - Hold arc
     - Setup arc
   * - As before
     - 325.5 / 336.2
     - -23.9 / -9.7
   * - 47 ps on ``clk``
     - 331.8 / 342.6
     - -30.2 / -16.1
   * - Derated delays
     - 346.8 / 357.3
     - 8.9 / 24.7
   * - Both
     - 353.4 / 363.9
     - 2.8 / 18.7

Fix
---

``views.tcl`` still writes the model as before, so that delay arcs and clock
tree paths, which the top derates itself, are unchanged. It then writes the
cell and net delays as SDF, scales them by the flow SDC's derates (0.95 and
1.05, and 0.90 and 1.10 on the fakeram macros), reads them back and writes
two further models, at data pin slews of 0 and 100 ps. The check arcs of the
view are taken from these. Setup arcs become tables over the data pin's
slew, and hold arcs keep the value at an ideal data slew. The clock pins get
the least and most slew that the top's tree gives the eight copies (SS:
``clk`` 15 to 50 ps, ``shift_clk`` 10 to 60 ps), so that the late clock of a
hold check and the early clock of a setup check each take the worse one.

Results
-------

Each figure below is the worst crossing slack in ps. The top was timed in
sta on the views with the eco3 netlist and SPEF and the top's SDC for each
mode, with the port references of the top's sign-off run, as flat timing
does. The flat figures are those of the flat-timing run on the same
databases. Capture mode gave the same figures as functional mode.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flat
     - Old views
     - New views
   * - func SS setup
     - -32.4
     - -0.6
     - -45.5
   * - func SS hold
     - -35.3
     - -5.3
     - -34.0
   * - func FF setup
     - 172.2
     - 192.8
     - 170.9
   * - func FF hold
     - -12.0
     - 3.6
     - -13.7
   * - shift SS setup
     - 1110.7
     - 1181.3
     - 1098.2
   * - shift SS hold
     - 43.9
     - 62.4
     - 62.4
   * - shift FF setup
     - 1578.7
     - 1597.4
     - 1578.1
   * - shift FF hold
     - -8.4
     - 1.4
     - 1.4

Paths from the flat run's worst crossing ports, at SS:

.. list-table::
   :header-rows: 1

   * - Start port, check
     - Flat
     - Old views
     - New views
   * - ``p7_ib_desc_data[104]``, setup
     - -32.4
     - 13.4
     - -34.8
   * - ``p7_ob_desc_data[0]``, setup
     - -31.2
     - 8.6
     - -36.0
   * - ``p7_ib_desc_data[105]``, setup
     - -30.7
     - -0.6
     - -45.5
   * - ``p3_ib_desc_data[103]``, hold
     - -35.3
     - -5.3
     - -34.0
   * - ``p7_ib_desc_data[103]``, hold
     - -31.7
     - -3.6
     - -32.3
   * - ``p3_ib_desc_data[100]``, hold
     - -27.0
     - 4.6
     - -24.4

Hold into the partitions now agrees with flat within 3 ps, and setup within
7 ps, except at pins whose input buffer sits far inside the partition. At
``ib_desc_data[105]`` the net behind the pin holds 24.5 fF of wire. The top
drives that as a lumped load (70.1 ps, against 49.8 ps into the distributed
net in flat), and the view then adds the wire's own delay, so the top reads
that pin 15 ps worse than flat. A Liberty pin cannot carry that wire, so the
remedy is an input buffer at the pin.

Not checked
-----------

- The two hold figures in shift mode did not move, because their worst
  paths leave the partitions (``ob_ctx_data`` at SS, ``reg_rdata`` at FF),
  and these were not traced. ``write_timing_model`` writes a clock-to-output
  arc from the longest path only, and the top uses it for hold as well, which
  may account for the 10 to 18 ps by which these read better than flat.
- The views were written by running ``views.tcl`` in sessions of their own
  (build/h3-views), not through ``make part-views``, and TT was not written.
- signoff was not run on the new views, and the top's sign-off reports and
  port references are those of the old views.
