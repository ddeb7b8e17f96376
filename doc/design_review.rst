Selfheal-RKE design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row below is a fault shown with a
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are those of the partition bench unless the
top bench is named. The severities are these.

breaks function
   Wrong packets, keys or state at the ports.
blocks sign-off
   A target cannot be met, or cannot be measured as planned.
costs margin
   The target is met with less room than it needs.
minor
   The documents disagree, with no effect at the ports.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The commit unit wrote a row two cycles after reading it. A verdict
       that reads row 5 in cycle 20 writes it in cycle 22, the cycle in
       which the next slot's verdict must read row 9 from the same
       single-port macro.
     - breaks function
     - Reads in cycle A, writes in cycle B of the next slot, and a one-slot
       bypass. The transmit PN uses the same schedule.
     - ``verdicts`` run, with an assertion of at most one access per macro
       per cycle. Murphi pipeline model (``make model``).
   * - R2
     - A key install wrote the receive state while a commit to the same row
       was in flight. The commit had read the row before the install and
       wrote it back after, so the new key went live with the old
       generation's lowest acceptable PN. A write without a read would have
       zeroed the other half under a valid code.
     - breaks function
     - The install's receive-state part enters the commit pipeline as a
       pseudo-verdict in its own slot, with ``vd_ready`` low, and merges
       only its own half.
     - ``install`` run, with verdicts on the same association in the slots
       before and after. Murphi message model.
   * - R3
     - No port returned the commit decision. A frame with PN 1000 sent twice
       got two contexts and passed the tag check twice, so the duplicate
       was forwarded. A PN below the lowest acceptable PN and a code error
       found at commit were also forwarded.
     - breaks function
     - Valid-only commit result port (``cm_valid``, ``cm_data``), one result
       per verdict a fixed number of cycles later. The engine holds each
       packet until then.
     - ``replay`` run, with a replayed PN, a PN below the lowest acceptable
       PN and an injected receive-state error
   * - R4
     - The workload could not show 298 Mpps. Line rate with minimum frames
       offers 297.6 Mpps, and the accepted rate cannot exceed the offered
       one. Latency taken from the loaded run included contention.
     - blocks sign-off
     - The workload holds every valid high and reports the accepted rates.
       Latency is measured in its own run from idle, from the first cycle of
       ``ib_desc_valid``, with the gate closed and the worst slot phase.
     - ``workload`` run (``bench_ib_mpps``, ``bench_ob_mpps``), ``latency``
       run (``bench_ib_latency_cycles``)
   * - R5
     - With an entry held from acceptance to verdict, an entry lives
       4 + 32 + 1 = 37 cycles for N = 16. One unambiguous descriptor per slot
       then settles at 16/37 per cycle (432 M/s instead of 500).
     - breaks function
     - An entry is taken when the first context leaves and freed in the cycle
       its verdict is accepted. A full tracker holds the issue stage. The
       count was later raised to N + 2 (S6).
     - ``full_rate`` run, one unambiguous descriptor per slot at a round trip
       of exactly 2N cycles, with no stall expected
   * - R6
     - Transmit reached its threshold with no live new key. Switching would
       read rows never written or a retired key, and staying would let the
       56-bit PN wrap and reuse a GCM nonce.
     - breaks function
     - Switch only to a live new key. Otherwise stay, send
       ``rekey_needed``, and drop from the last PN with ``pn_exhausted``.
     - ``threshold`` run, with and without a new key, up to the last PN
   * - R7
     - The synchronous reset did not reach a partition whose idle gate was
       closed. With port 5 idle during a core reset, ``u_part5`` kept its
       alarm, install beat count and tracker, and a later install completed
       a stale row.
     - breaks function
     - The gate's enable includes the synchronized reset and every wake
       source. The minimum core reset covers the synchronizer, the reset
       pipeline and the gate.
     - ``resets`` run with an idle partition at the minimum length, and the
       top bench ``reset`` run. Gate-level simulation from random starts
       (``signoff run``, check ``gatesim``).
   * - R8
     - The modes left ports unconstrained. In func no clock timed the scan
       ports, in shift no clock timed about 1,150 engine ports, and a
       partition view written from one mode's SDC lacked the other mode's
       arcs at the top.
     - blocks sign-off
     - Every mode's SDC defines all clocks of its level, with case analysis
       at the roots. Every port has a delay in every mode. Partition views
       are written from an SDC with both clocks and free test inputs, one
       corner per session.
     - ``signoff run --early`` in every mode at both levels. The top's
       shift-mode timing, which must show the partition scan arcs.
   * - R9
     - With single-point feeds on an alternating bump array, each rail's
       bumps are about 71 um apart, and the top's drop comes to about 3.7%
       at worst load (review estimate).
     - blocks sign-off
     - M8 and M9 sized from the bump lattice, each bump fed over its pad
       footprint, and the limit split as 0.5% for the partition and 1.9%
       for the top
     - ``signoff run`` IR check at both levels, in func and shift, with the
       bump sources: partition 0.39% at full load and 0.16% in shift
       (part-signoff-5); top VDD 1.59% and VSS 1.64% at full load, and
       0.63% and 0.65% in shift (top-signoff-7, top-shift-7), after a VSS
       strap was added over each partition's centre line, along which the
       analysis feeds the partition's current into its pins; before it VSS
       read 1.9044%, over the top's share (top-signoff-5)
   * - R10
     - SRAM input hold buffers exceeded 8% of cell area. The 1,129 clocked
       macro inputs of a partition at about five BUFx2 each come to
       411 um\ :sup:`2`, 10.4% of the cell area, before shift-mode hold.
     - blocks sign-off
     - The macros' clock pins are hung one or two levels above the register
       leaves after the tree is built, so the macros are clocked about 60 ps
       early and their input hold closes by skew.
     - Hold-buffer area script, every mode, both levels: 4.93% of the
       partition's cell area after its timing ECO (part-signoff-5), 8.02% of
       the routed top's after the third round of its placement and routing
       ECO, over the limit, because the round took 284 other buffers out
       (build/top6, top-checks-7; 7.99% after the second round, 7.80% after
       the first). The macros were clocked 18 ps late to 48 ps early
       of the registers' mean, not 60 ps early at every macro.
   * - R11
     - About 430 west pins fitted the spine's 30 um mouth only at 78 to 85%
       of the M4 and M6 tracks, beside the spine's own buses.
     - costs margin
     - A west channel of about 10 um takes the pins over the whole west
       edge.
     - Floorplan target script in CI (pin sides and pitch)
   * - R12
     - Partition ports to the top had no budget, while the top's logic is
       up to 600 um from ``u_part3`` and ``u_part7``. A path of
       60 + 450 + 900 ps missed 970 ps by about 400 ps in flat timing.
     - blocks sign-off
     - Budgets derived from the spine distance. Install, register and reset
       nets are registered in the spine beside each partition and again at
       the partition pins.
     - Flat timing script of the whole hierarchy (``make flat-timing``):
       on the top of top-signoff-3 it read the spine-to-partition
       register bits at -230.3 ps of setup at SS, against -77.0 ps for the
       top's run on the views, because a spine bit fanned out to four
       partitions arrived with a 1,064 ps transition; after the top's
       placement and routing ECO (top-signoff-4) it reads -174.8 ps against
       -138.7 ps (flat-5), after its second round -143.0 ps against
       -107.3 ps (flat-6), on the scan port paths that run through the
       row-less channels, and after its third round, which rebuilt those
       paths, -38.8 ps against -0.6 ps (flat-7), on engine input bits into
       the partitions' SA table reads.
       ``signoff run --early`` of the partition.

