Selfheal-RKE specification
==========================

Selfheal-RKE is the rekey engine of eight 200G ports of a 32-port switch. It
is built in ASAP7 at 1.0 GHz as two levels. The partition ``rke_part`` is
hardened once and placed eight times (``u_part0`` to ``u_part7``), and each
copy serves one port. A partition holds the keys, salts and packet-number
state of 64 association pairs, hands key contexts to the port's AES-GCM
engine, and moves the replay state when the engine returns its verdict.
During a rekey the old and the new association of a channel are both live.
The top ``rke_top`` holds the AXI4-Lite slave, the key install broadcast, the
rekey event queue, the drop counters and the shift-clock generator.

This document gives the behaviour, the floorplan, the clocking and the
budgets. You will find every port, register and field layout in *Selfheal-RKE
interface*, and the names used there are used here unchanged.

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 12 18 22 36

   * - Level
     - Module
     - Instances
     - Size (estimate)
     - Size (placed)
   * - Partition
     - ``rke_part``
     - ``u_part0`` to ``u_part7``
     - 26,000 placed cells and five SRAMs
     - 43,524 cells at N = 16, 9,346 of them scan flops (partition flow,
       placement at commit f7470ca)
   * - Top
     - ``rke_top``
     - one
     - 13,000 placed cells of its own
     - about 24,400 cells of its own (top flow, placement on a stand-in
       partition view)

A size is the count of placed standard cells without taps, fill and decap.
The sizing parameter is ``IN_FLIGHT_ENTRIES`` (N), planned at 16 and accepted
from 12 to 24. It was set once, from the first placed partition, to the
value that brings that partition nearest 26,000 cells. That partition came
to 43,524 cells at N = 16, so N is 12, the end of the accepted range nearest
the estimate. The partition stays above the estimate at N = 12. The top's
own cells are being reduced towards their estimate.

Associations and key slots
--------------------------

Each association index (0 to 63) has two key slots, 0 and 1, and a control
word held in flip-flops. Old and new are roles of the slots, not fixed
slots. The control word says which slot is old, and the other slot is the
new one. Transmit uses the slot named by ``tx_slot``. A rekey therefore
installs into the free slot, and retiring a key frees its slot without
copying rows.

.. list-table:: Control word
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``live``
     - Bit *s* is set when slot *s* holds a key that may be used
   * - 17:2
     - ``tag0``
     - Header tag of slot 0 (AN, or SPI bits 15:0)
   * - 33:18
     - ``tag1``
     - Header tag of slot 1
   * - 37:34
     - ``gen0``
     - Generation of slot 0, incremented at each install into it
   * - 41:38
     - ``gen1``
     - Generation of slot 1
   * - 43:42
     - ``rekey_sent``
     - Bit *s* is set when ``rekey_needed`` was sent for the key in slot *s*
   * - 45:44
     - ``exhausted_sent``
     - Bit *s* is set when ``pn_exhausted`` was sent for the key in slot *s*
   * - 46
     - ``ipsec``
     - Tag kind
   * - 47
     - ``old_slot``
     - Slot holding the old key
   * - 48
     - ``tx_slot``
     - Slot used for transmit
   * - 56:49
     - ``code``
     - Check code over bits 48:0

A control word that has not been written since the last core reset reads as
zero, which is a valid codeword with no live slot and both generations at 0.

A separate flag per association, ``closed``, is set when any status word of
the association fails its check. It sits outside the coded word, so that a
failed word is never written back. A closed association drops every inbound
and outbound descriptor (``no_key``) until software installs a key into it
again. The flag is tested before the control word's check on both descriptor
paths, because a failed word stays failed and its alarm and event have
already been raised. The commit unit does not test the flag. A verdict for a
packet issued before the close is decided by the commit rules alone, so it
is still accepted when the words that it reads pass their checks.

Memories and the slot schedule
------------------------------

Each partition has four fakeram7_64x256 macros and one fakeram7_128x64,
behind the wrappers ``rke_sram_64x256`` and ``rke_sram_128x64``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Macro
     - Row address
     - Row contents
   * - key slot 0 (64x256)
     - ``sa``
     - Key of slot 0
   * - key slot 1 (64x256)
     - ``sa``
     - Key of slot 1
   * - salts (64x256)
     - ``sa``
     - [95:0] salt of slot 0, [127:96] SSCI of slot 0, [223:128] salt of
       slot 1, [255:224] SSCI of slot 1
   * - receive state (64x256)
     - ``sa``
     - [127:0] slot 0 half, [255:128] slot 1 half. A half holds the lowest
       acceptable PN in [55:0], the window in [119:56] and the code in
       [127:120]
   * - transmit PN (128x64)
     - ``{sa, slot}``
     - Next PN to send in [55:0], code in [63:56]

The memory words are full, so a stored PN keeps 56 bits.

A slot is two cycles, A then B. A macro access *in* a cycle means that the
macro is clocked at the start of that cycle, with its address and data set
up during the cycle before. Each macro gets at most one access per cycle, and
the schedule below is its whole budget.

.. list-table:: Slot schedule
   :header-rows: 1
   :widths: 25 35 40

   * - Macro
     - Cycle A
     - Cycle B
   * - key slot 0 and 1
     - inbound read (both)
     - outbound read (transmit slot only)
   * - salts
     - inbound read
     - outbound read
   * - receive state
     - commit read
     - commit write (for the read of the previous slot)
   * - transmit PN
     - outbound read
     - outbound write (for the read of the previous slot)

Reads stay in A cycles and writes in B cycles. A read-modify-write reads in
cycle A and writes three cycles later, in cycle B of the next slot, because
the update does not fit in the cycle after the macro's 218 ps clock-to-output.
The next slot's access to the same row reads before that write lands, so it
takes the previous result from a one-slot bypass register instead. An access
two slots later reads the written row.

