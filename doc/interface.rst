Selfheal-RKE interface
======================

This document gives every port and register of the partition ``rke_part``
and of the top ``rke_top``, the layout of every field that crosses them, and
the outcome wherever two requests can meet on one address or resource.
It is written so that a testbench can be built from it without reading the
RTL. Bit 0 is the least significant bit. Reserved bits must be driven to zero
and are ignored on input. All partition ports are sampled and driven on the
rising edge of the partition clock.

Conventions
-----------

A cycle is one period of ``clk`` (1.0 ns). A *slot* is two cycles, called A
and B. Each partition counts its own slot phase from the end of reset, and
the engine never needs to know it, because every handshake below carries its
own ready. The partition's units leave reset one cycle after ``rst_n`` is
first seen high at its pin, and that cycle is a B cycle, so the readies can
first be high in the cycle after it.

A transfer on a valid/ready interface happens in a cycle in which both valid
and ready are high. Ready is driven from a register and never depends on
valid in the same cycle. Data must be held while valid is high and ready is
low. A valid-only interface (contexts, commit results, install beats,
register requests and responses, events, drop pulses) transfers in every
cycle in which valid is high, and the receiver must take it.

Partition ports
---------------

Engine side
~~~~~~~~~~~

These ports sit on the partition's outer long edge and, at the top, on the
die edge as ``pN_*`` (N is the partition number, 0 to 7).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ib_desc_valid``
     - in
     - 1
     - Inbound descriptor valid
   * - ``ib_desc_ready``
     - out
     - 1
     - Inbound descriptor ready (registered)
   * - ``ib_desc_data``
     - in
     - 128
     - Inbound descriptor, see `Inbound descriptor`_
   * - ``ib_ctx_valid``
     - out
     - 1
     - Inbound context valid (registered, valid only)
   * - ``ib_ctx_data``
     - out
     - 400
     - Inbound context, see `Inbound context`_
   * - ``vd_valid``
     - in
     - 1
     - Verdict valid
   * - ``vd_ready``
     - out
     - 1
     - Verdict ready (registered)
   * - ``vd_data``
     - in
     - 24
     - Verdict, see `Verdict`_
   * - ``cm_valid``
     - out
     - 1
     - Commit result valid (registered, valid only)
   * - ``cm_data``
     - out
     - 16
     - Commit result, see `Commit result`_
   * - ``ob_desc_valid``
     - in
     - 1
     - Outbound descriptor valid
   * - ``ob_desc_ready``
     - out
     - 1
     - Outbound descriptor ready (registered)
   * - ``ob_desc_data``
     - in
     - 128
     - Outbound descriptor, see `Outbound descriptor`_
   * - ``ob_ctx_valid``
     - out
     - 1
     - Outbound context valid (registered, valid only)
   * - ``ob_ctx_data``
     - out
     - 464
     - Outbound context, see `Outbound context`_

Top side
~~~~~~~~

These ports sit on the partition's inner long edge, facing the spine. Every
input is registered at the partition pin, and every output leaves a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``shift_clk``
     - in
     - 1
     - Shift clock of the partition's phase, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk``, low for at least 2
       cycles
   * - ``test_mode``
     - in
     - 1
     - High in capture and shift modes
   * - ``scan_en``
     - in
     - 1
     - High in shift mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs (low until the chains are stitched)
   * - ``inst_valid``
     - in
     - 1
     - Install beat valid
   * - ``inst_last``
     - in
     - 1
     - Last beat of an install command
   * - ``inst_data``
     - in
     - 64
     - Install beat, see `Install command`_
   * - ``inst_busy``
     - out
     - 1
     - High while a command is received and carried out (timing in the
       specification)
   * - ``reg_valid``
     - in
     - 1
     - Register request valid
   * - ``reg_write``
     - in
     - 1
     - Register request is a write
   * - ``reg_addr``
     - in
     - 8
     - Register byte address, see `Partition registers`_
   * - ``reg_wdata``
     - in
     - 32
     - Register write data
   * - ``reg_rvalid``
     - out
     - 1
     - Register response valid, for reads and writes
   * - ``reg_rdata``
     - out
     - 32
     - Register read data (zero for writes)
   * - ``evt_valid``
     - out
     - 1
     - Event valid (one-cycle pulse)
   * - ``evt_data``
     - out
     - 16
     - Event, see `Events`_
   * - ``drop_pulse``
     - out
     - 8
     - One bit per drop reason, high for one cycle per dropped packet, see
       `Drop reasons`_
   * - ``alarm``
     - out
     - 1
     - Sticky check-code alarm, cleared only by reset

