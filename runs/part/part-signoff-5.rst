Partition: whole sign-off of the finished copy
==============================================

The finished copy of part-finish-5 (build/part5: build/part3's rerouted
database, then the committed finishing and reroute steps of the timing ECO)
was judged by a whole run, ``signoff run signoff/rke_part.toml -j 4 -D
part_work=build/part5 -D part_variant=eco --record`` (26 minutes), and by
the shift-mode power and IR run, ``signoff run signoff/rke_part_shift.toml
-j 4 -D part_work=build/part5 -D part_variant=eco --only power,ir``. Its
timing views were then written one corner a session (``make -o part-eco
part-views PART_WORK=build/part5``, 2 minutes).

Result
------

.. code-block:: text

   SIGNOFF PASS rke_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        setup/func/SS: 0.010784 ns, u_ob.bypass_word[14]$_DFF_P_/QN to u_ob.ob_ctx_data[303]$_SDFF_PP0_/D
                      hold/shift/FF: 0.00775 ns, ib_desc_data[99] to u_ib_sel.s1_tag_present$_DFFE_PP_/D
   PASS  clocks       port_skew/func/SS/clk: 0.021226 ns (at most 0.05); slew/func/TT: 45.88 ps (at most 60)
   PASS  electrical   slew/func/SS: 0 pins over; worst _58201_/A 0.2722 ns (at most 0.32)
   PASS  ir           drop/VSS 0.39286 %, drop/VDD 0.38686 % (at most 0.5), both at u_tx_pn.u_macro
   PASS  drc          ran 258 rules
   PASS  lvs          0 shorts, 0 of 46803 nets open
   PASS  equiv        9003 of 9003 registers' next states proved equal to the synthesised netlist
   PASS  mutants      all: 26 of 30 caught (at least 85%); control: 18 of 20 (at least 70%)

   rke_part_shift: PASS power 15.57 mW on the run test=shift; PASS ir drop/VSS 0.15914 %, drop/VDD 0.15157 %

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-4
     - part-signoff-5
   * - Verdict
     - FAIL (slew, port skew)
     - PASS
   * - Setup WNS, SS
     - +11.0 ps
     - +10.8 ps
   * - Hold WNS, worst mode and corner
     - +0.4 ps (shift, FF)
     - +7.8 ps (shift, FF)
   * - Slew pins over 320 ps
     - 9
     - 0
   * - Port skew, SS
     - 66.6 ps
     - 21.2 ps
   * - IR drop VDD / VSS, full load
     - 0.39 / 0.39%
     - 0.39 / 0.39%
   * - IR drop VDD / VSS, shift
     - 0.15 / 0.16%
     - 0.15 / 0.16%
   * - Power, full load / shift
     - 38.9 / 15.6 mW
     - 38.9 / 15.6 mW

Open
----

Six mutants survived this run (numbers 5, 8, 12, 20, 90 and 101 of the
default draw): a stuck drop term in the outbound salt read, the beat-8
install gate enable, the inverted shift clock input of the root
multiplexer, and three busy terms of the idle gate. The tests of commit
72f889a catch 12, 20, 90 and 101 (``signoff run --only
bench,coverage,mutants``: 28 of 30 and 20 of 20); 5 and 8 survive.

build/part5 was finished by the committed steps on a copy of build/part3's
database rather than by ``make part-eco`` from synthesis, so this verdict
belongs to that copy. ``make part-views`` then built build/part from
synthesis with the committed flow (route 47 minutes, timing ECO 104
minutes with the finishing step's 68 markers and the reroute step, four
threads). Its final netlist and LEF are byte-identical to build/part5's,
its Liberty views differ in the fifth decimal of a few values, and its DEF
in some wires of the reroute. ``signoff run signoff/rke_part.toml --only
slack,electrical,clocks,routing -D part_work=build/part`` passes all four
with the same setup (+10.8 ps) and hold (+7.8 ps); the rest of the whole
run was not repeated on it. The views written from it have the same LEF as
build/part3's. The slow-corner setup margin is 10.8 ps and the fast-corner
hold margin 7.8 ps, against the 4 to 6 ps by which flat timing of a
hierarchy can read hold inside a block worse.