The review also raised these points without a full failing case, and the
plan carries each of them: a status word that failed its check is never
written back, the first salt install keeps the unused half of an unwritten
row, the root multiplexer switches only with both clocks stopped, the
``axi_clk`` and ``clk`` trees are balanced at the top's crossings, and the
chain spread across the two levels is reported.

Second review of the plan
-------------------------

Each case was checked against the specification and the interface document
as they now stand.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 14 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - S1
     - A dropped descriptor produced no response. An engine that pairs
       contexts with packets in order then paired every later context with
       the wrong packet.
     - breaks function
     - One response per accepted descriptor, in order, with a drop context
       for a dropped one. No verdict is returned for a drop context.
     - Fixed in the interface and the specification
     - ``responses`` run
   * - S2
     - Stopping ``test_clk`` could leave two shift phases high. A change of
       ``scan_en`` then made an extra edge at the root multiplexer and
       shifted the chain by one bit.
     - breaks function
     - ``shift_clk_run`` starts and stops the generator on whole periods with
       the phases parked low. ``clk`` is stopped low before ``scan_en``
       changes.
     - Fixed. The specification now also bounds the parking time and gives
       the tester's sequence.
     - Top bench ``shift`` run, around each ``scan_en`` change. Scan shift
       simulation through every chain.
   * - S3
     - An ambiguous packet's tracker entry kept one key generation although
       two keys were issued. A reinstall of the other slot went unseen, and
       a verdict under that slot was committed.
     - breaks function
     - The entry keeps the generations of both slots and checks the one of
       the slot that the verdict names.
     - Fixed in the specification
     - ``install`` run, reinstalling either slot with an ambiguous packet in
       flight
   * - S4
     - A tracker tag was reused while the engine still held the previous
       packet under it, so the engine could not tell the two results apart.
     - breaks function
     - A reuse bit in the context, the verdict and the commit result. The
       engine indexes held packets by the 6-bit tag.
     - Fixed in the interface and the specification
     - ``random`` run, with varied round trips and timeout reclaims
   * - S5
     - The idle-power ratio was taken against the saturated workload, which
       is more than full load, so it could pass an idle power that real full
       load fails.
     - blocks sign-off
     - Full-load power comes from a run paced at 298 Mpps per direction. The
       saturated run stays for throughput and IR.
     - Fixed in the specification
     - ``paced`` run and the idle-power script
   * - S6
     - N entries could not sustain full rate at a 2N round trip with
       registered contexts. The cycle before the context leaves and the
       cycles after the verdict cost one slot in every N + 1.
     - breaks function
     - N + 2 entries
     - Fixed in the interface and the specification
     - ``full_rate`` run

