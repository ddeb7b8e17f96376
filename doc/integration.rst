Selfheal-RKE integration notes
==============================

You integrate Selfheal-RKE as one hard block, ``rke_top``, which contains
eight placed copies of the hardened partition ``rke_part``. Each partition
serves one 200G port and talks to that port's AES-GCM engine over the
``pN_*`` ports on the die edge beside it (N is the partition number, 0 to 7).
The switch carries four such blocks. The block is 800.496 x 339.12 um
(top-signoff-9). Signals route up to M7 inside it, and M7 to M9 carry its
power grid. The ports, fields and registers are given in *Selfheal-RKE
interface*, and the behaviour, clocking and port budgets in *Selfheal-RKE
specification*.

The partition on its current RTL is signed off (part-signoff-11,
build/part8, variant eco3). The top is not: its last sign-off run
(top-signoff-9, build/top11, variant eco: setup, hold and two slew pins
still miss) was made on build/part7 (variant eco2), the partition's
previous RTL. The top built on the current one (build/top14) has been
routed, and its routed base, before the ECO stage, fails sign-off's slack
and electrical checks (top-slack-11); its ECO stage has not finished and it
is not signed off. Each figure below names the run
that produced it. Figures from the older top build/top6 (top-signoff-7,
top-sdc-9) and the older partition build/part5 (part-signoff-5, part-signoff-6) say so,
and they will change with the final databases.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 16 10 64

   * - Edge
     - Layer
     - Pins
     - Ports
   * - South
     - M5
     - 4,676
     - Engine ports of ``u_part0`` to ``u_part3`` (``p0_*`` to ``p3_*``
       without their scan ports)
   * - North
     - M5
     - 4,676
     - Engine ports of ``u_part4`` to ``u_part7``
   * - West
     - M4 and M6, alternately
     - 402
     - All other ports. These are the AXI4-Lite slave, the clocks, the
       resets, ``irq``, ``alarm`` and all test ports, the scan ports of the
       eight partitions among them.
   * - East
     - none
     - 0
     -

Each engine port sits on the die edge straight across a 4.32 um edge strip
from the partition pin that it feeds, at the same x and on the same layer,
and has a buffer in that strip. The 1,169 engine ports of a partition follow
the engine's order from west to east (*Selfheal-RKE interface*, Engine pin
order), one every 0.161 um. The north row is mirrored about the east-west
axis, which keeps its order running from west to east.

.. list-table:: Engine port spans (x of the first and last pin)
   :header-rows: 1
   :widths: 50 50

   * - Partitions
     - Span
   * - ``u_part0`` (south), ``u_part4`` (north)
     - 11.5 to 199.3 um
   * - ``u_part1`` (south), ``u_part5`` (north)
     - 211.5 to 399.3 um
   * - ``u_part2`` (south), ``u_part6`` (north)
     - 411.6 to 599.3 um
   * - ``u_part3`` (south), ``u_part7`` (north)
     - 611.6 to 799.4 um

.. list-table:: West edge, south to north
   :header-rows: 1
   :widths: 24 46 10 20

   * - Group
     - Ports
     - Pins
     - y
   * - South row scan
     - ``pN_scan_in`` and ``pN_scan_out`` of ``u_part0`` to ``u_part3``
     - 128
     - 1.4 to 107.9 um
   * - AXI4-Lite read
     - ``s_axi_ar*``, ``s_axi_r*``
     - 57
     - 108.8 to 155.7 um
   * - Top chains
     - ``top_scan_in[k]`` and ``top_scan_out[k]`` in pairs
     - 16
     - 156.6 to 169.2 um
   * - Status, resets, modes and clocks
     - ``irq``, ``alarm``, ``rst_n``, ``axi_rst_n``, ``test_mode``,
       ``scan_en``, ``shift_clk_run``, ``test_clk``, ``clk``, ``axi_clk``
     - 10
     - 170.0 to 177.5 um
   * - AXI4-Lite write
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 63
     - 178.4 to 230.4 um
   * - North row scan
     - ``pN_scan_out`` and ``pN_scan_in`` of ``u_part7`` to ``u_part4``
     - 128
     - 231.2 to 337.7 um

