Selfheal-RKE integration notes
==============================

You integrate Selfheal-RKE as one hard block, ``rke_top``, which contains
eight placed copies of the hardened partition ``rke_part``. Each partition
serves one 200G port and talks to that port's AES-GCM engine over the
``pN_*`` ports on the die edge beside it. The switch carries four such
blocks. The ports, fields and registers are given in *Selfheal-RKE
interface*, and the behaviour, clocking and port budgets in *Selfheal-RKE
specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Port
     - Frequency
     - What you must deliver
   * - ``clk``
     - 1.0 GHz
     - Core clock, in every functional and capture cycle
   * - ``axi_clk``
     - 500 MHz
     - ``clk`` divided by two from the same source, rising edges aligned at
       the block's pins
   * - ``test_clk``
     - 400 MHz
     - Tester clock for shift mode, free to stop in other modes

The block treats ``clk`` and ``axi_clk`` as synchronous and has no
synchronizer between them, so you must not feed ``axi_clk`` from an
unrelated source or with a phase offset. The four 100 MHz shift phases are
made inside the top from ``test_clk``. You never supply them.

Resets
------

Assert ``rst_n`` and ``axi_rst_n`` low at power-up and hold them for at least
8 cycles of ``clk`` and 4 cycles of ``axi_clk`` respectively, with both
clocks running. The clocks must run because the resets reach the flops
synchronously. You can release the two resets in either order. A port
takes transfers from the first cycle in which its ready output is high.

You can reset one domain alone. A core reset clears every partition's keys
in use (the SRAM rows stay, but no slot is live), the tracker, the alarm,
the event queue and the drop counters. It leaves the AXI slave, ``IRQ_ENABLE``
and the staged install data. An AXI reset clears those three and lets an
install broadcast that is already under way finish.

Reset the AES-GCM engines together with the block's core domain (see
`Engine obligations`_).

On the tester, keep ``test_clk`` running while ``rst_n`` is low, because
the shift-clock generator is reset on ``test_clk``. Hold ``rst_n`` and
``axi_rst_n`` high in shift and capture modes. Scan
leaves every flop in an arbitrary state, so reset both domains before you
return to functional operation.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` and ``axi_clk``
   * - capture
     - 1
     - 0
     - ``clk`` and ``axi_clk``, for a few pulses
   * - shift
     - 1
     - 1
     - ``test_clk``, with ``shift_clk_run`` high

Each partition has 16 chains (``pN_scan_in``, ``pN_scan_out``) and the top
has 8 (``top_scan_in``, ``top_scan_out``). You shift all 136 chains together,
so the shift length of a pattern is the longest chain in the chain and phase
description. Every scan flop (``SDFHx*``) has only an inverting output, so a
chain of odd length returns its pattern inverted, which the description's
``inverted`` column gives. The chains are ordered by clock leaf after the
clock tree is built, so that most shift hops stay within one leaf. Each
partition's chains shift on its own phase, so its scan inputs are launched
and its outputs strobed against that phase. Every scan port lies on the west
edge.

The tester's timing set counts from each phase's rising edge, which the
generator makes from the rising edges of ``test_clk``, 2.5 ns apart: phase
0 on the first rising edge of each 10 ns period, phase 1 on the second, and
so on.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Time after the phase's edge
   * - Scan and other inputs of the phase change
     - 1.5 to 2.5 ns
   * - Outputs of the phase are strobed
     - 8.0 ns

The top's flow balances the two partitions of each phase at their
``shift_clk`` pins, so one timing set serves both.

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

Engine obligations
------------------

Each port's engine must keep to these rules, or packets will be paired
with the wrong context or result.

- Take every context (``ib_ctx_*``, ``ob_ctx_*``) and every commit result
  (``cm_*``) in the cycle in which its valid is high. These ports have no
  ready.
- Hold descriptor and verdict data steady while valid is high and ready is
  low.
- Pair responses with descriptors in order. Every accepted descriptor gets
  exactly one response on its direction: one context, two for an ambiguous
  inbound packet, or one drop context.
- Return exactly one verdict for each inbound packet that got a tracker
  entry, and none for a drop context. For an ambiguous packet, try both
  contexts and name the slot that passed, or send ``pass`` 0 when neither
  did.
- Ignore ``tag_index``, ``tag_phase`` and ``key_slot`` of an inbound drop
  context.
- Present every verdict within ``VERDICT_TIMEOUT`` / 2 cycles of the
  packet's first context, or drop the packet and never send its verdict. A
  later verdict can meet its entry after it was reclaimed and taken twice
  more, with the same reuse bit, and commit another packet's PN
  (``model_cex_2``). One reuse bit cannot tell two reuses apart.
- Hold every inbound packet until its commit result, and forward it only
  when ``accept`` is 1. Index the held packets by the whole 6-bit tag
  ``{tag_phase, tag_index}``. An entry is reused as soon as its verdict is
  taken, so a context with the same ``tag_index`` and the other reuse bit
  can leave before the commit result of the previous packet. Free a tag in
  the cycle of its commit result.
- Drop every held packet when the block's core reset is asserted, and send
  no verdict for it. The tracker restarts its reuse bits, so a late verdict
  could name a new packet.

Line rate with half the packets ambiguous needs an engine round trip of at
most 2N cycles (``CONFIG`` gives N), counted from the context leaving to the
verdict being presented. A longer round trip lowers ``ib_desc_ready`` more
often and costs throughput, but never correctness.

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

Hand-off
--------

The hand-off is built from the signed-off databases of both levels. If a
level is not signed off, the README says so and lists what is still open.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - Databases
     - OpenROAD databases of ``rke_part`` and ``rke_top``, as signed off
   * - GDS
     - Both levels, the top with the eight partitions in place
   * - LEF
     - Abstract of ``rke_top`` (and of ``rke_part``), pins as placed
   * - Liberty
     - Timing views at the SS, TT and FF corners, written from an SDC with
       every clock defined and the test inputs free, one corner per session
   * - Netlist
     - Final Verilog netlist of each level
   * - SPEF
     - Parasitics extracted from the final layout, one file per corner
   * - SDC
     - Constraints of each level in func, capture and shift modes
   * - Chain and phase description
     - For each chain, its level and instance, scan-in and scan-out ports,
       length, whether it inverts, shift phase and clock, and its first and
       last scan flop (``doc/scan_chains.csv``); the ordered flops of each
       level are in its flow's ``scan_chains.txt``
   * - IR results
     - Static drop per rail at both levels, in func and in shift mode, with
       the power that each was run at

The IR results rest on estimated SRAM power, because the kit's fakeram
macros have no power model, so treat them as estimates.