Later findings
--------------

These were found while the specification was completed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 14 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - P1
     - A core reset clears the tracker and its reuse bits. A packet that the
       engine holds across the reset under tag ``{1, i}`` and the first
       packet after the reset that takes entry *i* carry the same tag, so a
       late verdict for the old packet commits the new one.
     - breaks function
     - None in the design. The engine must drop its held packets and send no
       verdict for them when the block's core reset is asserted.
     - Rule in the integration notes
     - ``resets`` run and top bench ``reset`` run, whose engine models
       follow the rule
   * - P2
     - A verdict that comes after its entry was reclaimed, reallocated and
       freed again meets the entry with its original reuse bit, and commits
       against another packet.
     - breaks function
     - None in the design. The engine must return every verdict within
       ``VERDICT_TIMEOUT`` cycles of the packet's first context, or drop the
       packet without a verdict.
     - Replaced by M2, which halves the deadline
     - See M2
   * - P3
     - ``STATUS`` bit 3 (core domain in reset) can never be read as 1,
       because the AXI ready outputs are low while either domain is in
       reset.
     - minor
     - The bit is removed, and bits 31:3 of ``STATUS`` read zero
     - Closed in the interface document and the RTL
     - Every ``STATUS`` read of the top bench compares the whole word but
       the install busy bit

Review of the first full pass
-----------------------------