The west pins are spread one every 0.839 um from 1 um inside each end of the
edge. The first is on M4, the layers alternate, and each pin is moved to the
nearest track of its layer. The ten pins of the middle group lie in the
order listed, with ``test_clk`` on M4 at about 175.8 um, ``clk`` on M6 at
about 176.7 um and ``axi_clk`` on M4 at about 177.5 um. The order inside
each group is given in *Selfheal-RKE specification*, West edge. The
counts and positions above are those that the top's pin script gives in
build/top10 (top-grt-10), and the LEF of the hand-off gives the pins as
placed. The top's floorplan check (``make top-check``) fails on any port
off its edge or layer. It passed on build/top7 and failed on its bad case,
a scan port moved to the north edge (run record top-build-8).

Clocks
------

.. list-table:: Clocks at the block's pins
   :header-rows: 1
   :widths: 12 22 20 22 24

   * - Pin
     - Waveform
     - Uncertainty, setup / hold
     - Arrival at the reference register, SS / TT / FF
     - Modes
   * - ``clk``
     - 1.0 GHz, rising at 0
     - 30 / 8 ps
     - 837.5 / 654.6 / 552.6 ps
     - func, capture
   * - ``axi_clk``
     - 500 MHz, ``clk`` divided by two from the same source, rising edges
       aligned with those of ``clk``
     - 60 / 8 ps
     - 871.1 / 658.3 / 539.9 ps
     - func, capture
   * - ``test_clk``
     - 400 MHz, rising at 0
     - 300 / 8 ps
     - 116.2 / 89.2 / 75.0 ps
     - shift, and while ``rst_n`` is asserted

The SDCs set no clock latency. Each port delay counts from the clock's
arrival at one register of the top, the one nearest the mean arrival of
that clock over the top's registers. The block's clock tree is therefore
part of neither side's budget (*Selfheal-RKE specification*, Port budgets),
and the arrivals in the table are the insertion delays that your tree must
allow for. Balance your tree so that the registers on your side of each
port see the same edge as the block's reference register, which means that
the edge must reach the block's pin earlier by the arrival given. Any
offset between the two moves into your side of the port budgets, taking
setup margin in one direction and hold margin in the other.

The arrivals were read on build/top6 (top-sdc-9, and top-signoff-7 on the
same database reads the same). That top is older than build/top10, whose
clock tree stage estimated the mean arrival of ``clk`` at 870.1 ps at SS and
576.5 ps at FF and that of ``axi_clk`` at 893.1 ps and 543.5 ps, on
placement parasitics. The figures will change with the routed top.

Inside the block the port registers stay close to their mean. In
top-signoff-7 the top's port registers lay within 40.9 ps (``clk``) and
40.8 ps (``axi_clk``) of the mean at SS, and in part-signoff-7 the
partition's port registers lay within 35.5 ps of their mean.

``clk`` and ``axi_clk`` enter on separate pins and share no tree inside the
block. The block balances ``axi_clk`` to ``clk`` at the crossings between
them, and has no synchronizer there, because the two are synchronous
(*Selfheal-RKE specification*, Clocks and modes). The SDCs assume no offset
between the rising edges at the two pins, and the block's timing covers an
offset only within its clock uncertainty (8 ps for hold), which is also its
allowance for jitter. You must therefore not feed ``axi_clk`` from an
unrelated source or with a phase offset.

The inputs, the clock pins included, were timed with a BUFx4_ASAP7_75t_R
driving them, and the outputs with a load of 10 fF. Each clock pin drives
one buffer inside the block. Deliver each clock with an edge no slower than
that cell gives into such a load, because a slower edge is not covered by
the block's timing. Inside the block, sign-off holds the clock slew at the
clock pins of the tree to 60 ps at TT (59.2 ps in top-signoff-7, 44.5 ps in
part-signoff-7).

The four 100 MHz shift phases are made inside the top from ``test_clk``.
You do not supply them. `Shift mode`_ gives the times at which their ports
are driven and strobed.

Port budgets
------------

The budgets below are those of the SDC of each mode. Each delay counts
from the reference arrival of its clock (see `Clocks`_). One table serves
func and capture, whose SDCs differ only in ``test_mode``.

