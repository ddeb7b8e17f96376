Top: rebuild with buffered engine ports
=======================================

The fifth build of the top (build/top4) starts again from synthesis, with
the AXI reset fix in the RTL, and changes the floorplan, the clock tree
steps and the constraints for the misses of top-signoff-1. It uses the
views of the finished partition (build/part3, variant eco, written again
after the ECO's finishing step, one corner a session).

Floorplan
---------

The partitions now stand 4.32 um (16 rows) in from the north and south die
edges. The strips between hold the engine port buffers, so each of the
9,352 engine ports meets a buffer and a short wire rather than abutting its
partition pin. This was the cause of three misses at once: the electrical
check's port buffers, the parasitics of 9,352 nets, and the annotation gate
of flat timing. The route and final hooks that drew wires over the shared
pins and took them off again are gone. The rows that lay on the die edge
are dropped in the floorplan, so the final stage no longer cuts an
unreached rail. The die is 800.5 x 339.1 um (271,464.2 um2), 8.64 um taller
than before.

The scan pins of the six partitions away from the west edge moved to the
die edge at the mouth of the channel west of each partition. The runs from
the west edge to the far partitions had missed setup by 242 ps.

The grid's rail stacks (M2 to M7) get a cut pitch of 78 nm. pdngen's
default array put the V6 cuts 34 nm apart (a pitch of 66 nm, read from the
via definitions of a trial grid), against the deck's 45 nm spacing, which
gave the 65,138 DRC markers. The bump feed points were written again for
the taller die.

Placement
---------

With the engine nets no longer held, timing-driven global placement stopped
on an assertion in OpenSTA's required-time search, inside the resizer's
rebuffering, at its second reweighting (near 20% overflow):

.. code-block:: text

   stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
   6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   12# gpl::TimingBase::executeTimingDriven(bool)

It repeated with one thread, with the engine nets held again, with the hold
exception of the engine inputs restored, and with the second reweighting at
30% overflow. Placement by wire length alone left setup at -392.6 ps (spine
to the east partitions). The nets are now reweighted once, at 64% overflow
(GLOBAL_PLACEMENT_ARGS), which the run passes, and the port buffers come
from the flow's own buffer_ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-4 (build/top3)
     - top-place-5 (build/top4)
   * - Placed cells
     - 25,476
     - 35,003
   * - Cell area
     - 3,726.3 um2
     - 4,556.6 um2
   * - Setup WNS / TNS at SS
     - -12.9 / -18.9 ps
     - -38.6 / -126.2 ps

Clock tree
----------

The tree builder itself clones each shift phase inverter beside the phase's
far partition, although the inverter is dont_touch and the flow's
repair_clock_inverters step was skipped in a trial, and the generated clock
stayed on the original inverter alone. That is how five partitions' shift_clk
pins lost their clocks in top-signoff-1, and the long net from the generator
flop to each clone stopped global route's repair (RSZ-3006 at the held
inverter). Every SDC now creates each phase on all inverters that its
generator flop drives, directly or through buffers, and the flow frees the
inverters once the tree is built. Repair clones no gate (SKIP_GATE_CLONING).

The axi_clk delay chain now sits after the AXI root multiplexer, so that it
also balances the two roots in shift mode, where both carry phase 0 (the
install crossing missed hold by 197 ps there). After it, delay buffers in
front of each partition's clk pin bring the partition's registers (the pin's
arrival plus the mean insertion of the view's clock tree paths) to the
spine's registers: one or two buffers a partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-8 (build/top3)
     - top-cts-9 (build/top4)
   * - axi_clk delay buffers
     - 27
     - 28
   * - Setup WNS after repair, SS
     - -59.2 ps
     - -90.0 ps (``u_part3/reg_wdata[23]``)
   * - Hold WNS / TNS after repair
     - hold TNS -23.8 ns
     - -51.7 ps / -3.84 ns
   * - Hold buffers (10% cap reached)
     - 3,016
     - 4,037

The worst setup path is a spine register whose bit fans out to four
partitions, with its last 375 um unbuffered at the tree stage (444 ps on the
net). Global route's repair_design buffers such nets.

Constraints
-----------

In shift mode the phases 1 to 3 clock no register of the top, only the
partitions', which the port-budget helper leaves out, so those ports counted
from the ideal edge and missed hold by up to 375 ps against the partition's
own insertion. They now count from each partition's shift_clk pin plus the
mean insertion that its view gives at the loaded corner. On the old database
``p1_ib_desc_data[76]`` then met hold by 119.8 ps at SS. The 19 context bits
that each partition ties low get case analysis in every mode (152
unconstrained endpoints before).

Global route
------------

Global route had no overflow after 14 extra iterations (M2 14.4% used,
M4 12.3%). Its repair buffered the long spine nets and the nets from the
generator flops to the phase clones, with no RSZ-3006 this time. The stage
took 6,332 s, 1,766 s of it in setup and hold repair and most of the rest in
repair_design, which legalizes after each batch of buffers.

.. code-block:: text

   final |      61 |     226 |       58 |      0 |     0 |    +0.0% |  -69.811 |   -14095.5 |    -2744.4 |     85 | u_part3/ob_desc_data[5]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |       0 |    1583 |            0 |    +0.1% |  10.013 |   0.000 | slice[6].u_spine.top_reg_rdata[10]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1583 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-3 (build/top3)
     - top-grt-4 (build/top4)
   * - Overflow
     - 0
     - 0
   * - Setup WNS at SS
     - not repaired (RSZ-3006)
     - -69.8 ps, 85 endpoints
   * - Hold WNS
     - not repaired
     - +10.0 ps (the flow's margin)
   * - Cells
     - 
     - 41,440

How it ran
----------

Synthesis to placement ran under make (``make top-place TOP_BUILD=build/top4
PART_WORK=build/part3 PART_VARIANT=eco TOP_PART_VIEWS=...``). The tree and
global route, after the constraints and cts_post.tcl changed, ran as the
flow's own steps with the same settings, so that the unchanged synthesis and
placement were not redone by file date (``make -C $FLOW_HOME ... NUM_CORES=4
do-4_1_cts do-4_cts do-5_1_grt``).

Not run
-------

Detailed routing of build/top4 was started from this global route
(``make -C $FLOW_HOME ... do-5_2_route``, four threads, as mk/flow-top.mk
sets them) after these notes were written; its result, the final stage and
every sign-off run of the rebuilt top are not recorded here. The hold
buffers at the top now number 5,620 (4,037 after the tree and 1,583 at
global route): 409.7 of 5,206.3 um2 of cell area, 7.87% against the
project's limit of 8% (``make check-hold-buffers-top`` on 5_1_grt.odb), so
little room is left for the hold repair of the routed database.