A register request is answered by exactly one response, ``reg_rvalid``,
three cycles after the request at the partition pins. The top issues at most
one request every four cycles to a partition.

Engine pin order
~~~~~~~~~~~~~~~~

The engine ports are placed along the outer edge, west to east, in this
order, each bus from bit 0 upward: ``ib_desc_valid``, ``ib_desc_ready``,
``ib_desc_data``, ``ib_ctx_valid``, ``ib_ctx_data``, ``ob_ctx_valid``,
``ob_ctx_data``, ``ob_desc_valid``, ``ob_desc_ready``, ``ob_desc_data``,
``vd_valid``, ``vd_ready``, ``vd_data``, ``cm_valid``, ``cm_data``.
The north row is mirrored about the east-west axis, so west stays west in
every partition.

Field layouts
-------------

Inbound descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``pn``
     - Packet number (extended packet number or extended sequence number)
   * - 95:64
     - ``spi``
     - IPsec SPI
   * - 97:96
     - ``an``
     - MACsec association number
   * - 98
     - ``ipsec``
     - 1 when the header tag is ``spi[15:0]``, 0 when it is ``an``
   * - 99
     - ``tag_present``
     - 1 when the header carries a tag that tells the keys apart
   * - 105:100
     - ``sa``
     - Association index, 0 to 63
   * - 127:106
     - reserved
     -

The descriptor's *tag* is ``{14'b0, an}`` when ``ipsec`` is 0 and
``spi[15:0]`` when it is 1.

Inbound context
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 255:0
     - ``key``
     - AES-256 key (zero in a drop context)
   * - 351:256
     - ``salt``
     - 96-bit salt (zero in a drop context)
   * - 383:352
     - ``ssci``
     - Short secure channel identifier (zero in a drop context)
   * - 388:384
     - ``tag_index``
     - Tracker entry of the packet
   * - 389
     - ``tag_phase``
     - Reuse bit of the entry, toggled at each allocation
   * - 390
     - ``key_slot``
     - Key slot of this context
   * - 391
     - ``ambiguous``
     - 1 in both contexts of an ambiguous packet
   * - 392
     - ``second``
     - 1 in the second context of an ambiguous packet
   * - 393
     - ``drop``
     - 1 when the descriptor was dropped before issue, in which case no
       entry is taken
   * - 396:394
     - ``reason``
     - Drop reason when ``drop`` is 1, else zero
   * - 399:397
     - reserved
     -

The *tag* of a packet is ``{tag_phase, tag_index}`` (6 bits). An ambiguous
packet's two contexts carry the same tag, the old key's first. In a drop
context ``ambiguous`` and ``second`` are 0, while ``tag_index``,
``tag_phase`` and ``key_slot`` carry no meaning and the engine must ignore
them.

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``tag_index``
     - Tracker entry, as in the context
   * - 5
     - ``tag_phase``
     - Reuse bit, as in the context
   * - 6
     - ``pass``
     - 1 when the authentication tag matched under ``key_slot``
   * - 7
     - ``key_slot``
     - Key slot that passed (ignored when ``pass`` is 0)
   * - 23:8
     - reserved
     -

The engine returns exactly one verdict for each packet that got a tracker
entry, and none for a drop context. For an ambiguous packet it tries both
contexts and names the slot that passed.

Commit result
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``tag``
     - ``{tag_phase, tag_index}`` of the verdict
   * - 6
     - ``accept``
     - 1 when the packet may be forwarded
   * - 9:7
     - ``reason``
     - Commit reason code when ``accept`` is 0, else zero (table below)
   * - 15:10
     - ``sa``
     - Association of the entry (zero for a stale tag)

