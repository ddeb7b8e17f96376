Spread of the partition views' clock-to-output arcs
====================================================

Flat timing on build/part8 (eco3) and build/top14's routed base (flat-10)
read hold at FF on ``u_part3`` ``cm_data`` into the ports ``p3_cm_data``
at -3.8 ps, where sign-off's run on the views (top-slack-11) read +5.4 ps.
The view's clock-to-output arc on ``cm_data[15]`` was 254.2 ps after the
top's early derate, and flat timing's path 244.8 ps. This record gives the
cause, the change made for it in commits 7c4ae72 and 75d90dc, and the
trials that were run on it. No top has yet been built and taken through
the changed ECO stage, so the change has no routed result.

Cause
-----

OpenSTA's ``write_timing_model`` writes each clock-to-output arc from one
arrival at the output, the latest (its ``findClkedOutputPaths`` takes the
model's max value), and a Liberty arc has one delay, which the top uses for
setup and for hold. A test case in ``sta`` (not kept: three flops, one
output through three buffers and an AND gate, another through one buffer,
ASAP7 RVT at FF) showed it:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Output
     - Latest arrival
     - Earliest arrival
     - Arc in the written model at 1.44 fF
   * - ``out``
     - 105.9 ps (rise)
     - 68.7 ps
     - 108.2 ps: the latest path
   * - ``out2``
     - 58.0 ps
     - 56.3 ps
     - 60.3 ps

Setting the SDC's 5% derates did not change the model's arcs, so the
arrivals are compared without derates.

On ``rke_part`` the spread, the latest arrival at an output less the
earliest, was read for every clock edge, output and transition
(``rke::write_output_spreads``, flow/lib/views.tcl), in a session of the
views script's own kind:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Database
     - Corner
     - Spread over the 1,872 arcs of ``clk`` (of ``shift_clk``)
   * - build/part8 ``4_cts.odb``, placement parasitics
     - FF
     - mean 8.2 ps (9.3 ps), widest 17.7 ps (18.7 ps) on
       ``ob_ctx_data[452]``; ``cm_data[15]`` 9.5 ps on ``shift_clk``
   * - build/part8 routed base ``6_final.odb`` with its SPEF
     - FF
     - 8.9 to 19.7 ps, mean 9.9 ps (9.8 to 20.7 ps, mean 10.9 ps);
       ``cm_data[15]`` 10.6 ps rise, 10.4 ps fall
   * - same
     - SS
     - 18.2 to 36.9 ps, mean 20.6 ps (20.0 to 38.7 ps, mean 22.4 ps);
       ``cm_data[15]`` 22.0 ps

On ``cm_data[15]`` at the tree stage the latest path and the earliest are
the same register, ``u_commit.cm_data[15]``, through an inverter and the
port buffer; 6.3 ps of the 8.6 ps lie in the clock network, the rest in
the register and the two cells, all from the max against the min slew.
Every output spreads by 5 ps or more at FF, so the views read hold on every
partition output optimistically, by about the gap that flat-10 showed.

Change
------

- The views stage writes ``rke_part_CORNER.spreads`` beside each Liberty
  view, in the same session, right after ``write_timing_model``. The make
  rule of the hand-off views copies them.
- Both steps of the top's ECO stage (flow/top/eco.tcl, eco_repair.tcl)
  read the SS and FF files and give each partition instance's
  clock-to-output arc, at each corner, its min delay less the spread as
  an assigned min delay (``rke::apply_view_spreads``); max delays keep the
  view's. Hold repair and every figure of those sessions then time the
  earliest path. The files are inputs of both steps' keys.
- ``rke::mend_hold`` mends output ports as well as register endpoints,
  with buffers ahead of the buffer that drives the port.

Trials
------

Each was run once at the commit named; nothing of them is kept but this
record.

- Two-level test case in ``sta``: a top with the test block above as a
  Liberty view at SS and FF, against the same top flat. Before the change
  the views read hold on the block's output into an output port 68.4 ps
  (slow) and 33.8 ps (fast) better than flat; after it, 3.7 and 1.6 ps
  worse, on the safe side. The same case with the analysis-point index of
  the max delay in place of the min fails the procedure's check against
  ``report_dcalc`` (75d90dc).
- Scratch top on views of build/part8's placed database
  (``make top-part-views-placed`` and ``make top-place``, build folder
  outside the repository; its tree stage stopped, because those views have
  no clock tree arcs), with the spreads of ``4_cts.odb``: on
  ``3_place.odb``, ideal clocks, ``rke::apply_view_spreads`` assigned
  59,904 min delays and moved hold on ``p3_cm_data[0]`` at FF from 65.5 to
  57.5 ps. It took 825 s at 7c4ae72 and 20 s at 75d90dc, with the same
  slacks. ``rke::mend_hold`` with a 70 ps margin, narrowed to the
  ``p3_cm_data`` ports for the trial, put one buffer ahead of each of
  eight port buffers, each raising that port's hold by about 15 ps.
- Views script on build/part8's routed base (``6_final.odb`` with its
  SPEF), SS and FF, into a scratch folder: 269 s and 250 s at 4 threads,
  1.7 GB at most; the spreads are those in the table. The FF Liberty view
  that it wrote is byte for byte the view that commit c267b89's script
  writes from the same database, so the change adds a file and alters no
  view.