The landed design was read after its first full pass, from the documents,
constraints, floorplan and pin scripts, run records, layout pictures and
worst paths, without running a flow. Each row is a case in which the design
misses a requirement, closes timing that it need not close, or reads its
own figures wrongly.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 14 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - C1
     - The scan ports of ``u_part1`` to ``u_part3`` and ``u_part5`` to
       ``u_part7`` sat on the north and south die edges at the channel
       mouths, against the rule that test pins go on the west edge. Their
       192 nets ran along the row-less channels, where their repeaters were
       legalized up to 130 um away, and a third ECO round had to rebuild
       them.
     - blocks sign-off
     - Every test and AXI4-Lite pin on the west edge, each scan net routed
       along the spine to its partition's inner-edge scan pins, with its
       repeaters placed by the flow's own stages
     - Pins moved; the top on the new pins reaches global route with no
       overflow (top-grt-8, top-grt-10), not yet routed
     - Top floorplan check in CI, with a bad case that moves a scan pin
       off the west edge
   * - C2
     - The scan ports were held to the 1 ns period in func and capture,
       where ``scan_en`` is 0 and no flop selects its scan input. From a
       west-edge pin up to 700 um from its chain that cannot close.
     - blocks sign-off
     - Delays and hold checks kept, setup from the scan inputs and to the
       scan outputs not checked in func and capture, with the reason in
       the SDC
     - In the SDCs; sign-off's constrained and exceptions checks pass
       (top-sdc-9)
     - Sign-off's exceptions and constrained checks; a bench assertion
       that ``scan_en`` stays low in every func and capture run
   * - C3
     - In shift mode the ports of phases 1 to 3 counted from a partition's
       ``shift_clk`` pin plus the view's insertion (463.4 ps at SS), which
       the sdc check reads as a minimum input delay over the budget's 0
       and flat timing as 240.9 ps of hold. A tester cannot align its edges
       with a partition's internal clock.
     - blocks sign-off
     - A tester timing set against each phase's edge at the block boundary
       (inputs change 1.5 to 2.5 ns after it, outputs are strobed 8.0 ns
       after it), used by the SDC, the sign-off configuration and flat
       timing
     - In the SDC and configuration; sdc passes (top-sdc-8), and flat
       shift hold went from -240.9 to +27.7 ps at SS (flat-8). The flow
       balances the two partitions of each phase after global route
     - The sdc and slack checks in shift; flat timing in shift at SS and
       FF
   * - C4
     - ``ib_desc_data[105:100]`` passed the ready and slot multiplexers
       into the SA table's 6-to-64 decode and its 128 select registers in
       the cycle of their 450 ps input delay. The view gave bit 103 a
       setup of -9.7 ps and a hold of 336 ps, and flat timing missed setup
       by 38.8 ps on 1,286 endpoints. ``ob_desc_data[5:0]`` reached the
       second port's selects the same way.
     - blocks sign-off
     - The SA table reads the inbound and outbound rows from the units'
       stage 1 registers and decodes them in the B cycle, so that each
       index pin reaches one register through at most one gate. The
       inbound latency stays 5 cycles.
     - In the RTL. The top's worst setup at global route moved from the
       index inputs (-72.3 ps) to -6.4 ps elsewhere (top-grt-10). The
       partition missed setup by 18.4 ps on the new outbound read after
       its first ECO round (part-signoff-7). A second round sizes on the
       routed wires and then swaps threshold voltage, and the partition
       gives SIGNOFF PASS with +7.8 ps (part-signoff-8). On the mended RTL
       of commit 5a091b7 two rounds left -29.8 ps (part-signoff-9), and a
       third round (``part-eco3``) gives SIGNOFF PASS with +15.6 ps
       (part-signoff-11)
     - Partition bench (latency and workload runs); flat timing; the
       top's slack
   * - C5
     - Flat timing read the paths across a partition edge 38 ps worse in
       setup and 26 ps worse in hold than the top's run on the views
       (flat-7 against top-signoff-7).
     - costs margin
     - Flat timing counts the ports from the references of the top's
       sign-off run. The views now carry the partition's 5% derates in
       their setup and hold arcs, which write_timing_model had set aside
       (runs/part/views-flat-c5.rst)
     - Hold within 3 ps of flat on build/part5's views; setup up to 15 ps
       worse than flat on ``ib_desc_data[105]``, whose pin wire a Liberty
       pin cannot carry. On the current partition and the top before its
       ECO stage (flat-10 beside top-slack-11), func hold at FF reads
       -3.8 ps flat and +5.4 ps on the views on ``u_part3`` ``cm_data`` into
       its ports: the view's clock-to-output arc is about 9 ps longer than
       the flat path. Cause: a Liberty arc holds one delay, and
       write_timing_model gives it the latest path's, while hold needs the
       earliest; on build/part8's tree database at FF every output's arc
       spreads by 5 ps or more (``cm_data[15]`` 9.5 ps, of which 6.3 ps
       in the clock tree, from its max against its min slew). The views
       stage now writes each arc's spread and the top's ECO stage takes it
       off the arcs' min delays (commit 7c4ae72). On build/top15 the
       stage's first step assigned 59,904 such delays, the widest spread
       38.8 ps at SS (runs/top/top-build-15.rst). Open: the stage's result
       on that top, and flat timing on it
     - ``make flat-timing`` beside the top's sign-off run on the same
       databases
   * - C6
     - The top's hold buffers were 8.02% of its cell area, not split by
       class.
     - blocks sign-off
     - The hold-buffer check lists the buffers by source and sink class.
       The install crossing (``u_install_stage`` to ``u_install_bcast``)
       holds about 3,500 of the 5,868, and the partitions' ``reg_rdata``
       into the spine registers 1,324. The staging registers now run on
       ``clk``, so only the 38-bit staging write crosses.
     - 4.97% of the top's cell area (3,660 buffers, 271.8 of 5,468.4 um2)
       on build/top11's routed ECO variant (top-eco-12), against 8.02% on
       the earlier routed top
     - ``make check-hold-buffers-top``
   * - C7
     - About 0.9 ns of clock path under 5% OCV across the hierarchy: 463 ps
       inside each partition at SS, about 400 ps to the partition pins and
       780 ps to the top's own registers, on paths that share little.
     - costs margin
     - Latency targets for the partition and top trees. A report of the
       latency and skew of every clock in every mode (``make
       report-clock-latency``) is in place.
     - Open: no tree changed
     - Latency and skew report per clock and mode
   * - C8
     - The top's sign-off database came from three ECO rounds run by hand
       on linked builds, and no clean build repeats it.
     - blocks sign-off
     - Lasting fixes in the flow's stages, one scripted ECO stage a level,
       and every figure from a clean ``make signoff``
     - Open: the flow holds the lasting fixes, and each level's finished
       database comes from its flow's own stages: the partition's two
       scripted ECO rounds (``part-eco``, ``part-eco2``) and the top's one
       scripted ECO stage (``top-eco``). A clean ``make signoff`` from
       commit 585dd5c repeated the partition's SIGNOFF PASS with
       part-signoff-8's figures and was stopped before the top; the top's
       stage has not passed sign-off (top-signoff-9)
     - That run
   * - C9
     - Two mutants survived at each level: the outbound salt read kept for
       a dropped descriptor, the beat-8 install gate enable and one row
       gate's test enable.
     - costs margin
     - Bench assertions on the clock gate enables and on SRAM reads for
       dropped descriptors, in a probe bench that runs in the coverage and
       mutant checks
     - The salt read mutant is caught at both levels (29 of 30 each). The
       two gate mutants survive: each assertion fails on its mutant in RTL
       simulation, but sign-off's mutant runs flatten the design and keep
       only the SRAM instances
     - Mutant runs
   * - C10
     - ``STATUS`` bit 3 could never read as 1 (P3).
     - minor
     - The bit is removed
     - Closed
     - See P3