Every verdict transferred on the verdict interface gets exactly one commit
result, exactly ``CM_LATENCY`` = 5 cycles after its transfer cycle, in the
order of the verdicts. The engine holds each packet until its result and
indexes held packets by the whole 6-bit tag.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Code
     - Name
     - Cause
   * - 0
     - ``none``
     - Accepted
   * - 1
     - ``replay``
     - PN already received inside the window
   * - 2
     - ``late``
     - PN below the lowest acceptable PN
   * - 3
     - ``code``
     - Check-code mismatch in the tracker entry, control word or receive state
   * - 4
     - ``auth``
     - The verdict's ``pass`` is 0
   * - 5
     - ``retired``
     - The key that passed was retired or reinstalled since issue, or the
       verdict names a slot that the packet was not issued under
   * - 6
     - ``stale``
     - The tag names a free entry, or its reuse bit does not match

Outbound descriptor
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``sa``
     - Association index, 0 to 63
   * - 127:6
     - reserved
     -

Outbound context
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 255:0
     - ``key``
     - AES-256 key (zero in a drop context)
   * - 351:256
     - ``salt``
     - 96-bit salt (zero in a drop context)
   * - 383:352
     - ``ssci``
     - Short secure channel identifier (zero in a drop context)
   * - 447:384
     - ``pn``
     - Packet number to send, bits 63:56 always zero (zero in a drop context)
   * - 453:448
     - ``sa``
     - Association index of the descriptor
   * - 454
     - ``key_slot``
     - Transmit key slot (``tx_slot``), in a drop context too
   * - 455
     - ``drop``
     - 1 when the descriptor was dropped
   * - 458:456
     - ``reason``
     - Drop reason when ``drop`` is 1, else zero
   * - 463:459
     - reserved
     -

Every accepted descriptor, inbound or outbound, gets exactly one response in
the order of acceptance on its direction: one context, two for an ambiguous
inbound packet, or one drop context.

Drop reasons
~~~~~~~~~~~~

``drop_pulse`` bit *k* counts reason *k*. The 3-bit ``reason`` field of a
drop context uses the same numbers. A pulse is high one cycle after the
context or commit result that carries its reason. Only ``code`` can be
raised by the inbound, outbound and commit paths in the same cycle. Its
pulses therefore pass through a small counter, saturating at 31 pending
pulses, and leave one per cycle, so a pulse that met another one leaves
later.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Cause
   * - 0
     - ``no_key``
     - The descriptor's tag matches no live key slot, or the association is
       closed or empty
   * - 1
     - ``pn_range``
     - Inbound PN needs more than 56 bits
   * - 2
     - ``replay``
     - Commit reason ``replay``
   * - 3
     - ``late``
     - Commit reason ``late``
   * - 4
     - ``code``
     - Check-code mismatch found anywhere
   * - 5
     - ``auth``
     - Commit reason ``auth``
   * - 6
     - ``pn_exhausted``
     - Outbound PN reached the last value that 56 bits hold
   * - 7
     - ``stale``
     - Commit reasons ``retired`` and ``stale``, and tracker entries
       reclaimed after the verdict timeout

Install command
~~~~~~~~~~~~~~~

An install command is a header beat followed by data beats, one beat per
cycle, with ``inst_last`` on the final beat. The top sends a command to a
partition only while that partition's ``inst_busy`` is low and has been low
for at least four cycles after the previous command's last beat.

Header beat (beat 0):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``command``
     - 1 install key, 2 retire key, 3 switch transmit to the new key. Any
       other value is carried out as a command that changes nothing.
   * - 10:3
     - ``mask``
     - Partitions addressed (bit N for partition N), used by the top only
   * - 16:11
     - ``sa``
     - Association index
   * - 17
     - ``key_slot``
     - Key slot to install or retire
   * - 33:18
     - ``tag``
     - Header tag of the key (AN in bits 1:0, or SPI bits 15:0)
   * - 34
     - ``ipsec``
     - Tag kind of the association
   * - 63:35
     - reserved
     -

An install key command has eight data beats: beats 1 to 4 the key (bits
63:0 first), beat 5 salt bits 63:0, beat 6 salt bits 95:64 in 31:0 and the
SSCI in 63:32, beat 7 the initial lowest acceptable PN in 55:0, beat 8 the
first transmit PN in 55:0. Retire and switch commands are a header alone.