Each command from the install broadcast takes one slot from the inbound,
verdict and outbound paths, which hold their ready low for it. The macros
have no write mask, so every write is a whole row. The receive state and the
transmit PN of an install travel down the commit and outbound pipelines as a
pseudo-verdict and a pseudo-descriptor in that slot, so that they are
ordered with traffic to the same row and merge only their own half. The
cycles are given under `Install, retire and switch`_.

Inbound path
------------

A descriptor is accepted in an A cycle (call it cycle 0) and decided in
cycle 1 from the control word of its association. The candidate slots are
the live slots whose tag kind and tag equal the descriptor's when
``tag_present`` is 1, and every live slot when it is 0. The first row of the
table below that applies decides.

.. list-table:: Inbound decision
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - Association closed
     - Drop context, ``no_key``
   * - Control word fails its check
     - Drop context, ``code``
   * - ``pn`` needs more than 56 bits (bits 63:56 not zero)
     - Drop context, ``pn_range``
   * - No candidate slot
     - Drop context, ``no_key``
   * - One candidate slot
     - One context under that slot
   * - Two candidate slots
     - Ambiguous, one context under each, old slot first

.. list-table:: Inbound pipeline (cycle 0 is the transfer)
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0 (A)
     - Descriptor transferred at the pins
   * - 1 (B)
     - Descriptor register. Control word read and checked, decision,
       tracker entry chosen, key and salt addresses set up
   * - 2 (A)
     - Key slot 0, key slot 1 and salt macros read. Entry marked in use
   * - 3 (B)
     - First context in the output register, ``ib_ctx_valid`` high
   * - 5 (B)
     - Second context of an ambiguous packet

An ambiguous packet's second context leaves in the next slot, so the packet
takes two slots and ``ib_desc_ready`` stays low for one slot after it. The
engine's tag check then picks the key. The ambiguity is found from the
candidate slots before the drop rules are applied, so an ambiguous match
lowers ``ib_desc_ready`` for one slot even when the descriptor is then
dropped. A dropped descriptor gets a drop context in the cycle its first
context would have left. Every accepted descriptor therefore gets exactly
one response, in order.

``ib_desc_ready`` for an A cycle is set in the B cycle before it. It is low
when, in that B cycle, a command from the install broadcast was granted, a
descriptor was issued as ambiguous, or the issue stage holds a descriptor
that cannot issue. A descriptor cannot issue while no tracker entry is free,
or when the next A cycle belongs to an install's key write. While the idle
gate is closed every ready is low. A descriptor that finds the gate closed
wakes it through the wake register in its first cycle, the gate opens for
the next cycle, and ready rises for the first A cycle after that, so its
first context leaves exactly 5 cycles after the first cycle of
``ib_desc_valid``. With the gate open, a descriptor is at most one cycle away
from an A cycle, and the first context leaves 3 or 4 cycles after the first
cycle of ``ib_desc_valid``.

