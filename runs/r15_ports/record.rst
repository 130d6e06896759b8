.. ---------------------------------------------------------------------------
.. record.rst: run r15, faults mended at the ports
.. ---------------------------------------------------------------------------

=======================================================
Run r15: four faults at the ports mended and laid out
=======================================================

Four faults were seen at the ports of release 1.4 (f7196bb). Run r15 lays
out the mended RTL from synthesis to the final stage with release 1.4's
floorplan, grid and trunk. The flow changed where its ECO, reroute and
timing stages stopped on this layout (sections 4 to 6).

1 RTL
=====

The faults, their causes and the mends are listed below. Each has a test
that fails on release 1.4's RTL and passes on r15's (verification plan,
section 5.4).

========================  ==========================================  ==============================================
Fault                     Cause                                       Mend
========================  ==========================================  ==============================================
a restart at a run start  the scan stage's decision outputs           every decision output of the scan stage is
leaves a stale label in   (``s3_open`` among them) had no restart     qualified with the beat's valid and not
the grower's seen set     clear and were used without their valid,    restart, and an assertion holds them idle
                          so a cancelled run marked its label seen    without a valid beat
two idle edges in the     the FIFO read only for a host seen ready a  a read-ahead of two registers behind the
record stream after       cycle before, and the memory's read takes   two-entry output buffer, filled while the host
every stall               two edges                                   is stalled; ``rec_tready`` reaches only the
                                                                      output side
random status after       the ring's status copy and the pixel        the snapshot is cleared by the pixel reset,
power-up                  domain's snapshot had no reset              and the copy by the pixel reset through its
                                                                      own synchronizer on ``ring_clk``
an update accepted        the ring did not know that the pixel        the pixel domain's reset synchronizer output
during a pixel-domain     domain was in reset, and the pixel domain   crosses to ``ring_clk`` through a two-stage
reset, then dropped       dropped the word at its release             synchronizer, and an update is refused and
                                                                      counted while it is low
========================  ==========================================  ==============================================

The first tree-stage run of the mended RTL (02bb03c) reported
-3.787 ns of setup on ``rec_tready`` into ``u_packer.dropped_records``: the
BIST-start trim counted the read-ahead after the host's transfer. The trim
now counts it from registered state, and the full flag compares the memory
count in three cases instead of adding the read-ahead (a5d4173). The
running level was first the pixel domain's ``started`` flag, one edge later
than its reset synchronizer, which left the first update after a joint
power-up reset refused when ``ring_rst_n`` rose within a pixel cycle of it
(d103ae3).

The locked testbench of that time passed 14 of its 15 items: its
``ring`` run expected an update during a pixel-domain reset to be
accepted (``update_pending`` 1) and then dropped, which the requirements
forbid. The renewed locked testbench expects the update to be refused and
counted, and on 4913114 the function checks pass 15 of 15 runs, 99.43% of
lines, 97.34% of branches and 26 of 30 mutants, 18 of 20 in control
(verification plan, section 4.2).

2 Tree stage and global route
=============================

The table gives the stage reports (runs/r15_ports/5_2_cts.txt and
5_3_grt.txt) beside run r14's.

==================================  ============  ============
Figure                              Run r14       Run r15
==================================  ============  ============
tree stage, setup, slow             +0.093 ns     +0.096 ns
tree stage, hold, fast              +0.075 ns     +0.075 ns
tree stage, cell area               1,270,610     1,281,141
insertion max, placement estimate   3.260 ns      3.214 ns
insertion mean, placement estimate  2.654 ns      2.696 ns
macro lead, mean                    1.263 ns      1.295 ns
global route, setup, slow           +0.104 ns     +0.133 ns
global route, hold, fast            +0.060 ns     +0.055 ns
global route, cell area             1,277,956     1,288,512
overflow outside / over macros      36 / 774      41 / 948
==================================  ============  ============

3 Detailed route
================

The route stage took 3,485 s. Its first detailed route ended with 0
violations, and two antenna rounds followed (49 nets and 78 diodes, then 1
net and 1 diode), after which the marker and antenna reports were empty.

4 ECO
=====

The ECO found routed slack of -0.094 ns (setup) and +0.023 ns (hold) at
its input, and stopped at its first edit:

.. code-block:: text

   Error: eco.tcl, 142 flow: pix_rst_n's buffer drives 4 reset pins, not the synchronizer's two

