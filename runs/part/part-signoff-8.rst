Partition: second timing ECO round and sign-off
===============================================

After the first ECO round, build/part7 missed setup by 18.4 ps on four
endpoints behind the install row override (``u_sa_table.install_read_b`` to
``u_ob.s2_error``, part-signoff-7). The path is long on wire, not on logic.
The override select fans out to 24 loads, the row decode behind it drives 21,
and a slew buffer that the first round's finishing step placed after its own
threshold-voltage swaps took 116 ps on a 27.6 fF wire. Swapping that buffer
alone to SLVT moved the slack by 0.9 ps in a trial session, so the delay sits
in the routed wires.

The first round's repair met +30 ps on placement estimates and came back at
-66 ps once routed, because every wire was estimated. The second round
(``make part-eco2``, ``flow/part/eco2.tcl``, commits 543682b and 78f7e50)
works on the routed database with the extracted parasitics read in, so only
the nets of the cells that it changes are estimated. It sizes the failing
paths with 20 ps of margin, repairs hold to 10 ps, legalizes only the
changed cells and routes their nets. Once the flow has extracted the result,
a swap step moves the cells of the paths that still fail to a faster
threshold voltage, which leaves every wire in place.

.. code-block:: text

   rke: eco2 size, before: setup -18.4 ps (tns -33.8 ps) at slow, 199.9 ps at fast; hold 16.5 ps at slow, 6.4 ps at fast
   rke: after sizing: setup 20.1 ps (tns 0.0 ps) at slow, 199.9 ps at fast; hold 16.5 ps at slow, 6.4 ps at fast
   rke: after hold repair: setup 20.1 ps (tns 0.0 ps) at slow, 199.9 ps at fast; hold 23.6 ps at slow, 10.0 ps at fast
   rke: cells added or resized 110, threshold-voltage swaps 66
   rke: 484 nets to route
   rke: no access point for u_inflight.g_entry\[0\].entry_word\[10\]$_DFF_P_/SI, routing again without the wires of _07130_
   rke: detailed routing left 306 violations
   rke: wires of 223 nets named in the markers cleared
   rke: detailed routing left 0 violations
   rke: eco2 swap, before: setup -6.4 ps (tns -6.4 ps) at slow, 199.8 ps at fast; hold 22.7 ps at slow, 9.9 ps at fast
   rke: 59 threshold-voltage swaps

The sized cells' routed wires came out 26.5 ps slower than their estimates,
and the new worst path started at another select (``slot_b`` to
``u_ob.s2_error``, through an OR5x1 of 177 ps). The swap step closed it. In
the swapping session, OpenSTA's worst slack read -580.6 ps after the swaps,
although no path report found a path below -50 ps. A new session on the
written database read +7.8 ps, so the step prints no figure of its own and
the flow's timing report of the written database gives the result.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - build/part7
     - eco (part-signoff-7)
     - eco2 (part-signoff-8)
   * - Setup at SS, func
     - -18.4 ps, 4 endpoints
     - +7.8 ps
   * - Hold at FF, func
     - +6.4 ps
     - +9.9 ps
   * - Cell area
     - 7,337.4 um2
     - 7,344.4 um2
   * - Utilization
     - 53.6%
     - 53.6%
   * - Power at full load (TT)
     - 39.4 mW
     - 39.4 mW
   * - IR drop, VDD / VSS
     - 0.39% / 0.44%
     - 0.39% / 0.45%

The stage took 3,994 s at four threads, most of it in the two detailed
routes. The router stopped once on a pin without an access point, on a net
that the round had not touched, and started again without that net's
wires. The views (``make part-views PART_VARIANT=eco2``) took 418 s. Their
LEF is the same as the first round's. Of the 6,028 arcs of the SS view that
changed, 22 moved by more than 1 ps, the largest the setup arcs of
``vd_data[7]`` and ``ib_desc_data[22]``, which now ask 30.2 ps more setup
(-235.2 ps against -265.1 ps). The top built on the first round's views
(build/top10) was therefore timed again on these.

The swap step was added to the stage after its sizing and routing had run
on build/part7. The swap, the flow's final report, the GDS and the mode
timing were then run as the stage's recipe gives them, and the stage's key
was written for the new recipe. A clean build runs the whole stage.

Sign-off
--------

``signoff run signoff/rke_part.toml -j 8 -D part_work=build/part7
-D part_variant=eco2 --record`` (part-signoff-8, 16 min) gave
``SIGNOFF PASS rke_part: 28 passed``, with the pending row of the
partition's slack removed. An earlier start of the same run failed only
because that row had nothing left to cover.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 416 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  mutants      2 of 2 items passed, 844 s
   SIGNOFF PASS rke_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.007802 hold_slack_ns=0.009916 timed_endpoints=60501 ...

Mutants caught 29 of 30 of the draw (96.7%) and 20 of 20 control mutants.
The surviving mutant is the beat-8 install clock gate enable, as before.
Coverage was 99.72% of lines and 99.44% of branches. Clock skew was 109 ps,
the port registers' skew 35.6 ps and the worst clock slew 45.7 ps.

Not checked here: flat timing of the hierarchy on this partition, and the
top on these views, which are the next runs.