A full tracker holds every descriptor in the issue stage, including one
that will be dropped, because the drop decision and the choice of an entry
are made in the same cycle. The held descriptor issues in the cycle in which
a verdict frees an entry (the verdict's cycle 1), so its context or drop
context leaves three cycles after that verdict's transfer. An entry freed by
a reclaim is taken in the next B cycle.

In-flight tracker
-----------------

The tracker (``rke_inflight``) has ``IN_FLIGHT_ENTRIES`` + 2 entries. With N
entries alone, the cycle between choosing an entry and the context leaving,
and the cycles between the verdict reaching the pins and the entry being
free, would cost one slot in every N + 1 at a 2N round trip. The two further
entries cover them, so one packet per slot is sustained with an engine round
trip of 2N cycles, counted from the context leaving to the verdict being
presented. A full tracker holds the issue stage, which lowers
``ib_desc_ready``.

An entry is chosen in cycle 1 (the lowest free entry), marked in use in
cycle 2 and freed in the cycle after its verdict is transferred, where it can
be chosen again. A drop context takes no entry. The reuse bit toggles at each
allocation and is part of the 6-bit tag in the context, the verdict and the
commit result, so that an engine that still holds a packet under a tag can
tell it from the next packet that takes the same entry. The verdict's reuse
bit is compared with a copy kept outside the coded entry, so an entry whose
stored bit 72 was inverted matches the verdict and fails its check
(``code``), and is not ``stale``.

.. list-table:: Tracker entry
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``sa``
     - Association index
   * - 61:6
     - ``pn``
     - Packet number, 56 bits
   * - 62
     - ``key_slot``
     - Slot of the first context
   * - 63
     - ``ambiguous``
     - The packet was issued under both slots
   * - 67:64
     - ``gen0``
     - Generation of slot 0 at issue
   * - 71:68
     - ``gen1``
     - Generation of slot 1 at issue
   * - 72
     - ``phase``
     - Reuse bit
   * - 80:73
     - ``code``
     - Check code over bits 72:0

Entries whose verdict never comes are reclaimed. A counter divides the clock
by ``VERDICT_TIMEOUT``, and a value of 0 behaves as 1. Each entry in use
counts these ticks, and an entry that has seen two ticks has expired. An
entry is therefore expired between one and two timeouts after its
allocation. Reclaims take effect in B cycles only, one entry per cycle, the
lowest expired entry first. An entry that a verdict frees in the same cycle
is skipped, so the verdict wins. A reclaimed entry is counted as a drop
(``stale``). Its pulse is on ``drop_pulse`` two cycles after the reclaim,
which puts it in a B cycle, while the pulse of a commit result always falls
in an A cycle. The two therefore never meet.

Commit unit
-----------

A verdict is accepted in an A cycle (cycle 0), and its commit result leaves
``CM_LATENCY`` cycles later, in verdict order.

.. list-table:: Commit pipeline (cycle 0 is the transfer)
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0 (A)
     - Verdict transferred at the pins
   * - 1 (B)
     - Verdict register. Tracker entry read, checked and freed. Control
       word read and checked. Receive-state address set up
   * - 2 (A)
     - Receive-state row read
   * - 3 (B)
     - Row registered and checked, one-slot bypass, PN compared with the
       window
   * - 4 (A)
     - New half and its code, write data set up
   * - 5 (B)
     - Receive-state row written, result in the bypass register, commit
       result at the pins

A verdict in the next slot reads the row in cycle 4, before the write in
cycle 5, so it takes the row from the bypass register when it names the same
association. The bypass register is loaded only when the row is written (an
accepted verdict or a pseudo-verdict), and it is used only by the verdict of
the very next slot. After a rejected verdict the next one reads the macro.
The whole row is written, with the other half as read or bypassed. This
bypass is the block's hardest timing path, because the requirement that a
verdict sees the previous commit for its association within the two-cycle
slot cannot be pipelined away.

Let *L* be the lowest acceptable PN and *W* the window, where bit *i* stands
for PN *L* + *i*. The first row that applies decides.

.. list-table:: Commit decision
   :header-rows: 1
   :widths: 60 15 25

   * - Condition
     - ``accept``
     - ``reason``
   * - Entry free, or its reuse bit differs from the verdict's
     - 0
     - ``stale``
   * - Entry fails its check
     - 0
     - ``code``
   * - ``pass`` is 0
     - 0
     - ``auth``
   * - Verdict's slot *s* is not the entry's slot (unambiguous entry), or
       slot *s* is no longer live, or ``gen[s]`` differs from the entry's
       generation of slot *s*
     - 0
     - ``retired``
   * - Control word fails its check
     - 0
     - ``code``
   * - The previous slot held an install's pseudo-verdict for the same
       association and slot
     - 0
     - ``retired``
   * - Receive-state half fails its check
     - 0
     - ``code``
   * - PN below *L*
     - 0
     - ``late``
   * - PN inside the window with its bit set
     - 0
     - ``replay``
   * - Otherwise
     - 1
     - ``none``

An ambiguous entry keeps the generations of both slots, so a verdict on
either slot is checked against that slot's own. Only an accepted verdict
writes the receive state. A PN inside the window sets its bit. A PN *p* at or
above *L* + 64 moves *L* to *p* - 63, shifts the window down by the same
amount and sets bit 63. A rejected verdict leaves the state unchanged, and
the row is not written.

The pseudo-verdict of an install takes the commit pipeline like a verdict
but gives no commit result, and ``cm_valid`` stays low in its cycle 5. A
verdict in the slot right after it that names the same half gets
``retired`` by the table above, whatever the control word says.

When the tracker entry fails its check, the association stored in the entry
is closed and reported in ``cm_data.sa``. That value is used even though the
failed entry may hold a wrong association.

Outbound path
-------------

A descriptor is accepted in an A cycle (call it cycle 0). As on the inbound
path, a closed association drops it with ``no_key``, a control word that
fails its check drops it with ``code``, and otherwise an association with no
live transmit key drops it with ``no_key``.

.. list-table:: Outbound pipeline (cycle 0 is the transfer)
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0 (A)
     - Descriptor transferred at the pins
   * - 1 (B)
     - Descriptor register. Control word read and checked, transmit slot
       taken from ``tx_slot``, transmit-PN address ``{sa, tx_slot}`` set up
   * - 2 (A)
     - Transmit-PN word read
   * - 3 (B)
     - Word checked and incremented, with the one-slot bypass. Threshold
       compared. Key and salt macros read
   * - 4 (A)
     - Context in the output register, ``ob_ctx_valid`` high
   * - 5 (B)
     - Transmit-PN word written

With *n* the stored next PN, the context carries *n* and *n* + 1 is stored.
When *n* equals 2\ :sup:`56` - 1, the last value that 56 bits hold, the
descriptor is dropped (``pn_exhausted``), nothing is written, and the
``pn_exhausted`` event is sent once per key. A PN therefore never repeats
under one key.

When *n* is at or above the transmit threshold (``TX_THRESHOLD_*``) and
transmit is on the old slot, transmit moves to the new slot if the new slot
is live, and ``switched`` is sent. Without a live new key, transmit stays on
the old key and ``rekey_needed`` is sent once per key. A descriptor of the
same association accepted in the very next slot still uses the slot it read
in its cycle 1, so the switch applies from the second slot after the packet
that reached the threshold. The transmit slot, key and PN come from the word
read in cycle 1, but the threshold rule is applied to the control word as
written by the end of cycle 2, which holds the previous slot's update and
any command that writes the word in that cycle. The descriptor of the very
next slot therefore sends no second ``switched``, ``rekey_needed`` or
``pn_exhausted``. Where a command in cycle 2 moved transmit, the threshold
rule and its ``rekey_sent`` flag apply to the new transmit slot, while the
``pn_exhausted`` flag stays with the slot that the descriptor used. A
dropped descriptor, including one at the last PN, does not evaluate the
threshold. You must program the threshold below the PN limit, with room
for the rekey to complete.

Install, retire and switch
--------------------------

An install into slot *s* writes the key row, the salt half, the
receive-state half (lowest acceptable PN from the command, window zero) and
the transmit-PN word (first PN from the command). The control word is then
updated: ``live[s]`` set, ``tag[s]`` and ``ipsec`` from the command,
``gen[s]`` incremented, the event flags of *s* cleared, and ``closed``
cleared. If the other slot is live, *s* becomes the new slot. Otherwise *s*
becomes the old slot and the transmit slot. The first salt install of an
association keeps the other half of a row that was never written, and that
half is never used.

When the header beat of an install is taken, the partition first runs a
retire of slot *s* in a command slot of its own, always before the key row
is written. The retire's command slot is granted in the first B cycle,
from the second cycle after the header reaches the pins, in which no
ambiguous packet issues. Its readies are then low 3 or 4 cycles after the
header (its cycle X - 2 in the table below), or 2 cycles later when an
ambiguous packet issues in the first such B cycle, and its control word is
written at the end of its cycle X + 2, 7 or 8 cycles after the header (9 or
10 with that delay). It clears ``live[s]``, and if *s* was the old slot and
the other slot is live, the other slot becomes old and transmit moves to it
if it was on *s*. From then
on no descriptor is issued under slot *s*, and a verdict on the slot's
previous key gets ``retired``. A verdict of the old key therefore never
commits into the new key's half, as it could if ``live[s]`` stayed set until
the end of the install (``model_cex_1``). An install therefore holds the
ready outputs low for one more slot than a retire. After a reinstall of the
transmit slot, transmit stays on the other slot, and the new key waits for
the threshold or a switch command. On a control word that fails its check
the retire writes nothing, as any retire does.

Each command is granted one slot in a B cycle in which no ambiguous packet
is issuing. The table counts from X, the third cycle after the grant, in
which an install writes its key row.

.. list-table:: Command slot
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - X - 3 (B)
     - Command granted
   * - X - 2 (A)
     - ``ib_desc_ready``, ``vd_ready`` and ``ob_desc_ready`` low for this
       slot. An install's pseudo-verdict and pseudo-descriptor start here as
       their cycle 0.
   * - X (A)
     - Key row written, salt row read
   * - X + 1 (B)
     - Salt row written, with the other slot's half kept
   * - X + 2 (A)
     - Control word written at the end of the cycle
   * - X + 3 (B)
     - Receive-state half and transmit-PN word written (cycle 5 of the
       pseudo-verdict and the pseudo-descriptor)

The first descriptor that can see the new key is decided in cycle X + 3, so
no key, salt or status word is used before it is written. ``inst_busy``
rises two cycles after the first beat reaches the partition pins and falls
at most 14 cycles after the last beat.

A retire of slot *s* clears ``live[s]``. If *s* was the old slot and the
other slot is live, the other slot becomes old, and transmit moves to it if
it was on *s*. A switch command moves transmit to the new slot when that
slot is live. Retire and switch are a header alone and take one slot like
an install, with the control word written in cycle X + 2. A command code
other than 1, 2 and 3 takes its slot and changes nothing. Retire and switch
change nothing when the control word fails its check. An install into an
association whose control word failed its check rebuilds the word from the
two generations alone, so only slot *s* is live afterwards.

.. list-table:: Events of a command
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Event
   * - Install key (1)
     - ``installed``, after the control word is written
   * - Retire key (2)
     - none
   * - Switch transmit (3)
     - ``switched`` when the new slot is live, also when transmit is
       already there, else none
   * - Any other code
     - none

Check codes and alarms
----------------------

Every status word carries an 8-bit code: seven Hamming check bits and an
overall parity bit, used for detection only. The coded words are the control
words, the tracker entries, the receive-state halves and the transmit-PN
words. The code is chosen from the information-redundancy schemes of Monnet
(section 2.5.3.3). A parity bit alone misses every even number of flipped
bits, so the design uses the Hamming code with an added parity bit (section
2.5.5.3), which detects every single and double error. Check bit *j* (0 to
6) is the XOR of the data bits whose position, counted from 1 over the data
bits in the Hamming order that skips powers of two, has bit *j* set. Bit 7 is
the XOR of all data and check bits.

A mismatch drops the packet that read the word (reason ``code``), sets the
sticky alarm, records the word kind in ``ALARM_CAUSE`` and closes the
association. A ``code_error`` event is sent once when the association
closes, and a further mismatch while it stays closed sends none. The failed
word is never written back, because a write would give the corrupted value
a valid code.

A descriptor that finds a control-word mismatch closes the association from
its own cycle 3, so descriptors decided (in their cycle 1) in that cycle or
later see it closed. A verdict that finds a mismatch, and an outbound
descriptor whose transmit-PN word fails, close it from their cycle 5.
Descriptors decided earlier are decided as if it were open. A mismatch
found by a read in or before cycle X + 2 of an install's command slot,
before the install's control-word write, is ordered before the install even
where its close lands later. The association is open after the install,
and ``code_error`` is sent only if it was open when the mismatch was found.

The alarm stays set after the corrupted word is gone, and only a core reset
clears it, as for the alarm cells of Monnet (section 5.3.2). It reaches the
top's ``ALARM`` register and the ``alarm`` output.

With ``ERROR_INJECT`` you can corrupt one bit of the next stored word of a
chosen kind. The bit is inverted after the code is computed, and the bit
numbers are those of the layouts in this document.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Verdicts on one association in adjacent slots
     - The later one sees the earlier one's commit through the bypass.
       Results are in verdict order.
   * - Verdicts on the two slots of one association in adjacent slots
     - Each half is updated from its own state, and the row written last
       holds both updates.
   * - Install against traffic on the same association
     - Descriptors accepted before the first beat see the old control word,
       and those accepted after ``inst_busy`` falls see the new one. Between
       the two a descriptor sees the old word, the word with ``live[s]``
       cleared by the header, or the new word, in that order, and which one
       is free. The receive-state and transmit-PN writes of the install are
       ordered with commits and outbound PN updates to the same row, and
       each merges only its own half.
   * - Retire or reinstall of a slot with packets in flight
     - Their verdicts get ``retired``, by the live or the generation
       check.
   * - Register access against an install
     - Both complete. A write of ``TX_THRESHOLD_*`` takes effect for
       descriptors accepted after its response.
   * - Verdict and timeout reclaim of one entry in one cycle
     - The verdict wins.
   * - Outbound descriptors on one association in adjacent slots
     - The later one gets the next PN through the bypass.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 38 12 14 14

   * - SDC clock
     - Source
     - Period
     - Uncertainty setup / hold
     - Modes
   * - ``clk``
     - port ``clk``
     - 1.0 ns
     - 30 / 8 ps
     - func, capture
   * - ``axi_clk``
     - port ``axi_clk``, ``clk`` divided by two outside the block, rising
       edges aligned
     - 2.0 ns
     - 60 / 8 ps
     - func, capture
   * - ``test_clk``
     - port ``test_clk``
     - 2.5 ns
     - 300 / 8 ps
     - shift
   * - ``shift_clk0`` to ``shift_clk3``
     - generator in the top, from ``test_clk``
     - 10.0 ns
     - 300 / 8 ps
     - shift

Nothing is asynchronous between these clocks, and no clock group or false
path separates them. The ``clk`` and ``axi_clk`` trees are balanced at the
top's crossings between the two. The install staging registers run on
``clk``, although the AXI slave writes them, so that the 576-bit copy into
the broadcaster stays inside one clock and only the 38-bit write port
crosses. A write lasts one ``axi_clk`` cycle and is written twice with the
same data. At the partition, ``clk`` and
``shift_clk`` are the clock ports. The AXI clock enters the top on its own
port as a divided clock, so the AXI ports are constrained against
``axi_clk`` at the boundary.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock at each partition root
   * - func
     - 0
     - 0
     - ``clk`` through the idle gate
   * - capture
     - 1
     - 0
     - ``clk``, gate held open
   * - shift
     - 1
     - 1
     - the partition's shift phase

The clock root (``rke_clk_root``) holds the shift-clock multiplexer and,
below it, the idle gate. The multiplexer is selected by ``scan_en``, because
``test_mode`` is 1 in both test modes. Its output is the ungated branch, and
the idle gate taps it for the gated tree, so that ``clk`` and the shift
phase pass through the same buffers and keep the same balance between the
two branches. Every mode's SDC defines all clocks of
its level, and the roots select the live one by case analysis on
``test_mode`` and ``scan_en``.

The idle gate's enable is the OR of every wake source, each from a
register: the valid inputs at the pins (``ib_desc_valid``,
``ob_desc_valid``, ``vd_valid``, ``inst_valid``, ``reg_valid``) and the
inverted ``rst_n``, registered on an ungated branch of the clock root, and
the partition's own busy state (work in any pipeline, an install, a register
response, tracker entries in use), registered on the gated clock. A
partition is therefore clocked through every reset. The enable has no
combinational path from a pin, because the gate's clock pin sits ahead of
the tree's latency while the pin budgets count from the registers' mean
arrival, so such a path would lose the whole tree latency. The gate closes
only in a B cycle, with every ready low, so that no transfer can be offered
while it is closed. The install and register inputs (``inst_*``, ``reg_*``),
which have no ready, are registered on the ungated branch, so a beat or
request that arrives while the gate is closed is never lost. The ungated
branch clocks about 110 flops and must be balanced with the gated tree.