The ring-side synchronizer of ``pix_rst_n`` hangs on the pin's input
buffer beside the pixel-side one. The reset release delay
(flow/eco_edits.tcl) now drives the four stages of both and checks their
names.

The second ECO added 9 cells in its edits, cut 30 long nets with 48
buffers, sized 11 drivers and repaired to +0.103 ns (setup) and +0.095 ns
(hold), changed 251 cells and routed 683 nets again. Its detailed route
ended its 12 passes with 64 markers, as the ECO's route of run r14 ended
with 42, for the reroute stage to clear. Its antenna round found 10 nets,
inserted 25 diodes, and then stopped the router after 3,263 s:

.. code-block:: text

   flow: 992 nets held as special wires
   [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.
   Error: eco.tcl, 251 DRT-0053

The count of held nets fell from 993 to 992, so one kept trunk net had
gained a diode and was routed again beside the held ones, which the ECO's
antenna round of run r14 had not met. The router's error was not traced
further. The ECO now
leaves the antennas to the reroute stage, which checks and repairs them on
its own route (flow/trunk_reroute.tcl), and the stage was started again
from the routed database.

The third ECO, with no antenna round, ended after 2,752 s with its route's
64 markers and the 10 antenna nets left for the reroute stage.

5 Reroute
=========

The reroute stage's first round routed again the nets with markers and
tapered stubs, holding the other 77,122 routed nets, and left 6 tapered
trunk stubs and 12 antenna pins. Its antenna repair (diodes and jumpers in
the nets' guides) moved cells, and the second round stopped the router on
the repaired nets' guides:

.. code-block:: text

   [WARNING DRT-0215] Pin _099416_/Y not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net _001284_
   [ERROR DRT-0218] Guide is not connected to design for net long_net_0_039311
   Error: trunk_reroute.tcl, 395 DRT-0218

A trial that gave the second round a new global route of the repaired
nets, with the others held (a copy of flow/trunk_reroute.tcl, not kept),
stopped the same way on net38222, net30782 and three more nets, with 84
pins reported outside their guides. The cause was that the ECO's 10
antenna nets had not been routed in the stage's first round: their guides
were those of the ECO's session, and the antenna repair built its new
guides from them, which missed pins. The stage now checks the antennas of
the ECO's database (report 5_6_reroute_antenna_0.rpt) and routes those
nets again in its first round, on a new global route (21d7eea).

The stage then passed in 851 s: the first round, with 77,112 nets held,
left 1 antenna pin; the second round inserted 1 diode on net38353 and
routed with no marker; no supply stub was left, and 6 tapered trunk stubs
remain. Its report gives setup -0.047 ns at the slow corner and hold
+0.294 ns (slow) and +0.090 ns (fast), with 77,429 cells.

6 Timing stage
==============

The timing stage resizes the cells of the setup misses on the extracted
wires and routes their nets again among the held wires of every other
net. Its first session resized 3 cells and routed 8 nets again, and its
route left one marker: the reroute stage had widened a 0.4 um Metal2 wire
of the held trunk net clknet_0_u_grower.u_alias.g_entry[129].gated_clk to
0.21 um from a via of the free net polarity_q (0.24 um needed), which is
checked against the other nets only where they are no longer held. The
stage now lists such a free net in its keep file, and the next session
routes it again around the held trunk wires. The resized place33061
(``sg13g2_buf_2`` to ``sg13g2_buf_4``) had its output net routed to a
cumulative Metal4 antenna ratio of 212 at place33039/A (limit 200), so the
stage now runs one antenna round after its route (4913114).

Its second session resized _106354_ (``sg13g2_inv_1`` to ``_2``),
place33061 (``sg13g2_buf_2`` to ``_4``) and _186209_ (``sg13g2_inv_2`` to
``_4``), routed 9 nets again with no marker, and reported extracted slack
of +0.109 ns (setup) and +0.090 ns (hold).

7 Second build
==============

The stages were run again from synthesis at 4913114 in a new build
folder on another host, with the same thread counts. The tree-stage and
global-route reports equal those of section 2 byte for byte. The route
stage ended as in section 3, with no marker after two antenna rounds (49
nets, then 1), in 6,820 s (3,485 s in the first build). The ECO again
changed 251 cells and routed 683 nets again, and its route ended its 12
passes with 64 markers and 10 antenna nets, in 5,481 s (2,752 s). The
reroute stage ended as in section 5, with the same report (setup
-0.047 ns, hold +0.294 ns slow and +0.090 ns fast, 77,429 cells), in
1,633 s (851 s). The timing stage again failed its first session on the
polarity_q marker (940 s) and passed its second (2,247 s), with setup
+0.109 ns and hold +0.090 ns (fast) in its report and 77,435 cells.

8 First final database and sign-off run
=======================================

The final stage read the timing stage's database in 273 s; its report
gave setup +0.108 ns (slow) and hold +0.090 ns (fast), 77,435 cells and
55.7% utilization. ``make handoff`` then stopped in its timing-model
check:

.. code-block:: text

   FAIL timing_model: slow model times pix_rst_n from ring_clk, its budget from pix_clk (pix_clk)
   FAIL timing_model: fast model times pix_rst_n from ring_clk, its budget from pix_clk (pix_clk)

The mend of the fourth fault releases ``pix_rst_n`` through a synchronizer
on ``ring_clk`` as well (``u_pix_rst_ring_sync``), so the model holds a
``ring_clk`` recovery arc for it (0.534 ns slow) beside the ``pix_clk`` one.
The check took the clock of the port's budget as the only clock of its
arcs. It now also accepts the clock of every register that the port's
constrained paths reach, found from the worst path to each endpoint: the
bound on the reset's paths puts both synchronizers in one path group, and
a first trial that took the worst path of each group found only
``pix_clk`` at the slow corner. The planted wrong-clock fault moved to a
ring port's arc, and ``make handoff-faults`` catches all eight faults
(acc0b34).

The whole sign-off run on that database (``signoff run
signoff/hurghada_wid.toml --record -j 8``, 3,546 s, excerpt in
runs/r15_ports/signoff_first.txt) ended ``SIGNOFF FAIL`` with 26 checks
passing, bench (15 of 15), gate-level simulation (22 of 22), coverage,
mutants, timing, IR and DRC among them. It failed four:

* crossings: the pixel domain's running level, which the ring takes
  through ``u_ring.u_pix_running_sync``, was listed by its wire
  ``u_ring.pix_running``, which names no register. The entry now names the
  register, ``u_pix_rst_sync.stage2``, and ``signoff run --only crossings``
  passed 9 of 9 (92ceab3).
* routing, LVS and parasitics, all on the same 14 signal nets of the
  grower's alias file (net33033, net31402, ``u_grower.u_alias.entry_values[2017]``
  and 11 more), which had no wire. They had wires in the reroute stage's
  database and none in the timing stage's: that stage's antenna round
  (one net, six diodes) left them unrouted without an error, since its
  own check covers only the nets that it routed.

Of the own scripts on that database, every one passed but the trunk
script, which found 3 of 972 trunk nets with a tapered Metal2 stub
(``clock_split8``, ``clknet_3_2__leaf_u_grower.u_free.free_clk`` and
``clknet_4_10__leaf_clock_register_tap3_0_regs``), the six stubs that the
reroute stage's log lists after its route. The same script reads 909
such nets on the route stage's database, 21 on the ECO's and 3 on the
reroute and timing stages'.

9 Stub stage
============

A new stage, 5_8_stubs (flow/stub_reroute.tcl, b038802), takes the timing
stage's database to the final stage in two sessions. The route session
routes every net that joins two pins or more and has no wire, and the
trunk nets with tapered stubs together with every net within the
wide-wire spacing of a stub drawn at the rule's width, from a new global
route among the held wires of all other nets, with a Metal2 keep-out
over each supply landing beside a stub. The mirror session mirrors the
cell under the end of each stub that is left (its footprint and row
stay) and routes its nets, and those with Metal1 or Metal2 over it,
again. The stage fails if any net is left without a wire or open, if
the router leaves a marker, or on an antenna. Both sessions use the
reroute stage's procedures, read from its script.

A single session that did both failed on its second global route, as
the reroute stage's comments record for that case:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net _023383_

so the mirroring runs in a process of its own. The stage's log reads:

.. code-block:: text

   flow: 14 nets without a wire in the input
   flow: 6 tapered trunk stubs before the route
   flow: Metal2 keep-out (946.180 1111.035) to (948.300 1111.605) beside a stub of clock_split8
   flow: 4 tapered trunk stubs after the route                      (route session, 631 s)
   flow: mirrored clkbuf_leaf_25_u_grower.u_free.free_clk from MX to R180 at a stub of clknet_3_2__leaf_u_grower.u_free.free_clk
   flow: mirrored clkbuf_4_10__f_clock_register_tap3_0_regs from MX to R180 at a stub of clknet_4_10__leaf_clock_register_tap3_0_regs
   flow: 0 tapered trunk stubs after the route                      (mirror session, 929 s)

The keep-out cleared the stub of ``clock_split8`` beside a VSS landing.
The other two came back on the same pin access after the first session:
the output of ``clkbuf_4_10__f_clock_register_tap3_0_regs`` beside the
trunk net on its own input, and the input of
``clkbuf_leaf_25_u_grower.u_free.free_clk`` beside a signal net. Mirrored,
both cells' stubs were drawn at the rule's width. The stage's report
gives setup +0.109 ns (slow) and hold +0.090 ns (fast), 77,435 cells and
55.7% utilization, as the timing stage's.

10 Final stage and sign-off
===========================

The final stage read the stub stage's database in 281 s. Its report
(runs/r15_ports/6_final.txt) gives setup +0.108 ns (slow), hold +0.090 ns
(fast), 77,435 cells and 55.7% utilization. ``make handoff`` passed every
check; the abstract equals the committed one byte for byte, and the
Liberty files, committed as 0d14534, differ from those of the first final
database by a few entries of up to 2 ps.

The whole sign-off run (``signoff run signoff/hurghada_wid.toml --record
-j 8``, runs/r15_ports/signoff_record.txt) ended ``SIGNOFF PASS
hurghada_wid: 30 passed`` with the lock applying, and wrote
runs/signoff.csv. Its figures:

==================================  ==================================================
Item                                Run r15
==================================  ==================================================
bench, gate-level simulation        15 of 15 items; 22 of 22 (the ``ring`` run in)
coverage                            99.43% of lines, 97.34% of branches
mutants                             26 of 30, 18 of 20 in control
equivalence, RTL                    6 of 6; 6 of 6, 10,887 registers' next states
setup, slow                         +0.1078 ns
hold                                +0.0905 ns (fast)
electrical                          0.4396 ns (limit 0.5952), 295.5 fF (300)
clock-pin slew, typical             112.43 ps (150)
routing, LVS, parasitics            0 opens, 0 violations; 13 of 13; 0 of 77,209 nets
IR, peak                            0.32133% VDD, 0.47708% VSS (1.6)
power                               48.919 mW
wire length                         5,633,733 um
cell area                           1,292,814 um2
==================================  ==================================================

The drop under BIST activity (``signoff run
signoff/hurghada_wid_bist.toml --only ir``) is 0.42442% on VDD and
0.45217% on VSS (runs/r15_ports/signoff_bist.txt).

11 Own scripts
==============

Every own script passed on the final database and netlist
(runs/r15_ports/own_scripts.txt): four-state simulation of the RTL and
the netlist, scan shift through the eight chains (1,471 to 1,472 and 360
flip-flops), insertion (2.684 ns, macro lead 1.328 ns), EM (67.4% of the
derated limit at most, a 0.26 um Metal1 piece at a VDD via), TopMetal2
spacing (7.92 um), the read-enable mutant, the trunk script (972 of 972
nets at twice the minimum width, 15.1% of the current limit), the cell
report (77,435 cells), the tap report (40.76 mA on VDD, 40.77 mA on VSS)
and BIST with a planted fault on the final netlist. ``make restart``,
``ports`` and ``packer`` passed on the RTL of d103ae3.

12 Not run
==========

``make signoff`` has not been run from a clean checkout at this flow:
the stages were run one by one into one build folder, the stub and final
stages from the timing stage's database of the second build. The kit's
extra DRC rules (``make extra-drc``) have not been run on r15.

Two weaknesses are left as they stand. The timing stage itself still does
not check that its antenna round leaves every net with a wire; the stub
stage after it checks every net and routes those without one, and the
cause inside the repair (six diodes for one net, 14 nets of the alias
file left bare) was not traced. The comment over the resets in
constraints/func.sdc says that each reset releases through a synchronizer
on its own clock, while ``pix_rst_n`` now also releases through one on
``ring_clk``; the constraint lines are right for both, and the comment was
left, since any change to that file starts the flow again at placement.
