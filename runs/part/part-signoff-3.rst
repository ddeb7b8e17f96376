Partition: sign-off after the grid fix and the timing ECO
=========================================================

The partition was built again from synthesis (build/part3) with two
floorplan changes, then finished by the new timing ECO stage, and judged by
``signoff run signoff/rke_part.toml -D part_work=build/part3 -D
part_variant=eco --record`` (23 minutes, six jobs).

Changes
-------

IR drop. In part-signoff-2 the drop was local: the macros' row halo ends
the rows between two regular M5 pairs, so the last 4 to 5 um of each M1
and M2 rail there was fed from one via stack only. A BUFx12 of the clock
tree 4.6 um out on such a stub read 6.4 mV of the 7.89 mV. Denser or wider
straps would not shorten the stubs, so ``flow/part/pdn.tcl`` now puts one
M5 pair over each row end (three pairs), and leaves the M6 straps and the
supply pins where they were. An analysis of the rebuilt grid with the
sign-off run's own currents and feed points predicted 0.39% on both rails
before the rerun.

Routing. The stacked SRAMs abutted, so the upper one's lowest M4 pin sat
48 nm above the lower one's M4 blockage, against the 72 nm spacing of wide
M4. ``flow/part/macros.tcl`` leaves 0.096 um (two M4 pitches) in each stack.

Timing ECO. ``make part-eco`` (``flow/part/eco.tcl``) opens the finished
partition with its extracted parasitics, repairs slew, then setup (sizing
first, 50 ps margin) and hold, legalizes only the new and resized cells,
and hands the database to the flow's own detailed route, fill and final
stages as variant ``eco``:

.. code-block:: text

   rke: before: setup -85.6 ps (tns -3387.3 ps) at slow, 217.6 ps at fast; hold -21.5 ps at slow, -36.9 ps at fast; 45 slew and 0 capacitance violations
   rke: after slew repair: setup -55.6 ps ...; 10 slew and 0 capacitance violations
   rke: after sizing: setup 30.0 ps (tns 0.0 ps) at slow ...
   rke: after hold repair: setup 26.9 ps (tns 0.0 ps) at slow, 217.6 ps at fast; hold 19.7 ps at slow, 10.0 ps at fast; 0 slew and 0 capacitance violations
   rke: cells added 1294, resized 243 (220 of them threshold-voltage swaps)
   rke: destroyed the wires of 43471 nets

The route of every net again (52 minutes, 24,543 markers after the first
iteration, 0 after the last) took 62.7 ps of the setup margin back: the
final database reads -35.8 ps. The base route of this build had left setup
at -85.6 ps and hold at -36.9 ps, because hold repair at global route hit
its 3% cap (1,368 buffers).

Result
------

.. code-block:: text

   SIGNOFF FAIL rke_part (not signed off): 23 passed; failed: routing, ir, clocks; open: slack, electrical
   OPEN  slack        setup/func/SS: -0.035799 ns, u_part_regs.sa_select[0]$_SDFFE_PN0P_/QN
                      to u_part_regs.stage_data[7]$_SDFFCE_PP0P_/D; 19 of 19229 endpoints miss
   OPEN  electrical   slew/func/SS: 10 pins over; worst _41572_/B2 0.3645 ns (at most 0.32)
   FAIL  routing      fail pending/*: nothing fails under the pending row rke_part:routing: remove the row
   FAIL  ir           drop/VSS 0.39286 %, drop/VDD 0.38686 % (at most 0.5), both at u_tx_pn.u_macro;
                      fail pending/*: nothing fails under the pending row rke_part:ir: remove the row
   FAIL  clocks       port_skew/func/SS/clk: 0.066563 ns (at most 0.05), reset_n$_DFF_P_/CLK; 2 of 1433 port registers over

Routing and IR failed only on their pending rows, which described misses
that this build no longer has; the rows were removed after the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-2
     - part-signoff-3
   * - Setup slack, SS
     - -50.0 ps, 105 endpoints
     - -35.8 ps, 19 endpoints
   * - Hold slack, worst mode and corner
     - -5.4 ps
     - +0.4 ps
   * - Slew over 320 ps
     - 13 pins, worst 331.6 ps
     - 10 pins, worst 364.5 ps
   * - Routing rule violations
     - 2 (M4 spacing at two SRAM pins)
     - 0
   * - Static IR drop, full load
     - VDD 1.13%, VSS 0.51%
     - VDD 0.39%, VSS 0.39%
   * - Port skew, worst
     - 33.6 ps
     - 66.6 ps (``reset_n`` register)
   * - Cell area, wire length
     - 7,013.8 um2, 498.5 mm
     - 7,123.5 um2, 501.7 mm
   * - Hold buffers (own check)
     - 3.41% of cell area
     - 4.92% (4,812 buffers, 350.8 um2)
   * - Power at full load
     - 38.9 mW
     - 38.9 mW

DRC, LVS, gate simulation, equivalence, crossings, parasitics and power pass.

Open
----

The full reroute is what loses the ECO's setup margin and lengthens the
slew of a few long nets. A second round on this database that reroutes
only the changed nets was not run. The ``reset_n`` register sits on a late
clock leaf after the ECO's placement changes, which a tree or ECO move can
take.

Finishing step (part-signoff-4)
-------------------------------

The ECO stage now ends with a finishing step on the routed database
(``RKE_ECO_STEP=finish`` in ``flow/part/eco.tcl``): threshold-voltage swaps
on the cells of every path under 10 ps of setup slack, which keep each
cell's layout and so every wire and its extracted parasitics, then slew
repair with an incremental route of whatever it changes. It was run once on
this build's ECO result, followed by the flow's final report and GDS steps
of variant ``eco``, and judged by the same whole run (part-signoff-4, 24
minutes):

.. code-block:: text

   rke: finish, before: setup -35.8 ps (tns -274.2 ps) at slow, 219.3 ps at fast; ...; 10 slew and 0 capacitance violations
   rke: after 131 threshold-voltage swaps: setup 11.0 ps (tns 0.0 ps) at slow, ...; 9 slew and 0 capacitance violations
   rke: after slew repair: setup 11.0 ps ...; 9 slew and 0 capacitance violations
   rke: cells added or resized 0, threshold-voltage swaps 0

   SIGNOFF FAIL rke_part (not signed off): 25 passed; failed: slack; open: clocks, electrical
   fail pending/*: nothing fails under the pending row rke_part:slack: remove the row

Setup is met in every mode (+11.0 ps at SS) and hold too (+0.4 ps); slack
failed only on its pending row, which was removed after the run. Nine pins
stay over the slew limit (worst 359.1 ps), because the slew repair found
nothing to change on them, and the ``reset_n`` register's port skew is
unchanged (66.6 ps at SS). IR, DRC, LVS, routing and gate simulation pass as
before.

The step ran by hand on the database of part-signoff-3 with the committed
script. A rebuild runs the whole stage under ``make part-eco``, whose
repair step has also changed since part-signoff-3's database was made, so
its figures can differ from these.
