.. ---------------------------------------------------------------------------
.. integration.rst: notes for chip integration
.. ---------------------------------------------------------------------------

==============================
Hurghada-WID integration notes
==============================

1 Design
========

Hurghada-WID is a hardened block of the web inspection chip, built flat in
IHP SG13G2. It takes two 8-bit pixels per cycle of ``pix_clk`` at 116.48 MHz
from the sensor interface block, which sits in the block's notch, and sends
64-bit defect records to the host interface from its left edge. It holds
twelve SRAM macros and 81,720 placed cells and has one supply pair. The
function is given in the specification and the ports and registers in the
interface specification.

The figures in these notes come from the final database of run r16 (the
RTL of d103ae3 and the flow of ab3610c) and from the hand-off views that
``make handoff`` built from it, committed under ``views/`` (8d1ebc5), unless
a figure names another run. Run r16 keeps the die, pins, macro places, grid
and clock trunk of release 1.2 and changes the cells and wires inside: its
abstract is byte for byte the committed one of release 1.2's clean rebuild,
which equals run r09's, so the pin figures of run r09 still hold.
The README gives the state of each sign-off check.

2 Placement
===========

The outline is a 2,725.44 um by 1,950.48 um rectangle less a notch of
817.44 um by 684.18 um at its lower-right corner. With the origin at the
lower-left corner, the notch spans x from 1,908.00 um to 2,725.44 um and y
from 0 to 684.18 um. The sensor interface block is placed in the notch. The
abstract of run r09, which run r16 keeps, puts no pin or obstruction over
the notch, and its check on run r16's layout finds every cell, supply shape
and routed wire inside the outline. The whole notch is free for that block.

The block uses Metal1 to Metal5 for signals and Metal5, TopMetal1 and
TopMetal2 for its grid, and the chip routes no signal over it. The pixel
ports lie on the notch's two inner edges and meet at its inner corner
(1,908.00 um, 684.18 um), where ``pix_clk`` enters. The sensor interface
block's stream outputs and clock therefore face that corner. The record
ports lie at the lower end of the left edge, toward the host interface, and
the ring, scan and test ports on the top edge.

3 Pins and budgets
==================

3.1 Pin order
-------------

The signal pins lie on four edges in the order below. Spans and pitches are
pin centres from the pin table of run r09, and the abstract gives each pin's
exact shape.

=========================  ======  ==============  =====  ============  ========================================
Edge                       Layer   Span (um)       Pitch  Order         Ports
                                                   (um)
=========================  ======  ==============  =====  ============  ========================================
notch left, x = 1,908.00   Metal3  y 679.98 to     4.20   down from     ``pix_clk``, ``pix_rst_n``,
                                   658.98                 the corner    ``pix_tvalid``, ``pix_tuser``,
                                                                        ``pix_tlast``, ``pix_tready``
notch top, y = 684.18      Metal2  x 1,912.80 to   4.80   right from    ``pix_tdata[0]`` to ``pix_tdata[15]``
                                   1,984.80               the corner
left, x = 0                Metal3  y 22.68 to      1.68   upward        ``rec_tvalid``, ``rec_tready``,
                                   131.88                               ``rec_tdata[0]`` to ``rec_tdata[63]``
top, y = 1,950.48          Metal2  x 1,647.84 to   3.36   left to       ``ring_clk``, ``ring_rst_n``,
                                   1,728.48               right         ``ring_sdi``, ``ring_shift``,
                                                                        ``ring_capture``, ``ring_update``,
                                                                        ``ring_sdo``, ``scan_en``,
                                                                        ``test_mode``, ``scan_in[0]`` to
                                                                        ``scan_in[7]``, ``scan_out[0]`` to
                                                                        ``scan_out[7]``
=========================  ======  ==============  =====  ============  ========================================

3.2 Port budgets
----------------

