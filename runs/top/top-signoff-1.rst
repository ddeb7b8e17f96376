Top: first whole sign-off run
=============================

Run top-signoff-1 was the first whole ``signoff`` run of the top, on the
database of top-route-4 finished to GDS, with the partition of
part-signoff-2 (build/part2) as its macro:

.. code-block:: text

   signoff run signoff/rke_top.toml -j 8 -D part_work=build/part2 -D top_work=build/top3 --record

It took 69 minutes, most of them in DRC (551 of the die's 2,754 windows).
The verdict was FAIL, with 18 checks passed:

.. code-block:: text

   SIGNOFF FAIL rke_top (not signed off): 18 passed; failed: gatesim, structure,
   crossings, ir, drc, parasitics, slack, clocks, electrical, constrained, levels

Passed
------

Design, lock, placement, size (22,604 cells against 39,000), grid, equivalence
with the synthesised netlist (every output, register and macro input),
corners, macros, coverage, bench (333.3 Mpps inbound, 500 outbound),
power (322.3 mW at full load, TT), routing (0 of 38,897 nets open, 0 rule
violations), RTL, LVS, exceptions, SDC, mutants and goals. Port skew at the
top's port registers was at most 18.1 ps on clk and 54.0 ps on axi_clk (SS).

Failed
------

.. list-table::
   :header-rows: 1
   :widths: 18 45 37

   * - Check
     - Figure
     - Cause
   * - slack, setup
     - -242.0 ps at SS, 229 endpoints (``p3_scan_in[14]`` to
       ``u_part3/scan_in[14]``)
     - The west-edge scan inputs run the die's width to the far partitions
       within a 200 ps budget.
   * - slack, hold
     - -72.7 ps at FF in func (635 endpoints, partition ``reg_rdata`` to the
       spine's ``top_reg_rdata``); -375.0 ps in shift at SS (1,027
       endpoints, engine ports to partition pins)
     - Hold repair after the tree stopped at its 10% cap (top-cts-8), and
       the global route ran without repair (RSZ-3006). In shift mode each
       engine port feeds its partition pin with no cell between, and no
       repair has run on those paths.
   * - electrical
     - 108 pins over the 320 ps slew limit (worst ``clone_1__24613_/A``
       1.92 ns); 5 shift-phase drivers over 46.08 fF (up to 90.1 fF)
     - Repair clones the shift-phase drivers' loads, and the phase drivers
       themselves are kept fixed, so nothing buffers them.
   * - clocks
     - Clock-pin slew 60.7 ps against 60 at TT, 2 of 4,677 pins
     - One spine leaf.
   * - constrained
     - 5 partitions' ``shift_clk`` pins have no clock in func and capture;
       152 engine context outputs are unconstrained
     - The phase clocks do not reach the pins that the clones drive; the
       outputs are constant bits of the partition's context word.
   * - parasitics
     - 9,352 of 38,835 nets have no parasitics
     - The engine ports abut their partition pins and have no wire. A wire
       drawn inside the pin stops the extractor (ODB-0420), so the final
       stage removes it.
   * - ir
     - VSS 1.97% against the top's 1.9% (13.8 mV at ``u_part7``); VDD 1.71%
     - The top's grid, with its bump feed points.
   * - drc
     - 65,138 V6 spacing markers (45 nm rule)
     - The grid's M6 to M7 via arrays, which need a wider ``-cut_pitch``
       (``signoff help closing``).
   * - gatesim
     - Every test, synthesised and final netlists, from random start states
       (seeds 2 and 3): "response valid during AXI reset"
     - The slave's valid outputs leave reset through the AXI reset
       synchronizer and the slave's reset register, so from a random state
       they may stay high for up to three ``axi_clk`` edges of reset; the
       bench allows one.
   * - structure
     - ``s_axi_*prot`` unread, ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``
       constant
     - Not listed under ``[[allow]]``; the entries were added after this run.
   * - crossings
     - 3,520 crossings with no ``[[crossing]]`` entry (resets, AXI to core
       handshake, partition pins timed by clk and test_clk)
     - The top's configuration lists no crossing yet.
   * - levels
     - The partition's run says FAIL
     - part-signoff-2.

Not checked
-----------

DRC ran on 551 of 2,754 windows, as the tool samples them. Each fix above
except the configuration entries needs the top's flow again (floorplan for
the grid's via pitch and the engine ports, tree and route for hold and the
phase drivers) or an RTL change (the AXI valid outputs), so none was made
on this database.

Second run on the rebuilt partition
-----------------------------------

Once the rebuilt partition of part-signoff-3 (build/part3, variant eco) was
finished, the top's GDS was merged again with its layout, whose LEF is the
same, and run top-signoff-2 took every check but the RTL, bench, gate
simulation, DRC and level checks on its views:

.. code-block:: text

   signoff run signoff/rke_top.toml -j 6 -D part_work=build/part3 -D part_variant=eco \
     -D part_views=build/part3/results/asap7/rke_part/eco/views -D top_work=build/top3 \
     --only structure,crossings,parasitics,electrical,slack,macros,power,ir,lvs,routing,clocks,constrained,grid \
     --out build/signoff-only/rke_top_p3

Structure, grid, macros, LVS and routing passed. Slack moved little: setup
-278.1 ps at SS (220 endpoints, the same scan inputs), hold -75.0 ps at FF
in func and -381.4 ps in shift. Electrical, clocks, constrained and
parasitics failed as before. Crossings failed because the run read the
configuration before its ``[[crossing]]`` entries were written; a run of
that check alone with them (``--only crossings``) passed, with the
spine-to-partition entries and the constant context bits taken on their
reasons and not verified by the tool. The power and IR figures of this run
(11.0 mW, drop under 0.5%) are not valid: the partition's own run was being
rewritten at the time, so no partition power was counted.

Shift mode
----------

``signoff run signoff/rke_top_shift.toml --only power,ir`` could not run
its workload: the top bench's shift test expects every scan output low,
which holds at RTL, where scan is not inserted, but not on the final
netlist, whose top chains shift data out:

.. code-block:: text

   error run: the workload test=shift fails on the final netlist: BENCH FAIL,
   after: ERROR: 675000 [shift] scan output not low

The top bench must let the inserted chains' outputs move with the shift
clock, as the partition's bench does. Until then the top's shift-mode power
and IR stay open.

Once the top bench's shift test let the inserted chains shift (commit
be31b08), run top-shift-2 took the same command on the same layout:

.. code-block:: text

   power total pass 129.5 mW on the run test=shift, mode shift, corner TT
   ir drop/VDD pass 0.64386 % (at most 1.9), 4.51 mV at u_part0 (105.408, 69.477)
   ir drop/VSS pass 0.771 % (at most 1.9), 5.4 mV at u_part7 (705.456, 261.387)

Its only fails were the two pending rows of the shift runs, which no longer
had a miss under them and are removed. The power is over the whole shift
test, about 3.5 us of functional activity included; a window of the shift
patterns alone (673 to 8,227 ns, set by hand in a scratch configuration)
gave 127.3 mW.

Flat timing
-----------

``make flat-timing`` on the two final netlists (build/part3 variant eco,
build/top3) stopped in every mode and corner at its annotation gate, before
any timing:

.. code-block:: text

   flat: FAIL u_part0: 886 drivers have parasitics to only part of their loads (at most 10), see annotation.rpt

The drivers are the engine ports, whose nets run from the top port into
the partition with no top wire (the parasitics miss above). Flat timing
therefore has no figures yet.
