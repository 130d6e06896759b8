.. ---------------------------------------------------------------------------
.. record.rst: run r13, the repairs of run r12 and release 1.3
.. ---------------------------------------------------------------------------

==========================================================
Run r13: run r12's sign-off misses repaired
==========================================================

Run r12 (runs/r12_area/record.rst) recovered 3.25% of release 1.2's cell
area, but its whole sign-off run failed the electrical check on one net
that the ECO's long-net repair had left. Run r13 takes run r12's routed
database (``5_4_route``; every stage up to the route has r12's inputs)
through the ECO with that repair mended, the reroute stage, the timing
stage with a new way out of router markers, and the final stage.

1 Flow changes
==============

1.1 Long-net repair
-------------------

The ECO's long-net repair (flow/long_nets.tcl) reads a net's routed wire
as a graph and cuts it where a buffer leaves no part over its capacitance
target. It joined two segments only where one ended on the other. A path
of a routed wire may branch part-way along another segment, and then the
branch stood apart from the driver. Net ``_070007_`` of run r12 branched
so: its driver reached 743 um of its 2,285 um of wire and none of its four
loads, and the repair reported ``no cut found``. Each segment is now cut
at every point of the wire that lies inside it. Read again on r12's routed
database, the driver reaches all 145 nodes of the net, and three cuts are
found.

A net that no size of its driver mends (``_067759_``, a
``sg13g2_nor4_2``, and ``_088402_``, a ``sg13g2_o21ai_1``, in r12) is now
cut as well, with no part over half of its wire, and its driver keeps its
cell.

1.2 Markers in the timing stage
-------------------------------

The timing stage (flow/timing_eco.tcl, ``5_7_timing``) resizes buffers and
inverters on the extracted wires and routes their nets again. On r13 its
first route left two Metal2 shorts between net ``net29378``, the output of
``place29378`` resized from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, and the
untouched net ``net29884``, through 11 passes. Two ways out were tried in
the same session and failed:

- both nets of the markers routed again from scratch on a new global
  route left the same 2 markers;
- ``place29378`` put back at its old cell and place, and its nets and the
  two nets routed again, left the same 2 markers, at the same place.

The database written after the second try held no Metal2 of either net at
the markers, so the router's own state in that session kept them. The
stage now lists the resized cells within 2 um of a marker and fails, and
the flow runs the stage again in a new process with the listed cells kept
at their size (``build/flow/5_7_timing_keep.txt``). A second failure stops
the flow.

The crossing nets came next. In a new session that kept ``place29378``,
the route left 4 markers of the same kind at two other resized buffers
(``place29328`` and ``place30895``), each a resized output net against a
passing net's Metal2 at the new pin. The stage now also takes the wires
off every net whose Metal1 or Metal2 wires or vias cross a resized cell,
so that the router can take them round the new pins. The keep list and
up to three sessions stay as the fallback; a failure that lists no new
cell stops the flow.

2 ECO
=====

The ECO found 165 pins over the search targets on 53 nets, as in r12, and
cut 39 nets with 71 buffers (r12: 36 nets, 65 buffers), with 14 drivers
sized up. No net was left. The three nets that r12 left:

.. code-block:: text

   flow: long_net_buf_4_038533 sg13g2_buf_4 at 586.1 1474.4 for a cut at 586.1 1474.4, 2 loads
   flow: long_net_buf_4_138534 sg13g2_buf_4 at 1044.5 1450.3 for a cut at 1044.5 1450.3, 1 loads
   flow: long_net_buf_4_238535 sg13g2_buf_4 at 1132.5 1453.2 for a cut at 1132.5 1453.2, 3 loads
   flow: net _070007_, 0.404 pF on 2285 um, cut 3 times
   flow: _164435_ sg13g2_nor4_2 at its strongest leaves a slew margin of -0.460 ns
   flow: net _067759_, 0.183 pF on 813 um, cut 2 times
   flow: _187537_ sg13g2_o21ai_1 at its strongest leaves a slew margin of -0.097 ns
   flow: net _088402_, 0.144 pF on 500 um, cut 2 times

The ECO repaired setup from -0.336 ns to +0.056 ns on the extracted wires
(new nets without wire), with hold at +0.065 ns. It routed 347 nets again.
The reroute stage found one tapered trunk stub and routed its net again,
which left none.

3 Timing stage
==============

After the ECO's and the reroute stage's routes the extraction read
-0.090 ns (r12: -0.037 ns). The stage resized nine cells, as the log
gives:

.. code-block:: text

   flow: routed slack setup -0.090 ns, hold 0.063 ns
   flow: resized slack setup 0.072 ns, hold 0.063 ns (extracted wires)
   flow: resized 9 cells, routes 27 nets again, 10 of them crossing the resized cells
   flow: extracted slack setup 0.072 ns, hold 0.063 ns

They are ``_122620_`` and ``_147109_`` (``sg13g2_inv_1`` to ``_2``),
``place32453`` (``sg13g2_buf_2`` to ``_4``) and six ``place`` buffers
(``sg13g2_buf_1`` to ``_2``). The first session routed with no marker, so
the keep list stayed empty.

4 Final database
================

The figures come from the flow's final report (runs/r13_signoff/6_final.txt)
and ``make cells`` (runs/r13_signoff/r13_cells.txt), against runs r11 and
r12.

==============================  ============  ============  ============  ==================
Figure                          Run r11       Run r12       Run r13       Aim
==============================  ============  ============  ============  ==================
placed cells                    82,270        76,420        76,421        at most 75,000
cell area (um2)                 1,344,048     1,300,302     1,300,364     at most 1,303,727
long-net buffers                              65            71
antenna diodes                  444           436           431
setup, slow (ns)                +0.038        +0.084        +0.069        at least +0.038
hold, fast (ns)                 +0.059        +0.063        +0.063        at least +0.050
utilization                     56.7%         55.8%         55.8%
==============================  ============  ============  ============  ==================

The cell area is 3.25% below release 1.2's and meets its aim. The count
misses its aim by 1,421 cells, for the reason that r12's record gives in
its section 3.2: the fanout limit of 8 binds the buffer trees.

5 Sign-off run
==============

The whole ``signoff`` run on r13 (``signoff run signoff/hurghada_wid.toml
--record -j 8``, about 2,200 s) ended ``SIGNOFF PASS hurghada_wid: 30 passed;
not applicable: frozen, levels, faults, record``, with the lock applying
and ``rebuilt`` comparing the views rebuilt from r13. It wrote
runs/signoff.csv. Its figures are given below beside release 1.2's and
run r12's.

=================================  ============  ============  ============
Figure (sign-off run)              Release 1.2   Run r12       Run r13
=================================  ============  ============  ============
verdict                            PASS          FAIL          PASS
setup, slow, OCV and 0.26 ns       +0.038 ns     +0.084 ns     +0.069 ns
hold, fast                         +0.059 ns     +0.063 ns     +0.063 ns
power, typical                     68.086 mW     67.646 mW     67.649 mW
  clock                            21.702        21.344        21.343
  registers                        32.330        32.388        32.388
  combinational                    4.392         4.251         4.256
  macros                           9.663         9.662         9.662
IR drop, VSS                       0.571%        0.575%        0.575%
IR drop, VDD                       0.39%                       0.389%
worst slew, slow                   0.461 ns      3.66 ns       0.453 ns
worst load                         275.1 fF      391 fF        277.7 fF
clock-pin slew, typical            106.2 ps                    116.6 ps
wire length                        5,598,288 um  5,542,460 um  5,545,328 um
=================================  ============  ============  ============

The electrical check passes in all three modes and corners: the worst slew
is 0.4525 ns at an SRAM data input (limit 0.5952 ns at the slow corner)
and the worst load 277.7 fF on ``_193919_/Y`` (limit 300 fF). DRC (the
kit's main decks, 590 rules), LVS (629,477 instances, 76,654 nets, 115
ports) and the routing check (0 opens, shorts and violations on 76,396
signal nets) pass. The power aim (68.09 mW at most) is met.

The static drop under BIST activity (``signoff run
signoff/hurghada_wid_bist.toml --only ir``) passed with 0.5275% on VSS and
0.5201% on VDD, against 1.6%.

6 Own scripts
=============

The own scripts ran on r13's final database and netlist, with the
following results.

==============================  ============================================================  =======
Script                          Measured                                                      State
==============================  ============================================================  =======
four-state simulation           passes on the RTL and on the final netlist                    passes
scan shift                      chains of 1,454 (six), 1,455 and 356 flip-flops               passes
insertion delay                 2.485 ns (2.609 ns with the derate), macro lead 1.184 ns      passes
electromigration                68.4% of the limit at most (a Metal5 strap beside a VSS tap)  passes
TopMetal2 spacing               7.920 um at least                                             passes
supply taps                     56.36 mA on VDD and 56.37 mA on VSS, 29.1% of VSS through     report
                                the busiest tap
read-enable mutant              caught by the planted-fault BIST run                          passes
clock trunk                     914 nets with the trunk rule at twice the minimum width,      passes
                                15.1% of the current limit at most
BIST on the final netlist       fault found alone, groups in order                            passes
==============================  ============================================================  =======

7 Views
=======

``make handoff`` rebuilt the views from r13. The LEF is byte for byte
release 1.2's and the pin table equals release 1.2's clean rebuild's. The
Liberty views move the port timing by up to 0.65 ns at the slow corner,
most on the ring inputs' setup (3.145 to 3.791 ns), and the ``scan_en`` and
``test_mode`` pins load the chip's drivers with 7.7 fF and 36.0 fF, where
release 1.2's views gave 80.9 fF and 102.1 fF. They are committed in
views/ (commit ff86532), and the integration notes give the new tables,
printed by scripts/liberty_ports.py.

8 Release
=========

Release 1.3 is commit 33fb97b with run r13. A clean ``make signoff``
(a clone of b6f663a, fast-forwarded to ff86532 after its timing stage
stopped, and to 33fb97b during its sign-off run) rebuilt every database
of r13 byte for byte and ended ``SIGNOFF PASS hurghada_wid: 30 passed``,
with every own script and BIST on the final netlist passing, and the
release run in the project's checkout ended ``SIGNOFF PASS hurghada_wid:
31 passed``. The release records (doc/releases.rst, section 2.2) give both;
signoff_record.txt and signoff_release.txt in this folder hold the check
lines of the whole run and of the release run.