.. list-table:: Port budgets in func and capture modes
   :header-rows: 1
   :widths: 42 12 23 23

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``pN_ib_desc_valid``, ``pN_ib_desc_data``, ``pN_ob_desc_valid``,
       ``pN_ob_desc_data``
     - ``clk``
     - 450 / 0 ps
     -
   * - ``pN_vd_valid``, ``pN_vd_data``
     - ``clk``
     - 400 / 0 ps
     -
   * - ``pN_ib_ctx_*``, ``pN_ob_ctx_*``, ``pN_cm_valid``, ``pN_cm_data``
     - ``clk``
     -
     - 500 / 0 ps
   * - ``pN_ib_desc_ready``, ``pN_ob_desc_ready``, ``pN_vd_ready``
     - ``clk``
     -
     - 600 / 0 ps
   * - ``alarm``
     - ``clk``
     -
     - 500 / 0 ps
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - 900 / 0 ps
     -
   * - ``s_axi_*`` outputs, ``irq``
     - ``axi_clk``
     -
     - 900 / 0 ps
   * - ``pN_scan_in``, ``top_scan_in``, ``test_mode``, ``scan_en``
     - ``clk``
     - 200 / 0 ps
     -
   * - ``pN_scan_out``, ``top_scan_out``
     - ``clk``
     -
     - 200 / 0 ps
   * - ``shift_clk_run`` (every mode)
     - ``test_clk``
     - 1,000 / 0 ps
     -
   * - ``rst_n``, ``axi_rst_n`` (every mode)
     - none
     - At most 1.0 ns from the pin to its synchronizer, with no hold check
     -

``test_mode`` and ``scan_en`` are constant in each mode. No flop takes a
scan input in func and capture, because ``scan_en`` is 0 there. Setup from
the scan inputs and to the scan outputs is therefore not checked against
``clk`` in these modes, and only their hold applies. The reasons for the
budgets that the requirements do not set (the ready outputs, the commit
results and the scan ports) are given in *Selfheal-RKE specification*, Port
budgets.

Shift mode
~~~~~~~~~~

In shift mode each port is timed against the shift phase that clocks its
registers, by the tester's timing set below. Each phase rises once every
10 ns and clocks two partitions, and the top's registers shift on phase 0
(*Selfheal-RKE specification*, Scan).

.. list-table:: Ports of each phase
   :header-rows: 1
   :widths: 8 36 56

   * - Phase
     - Ports
     - Time zero of the timing set
   * - 0
     - ``p0_*``, ``p6_*``, ``s_axi_*``, ``top_scan_in``, ``top_scan_out``,
       ``irq``, ``alarm``
     - The phase's arrival at the top's phase 0 registers, 1,033.7 /
       775.9 / 628.7 ps after the first rising edge of ``test_clk`` in the
       10 ns period at the block's pin, at SS / TT / FF (build/top6,
       top-sdc-9)
   * - 1
     - ``p1_*``, ``p7_*``
     - The second rising edge of ``test_clk`` in the period, at the pin
   * - 2
     - ``p2_*``, ``p4_*``
     - The third rising edge of ``test_clk`` in the period, at the pin
   * - 3
     - ``p3_*``, ``p5_*``
     - The fourth rising edge of ``test_clk`` in the period, at the pin

.. list-table:: Tester timing set in shift mode
   :header-rows: 1
   :widths: 40 25 35

   * - Event
     - Time after time zero
     - SDC
   * - Inputs of the phase change
     - 1.5 to 2.5 ns
     - Input delay, max 2.5 ns, min 1.5 ns
   * - Outputs of the phase are strobed
     - 8.0 ns
     - Output delay, max 2.0 ns, min 0
   * - Next edge of the phase
     - 10.0 ns
     -

Phases 1 to 3 clock no register of the top, and their ports count from the
``test_clk`` edge itself. A tester that counts all phases from the
``test_clk`` edge at the pin must move its phase 0 events later by the
arrival given. ``shift_clk_run`` keeps its ``test_clk`` budget in shift
mode, and ``rst_n`` and ``axi_rst_n`` keep their 1.0 ns bound. One timing
set serves both partitions of a phase, because the top's flow balances them
at their ``shift_clk`` pins (the pairs lay within 17 ps, summed over SS and
FF, in build/top10, top-grt-10).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 46

   * - Reset
     - Minimum length
     - Clocks that must run
     - Clears
   * - ``rst_n``
     - 8 cycles of ``clk``
     - ``clk``, ``axi_clk`` and ``test_clk``
     - Each partition (control words, tracker, alarm, partition registers)
       and the top's core logic (install broadcaster, event queue, drop
       counters, shift-clock generator). The SRAM rows stay, but no slot is
       live.
   * - ``axi_rst_n``
     - 4 cycles of ``axi_clk``
     - ``axi_clk``
     - The AXI slave, ``IRQ_ENABLE`` and the staged install data

