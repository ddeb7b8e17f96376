Top: routed rebuild, threshold-voltage ECO and sign-off
=======================================================

The rebuilt top of top-build-5 (build/top4) was routed in detail from its
global route (``do-5_2_route`` and the fill, final and GDS steps, four
threads), finished by the new threshold-voltage ECO (variant ``eco``), and
judged on the partition of part-signoff-5 (build/part5, its views written
one corner a session):

.. code-block:: text

   signoff run signoff/rke_top.toml -j 8 -D part_work=build/part5 -D part_variant=eco \
     -D part_views=build/part5/results/asap7/rke_part/eco/views -D top_work=build/top4 -D top_variant=eco --record
   signoff run signoff/rke_top_shift.toml -j 3 (same variables) --only power,ir

build/top4 was made before the top's stages were keyed by content, so its
route, final and ECO steps ran as the flow's ``do-`` steps and the recipe
of ``make top-eco`` by hand, with the settings of mk/flow-top.mk. Its
synthesis results had been removed by a stopped run; they were restored
from build/top4b, whose floorplan database is byte-identical to build/top4's,
and a fresh ``make top-synth`` at commit 6461fd3 wrote the same netlist byte
for byte.

Route and ECO
-------------

Detailed routing took 1 h 54 min (peak 40.4 GB): 13,762 markers after the
first pass, 0 after the 36th stubborn-tile pass; 430.6 mm of wire. The ECO
swapped 504 cells on the setup paths within 10 ps and left the worst path
as it was, because that path is a port buffer already in SLVT:

.. code-block:: text

   rke: before: setup -77.0 ps (tns -2680.7 ps) at slow, 149.0 ps at fast; hold -11.4 ps at slow, -13.0 ps at fast; 116 slew and 0 capacitance violations
   rke: after 504 threshold-voltage swaps: setup -77.0 ps (tns -1918.0 ps) at slow, 149.0 ps at fast; hold -11.4 ps at slow, -13.0 ps at fast; 116 slew and 0 capacitance violations

Result
------

.. code-block:: text

   PASS  gatesim      14 of 15 (only the stale pending row fails): every test passes on both netlists
   PASS  routing, lvs, equiv, structure, placement, grid, bench, coverage, mutants, crossings, exceptions, power
   FAIL  parasitics   only the stale pending row fails
   FAIL  constrained  only the stale pending row fails
   OPEN  slack        setup/func/SS: -0.077025 ns, p3_ob_desc_data[5] to u_part3/ob_desc_data[5]; 73 of 11190 endpoints miss
                      hold/func/FF: -0.013012 ns, u_top_regs.alarm_bits[4] to u_axi_slave.s_axi_rdata[4]; 16 endpoints
                      output_hold/func/FF: -0.005342 ns, u_part3/cm_data[0] to p3_cm_data[0]; 54 of 7113 endpoints
                      hold/shift/SS: -0.36651 ns, s_axi_rready to u_axi_slave.state[4]$_DFF_P_/D; 224 endpoints
   OPEN  electrical   slew/func/SS: 116 pins over; worst input1193/A 0.6601 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 203.63 ps (at most 60), slice[0].u_spine.top_drop_pulse[7]$_SDFF_PN0_/CLK; 5 of 4677 pins over
   OPEN  ir           drop/VSS 1.9043 % (at most 1.9), 13.3 mV at u_part7; drop/VDD passes
   FAIL  sdc          read/func, read/capture: object 'NULL' not found (constraints/rke_top.procs.tcl)
                      input_delay/shift, output_delay/shift: partition ports [0.4634, 2.463] ns against the mean clock arrival at SS

   rke_top_shift: PASS power 130 mW on the run test=shift; PASS ir drop/VDD 0.63371 %, drop/VSS 0.75657 %

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-3
   * - Setup WNS, SS
     - -242.0 ps, 229 endpoints
     - -77.0 ps, 73 endpoints
   * - Hold WNS, func, FF
     - -72.7 ps, 635 endpoints
     - -13.0 ps, 16 endpoints (and 54 output ports at -5.3 ps)
   * - Hold WNS, shift
     - -375.0 ps
     - -366.5 ps, 224 endpoints
   * - Slew pins over 320 ps
     - 108
     - 116 (worst 660 ps)
   * - Unclocked partition clock pins
     - 5 (func), 12 (shift)
     - 0
   * - IR drop VDD / VSS, full load
     - 1.71 / 1.97%
     - passes / 1.904%
   * - Gate simulation
     - every test failed from random start states
     - pass
   * - Power, full load / shift
     - 322.3 / 129.5 mW
     - see runs/signoff.csv / 130.0 mW