The shift-clock generator divides ``test_clk`` by four into ``shift_clk0``
to ``shift_clk3``, each high for two ``test_clk`` periods, rising 2.5 ns
apart. It starts and stops only on whole 10 ns periods when
``shift_clk_run`` changes, and parks all four phases low when stopped. The
phases are parked low no later than six ``test_clk`` cycles after
``shift_clk_run`` falls. The generator is reset from ``rst_n`` through its
own synchronizer on ``test_clk``, so ``test_clk`` must run while ``rst_n``
is asserted.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
asserted asynchronously, synchronized in the top, and delivered as a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. It
leaves its synchronizer on the rising edge of its own clock. While a domain
is in reset, no port behind it accepts a transfer. ``ib_desc_ready``,
``ob_desc_ready`` and ``vd_ready`` are low from the cycle after ``rst_n`` is
first low at the partition pins, which is the first cycle in which the
partition's units are in reset, until the units leave reset. At the top they
are low from the second rising edge of ``clk`` after ``rst_n`` is asserted. A
descriptor or verdict taken before then is lost with the rest of the
partition's work. The AXI ready outputs are low while either domain is in
reset.
The idle gate is open while the partition sees its reset.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - Every partition (control words, closed flags, tracker, alarm,
       partition registers) and the top's core logic (install broadcaster,
       event queue, drop counters, spine registers, shift-clock generator)
     - AXI slave state, ``IRQ_ENABLE`` and the staged install data
     - 8 cycles of ``clk``
   * - ``axi_rst_n``
     - AXI slave, ``IRQ_ENABLE`` and the staged install data
     - All core logic, which keeps running, including an install broadcast
       already sent
     - 4 cycles of ``axi_clk``