Assert ``rst_n`` and ``axi_rst_n`` low at power-up. Both are asserted
asynchronously and released through synchronizers inside the block. In
functional use you can release them at any time and in either order, and
on the tester you release ``rst_n`` as given under `Test modes`_. The
clocks must run because the resets reach the flops synchronously, and
``test_clk`` must run because the shift-clock generator is reset through a
synchronizer on ``test_clk``. The minimum lengths cover the synchronizers,
the spine registers, the idle gates and the partitions' pin registers
(*Selfheal-RKE specification*, Resets).

A port takes transfers from the first cycle in which its ready output is
high. The engine port readies are low from the second rising edge of
``clk`` after ``rst_n`` is asserted until the core reset ends. A descriptor
or verdict taken before they fall is lost with the rest of the partition's
work, as every packet in flight is.
The AXI ready outputs stay low while either domain is in reset, and for at
least 8 cycles of ``clk`` after the core reset leaves its synchronizer.

You can reset one domain alone. A core reset leaves the AXI slave,
``IRQ_ENABLE`` and the staged install data. An AXI reset leaves all core
logic running and lets an install broadcast that is already under way
finish. Reset the AES-GCM engines together with the block's core domain
(see `Engine obligations`_).

Hold ``rst_n`` and ``axi_rst_n`` high in shift and capture modes. Scan
leaves every flop in an arbitrary state, so reset both domains before you
return to functional operation.

Engine obligations
------------------

Each port's engine must keep to these rules, or packets will be paired with
the wrong context or result.

- Take each context (``ib_ctx_*``, ``ob_ctx_*``) and each commit result
  (``cm_*``) in the cycle in which its valid is high. These ports have no
  ready.
- Hold descriptor and verdict data steady while valid is high and ready is
  low.
- Pair responses with descriptors in order. Each accepted descriptor gets
  one response on its direction, which is one context, two contexts for an
  ambiguous inbound packet, or one drop context.
- Return one verdict for each inbound packet that got a tracker entry, and
  none for a drop context. For an ambiguous packet, try both contexts and
  name the slot that passed, or send ``pass`` 0 when neither did. Ignore
  ``tag_index``, ``tag_phase`` and ``key_slot`` of an inbound drop context.
- Present each verdict within ``VERDICT_TIMEOUT`` / 2 cycles of the
  packet's first context (512 cycles at the reset value), or drop the
  packet and send no verdict for it. A later verdict can meet its entry
  after the entry was reclaimed and taken twice more with the same reuse
  bit, and commit another packet's PN (``model_cex_2``).
- Hold each inbound packet until its commit result, which comes 5 cycles
  after the verdict, and forward the packet only when ``accept`` is 1.
- Index the held packets by the whole 6-bit tag ``{tag_phase, tag_index}``,
  and free a tag in the cycle of its commit result. An entry is reused as
  soon as its verdict is taken, so a context with the same ``tag_index``
  and the other reuse bit can leave before the commit result of the
  previous packet.
- Drop all held packets when the block's core reset is asserted, and send
  no verdict for them. The tracker restarts its reuse bits, so a late verdict
  could name a new packet.

Line rate with half the packets ambiguous needs an engine round trip of at
most 2N cycles, counted from the context leaving to the verdict being
presented. N is ``IN_FLIGHT_ENTRIES``, 12 in this design, and ``CONFIG``
reports it. A longer round trip lowers ``ib_desc_ready`` more often and
costs throughput, but not correctness.

Installing keys
---------------

You install, retire and switch keys through the top's AXI4-Lite slave. A
command is staged in ``INSTALL_DATA`` and sent by ``INSTALL_GO``, and its
header mask can address several partitions at once.