Causes
------

Setup. 70 of the 73 endpoints are engine inputs of the partitions (15 of
``u_part3``, 13 of ``u_part7``, 5 to 10 of each other one, the same few
descriptor bits in each), and 3 are spine bits. The engine budget counts
from the mean arrival of the top's own registers (835 ps at SS, derated to
894 ps on launch). The routed tree reaches the clk pin of ``u_part3`` 61 ps
earlier than the tree stage balanced it to the spine (37 ps for
``u_part7``, within 24 ps for the others). Balancing the pins again would
not be enough on its own: ``u_part0`` misses by 41 ps with a gap of 24 ps,
because the 5% derates act on the top's long tree at launch and on the
partition pin's path at capture. The partition clock pins need to be
balanced on the routed database and clocked somewhat after the spine,
which needs a placement and routing ECO that the top does not have yet,
and the spine and commit outputs then lose the same amount.

Shift-mode hold. In shift mode the AXI registers are clocked through the
AXI root multiplexer and its 28-buffer delay chain, which balances axi_clk
to clk in func but makes the AXI registers about 300 ps later than the
core registers on the shared shift phase. The AXI inputs (phase 0, counted
from the mean of the top's registers) and the core-to-AXI paths miss hold
by up to 366 ps. The chain has to move ahead of the root multiplexer's
functional input only, or the AXI leaves get the phase after the chain.

Slew. The 116 pins are inputs of port buffers and of the global route's
wire repeaters whose routed input nets are longer than their placement
estimate. Repair at global route saw them within the limit.

sdc. The read failure came from the new stopped-clock procedure, which
followed the tree into a dummy load with an unconnected output; it is
fixed in commit f51c81f and checked by the sdc group run below. The
shift-mode partition ports count from each partition's shift_clk pin plus
its view's mean clock insertion (463.4 ps at SS), so that hold is timed
from the partition's registers; the check measures them from the pin and
reads the insertion as a late minimum delay.

Flat timing
-----------

``make flat-timing FLAT_PART_WORK=build/part5 FLAT_TOP_WORK=build/top4
TOP_VARIANT=eco`` timed the whole hierarchy (both netlists, each copy's
SPEF) for the first time: no driver lacks parasitics now that the engine
ports are buffered. Paths inside a partition read as in part-signoff-5;
paths that cross a partition edge read much worse than the top's run on
the views.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Inside setup / hold
     - Crossing setup / hold
     - Top setup / hold
     - Top run on views, setup / hold
   * - func, SS
     - 10.8 / 27.7 ps
     - -230.3 / -56.0 ps
     - 21.5 / -51.8 ps
     - -77.0 / -11.0 ps
   * - func, FF
     - 368.1 / 8.1 ps
     - 70.0 / -36.8 ps
     - 305.8 / -26.9 ps
     - 149.1 / -13.0 ps
   * - shift, SS
     - 8740.8 / 27.7 ps
     - 1140.5 / -270.7 ps
     - 550.4 / -368.2 ps
     - 550.4 / -366.5 ps
   * - shift, FF
     - 9098.1 / 8.1 ps
     - 1534.1 / -199.1 ps
     - 744.6 / -248.7 ps
     - 744.6 / -248.7 ps

Capture reads as func. The worst crossing path is a spine register bit
(``slice[5].u_spine.part_reg_wdata[16]``) that fans out to four
partitions: its last repeater (``wire13382``, BUFx24) drives 89.7 fF and
reaches ``u_part3``'s first hold buffer with a 1,064 ps transition and 353
ps of wire delay. The top's run on the views times that pin with the view's
input capacitance and sees neither the slew nor the delay that the
partition's own buffers add under it, so it reads the spine bits within
budget. The net needs buffering by the partition pins, which the slew
repair of a routing ECO would give.

Not run
-------

No placement and routing ECO was tried on this database. The partition of
this run is the copy of part-signoff-5, not a build by ``make part-eco``.
After commit f51c81f, ``signoff run --only sdc`` on the same database (21 minutes) read every SDC without a warning and passed 29 of 31 items; only the two shift-mode port items fail, as above.