The SRAM contents are kept through a core reset, but nothing reads them
until a key is installed again, because every ``live`` bit is clear. How the
AXI slave treats accesses around a core reset is given with the top
registers in *Selfheal-RKE interface*.

The core reset length covers its two synchronizer stages, the spine
register, the wake register and the idle gate's latch (``rst_n`` must be low
for 2 cycles at the partition pins to open a closed gate), the partition pin
register, from which every unit of the partition is reset, and the first
reset cycle of the units. These are seven stages, which leaves one cycle of
margin. The AXI reset length covers its two
synchronizer stages and the reset register of the slave, with one
``axi_clk`` cycle of margin.

Scan
----

Each partition has 16 chains and the top has 8. Chains are ordered by
placement and balanced at each level, so the longest chain of a level is at
most 5% longer than its shortest. The spread across the two levels is
reported as well, because the tester shifts all 136 chains together and the
longest one sets the shift time. Scan flops replace plain flops after the
floorplan, and chains are stitched after global placement, both by the
project's own odb script. ``scan_out`` is driven low until the chains are
stitched.

A chain stays inside one level and one shift phase, so it needs no lockup
latch. The phases are assigned so that every partition differs from each
neighbour by at least a quarter period and each phase drives two partitions.

.. list-table:: Shift phases
   :header-rows: 1
   :widths: 14 22 64

   * - Phase
     - Rising edge
     - Clocks
   * - 0
     - 0 ns
     - ``u_part0``, ``u_part6`` and the top
   * - 1
     - 2.5 ns
     - ``u_part1``, ``u_part7``
   * - 2
     - 5.0 ns
     - ``u_part2``, ``u_part4``
   * - 3
     - 7.5 ns
     - ``u_part3``, ``u_part5``