The chip provides the part of each port budget that lies outside the block,
as listed below. The budgets count from the mean clock arrival at the
block's registers, inputs are driven as by an ``sg13g2_buf_4`` and outputs
loaded with 10 fF, and the minimum delay outside is 0 ns.

============  ================  ===============  ==========================================
Clock         Outside, func     Outside, shift   Ports
                                and capture
============  ================  ===============  ==========================================
``pix_clk``   3.0 ns            10 ns            ``pix_tdata``, ``pix_tvalid``,
                                                 ``pix_tuser``, ``pix_tlast``,
                                                 ``pix_tready``
``pix_clk``   4.3 ns            10 ns            ``rec_tdata``, ``rec_tvalid``,
                                                 ``rec_tready``
``ring_clk``  22.5 ns           10 ns            ``ring_sdi``, ``ring_shift``,
                                                 ``ring_capture``, ``ring_update``,
                                                 ``ring_sdo``
``pix_clk``   2.146 ns (idle)   10 ns            ``scan_in[0..6]``, ``scan_out[0..6]``
``ring_clk``  12.5 ns (idle)    10 ns            ``scan_in[7]``, ``scan_out[7]``
none          asynchronous      10 ns            ``pix_rst_n``, ``ring_rst_n``
none          static            static           ``scan_en``, ``test_mode``
============  ================  ===============  ==========================================

The test-mode budget is 25% of the 40 ns period, and the scan ports get 25%
of their clock's period in ``func`` as well, where they idle. Every data
port goes straight to or from a flip-flop, except that ``rec_tready`` also
drives the load enables of the record output buffer (interface
specification, section 4.2). The 4.3 ns budget applies to it as well.

4 Power
=======

The block has one supply pair, VDD and VSS, at 1.20 V nominal and 1.08 V to
1.32 V over the sign-off corners. The macros' array supply is joined to VDD
inside the block.

Each rail is fed at five taps on TopMetal2, where the chip's TopMetal2 straps
cross the block's edges. The table gives the block's vertical TopMetal2
straps, which are also its supply pins, as given by the pin table of run r09.
Every strap is 7.20 um wide.

======  ====================  =======================  ======================
Rail    Strap centre x (um)   Strap y (um)             Taps
======  ====================  =======================  ======================
VSS     470.96                0 to 1,950.48            bottom and top edge
VDD     486.08                0 to 1,950.48            bottom and top edge
VSS     1,378.16              0 to 1,950.48            bottom and top edge
VDD     1,393.28              0 to 1,950.48            bottom and top edge
VSS     2,285.36              686.18 to 1,950.48       top edge
VDD     2,300.48              686.18 to 1,950.48       top edge
======  ====================  =======================  ======================

The two full-height pairs give each rail four taps on the bottom and top
edges, and the pair above the notch gives the fifth on the top edge. These
ten points, 1 um inside the edges, are the ideal supplies of the sign-off's
static drop run. No strap of the block runs over the notch, and the chip
brings none there either.

The current through each tap is listed below (``make taps``). It is the sum
over the grid's resistors that leave the tap, taken from run r16's sign-off
static drop at the workload's peak power. Each rail carries 40.83 mA in
all.

=========================  ======  ===================  ===================
Strap pair, centre x (um)  Edge    VSS (mA)             VDD (mA)
=========================  ======  ===================  ===================
470.96 and 486.08          bottom  5.20 (12.7%)         6.52 (16.0%)
470.96 and 486.08          top     5.96 (14.6%)         7.66 (18.8%)
1,378.16 and 1,393.28      bottom  7.11 (17.4%)         6.22 (15.2%)
1,378.16 and 1,393.28      top     8.96 (22.0%)         9.92 (24.3%)
2,285.36 and 2,300.48      top     13.61 (33.3%)        10.51 (25.7%)
=========================  ======  ===================  ===================