#. Wait until ``STATUS`` bit 0 (install busy) reads 0.
#. Write beat *k* of the command to ``INSTALL_DATA``, bits 31:0 at
   0x0100 + 8\ *k* and bits 63:32 at 0x0104 + 8\ *k*. Use whole-word writes
   only.
#. Write any value to ``INSTALL_GO``.
#. Wait until ``STATUS`` bit 0 reads 0 again, or for an ``installed`` event
   from every addressed partition.

For example, installing a MACsec key with AN 2 into slot 1 of association 5
in partition 0 takes the header beat 0x00000000_000a2809 (``command`` 1,
``mask`` 0x01, ``sa`` 5, ``key_slot`` 1, ``tag`` 2, ``ipsec`` 0), followed
by the eight data beats of the key, salt, SSCI, initial lowest acceptable PN
and first transmit PN.

A write to ``INSTALL_GO`` is held until the previous command has been sent,
so you can also issue commands back to back and let the write responses
pace them.

A rekey of one association follows these steps:

#. Install the new key into the slot that is not live. If both slots are
   live, retire the old one first, because an install into a live slot
   clears that slot at its header beat, so its packets in flight get
   ``retired`` and its outbound descriptors are dropped until the install
   completes.
#. Let transmit move to the new key at the threshold (``TX_THRESHOLD_LO``
   and ``TX_THRESHOLD_HI`` of the partition), or send a switch command.
#. Retire the old slot once no more packets under the old key are expected.

Do not install into one slot of an association more than 15 times within
2 x ``VERDICT_TIMEOUT`` cycles. The generation has 4 bits, so a 16th install
can bring it back to the value that a packet in flight recorded, and that
packet's verdict would commit under the newest key (``model_cex_3``).

Enable ``IRQ_ENABLE`` bit 0 to have ``irq`` raised while events are queued,
and read ``EVENT`` until bit 31 reads 0. A ``rekey_needed`` event means that
transmit reached the threshold with no live new key, and the association
will start dropping outbound packets at the last PN. A ``code_error`` event
means that a status word failed its check. The association is then closed
until you install a key into it again, and the alarm stays set until a core
reset.

Power
-----

The block's supply pins are its M9 straps, and your bumps meet them on a
50 um array of 16 columns and 7 rows, centred on the die. The first bump is
at (25.25, 19.56) um and the last at (775.25, 319.56) um. Counting columns
and rows from 0 at the south-west bump, a bump is VDD where the column and
row numbers add up to an even number and VSS elsewhere. Each rail therefore
has 56 bumps, its nearest bumps about 71 um apart. Each bump column carries
six M9 straps under its 16 um pad, three of VDD on the west half and three
of VSS on the east half, and a bump is fed through the three straps of its
rail. This is the array of build/top10 (top-grt-10), and build/top6 has the
same, because both have the same outline.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 12 40 36

   * - Layer
     - Level
     - Straps
     - Purpose
   * - M1, M2
     - both
     - 0.018 um rails along the rows, 0.54 um pitch
     - Standard-cell rails
   * - M5
     - partition
     - Vertical, 0.12 um wide, 0.072 um apart, pairs every 5.4 um
     - Partition grid
   * - M6
     - partition
     - Horizontal, 0.288 um wide, 0.096 um apart, pairs every 5.4 um
     - Partition grid and its supply pins (26 a rail)
   * - M7
     - top
     - Vertical, 0.544 um wide, 2.156 um apart, pairs every 5.4 um, and a
       VSS strap beside the VDD strap over each partition's centre line
     - Drops onto the partitions' M6 pins
   * - M8
     - top
     - Horizontal, 2.0 um wide, 3.0 um apart, pairs every 10 um
     - Spreads the bump current
   * - M9
     - top
     - Vertical, 1.6 um wide, six under each bump column
     - Block supply pins, bump landing