Hold is closed in shift across phase boundaries like any other hold, with no
exception between the phases.

The tester changes ``scan_en`` (and ``test_mode``) only while ``clk`` is
stopped low and the generator is stopped with its phases parked low, so that
the root multiplexer never makes an edge. The sequence is:

#. Stop ``clk`` low and lower ``shift_clk_run``.
#. Keep ``test_clk`` running until the phases are parked low.
#. Set ``test_mode`` and ``scan_en`` high.
#. Raise ``shift_clk_run`` and shift one 10 ns period per chain bit.
#. Lower ``shift_clk_run`` and wait until the phases are parked low.
#. Lower ``scan_en``.
#. Pulse ``clk`` for the capture cycles, then stop it low.
#. Repeat from step 3 for the next pattern.

Floorplan
---------

The block outline is about 2.5:1, with two rows of four partitions and the
top's spine between them. Partitions route signals up to M6 and the top up
to M7.

.. list-table:: Floorplan
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Placement
   * - Rows
     - South row ``u_part0`` to ``u_part3``, north row ``u_part4`` to
       ``u_part7``, both west to east. The north row is mirrored about the
       east-west axis, so west stays west in every partition.
   * - Engine pins
     - On the partition's outer long edge, in the engine's order given in
       the interface document, on M5. The top's ``pN_*`` port sits on the die
       edge straight across the edge strip from its partition pin.
   * - Edge strips
     - 4.32 um (16 rows) between each partition row and its die edge, for the
       top's engine port buffers. The rows on the die edge itself are left
       out, because no strap via reaches a rail there.
   * - Top-facing pins
     - On the partition's inner long edge, facing the spine, on M5
   * - Spine
     - A placement region of the top between the rows. The AXI slave, clock,
       reset and test logic sit at its west end near their pins, and each
       partition's registers sit beside it.
   * - West channel
     - 10.368 um between the west die edge and ``u_part0`` and ``u_part4``.
       A strip of rows along the edge, 48 sites wide, holds the port buffers
       and the repeaters of the runs from the west pins. The rest of the
       channel carries wires only.
   * - Top pins
     - Every port other than the engine ports is on the west edge, on M4
       and M6, in the order given under `West edge`_. Scan nets run from
       there along the spine to each partition's top-facing scan pins, never
       along a channel between partitions.
   * - Channels
     - At most 10 um between neighbouring partitions, and between a
       partition and the spine's placement region
   * - Partition macros
     - Two stacks flush with the inner edge. At the west end key slot 1 sits
       above key slot 0, both MY. At the east end receive state sits above
       salts, both R0. Transmit PNs sit against the inner edge just west of
       the east stack, R0. The pin edges face the central logic (the kit's
       macros have their pins on the west edge in R0).
   * - Macro halos
     - 4 um in x and 2 um in y

Utilization is standard-cell area plus macro area over core area, as
OpenROAD reports it. The context buses run from four macros to the outer
edge. With both stacks against the inner edge, a band of about 45 um along
the outer edge is left for context assembly, between the pins and the
macros.

West edge
~~~~~~~~~

The west edge carries 402 pins: the AXI4-Lite slave, the clocks and resets,
``irq`` and ``alarm``, and every test pin, among them the 256 scan ports of
the partitions. They are listed below from south to north.

.. list-table:: West edge pins, south to north
   :header-rows: 1
   :widths: 26 60 14

   * - Group
     - Ports
     - Pins
   * - South row scan
     - ``pN_scan_in`` and ``pN_scan_out`` of ``u_part0`` to ``u_part3``, in
       the west-to-east order of the partition pins that they feed
       (``p0_scan_in[0]`` first, ``p3_scan_out[15]`` last)
     - 128
   * - AXI4-Lite read
     - ``s_axi_ar*``, ``s_axi_r*``
     - 57
   * - Top chains
     - ``top_scan_in[k]`` and ``top_scan_out[k]`` in pairs, chain 0 first
     - 16
   * - Status, resets, modes and clocks
     - ``irq``, ``alarm``, ``rst_n``, ``axi_rst_n``, ``test_mode``,
       ``scan_en``, ``shift_clk_run``, ``test_clk``, ``clk``, ``axi_clk``
     - 10
   * - AXI4-Lite write
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 63
   * - North row scan
     - ``pN_scan_out`` and ``pN_scan_in`` of ``u_part7`` to ``u_part4``, in
       the east-to-west order of the partition pins that they feed
       (``p7_scan_out[15]`` first, ``p4_scan_in[0]`` last)
     - 128

The order follows the scan runs. Each run climbs the west channel to the
spine, follows the spine east and turns into its partition's top-facing
edge. The south row's ports rise towards the spine in the order of the
partition pins that they feed, and the north row's ports fall towards it in
the same order, so the runs nest without crossing. The runs to ``u_part3``
and ``u_part7`` follow the spine for 650 to 760 um and climb 40 to 70 um,
while the runs to ``u_part0`` and ``u_part4`` follow it for under 150 um
and climb up to about 150 um. The AXI slave, clock, reset and test logic
sit at the spine's west end, so their pins take the middle of the edge,
with the top's chains, modes and clocks facing the spine's rows.

