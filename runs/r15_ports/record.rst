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

8 Not run
=========

The final stage, the hand-off views, the whole sign-off run, the static
drop under BIST, the own scripts on the layout and BIST on the final
netlist have not been run on r15, so no sign-off figure, view or
integration figure comes from it, and release 1.4's views stay in
``views/``. The second build's final stage had started when this record
was last written. On the RTL of d103ae3 ``make restart``, ``make ports``
and ``make packer`` pass (4913114), and the function checks give the
results of the verification plan, section 4.2.