Registers
---------

Top registers (AXI4-Lite)
~~~~~~~~~~~~~~~~~~~~~~~~~

The slave has a 16-bit byte address and 32-bit data. It holds one address
and one data beat per channel and carries out one transaction at a time.
When a read and a write both wait, they alternate. Only whole-word writes
are accepted. A write with ``s_axi_wstrb`` other than ``4'hf``, or to an
unmapped address, returns SLVERR and changes nothing. A read of an unmapped
address returns SLVERR and zero. An address that is not word aligned is
unmapped, and so is a partition register offset above 0x20. A write to a
read-only register returns OKAY and changes nothing. ``s_axi_awprot`` and
``s_axi_arprot`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x524b4501
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] install busy, [1] event queue not empty, [2] event lost (set
       until a core reset). Bits 31:3 read zero.
   * - 0x0008
     - ``IRQ_ENABLE``
     - RW
     - [0] raise ``irq`` while the event queue is not empty
   * - 0x000c
     - ``ALARM``
     - RO
     - [7:0] sticky alarm of each partition
   * - 0x0010
     - ``EVENT``
     - RO
     - Reading removes the oldest event: [31] valid, [18:16] partition,
       [8:0] ``evt_data`` bits 8:0. Other bits read zero.
   * - 0x0014
     - ``EVENT_COUNT``
     - RO
     - [4:0] events queued (queue depth 16)
   * - 0x0020
     - ``INSTALL_GO``
     - WO
     - Any write sends the staged command. Reads return zero.
   * - 0x0100 to 0x0144
     - ``INSTALL_DATA``
     - RW
     - Staged beats. Word 2k holds beat k bits 31:0, and word 2k+1 bits
       63:32
   * - 0x1000 + 0x100 N + R
     - partition N register R
     - as below
     - Forwarded to partition N
   * - 0x2000 + 0x20 N + 4 K
     - ``DROPS``
     - RO
     - Drops of partition N for reason K, 32-bit, wrapping

A write to ``INSTALL_GO`` is taken only while the broadcaster is idle, so
its write response waits for the previous command. The broadcaster then
sends the staged beats, nine for command 1 and the header alone for any
other command, to the partitions in the header's mask. It starts once
``(inst_busy & mask) == 0`` and leaves eight cycles after a command's last
beat before the next one. ``STATUS`` bit 0 is high from the write until the
broadcaster is idle and no partition's ``inst_busy`` is high.

The event queue holds 16 events and takes up to eight in one cycle, one per
partition, queued in partition order. When it has no room for all of them,
the lower-numbered partitions' events are kept, the rest are lost, and
``STATUS`` bit 2 is set.

The AXI ready outputs are low during a core reset and for at least eight
cycles of ``clk`` after the core reset leaves its synchronizer, while the
partitions leave their reset pipelines. An access is therefore never accepted
during a core reset. An access to a partition register that was accepted and
is still outstanding when a core reset starts completes once the core side is
active again, with SLVERR and zero for a read, because its request or response
may have been lost. An outstanding access to ``EVENT``, ``DROPS`` or
``INSTALL_GO`` waits and is carried out after the reset.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - R
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``TX_THRESHOLD_LO``
     - RW
     - Transmit threshold bits 31:0 (0xffff0000)
   * - 0x04
     - ``TX_THRESHOLD_HI``
     - RW
     - Transmit threshold bits 55:32 in [23:0] (0xffffff)
   * - 0x08
     - ``VERDICT_TIMEOUT``
     - RW
     - [15:0] verdict timeout in cycles (0x0400)
   * - 0x0c
     - ``STATUS``
     - RO
     - [0] alarm, [1] install busy, [7:2] tracker entries in use
   * - 0x10
     - ``ERROR_INJECT``
     - RW
     - [1:0] word kind (0 receive state, 1 transmit PN, 2 control word,
       3 tracker entry), [2] armed, [10:4] bit to invert, see `Error
       injection`_
   * - 0x14
     - ``SA_SELECT``
     - RW
     - [5:0] association shown in ``SA_CONTROL``
   * - 0x18
     - ``SA_CONTROL``
     - RO
     - Control word of the selected association, see `Association
       control view`_
   * - 0x1c
     - ``ALARM_CAUSE``
     - RO
     - [3:0] sticky mismatch seen per word kind
   * - 0x20
     - ``CONFIG``
     - RO
     - [5:0] ``IN_FLIGHT_ENTRIES`` (N), [11:6] tracker entries (N + 2)

Association control view
~~~~~~~~~~~~~~~~~~~~~~~~

``SA_CONTROL`` shows the control word of the association in ``SA_SELECT``
and its ``closed`` flag. The tags are not shown. An association whose word
has not been written since the last core reset reads as zero.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``live``
     - Bit *s* set when slot *s* holds a usable key
   * - 2
     - ``ipsec``
     - Tag kind
   * - 3
     - ``old_slot``
     - Slot holding the old key
   * - 4
     - ``tx_slot``
     - Slot used for transmit
   * - 5
     - ``closed``
     - Association closed after a check-code mismatch
   * - 7:6
     - ``rekey_sent``
     - ``rekey_needed`` sent, per slot
   * - 9:8
     - ``exhausted_sent``
     - ``pn_exhausted`` sent, per slot
   * - 13:10
     - ``gen0``
     - Generation of slot 0
   * - 17:14
     - ``gen1``
     - Generation of slot 1
   * - 25:18
     - ``code``
     - Check code of the stored word
   * - 31:26
     - reserved
     -

Error injection
~~~~~~~~~~~~~~~

While ``armed`` is set, the next write of the chosen word kind that stores a
new value has bit ``[10:4]`` of the stored word inverted after its code is
computed, and ``armed`` then clears. A bit number past the end of the word
inverts nothing but still clears ``armed``. A control word write that leaves
the word as it was, for example at a threshold already reported, does not
count as a write here. The retire that an install runs at its header does
not take an armed control-word injection. The install's own write does.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Kind
     - Written by
     - Bit numbering
   * - 0 receive state
     - Accepted verdict, install
     - Within the half being written: [55:0] lowest acceptable PN,
       [119:56] window, [127:120] code
   * - 1 transmit PN
     - Descriptor that is not dropped, install
     - [55:0] PN, [63:56] code
   * - 2 control word
     - Install, retire, switch, threshold and last-PN updates
     - As the specification's control word table, [56:49] code
   * - 3 tracker entry
     - Allocation of an entry
     - As the specification's tracker entry table, [80:73] code

Events
~~~~~~

``evt_data`` holds the association in bits 5:0 and the event type in bits
8:6. Bits 15:9 are zero. Events leave one per cycle. When several are
pending, an event from a control word update goes first, then
``installed``, then ``code_error``.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Type
     - Name
     - Cause
   * - 0
     - ``switched``
     - Transmit moved to the new key at the threshold, or a switch command
       found the new slot live
   * - 1
     - ``rekey_needed``
     - Threshold reached with no live new key (once per key)
   * - 2
     - ``pn_exhausted``
     - First outbound drop at the last PN (once per key)
   * - 3
     - ``code_error``
     - Check-code mismatch that closed the association
   * - 4
     - ``installed``
     - An install key command (1) completed. Retire and switch send no
       ``installed``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - 1
     - AXI clock, ``clk`` divided by two outside the block, rising edges
       aligned
   * - ``test_clk``
     - in
     - 1
     - Test clock, 400 MHz, source of the four shift phases
   * - ``shift_clk_run``
     - in
     - 1
     - Starts and stops the shift-clock generator on whole 10 ns periods
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asserted asynchronously
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Mode inputs
   * - ``top_scan_in``, ``top_scan_out``
     - in, out
     - 8 each
     - Scan chains of the top
   * - ``pN_scan_in``, ``pN_scan_out``
     - in, out
     - 16 each
     - Scan chains of partition N
   * - ``pN_*``
     - as above
     -
     - Engine ports of partition N, named as at the partition
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``,
       ``s_axi_awprot[2:0]``
     - in, out, in, in
     -
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``,
       ``s_axi_arprot[2:0]``
     - in, out, in, in
     -
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - Event interrupt
   * - ``alarm``
     - out
     - 1
     - OR of the partitions' alarms