.. list-table:: Power and supply current
   :header-rows: 1
   :widths: 28 16 16 40

   * - Quantity
     - Full load
     - Shift
     - Run
   * - Block power
     - 330.5 mW
     - 131.7 mW
     - top-signoff-9, top-shift-9 (build/top11, variant eco, with
       build/part7's eco2 views)
   * - Block current per rail
     - 472 mA
     - 188 mA
     - The block power at the 0.7 V supply of the TT corner
   * - Mean current per bump
     - 8.4 mA
     - 3.4 mA
     - The current per rail over its 56 bumps
   * - One partition
     - 39.9 mW (57 mA)
     - 15.9 mW (23 mA)
     - part-signoff-11, part-shift-11 (build/part8, variant eco3)

The power is taken at the TT corner. At full load it comes from the
``workload`` run, which saturates all ports and draws more than the worst
load (*Selfheal-RKE specification*, Power and IR drop). top-signoff-9 counts
each partition at 39.44 mW, the full-load figure of the partition's
previous RTL (part-signoff-8, build/part7), and top-shift-9 at 15.53 mW,
its shift figure (part-shift-8). The specification's IR limit applies at
1.25 times the worst-load power, which at the full-load figure above is
about 413 mW, or 590 mA a rail. How the current divides among the bumps was not read.

The IR analysis holds each bump at the ideal supply and feeds it at 12
points over its pad. The drop in your package and bump connections adds to
the figures below. Because the drops of the two levels add, the
specification's limit is shared between them (*Selfheal-RKE specification*,
Power and IR drop).

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 12 10 18 18 14 28

   * - Level
     - Mode
     - VDD
     - VSS
     - Specification's limit
     - Run
   * - Partition
     - func
     - 0.39% (2.71 mV)
     - 0.39% (2.75 mV)
     - 0.5%
     - part-signoff-11 (build/part8, variant eco3)
   * - Partition
     - shift
     - 0.16% (1.10 mV)
     - 0.16% (1.15 mV)
     - 0.5%
     - part-shift-11 (build/part8, variant eco3)
   * - Top
     - func
     - 1.62% (11.3 mV)
     - 1.66% (11.6 mV)
     - 1.9%
     - top-signoff-9 (build/top11, variant eco)
   * - Top
     - shift
     - 0.64% (4.47 mV)
     - 0.65% (4.58 mV)
     - 1.9%
     - top-shift-9 (build/top11, variant eco)

Summed over the two levels at full load, the drop is 2.01% on VDD and 2.11%
on VSS. Static drop scales with current, so at 1.25 times this power it
would be about 2.51% and 2.64%, against 3% for the two levels together.
That scaling is arithmetic on the runs above, not a run of its own.

The power, current and IR figures in this section are estimates, because
the kit's fakeram macros have no power model. Each macro is given the
specification's estimated power instead (*Selfheal-RKE specification*,
Power and IR drop).

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 48

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``shift_clk_run``
     - Clocks
   * - func
     - 0
     - 0
     - 0
     - ``clk`` and ``axi_clk``
   * - capture
     - 1
     - 0
     - 0
     - ``clk`` and ``axi_clk``, for a few pulses
   * - shift
     - 1
     - 1
     - 1
     - ``test_clk``, with ``clk`` and ``axi_clk`` stopped low

Each partition has 16 chains (``pN_scan_in``, ``pN_scan_out``) and the top
has 8 (``top_scan_in``, ``top_scan_out``). You shift all 136 chains
together, so the shift length of a pattern is the longest chain in the
chain and phase description (``doc/scan_chains.csv``). For each chain it
gives the level and instance, the scan ports, the length, whether the chain
inverts, the shift phase and clock, and the first and last scan flop. The
scan flops (``SDFHx*``) have only an inverting output, so a chain of odd
length returns its pattern inverted, as the description's ``inverted``
column shows. The chains are ordered by clock leaf after the clock tree is
built, so that most shift hops stay within one leaf. The chains of a
partition shift on its phase (see `Shift mode`_), and all scan ports lie on
the west edge.

The description was written from build/part7, the signed-off partition of
the previous RTL, and the routed top of build/top11. There the partition's
chains hold 562 and 563 flops and the top's 676 and 677, so a pattern takes
677 shift periods. The current partition's chains (build/part8, variant
eco3) hold 563 and 564 flops (part-checks-11); the description will be
written again from the top built on it.

The generator's 10 ns period is fixed by the release of ``rst_n``. Release
``rst_n`` more than 0.5 ns after a rising edge of ``test_clk`` and at least
1.0 ns before the next one, and count that next edge as edge 1. Phase 0 then
rises on edge 6 and on every fourth edge after it, and phases 1, 2 and 3 on
the following three edges. ``shift_clk_run`` is sampled on each rising
edge of ``test_clk``. A period that starts on edge *n* runs if
``shift_clk_run`` was high at edge *n* - 1 and stays parked if it was low,
and the last pulse of phase 3 always finishes. The phases are parked low no
later than six ``test_clk`` cycles after ``shift_clk_run`` falls.