The pins are spread evenly from 1 um inside each end of the edge,
alternately on M4 and M6, and each is moved to the nearest track of its
layer. On the 339.12 um edge the step is 0.839 um, so pins of one layer lie
about 1.68 um apart, which is about 35 M4 tracks or 26 M6 tracks.

Sizes
~~~~~

The partition outline is derived from the first placed partition, the
partition flow's placement at commit f7470ca (N = 16). Its figures are
estimates until the partition is routed. The block outline follows from the
partition outline by the plan's rows, channels and spine, and the top's flow
is being moved to it.

.. list-table:: Derivation of the outline
   :header-rows: 1
   :widths: 34 40 26

   * - Quantity
     - Derivation
     - Value
   * - fakeram7_64x256 (kit LEF)
     - 33.25 x 46.8 um
     - 1,556.1 um\ :sup:`2`
   * - fakeram7_128x64 (kit LEF)
     - 16.72 x 21.6 um
     - 361.2 um\ :sup:`2`
   * - Macro area per partition
     - 4 x 1,556.1 + 361.2
     - 6,585.6 um\ :sup:`2`
   * - Standard-cell area
     - first placed partition, 43,524 cells
     - 6,910 um\ :sup:`2` (0.159 um\ :sup:`2` per cell)
   * - Core area at 52%
     - (6,910 + 6,585.6) / 0.52
     - 25,953 um\ :sup:`2`
   * - Core height
     - key stack of 2 x 46.8 um plus a context band of about 45 um, in
       whole rows
     - 138.24 um (512 rows)
   * - Core width
     - 25,953 / 138.24, rounded up so that the outline is a multiple of
       0.432 um
     - 187.92 um
   * - Partition outline
     - core with a 1.08 um inset on every side
     - 190.08 x 140.4 um
   * - Utilization
     - (6,910 + 6,585.6) / (187.92 x 138.24)
     - 51.9%
   * - Block width
     - 10 (west channel) + 4 x 190.08 + 3 x 10
     - 800.3 um
   * - Block height
     - 2 x 140.4 + 2 x 10 + 30 (spine)
     - 330.8 um
   * - Aspect ratio
     - 800.3 / 330.8
     - 2.4:1

The 0.432 um step puts the partition pins on the top's M5 tracks and the
partition edges on placement sites. The top's flow rounds each channel and
the spine to its placement grid, so its outline differs from the figures
above by under 1 um. The outer edge carries 1,169
engine pins over 188 um. On M5 (48 nm pitch) that edge has about 3,900
tracks, so the pins take under one track in three.

About 860 signals leave the spine's west end for the partitions, counting
the common install and register request buses once and every per-partition
bus (scan, register responses, events, drop pulses, valids and busy) eight
times. The spine and its two channels give 50 um of height, about 1,800
tracks on M4 and M6, so these signals take under half of them. The top's
own cells took 3,289 um\ :sup:`2` in its placement on a stand-in partition
view, 15% of the rows that the top keeps (spine and west strip) on that
outline, so the spine height is set by its wiring, not by its cells.

Power and IR drop
-----------------

Partitions carry their own grid on M1, M2, M5 and M6, with supply pins on
M6. The top adds M7, M8 and M9 straps, and over each partition's vertical
centre line a VSS strap on M7 beside the VDD strap there, so that both nets
have a strap within 1 um of the line, along which the sign-off IR analysis
feeds the partition's current into its pins. Bumps sit on a 50 um array with VDD
and VSS alternating, so each rail's nearest bumps are about 71 um apart. M8
and M9 are sized from that bump lattice, and the IR analysis feeds each bump
over its pad footprint on M9, not at one point. Over the 800.3 x 330.8 um
outline the array holds about 96 bumps (estimate).

The requirement allows 3% static drop per rail at 1.25 times the worst-load
power. Static drop is linear in current, so this equals 2.4% at the
worst-load power. The drops of the two levels add, so the 2.4% is split
as 0.5% for the partition and 1.9% for the top. The partition's share is
small because its current runs only from its M6 pins down to the rails over
short distances. The top carries every partition's current from the bumps
across the lattice. The same limits hold in shift mode.

.. list-table:: Power inputs for IR
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Full load
     - Shift
   * - fakeram7_64x256, each (estimate)
     - 2.5 mW
     - 0.1 mW
   * - fakeram7_128x64, each (estimate)
     - 1.2 mW
     - 0.1 mW
   * - SRAMs of one partition (estimate)
     - 11.2 mW
     - 0.5 mW
   * - Standard cells
     - from the ``workload`` run
     - from the ``shift`` run

The SRAM figures are estimates, because the kit gives no power model for
its fakeram macros, so every IR result that includes them is an estimate
too. The worst load is all ports at line rate with every association in
overlap and half the packets ambiguous. The ``workload`` run saturates every
port (about 333 Mpps inbound and 500 Mpps outbound), which is more than the
worst load, and its activity is used for throughput and IR.

The idle standard-cell power must be at most 15% of the full-load
standard-cell power. Full load for this ratio is the ``paced`` run, which
offers 298 Mpps per direction with half the inbound packets ambiguous. The
saturated run would inflate the denominator, so it is not used here. Idle
power is taken with every valid input low and the tracker empty, after the
idle gates have closed.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, so the
clock tree's latency is not part of either side's share. The requirement
sets the descriptor, verdict, context and AXI4-Lite budgets. The others are
set here.