The chip's TopMetal2 straps land on these pins at the same positions. Each
carries its tap's whole current, so it should be at least as wide as the
block's strap. The two straps of a pair stand 15.12 um apart centre to
centre, which leaves 7.92 um between them. TopMetal2 lines wider than 5 um
must keep 5 um apart where they run side by side for more than 50 um (the
kit's TM2.bR), and chip straps that continue a pair must keep that gap too.
The block itself measures 7.92 um at least (runs r06, r09, r13, r15 and r16, TopMetal2 spacing script).

The supply figures are listed below. The drop counts from the block's taps
down to every cell and macro pin, and in a hierarchy the drops of the levels
add. The chip keeps the drop from its pads to the taps within the rest of its
own budget. The measured figures are those of run r16's whole sign-off
run and its own scripts. The drop with BIST activity has a sign-off
configuration of its own (signoff/hurghada_wid_bist.toml).

=======================================  ==================================  ====================================
Figure                                   Limit                               Measured
=======================================  ==================================  ====================================
static drop at peak power, VDD           1.6% (2% at 1.25 times peak)        0.32%, run r16
static drop at peak power, VSS           1.6% (2% at 1.25 times peak)        0.48%, run r16
static drop with BIST activity           1.6%                                0.44% VDD, 0.45% VSS, run r16
supply segments and vias                 70% of the LEF DC limit derated     66.2% of it at most, run r16
                                         to 50%
power with the workload's activity                                           48.99 mW over the classified
                                                                             lines, run r16
=======================================  ==================================  ====================================

The IR and electromigration reports come from the sign-off run and from
``make em`` on the final routed database. The power comes from the activity
of the bench's workload run. That
activity was recorded without cell delays, and glitch power is left out.

The sign-off power is that of the specified peak workload, in which most of
the block's clock gates stay closed. Ring loading, the restart after BIST
or another web open them, so the draw can pass the sign-off figure. The
power-levers report (``make power-levers``) bounds the draw with every gate
open in every cycle, bank by bank, each bank's registers and clock cells at
the 95th percentile of the ungated ones of their kind, with a first-order
estimate of the logic that the opened banks feed. The drop at that draw
comes from ``make open-gates-drop``: the project's own grid model, solved
at that draw and at the sign-off powers, scales the sign-off drop node by
node. It is an estimate, not a sign-off figure.

==========================================  =======================  =======================  =======================
Figure                                      Run r14 (release 1.4)    Run r15                  Run r16
==========================================  =======================  =======================  =======================
sign-off draw                               49.184 mW, 40.99 mA      48.919 mW, 40.77 mA      48.995 mW, 40.83 mA
every gate open, 95th percentile            115.185 mW, 95.99 mA     116.508 mW, 97.09 mA     116.627 mW, 97.19 mA
the same with the logic estimate            140.395 mW, 117.00 mA    142.748 mW, 118.96 mA    142.904 mW, 119.09 mA
static drop at the last row, VDD / VSS      0.935% / 1.126%          1.055% / 1.132%          1.063% / 1.124%
==========================================  =======================  =======================  =======================

The drop at the last row stays under the 1.6% limit. Electromigration at
that draw is not covered: the grid model does not reproduce the sign-off
run's via currents, so it gives no EM figure, and the draw is 2.85 (r14),
2.92 (r15) or 2.92 (r16) times the sign-off one, against 61.7%, 67.4% and
66.2% of the derated limit at the sign-off draw. The supply grid is signed off for EM
at the specified peak workload; operation that holds every gate open for
a large share of the block's life is outside that figure.

5 Clocks
========

The chip provides the clocks below.

==============  ======================  ===============  ===================================================
Clock           In ``func``             In shift and     Source
                                        capture
==============  ======================  ===============  ===================================================
``pix_clk``     116.48 MHz (8.585 ns)   25 MHz (40 ns)   sensor interface block, at the notch's inner corner
``ring_clk``    20 MHz (50 ns)          25 MHz (40 ns)   the chip, asynchronous to ``pix_clk``
==============  ======================  ===============  ===================================================

The block's timing allows 0.26 ns of setup uncertainty and 0.05 ns of hold
uncertainty on every clock, which must also cover the jitter of the clocks
that the chip provides. Every crossing between the two clocks lies inside
the block, through two-stage synchronizers. The chip times nothing between
them at the block's ports.

The insertion delays below were measured by ``make handoff`` on the
extracted final layout of run r16 and are written into the functional SDC
(build/handoff/sdc/func.sdc). Each is the rising edge from the clock port to
a register clock pin, with the port's budget driver (``sg13g2_buf_4``)
included and the derates left out. The macros' clock pins
are counted apart. They are fed from an early tap of the tree, which needs
nothing from the chip.

============  ======  =========  ========  ========  ========  ================
Clock         Corner  Registers  Min (ns)  Mean      Max       Macro clock
                                           (ns)      (ns)      pins (ns)
============  ======  =========  ========  ========  ========  ================
``pix_clk``   slow    10,299     1.588     2.149     2.717     0.674 to 0.889
``pix_clk``   fast    10,299     0.723     0.945     1.220     0.326 to 0.476
``ring_clk``  slow    360        1.120     1.219     1.320     none
``ring_clk``  fast    360        0.441     0.484     0.524     none
============  ======  =========  ========  ========  ========  ================

The chip's clock tree balances its own registers against the block by taking
the mean as the insertion delay behind the block's clock pin, at each corner.
The limits apply to ``pix_clk`` at the slow corner, as listed below. The
macro lead is the register mean less the latest macro clock pin. The
figures of run r16 come from the table above and from ``make insertion``
on the same database, which reported 2.717 ns at the latest register clock
pin and a lead of 1.260 ns (it takes the later of the two edges at each
pin). Run r15's and run r14's come from ``make insertion`` on their final
databases.

==============================================  ================  ==========  ==========  ==========
Figure                                          Limit             Run r16     Run r15     Run r14
==============================================  ================  ==========  ==========  ==========
latest register clock pin                       3.0 ns            2.717 ns    2.684 ns    2.709 ns
mean of the register clock pins                                   2.149 ns    2.174 ns
latest macro clock pin                                            0.889 ns    0.846 ns
macro lead, register mean less latest macro     at least 1.1 ns   1.260 ns    1.328 ns    1.186 ns
==============================================  ================  ==========  ==========  ==========

6 Resets
========

Both resets are active low, assert asynchronously and are released through
two-stage synchronizers inside the block, so they need no timing against
the clocks. The table gives their minimum lengths and when each domain can
take its first transfer.

==============  ==========================  ===========================  =================================
Reset           Minimum length              Released at                  First transfer
==============  ==========================  ===========================  =================================
``pix_rst_n``   4 ``pix_clk`` cycles, with  the second rising edge of    a beat once ``pix_tready`` rises
                the clock running           ``pix_clk`` after the pin
                                            rises
``ring_rst_n``  4 ``ring_clk`` cycles,      the second rising edge of    ring controls from the third
                with the clock running      ``ring_clk`` after the pin   rising edge of ``ring_clk``
                                            rises
==============  ==========================  ===========================  =================================

At power-up both resets are held low with both clocks running for at least
their minimum lengths. While a domain is in reset its ports accept nothing.
``pix_tready`` and ``rec_tvalid`` are low in a pixel-domain reset and
``ring_sdo`` is low in a ring reset. The ring refuses and counts a
``ring_update`` while the pixel domain is in reset, from the third rising
edge of ``ring_clk`` after ``pix_rst_n`` falls to the third after the pixel
domain's reset ends (interface specification, section 6.1). At power-up
``pix_rst_n`` is therefore released at least two ``pix_clk`` cycles before
``ring_rst_n``, so that the ring's first update is accepted. A status capture
returns the pixel-domain fields at their reset values from the pixel-domain
reset until the first snapshot after it crosses.

Either reset may be applied alone. ``pix_rst_n`` alone clears the pixel domain
(counters, BIST, the record FIFO and the output buffer) and returns its
configuration to the reset values, with ``enable`` at 0, until the next
``ring_update``. The chip must therefore write the configuration again after
every pixel-domain reset. ``ring_rst_n`` alone clears the ring's shift
register, handshake levels and counters and leaves the pixel domain running
with the configuration it holds. In test mode the synchronizers are bypassed
and the resets act directly from their pins.

7 Configuration ring
====================

The ring is a 128-bit shift register on ``ring_clk``. Bit 0 drives
``ring_sdo`` and ``ring_sdi`` enters at bit 127. Each control acts at a
rising edge of ``ring_clk``. A configuration is written and the status read
in the sequence below.

1. Capture. ``ring_capture`` is high for one edge, and the ring takes the
   status word.
2. Shift. ``ring_shift`` is high for 128 edges. ``ring_sdo`` gives the status
   bit 0 first, and ``ring_sdi`` takes the new configuration word bit 0
   first. At 20 MHz a pass takes 6.4 us.
3. Update. ``ring_update`` is high for one edge, and the shadow registers
   take the word.
4. Confirm. Steps 1 and 2 are repeated until ``update_pending`` (status bit
   17) reads 0. The pixel domain applies the word at the end of the line in
   progress, or at once when no line is in progress or BIST runs, so at the
   nominal line rate the wait is at most a line period (17.9 us) plus the
   synchronizers. A ``refused_updates`` count above the one read before the
   update shows that it was refused, and the word is updated again.

An update while a transfer is open or while the pixel domain is in reset is
refused and counted in ``refused_updates``. A capture overwrites the ring, so the new word is
shifted in after the capture. The configuration word (interface
specification, section 5.2) holds ``enable``, the BIST start and its tag,
the line counter's load, the threshold gains and offsets, the center-mean
margin, the zone update rate and the last zone in use. After reset
``enable`` is 0, and beats are accepted and discarded until a configuration
with ``enable`` set is applied.

The status word (interface specification, section 5.3) holds the fields
below.

==============================================  ==========================================================
Field                                           Use
==============================================  ==========================================================
``bist_done``, ``bist_tag``, ``bist_fail``      result of the last BIST run (section 8)
``update_pending``                              a configuration transfer is open
``refused_updates``                             updates refused while a transfer was open or the pixel domain was in reset
``line_count``                                  lines since the pixel-domain reset or the last line load
``framing_errors``                              lines that broke the framing rules
``label_overflows``, ``table_drops``            runs left unlabelled for want of a label or of queue space
``dropped_records``                             records dropped at a full FIFO or discarded at a BIST start
==============================================  ==========================================================

The pixel-domain fields come from the last complete status snapshot, while
``update_pending`` and ``refused_updates`` are live. The event counters
saturate and are cleared only by their own domain's reset. The line counter
wraps from 0xFFFFFFFF to 0, after about 21 hours at the nominal line rate.

8 Memory BIST
=============

BIST runs in ``func`` on ``pix_clk`` and is started and read over the ring.

1. A configuration with ``bist`` set and a new ``tag`` is written and
   updated. BIST starts at the end of the line in progress, or at once when
   there is none.
2. The next configuration written has ``bist`` clear, because every applied
   word with ``bist`` set starts one run.
3. The status is read until ``bist_done`` is 1 and ``bist_tag`` equals the
   new tag. ``bist_fail`` (status bits 16:5) then holds one bit per macro,
   in the order of the interface specification, section 5.3.

BIST holds the pipeline for 71,768 cycles of ``pix_clk`` from the third
rising edge after the edge that applies the word (specification, section
7), 0.62 ms or about 34.5 line periods. While it runs, beats are
accepted and discarded, the FIFO's records are discarded and counted, and
the output buffer keeps offering its records. After it, the pipeline
restarts, and lines 0 to 5 after the restart are not classified. On the
final netlist of run r16 BIST finds a planted stuck bit in one macro alone
and runs its groups in order (BIST planted-fault script).

9 Scan and test mode
====================

For scan the tester holds ``test_mode`` high and drives both clock ports at
25 MHz. ``scan_en`` is high to shift and low to capture. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and no chain crosses between the clocks.
The chain lengths of run r16 are listed below.

=====================  ============  ============
Chains                 Clock         Flip-flops
=====================  ============  ============
0, 2, 3, 4, 6          ``pix_clk``   1,471
1, 5                   ``pix_clk``   1,472
7                      ``ring_clk``  360
=====================  ============  ============

A full load takes 1,472 shift cycles, 58.88 us at 40 ns. The scan shift
simulation passes through all eight chains on the final netlist of run r16.

In test mode the reset synchronizers are bypassed and every clock gate is
open. The SRAM wrappers hold the macros' enables low and pass their write
data to the read registers. The macros stay idle and are covered by BIST,
not by scan. In ``func`` the chip holds ``test_mode`` and ``scan_en`` low,
and each ``scan_out`` is then held low by a gate at the end of its chain.

10 Hand-off views
=================

10.1 Views
----------

``make handoff`` builds the views below from the final database
(build/flow/6_final.odb) into ``build/handoff/`` and checks each of them
against the layout, with its logs in ``build/handoff/logs/``. The LEF
abstract and the two Liberty files are also committed under ``views/``, and
sign-off holds them equal to the rebuilt ones.

====================  =========================================================================
View                  What it models
====================  =========================================================================
GDS                   the complete final layout, with the kit's cells, the SRAM macros and the
                      TopMetal2 grid
LEF abstract          the outline with the notch left free, the signal pins of section 3 with
                      their layers, the TopMetal2 supply pins of section 4, and obstructions
                      over the rest of the block
Liberty               the ports' timing in ``func`` at the slow corner (1.08 V, 125 C) and at
                      the fast corner (1.32 V, -40 C), one file each: the clock pins' clock
                      tree paths, setup and hold of each input and clock-to-output of each
                      output against its clock, and the pin capacitances
SPEF                  parasitics of the final layout, one file per corner: nominal, and the
                      slow and fast corners with the kit's extraction rules at 1.12 and 0.88
                      times the capacitance
SDC                   one file per mode (``func``, ``shift``, ``capture``), each complete in
                      itself: clocks, case analysis, uncertainty, derates, port delays, the
                      measured insertion delays of section 5 and the exceptions with their
                      reasons, sourcing no other file
netlist               the final Verilog netlist, once without supply pins for simulation and
                      timing and once with VDD and VSS on every cell and macro for chip-level
                      LVS, both with the scan chains, tie cells and antenna diodes
pin table             every port by edge, layer and position (``hurghada_wid_pins.csv``), as
                      in section 3, with every supply strap as well as the tap boxes
====================  =========================================================================

10.2 Timing model
-----------------

The Liberty files of run r16 (``views/``, commit 8d1ebc5) give the figures
below, as ``python3 scripts/liberty_ports.py views/hurghada_wid_slow.lib
views/hurghada_wid_fast.lib`` prints them. Each port's arcs refer to its
budget clock, and those of ``pix_rst_n`` to both clocks, since it is
released through a synchronizer on each. Setup and hold count from an
ideal edge at the clock pin. Clock-to-output is read at the 10 fF budget
load. The range covers the rising and falling values of every port in the
row.

=================================  ====================  ====================  ====================
Ports                              Figure                Slow (ns)             Fast (ns)
=================================  ====================  ====================  ====================
``pix_clk``                        clock tree path       0.618 to 2.661        0.306 to 1.201
``ring_clk``                       clock tree path       0.808 to 1.087        0.352 to 0.461
``pix_tdata``, ``pix_tvalid``,     setup                 -1.053 to -0.812      -0.489 to -0.394
``pix_tuser``, ``pix_tlast``       hold                  0.903 to 1.152        0.423 to 0.526
``rec_tready``                     setup                 0.920 to 1.009        0.198 to 0.207
                                   hold                  0.886 to 1.046        0.459 to 0.514
``ring_sdi``, ``ring_shift``,      setup                 0.011 to 3.430        -0.024 to 1.280
``ring_capture``, ``ring_update``  hold                  -0.233 to 0.106       -0.059 to 0.064
``scan_in[0..6]``                  setup                 -1.249 to -0.583      -0.580 to -0.242
                                   hold                  0.660 to 1.357        0.269 to 0.619
``scan_in[7]``                     setup                 -0.247 to -0.175      -0.136 to -0.112
                                   hold                  0.252 to 0.355        0.141 to 0.175
``pix_rst_n``                      recovery              -0.374 to 0.553       -0.200 to 0.231
``ring_rst_n``                     recovery              -0.179                -0.107
``pix_tready``                     clock-to-output       2.944 to 3.038        1.234 to 1.270
``rec_tdata``, ``rec_tvalid``      clock-to-output       2.669 to 3.106        1.146 to 1.291
``ring_sdo``                       clock-to-output       2.352 to 2.571        0.901 to 0.980
=================================  ====================  ====================  ====================

The range of ``pix_rst_n`` spans its two arcs: against ``pix_clk`` -0.374 ns
(slow) and -0.200 ns (fast), against ``ring_clk`` 0.553 ns and 0.231 ns. The
pin capacitances are listed below. ``scan_en``, ``ring_capture`` and
``ring_clk`` load the chip's drivers far more than the other inputs.

=============================================  ====================  ====================
Ports                                          Slow (fF)             Fast (fF)
=============================================  ====================  ====================
``pix_clk``                                    20.0                  21.6
``ring_clk``                                   142.5                 116.3
``ring_capture``                               143.9                 114.0
``test_mode``                                  34.9                  35.6
``scan_en``                                    314.8                 251.4
other inputs                                   2.9 to 6.1            2.8 to 6.0
outputs                                        0.5 to 2.4            0.4 to 1.9
=============================================  ====================  ====================

The ring inputs' latest setup at the slow corner is 3.430 ns (release 1.4:
3.164 ns), which with the chip's 22.5 ns outside budget fits the 50 ns
period of ``ring_clk``. The ``scan_en`` and ``test_mode`` pins load the
chip's drivers with 314.8 fF and 34.9 fF at the slow corner, where release
1.4's loaded them with 6.2 fF and 257.1 fF.

10.3 What the views leave out
-----------------------------

The views leave out what is listed below.

===============================  ==========================================================
View                             Not modelled
===============================  ==========================================================
Liberty, derates                 The arcs carry none of the block's 5% derates.
Liberty, clock pins              The clock tree paths start at an ideal edge on the clock
                                 pin. The input driver's delay is in the data pins' values.
Liberty, internal paths          Register-to-register and macro paths inside the block are
                                 not modelled. Their slack is in the block's sign-off
                                 report.
Liberty, arcs                    Setup and hold are single values at the budget driver's
                                 slew, and clock-to-output depends on the output load only.
Liberty, modes                   ``shift`` and ``capture`` are not modelled. In ``func``
                                 case analysis holds ``scan_out``, ``scan_en`` and
                                 ``test_mode``, so they have no arcs.
Liberty, resets                  The resets have a recovery value only.
Liberty, other figures           Power, noise, pin slew and capacitance limits and a typical
                                 corner are not given.
LEF abstract                     The pins carry no antenna figures.
SDC                              The reference pins of the port budgets are the
                                 synthesis-generated names of this layout's netlist and
                                 change with every run.
===============================  ==========================================================