Model checking
--------------

These counterexamples were found by the Murphi models (``make model-cex``).
Each is written up in ``tests/cases`` and checked by the partition bench:
M1 as a directed case of the ``install`` run, M2 and M3 by the bench's engine
model, which fails a run whose stimulus would break the rule.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 14 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - M1
     - An install into a live slot wrote the receive-state half before the
       control word. A verdict on the old key that read the control word in
       between passed the generation check and committed into the new key's
       half, so the new key started with a PN of the old key marked.
     - breaks function
     - The install's header beat clears ``live[s]`` and moves ``old_slot``
       at once, so verdicts of the old key get ``retired``.
     - Fixed in the specification and the RTL, where the header beat runs a
       retire of the slot before any row is written
     - ``install`` run (a verdict of the old key during a reinstall gets
       ``retired``). Runs ``cex1_messages`` and ``cex1_commit_pipeline``.
   * - M2
     - A verdict that came after its entry was reclaimed and taken twice
       more carried the same 6-bit tag as the current packet. It committed
       that packet's PN, and the engine held two packets under one tag.
     - breaks function
     - None in the design, because one reuse bit cannot tell two reuses
       apart. The engine must present each verdict within
       ``VERDICT_TIMEOUT`` / 2 cycles of the first context, or never.
     - Rule in the integration notes
     - The partition bench's engine model enforces the deadline. Run
       ``cex2_messages``.
   * - M3
     - A packet stayed in flight while its slot was installed
       2\ :sup:`g` times (g generation bits). Its verdict passed the
       generation check against the newest key.
     - breaks function
     - None in the design. Software makes at most 15 installs into one
       slot within 2 x ``VERDICT_TIMEOUT`` cycles, the longest life of a
       tracker entry.
     - Rule in the integration notes
     - ``install`` run (15 installs with a packet in flight). Run
       ``cex3_messages``.