.. list-table:: Port budgets in func and capture
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input
     - Output
     - Clock
   * - ``ib_desc_valid``, ``ib_desc_data``, ``ob_desc_valid``,
       ``ob_desc_data``
     - 450 ps
     -
     - ``clk``
   * - ``vd_valid``, ``vd_data``
     - 400 ps
     -
     - ``clk``
   * - ``ib_ctx_*``, ``ob_ctx_*``
     -
     - 500 ps
     - ``clk``
   * - ``ib_desc_ready``, ``ob_desc_ready``, ``vd_ready``
     -
     - 600 ps
     - ``clk``
   * - ``cm_valid``, ``cm_data``
     -
     - 500 ps
     - ``clk``
   * - Partition ports facing the top (``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``inst_*``, ``reg_*``,
       ``evt_*``, ``drop_pulse``, ``alarm``)
     - 500 ps
     - 500 ps
     - ``clk``
   * - Top scan ports (``top_scan_*``, ``pN_scan_*``)
     - 200 ps
     - 200 ps
     - ``clk``
   * - ``shift_clk_run``
     - 1.0 ns
     -
     - ``test_clk`` (every mode)
   * - ``s_axi_*``
     - 900 ps
     - 900 ps
     - ``axi_clk``

In shift mode every port of the partition, scan ports included, has an input
and output delay of 2.0 ns against its shift clock. At the top, every port
is timed against the phase that clocks its registers, at the block boundary,
by the tester's timing set below. Phases 1 to 3 clock no register of the
top, so their ports count from the phase's generated edge, as the tester
makes it from ``test_clk``. Phase 0 ports count from the mean arrival at the
top's phase 0 registers. ``shift_clk_run`` keeps its ``test_clk`` budget,
and the AXI ports are timed against ``shift_clk0``. ``test_mode`` and
``scan_en`` are constant in each mode by case analysis. ``rst_n`` and
``axi_rst_n`` at the top are asynchronous inputs, bounded by a maximum delay
of 1.0 ns to their synchronizers.

.. list-table:: Tester timing set in shift mode, from each phase's rising edge
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Time
     - SDC
   * - Scan and other inputs change
     - 1.5 to 2.5 ns
     - input delay -min 1.5 ns, -max 2.5 ns
   * - Outputs are strobed
     - 8.0 ns
     - output delay -max 2.0 ns, -min 0
   * - Next edge of the phase
     - 10.0 ns
     -

The inputs change late enough that the phase has reached every register of
the level before the next value arrives. The top's clock paths reach a
partition's registers about 0.9 ns after the phase's edge at SS (0.4 ns to
the partition pin and the view's 463 ps inside), so a 1.5 ns earliest change
keeps hold without delay buffers on the scan inputs, while 7.5 ns remain for
setup at the far end of the spine.

The engine ports keep the same budgets at the top, because between a
partition's outer edge and the die edge there is only the edge strip, where
each port has its buffer and about 4 um of wire. The derivations below use these estimates at the
slow corner: 60 ps clock-to-output of a flop, 30 ps of setup, and 75 ps per
100 um of buffered wire.

- Ready outputs leave a register placed at the pin, so the partition needs
  about 60 ps plus a short route and a port buffer. The engine uses ready in
  its own pipeline enables, which is more logic than taking a context into a
  register, so it gets 600 ps, and the partition keeps 370 ps of the 970 ps
  that remain after uncertainty.
- The commit result is a registered bus that the engine takes into its table
  of held packets, like a context, so it gets the context budget of 500 ps.
- The top's logic is up to about 600 um from ``u_part3`` and ``u_part7``.
  That run alone costs about 450 ps, which leaves no room for a port budget
  on either side. The install, register and reset nets are therefore
  registered in the spine beside each partition and again at the partition
  pins, and the long run takes a cycle of its own inside the top (60 + 450 +
  30 ps against 970 ps). Each hop between a spine register and a partition
  pin register is at most about 120 um (under 100 ps of wire), so the cycle
  is split nearly evenly. The top side gets 500 ps and the partition keeps
  470 ps, each for a register, a buffer and its part of the wire.
- The top's scan pins lie on the west edge, and a scan run climbs the west
  channel and follows the spine to its partition's inner edge, up to about
  800 um to the first flop of a chain. In func and capture modes no
  register captures a scan input, because ``scan_en`` is 0, so these
  budgets only give every port a delay and a hold check. Setup from the scan
  inputs and to the scan outputs is not checked in those modes. The bench
  asserts that ``scan_en`` stays low in every run of them. The tester keeps
  200 ps at the top, and the partition's scan ports take the 500 ps of its
  other spine ports. The scan paths that carry data are timed in shift mode,
  against a 10 ns phase.

Flat timing of the whole hierarchy checks these splits against the routed
layout.

Figures to be measured
----------------------

The last column names the run that measures each figure. Only the
partition's utilization has a figure so far (51.9% after placement, see
`Sizes`_), and it is an estimate until the partition is routed.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Figure
     - Target
     - Run
   * - ``bench_ib_mpps``, ``bench_ob_mpps``
     - at least 298
     - Partition bench, ``workload`` run
   * - ``bench_ib_latency_cycles``
     - at most 6
     - Partition bench, ``latency`` run, from idle with the gate closed
   * - Partition utilization
     - 52%
     - Routed partition
   * - Idle to full-load standard-cell power
     - at most 15%
     - ``paced`` run and an idle interval, on the final netlist
   * - Static IR drop, func and shift
     - 0.5% partition, 1.9% top
     - ``signoff run`` at each level, with the ``workload`` and ``shift``
       activity
   * - SLVT share
     - at most 28% of cells
     - Final netlist of each level
   * - Hold-buffer area
     - under 8% of cell area in every mode
     - Final netlist of each level
   * - Chain lengths
     - within 5% at each level
     - Stitched netlist of each level

References
----------

Y. Monnet, *Etude et modélisation de circuits résistants aux attaques non
intrusives par injection de fautes*, doctoral thesis, Institut National
Polytechnique de Grenoble, 2007. Sections 2.5.3.3, 2.5.5.3 and 5.3.2.