The root multiplexers switch on ``scan_en``, so a change of ``scan_en`` or
``test_mode`` while a clock is high would make an extra edge and corrupt the
chains. Change them only while ``clk`` is stopped low and the shift-clock
generator is stopped with its phases parked low.

To enter shift mode:

#. Stop ``clk`` (and ``axi_clk``) low, with ``shift_clk_run`` low.
#. Run ``test_clk`` for at least six cycles, so the phases are parked low.
#. Raise ``test_mode`` and then ``scan_en``.
#. Raise ``shift_clk_run``. The generator starts on a whole 10 ns period.
#. Shift one 10 ns period per chain bit.

To capture:

#. Lower ``shift_clk_run``, and run ``test_clk`` for at least six more
   cycles.
#. Lower ``scan_en``.
#. Pulse ``clk`` (and ``axi_clk``) for the capture cycles, then stop them
   low.
#. Raise ``scan_en`` and continue with step 4 of the entry sequence.

To leave test mode, park the generator as in the first step of a capture,
lower ``scan_en`` and ``test_mode`` with ``clk`` stopped low, start ``clk``
and ``axi_clk``, and reset both domains.

Hand-off
--------

The hand-off is built from the finished databases of both levels by
``make views``, which writes each level's views into ``build/views/rke_part``
and ``build/views/rke_top``. ``make signoff`` ends with it. If a level is not
signed off, the README says so and lists what is still open.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 38 48

   * - View
     - Files
     - Use
   * - GDS
     - ``rke_part.gds``, ``rke_top.gds``
     - Final layout of each level, the top with the eight partitions in
       place, for merging and chip DRC and LVS
   * - LEF
     - ``rke_part.lef``, ``rke_top.lef``
     - Abstract with the pins as placed, for chip floorplanning and routing
   * - Liberty
     - ``rke_part_SS.lib``, ``_TT``, ``_FF`` and ``rke_top_SS.lib``,
       ``_TT``, ``_FF``
     - Timing model of each corner, written one corner a session from an SDC
       with every clock and the test inputs free, with derated check arcs
   * - Clock-to-output spreads
     - ``rke_part_SS.spreads``, ``_TT``, ``_FF``
     - For each clock edge, output and output transition of the partition,
       the latest arrival less the earliest, without derates. A Liberty arc
       holds one delay, the latest path's, so hold on a partition output
       timed from the Liberty view alone is optimistic by this spread. The
       top's ECO stage takes it off the arcs' min delays
   * - Netlist
     - ``rke_part.v``, ``rke_top.v``
     - Final Verilog of each level, for gate-level simulation, LVS and flat
       timing
   * - SPEF
     - ``rke_part_SS.spef``, ``_TT``, ``_FF`` and the same for ``rke_top``
     - Parasitics of the final layout. The kit's extraction rules have one
       corner, so the three files of a level are the same.
   * - SDC
     - ``rke_part.func.sdc``, ``.capture.sdc``, ``.shift.sdc`` and the same
       for ``rke_top``
     - Self-contained constraints of each mode, for timing the netlist with
       its SPEF
   * - Chain and phase description
     - ``doc/scan_chains.csv``
     - For each chain, its level and instance, scan ports, length, whether it
       inverts, shift phase and clock, and its first and last scan flop
   * - IR results
     - `Power`_
     - Static drop per rail at both levels, in func and shift mode, with the
       power that each was run at

The top's Liberty view has no spreads file, so hold on its outputs read
from that view is optimistic in the same way: time it on the netlist with
its SPEF. The top's Liberty view has arcs on ``clk``, ``axi_clk`` and
``test_clk`` only. Its shift phases are generated inside the block and a timing model
ties every arc to a clock port, so time shift mode at chip level on the
netlist with its SPEF and the shift-mode SDC.

The kit's fakeram macros have one timing view, at the typical corner, and
no power model. The IR results rest on estimated SRAM power, and the
partition's timing at SS and FF, with the Liberty views written from it,
rests on the typical view for the paths that start or end at a macro.
Treat both as estimates.
