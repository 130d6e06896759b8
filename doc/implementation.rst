.. ---------------------------------------------------------------------------
.. implementation.rst: Hurghada-WID physical plan
.. ---------------------------------------------------------------------------

=================================
Hurghada-WID implementation plan
=================================

1 Design
========

Hurghada-WID is built flat as one level, ``hurghada_wid``, in IHP SG13G2. It
runs ``pix_clk`` at 116.48 MHz at the slow corner (1.08 V, 125 C) with 5% OCV,
holds twelve single-port SRAM macros and, with ``SCALES`` = 2, 82,270 placed
cells on its final layout (run r11, section 6), and has full scan, clock
gating and memory BIST. The function is given in the specification and the
ports and registers in the interface specification.
The floorplan, clock tree and power grid below follow the data flow from the
sensor interface block in the notch to the record port on the left edge.

Figures read from the kit (Liberty, LEF, datasheets) are quoted with their
corner. Figures that rest on an estimate, or on the typical-corner SRAM
models alone, are marked as estimates. A measured figure names the run or
testbench that gave it. A figure that only a later run can give is marked
"measured figure: see the run records".

2 Clocks and modes
==================

2.1 Clocks
----------

The pixel clock follows from the line rate. A 4,096-pixel line is 2,048 beats
of two pixels, and the line period is 2,048 beats plus a 32-cycle gap, so
2,080 cycles. At 56 kHz this gives 2,080 x 56,000 = 116.48 MHz, a period of
8.585 ns.

The block has three modes, set by case analysis on ``test_mode`` and
``scan_en``. The table gives the clock periods in each.

=========  =============  ===========  =============  ==============
Mode       ``test_mode``  ``scan_en``  ``pix_clk``    ``ring_clk``
=========  =============  ===========  =============  ==============
func       0              0            8.585 ns       50 ns
shift      1              1            40 ns          40 ns
capture    1              0            40 ns          40 ns
=========  =============  ===========  =============  ==============

In ``func`` the two clocks are asynchronous, and every crossing goes through
a two-stage synchronizer (interface specification, section 6.3). In
``shift`` and ``capture`` the tester drives both clock ports at 25 MHz. BIST
runs in ``func`` on ``pix_clk``, so its paths are timed there.

Every clock has 0.26 ns setup uncertainty and 0.05 ns hold uncertainty in
every mode. Timing is signed off at the slow corner (1.08 V, 125 C) and the
fast corner (1.32 V, -40 C for the cells, -55 C for the macros) with
extracted parasitics and 5% OCV derates on data and clock paths.

3 Timing budgets
================

3.1 SRAM read
-------------

The SRAM reads are the tightest paths. Every macro output goes straight into
a flip-flop placed at the macro's pins, so the read path is the macro's
clock-to-output plus the capture flip-flop's setup. The capture flip-flop is
``sg13g2_sdfrbpq_1``, whose D setup at the slow corner is 0.32 ns (rise) and
0.34 ns (fall) at the smallest slews in its Liberty.

The table gives each macro type's clock-to-output from its slow-corner
Liberty (``A_CLK`` to ``A_DOUT``, 8 ps clock slew, 0.8 fF to 64 fF load) and
the read budget. The required time is the largest clock-to-output times the
1.05 late derate, plus 0.26 ns uncertainty and 0.34 ns setup.

=================================  ============  ========  ========  ===========  ===========
Macro                              Clk to out    x 1.05    Required  Slack, tap   Slack, tap
                                   (ns)          (ns)      (ns)      at 0 ns      1.1 ns early
=================================  ============  ========  ========  ===========  ===========
RM_IHPSG13_1P_512x64_c2_bm_bist    6.42 - 6.56   6.88      7.48      1.10         2.20
RM_IHPSG13_1P_512x32_c2_bm_bist    6.38 - 6.52   6.85      7.45      1.14         2.24
RM_IHPSG13_1P_256x64_c2_bm_bist    5.15 - 5.29   5.55      6.15      2.43         3.53
RM_IHPSG13_1P_256x48_c2_bm_bist    5.26 - 5.40   5.67      6.27      2.32         3.42
=================================  ============  ========  ========  ===========  ===========

For the 512x64 macro the slack is 8.585 - 6.88 - 0.26 - 0.34 = 1.10 ns with
the macro clocked together with its capture register. That is too little for
the clock skew and for the OCV on the divergent clock branches, so the
macros' clock pins are fed from an earlier tap of the tree (section 3.2).
With the tap 1.1 ns early the slack becomes 2.20 ns. The derate on the
divergent branches takes about 0.1 ns of it (5% of about 2 ns of branch,
estimate).

3.2 Early macro clock tap
-------------------------

The macro clock tap is at least 1.1 ns ahead of the registers at the slow
corner. The lower bound comes from the hold time of the write data, which is
long in these macros. The table gives the ``A_DIN`` hold from the Liberty at
8 ps clock and data slew, and at 107 ps clock slew.

=============  ===================  ===================  ===================
Macro          Slow, 8 ps (ns)      Slow, 107 ps (ns)    Fast, 8 ps (ns)
=============  ===================  ===================  ===================
512x64         0.93 - 1.05          0.96 - 1.08          0.36 - 0.41
512x32         0.84 - 0.91          0.87 - 0.94          0.33 - 0.36
256x64         0.93 - 1.05          0.96 - 1.08          0.36 - 0.41
256x48         1.01 - 1.08          1.04 - 1.11          0.39 - 0.42
=============  ===================  ===================  ===================

Write data is launched by ordinary registers on the later tap. Its hold
margin at the macro is the tap offset plus the register's clock-to-output,
less the hold time and the 0.05 ns hold uncertainty. The smallest
clock-to-output of ``sg13g2_sdfrbpq_1`` is 0.27 ns at the slow corner and
0.12 ns at the fast one.

- At the slow corner the worst case (256x48, 107 ps clock slew) has
  1.10 + 0.27 - 1.11 - 0.05 = 0.21 ns.
- At the fast corner clock buffers are about twice as fast (a
  ``sg13g2_buf_16`` stage into 0.37 pF takes 0.24 ns slow and 0.12 ns fast),
  so the offset shrinks to about 0.55 ns (estimate). The same case then has
  0.55 + 0.12 - 0.43 - 0.05 = 0.19 ns.

Both margins are small, so write-data hold is checked at both corners, and a
shortfall is repaired with delay cells on the write data. That path has room
for them, because ``A_DIN`` setup is negative (-0.22 ns at worst) and leaves
8.585 - 1.1 + 0.22 - 0.26 = 7.4 ns. The hold grows with the clock slew at the
macro, so the macro clock pins are driven with slews near 0.1 ns.

The offset is paid for by the enables. ``A_MEN``, ``A_WEN`` and ``A_REN``
need 0.31 to 0.46 ns of setup at small slews and up to 0.97 ns at
the Liberty's largest data slew of 0.595 ns. That still leaves
8.585 - 1.1 - 0.97 - 0.26 = 6.25 ns for their register, logic and wire.
``A_ADDR`` setup is negative. The BIST pins have the same timing as the
functional ones, and ``A_BIST_CLK`` is tied to the same clock as ``A_CLK``.

Read data needs no hold care. Even at the fast corner the macro's
clock-to-output (1.85 ns at least) exceeds the tap offset.

3.3 Clock insertion delay
-------------------------

Clock insertion delay must stay within 3.0 ns at the slow corner. ``pix_clk``
enters at the notch's inner corner, the edge point nearest the centre of the
registers. A placed trunk of buffers, drawn at twice minimum width, runs along
the logic band with branches toward the macro groups. The farthest registers,
in the region-table channel at the top-left corner, lie about 1.6 mm across
and 1.15 mm up from the pin, so 2.8 mm of trunk and branch.

The stages below are estimated from the slow-corner Liberty and give the
budget. A trunk stage is an ``sg13g2_buf_16`` every 800 um of 0.4 um Metal4.
It drives the 234 fF of section 8.4 in 0.20 ns, and the wire adds about
0.03 ns, so the trunk costs about 0.29 ns/mm.

==========================================  ============  ===================
Stage                                       Slow (ns)     Note
==========================================  ============  ===================
port and root buffer                        0.15          estimate
trunk and branch, 2.8 mm at 0.29 ns/mm      0.80          estimate
**macro clock tap**                         **0.95**      estimate
group distribution, two buffer levels       0.45          estimate
clock gate ``sg13g2_slgcp_1``               0.29 - 0.36   Liberty, 23-39 fF
leaf drivers, two levels                    0.50          estimate
**registers**                               **2.26**      estimate
==========================================  ============  ===================

The estimate leaves about 0.7 ns of the 3.0 ns for detours and repair, and
puts the macro tap about 1.3 ns ahead of the registers, above the 1.1 ns
needed. Measured figure: see the run records.

``ring_clk`` drives only the ring domain, which lies by the ring ports on the
top edge, so its tree is short.

3.4 Port budgets
----------------

The port budgets are counted from the mean clock arrival at the block's
registers, with ``sg13g2_buf_4`` drivers and 10 fF loads. The table gives
what the block keeps inside each budget after the 0.26 ns setup uncertainty.

=============================  ==========  ========  ============================
Ports                          Period      Budget    Left inside the block
=============================  ==========  ========  ============================
``pix_t*`` (in and out)        8.585 ns    3.0 ns    8.585 - 3.0 - 0.26 = 5.33 ns
``rec_t*`` (in and out)        8.585 ns    4.3 ns    8.585 - 4.3 - 0.26 = 4.03 ns
ring data ports                50 ns       22.5 ns   50 - 22.5 - 0.26 = 27.24 ns
every port, shift and capture  40 ns       10 ns     40 - 10 - 0.26 = 29.74 ns
=============================  ==========  ========  ============================

The test-mode budget is 25% of the 40 ns period. Every data port goes
straight to or from a flip-flop, except ``rec_tready``, which also drives the
load enable of the output buffer's first entry and the read side of the
queue behind it (interface specification, section 4.2). That path fans out
to about 70 flip-flops and fits in the 4.03 ns with a two-level buffer tree
(about 0.6 ns at the slow corner, estimate). The
minimum port delay is 0 ns, so the port registers are clocked near the mean
arrival to keep hold at the inputs.

4 Throughput and latency
========================

4.1 Throughput
--------------

The block takes one beat of two pixels in every cycle, so a line of 2,048
beats fits the 2,080-cycle line period with a 32-cycle gap. At 116.48 MHz
this is 116.48 MHz / 2,080 = 56 kHz, or 232.96 Mpixel/s during a line.

``pix_tready`` is low for 16 cycles after each line end (interface
specification, section 2.2). One more beat can be accepted in the cycle right
after the line-ending beat, so the window ends 17 cycles after that beat. A
source with a gap of 17 cycles or more never sees ``pix_tready`` low, and the
32-cycle gap leaves 15 cycles of margin. The workload run reports the mean
cycles per line as ``line_cycles``, which must be 2,080. Measured figure: see
the run records.

4.2 Latency
-----------

A pixel's class leaves the filter at most two lines plus 40 cycles after the
pixel enters, which at the nominal line period is 2 x 2,080 + 40 = 4,200
cycles (36.1 us). The center line n-2 needs line n for its 5-line sum, which
accounts for the two lines. The filter then waits for the right half of its
widest surround, 2^(s+1) columns for the top scale s, which is 2 beats at
``SCALES`` = 2 (4 at 3 and 8 at 4). The rest of the 40 cycles is left for the
pipeline stages of the intake and the filter.

The latency was measured in a unit simulation of the intake, filter and
tracker, kept outside the repository, from the edge that accepts a column's
beat of line n to the cycle in which the class of that column of line n-2
leaves the filter. The table gives the result at ``SCALES`` = 2. The 40-cycle
bound itself is an assertion in the filter, which every run of the top-level
testbench checks.

===================================================  ========  ========
Case                                                 Measured  Bound
                                                     (cycles)  (cycles)
===================================================  ========  ========
beat accepted during a line                          16        40
next line's first beat held, no gap between lines    up to 32  40
===================================================  ========  ========

In the second case the source sends the next line with no gap, so its first
beat is the one held over the 16-cycle ``pix_tready`` window (section 4.1) and
is used only after the window.

A region's record leaves during the second line after its last line
(specification, section 4.4).

5 Memory access rates and BIST
==============================

5.1 Functional rates
--------------------

Each macro's access rate follows from its use. The table gives the rates at
full line rate, in accesses per beat and per second at 116.48 MHz.

====================  =========  ===========================================  =============
Instances             Per beat   Accesses                                     Per second
====================  =========  ===========================================  =============
``u_lb_ram0..3``      1/2 each   one read and one write every four beats      58.2 M
``u_zone_ram``        1/4        one read and one write every eight beats     29.1 M
``u_label_ram0..3``   1/4 each   one read or one write every four beats       29.1 M
``u_region_ram0..1``  1 each     a read on one copy and a write on the other  116.5 M
``u_fifo_ram``        at most 1  a write per record, a read per record sent   up to 116.5 M
====================  =========  ===========================================  =============

5.2 BIST groups
---------------

BIST runs March C- in the seven groups of the specification, section 7, and
accesses every macro of the running group once a cycle. At most two line
buffers and one label bank run at a time.

The power comparison uses the typical-corner Liberty (1.20 V, 25 C). The
internal power of ``A_CLK`` per access, in pJ, is listed below for each
macro type. These are typical-corner estimates.

=============  ========  ========  =========================================
Macro          Read      Write     ``A_DIN`` per bit toggle (rise, fall)
=============  ========  ========  =========================================
512x64         68.90     80.02     0.226, 0.103
512x32         36.01     42.32     0.113, 0.051
256x64         49.63     63.44     0.235, 0.099
256x48         37.82     48.44     0.176, 0.074
=============  ========  ========  =========================================

In function the macros draw, per cycle at the rates of section 5.1:

- line buffers 4 x (68.90 + 80.02) / 4 = 148.9 pJ,
- zone 10.8 pJ, label banks 39.2 pJ and region copies 113.1 pJ,
- in total 311.9 pJ without the FIFO (36.3 mW) and 391.9 pJ with a FIFO
  access in every cycle (45.7 mW).

March C- makes equal numbers of reads and writes, so a BIST access costs the
mean of the two: 74.46 pJ for a 512x64 macro, 39.17 pJ for a 512x32 macro,
56.54 pJ for a 256x64 macro and 43.13 pJ for the 256x48 macro. The common
BIST write-data bus reaches the ``A_BIST_DIN`` pins of all twelve macros (624
bits) and costs at most 90.5 pJ when every bit inverts. With one access a
cycle it toggles fully in every cycle of the read-write elements, so it adds
at most 90.5 pJ a cycle. The table gives each group's draw per cycle at one
access a cycle.

=====  =============================  ============  ==============
Group  Macros                         Clock pins    With data bus
                                      (pJ/cycle)    (pJ/cycle)
=====  =============================  ============  ==============
0, 1   two line buffers               148.9         at most 239.4
2      FIFO, zone, region copies      230.7         at most 321.2
3-6    one label bank                 39.2          at most 129.7
=====  =============================  ============  ==============

The largest group, group 2, draws 74.46 + 43.13 + 2 x 56.54 = 230.7 pJ per
cycle at the clock pins (26.9 mW), 74% of the functional 311.9 pJ. With the
data bus it reaches at most 321.2 pJ (37.4 mW), 3% above the functional
figure without the FIFO and 18% below the 391.9 pJ with a FIFO access in
every cycle. Note that the
functional figures leave out the data pins, which also toggle in function,
so the comparison overstates BIST against function.

Each running macro is accessed more often than in function, except the region
copies and the FIFO. A line buffer draws 74.5 pJ per cycle in BIST against
37.2 pJ in function, a label bank 39.2 pJ against 9.8 pJ and the zone memory
43.1 pJ against 10.8 pJ. A pair of line buffers draws what the four draw in
function, and one label bank what the four banks draw, but on half and on a
quarter of their footprint, so the current near the running macros is higher
than in function. For that reason the IR drop is also run with BIST activity
(section 8.2). These are typical-corner estimates. The comparison of BIST
power from the final netlist with the workload's comes from the power runs.
Measured figure: see the run records.

5.3 BIST duration
-----------------

March C- makes 10 accesses per address, and each group runs it with a solid
and a checkerboard background over the 512 addresses of its deepest macro, so
10,240 accesses. At one access a cycle the seven groups take
7 x 10,240 = 71,680 cycles. A unit simulation of the sequencer on the kit's
SRAM models, kept outside the repository, measured a run of 71,768 cycles
with the sequencer's ``busy`` output high, 88 cycles more than the accesses
alone. The planted-fault BIST script prints the span of the accesses on the
full design (71,752 cycles when last run). At 116.48 MHz that is 0.62 ms,
or about 34.5 line periods of 2,080 cycles.

6 Cell budget
=============

6.1 Estimate and synthesis
--------------------------

The block was planned at about 32,000 placed cells. This plan budgeted its
units at 31,100 cells for ``SCALES`` = 3 before buffering and added about
12% for clock, repair and hold buffers, so about 35,000 placed cells. Both
figures are estimates made before the first synthesis.

The table gives the cell counts of each unit from synthesis, with buffers
and tie cells left out, next to the estimates. Run r01 is the first
synthesis, at ``SCALES`` = 3, run r02 the first at ``SCALES`` = 2, and run
r06 the synthesis behind the final layout.

=========================  ==============  ==========  ==========  ==========  ==========
Unit                       Instance        Estimate    Run r01     Run r02     Run r06
                                           SCALES 3    SCALES 3    SCALES 2    SCALES 2
=========================  ==============  ==========  ==========  ==========  ==========
pixel intake               ``u_intake``    2,500       2,549       2,562       2,366
difference-of-box filter   ``u_filter``    9,000       9,614       6,448       6,471
coating-weight tracker     ``u_tracker``   2,500       3,041       3,050       3,068
hysteresis region grower   ``u_grower``    12,000      44,441      44,310      44,366
record packer              ``u_packer``    800         1,175       1,175       1,297
configuration ring         ``u_ring``      1,800       1,102       1,102       1,102
memory BIST                ``u_bist``      2,500       1,055       1,040       1,520
total                                      31,100      62,977      59,687      60,190
=========================  ==============  ==========  ==========  ==========  ==========

``SCALES`` is 2, set from run r01. Only the filter's size moves with it, and
2 is the accepted value that comes nearest the planned size. Between runs r02
and r06 the RTL changed in the BIST sequencer, in the packer's ready path and
in the line-buffer channels (run r04). In run r06 the top level adds 11
cells, and flattening with its clean-up removes 60 cells (30 of them
flip-flops), so the synthesized netlist holds 60,141 cells besides 51,307
buffers and 9 tie cells.

6.2 Placed cells
----------------

The table gives where the 82,270 placed cells of run r11 (release 1.2) go.
They were counted on the final database of that run by ``make cells
CELLS_ODB=build/flow/6_final.odb``, which writes its tables to
``build/own/cells/cells.txt``. The script sorts the instances by master and
by the name prefix that each step of the flow gives the cells it adds, and it
fails on a cell whose name no step gives. Fill cells (541,546) and the twelve
macros are left out of the count. The cell area is the sum of the masters'
width times height over the same cells, 1,344,048 um2, as in the flow's final
report. The synthesized column gives the units of run r11's synthesis,
counted as in section 6.1 with buffers and tie cells left out, and the
netlist's 9 tie cells.

==============================================  ============  ============
Group                                           Synthesized   Placed
==============================================  ============  ============
grower, label alias file (``u_alias``)                        23,942
grower, merge queue (``u_merge``)                             2,160
grower, region table, scan, work and free list                18,556
grower, total                                   44,392        44,658
filter                                          6,627         6,396
intake, tracker, packer, ring, BIST, top        9,452         9,325
**unit logic**                                  **60,471**    **60,379**
tie cells                                       9             6,115
repair buffers and delay cells                                12,718
clock tree buffers                                            2,606
scan-out gates                                                8
antenna diodes                                                444
**placed cells**                                              **82,270**
fill cells, not counted                                       541,546
==============================================  ============  ============

The logic cells keep their synthesized function. Flattening removes 60 of
the 60,471 cells of the units and the top level (30 of them flip-flops), and
the floorplan's buffer removal takes out the netlist's 32 delay cells with its
51,332 buffers. The
placed database therefore holds 60,379 logic cells, the count of the
sign-off size check. Every logic cell family keeps its synthesized count,
with the flip-flops turned into scan flip-flops, so repair resized logic
cells but added or removed none.

Flattening left the logic gates with anonymous names, while the flip-flops,
clock gates and many nets keep their hierarchical names. The script therefore
shares the logic out between the units by connectivity: a cell takes the
unit of its own name or of the net that it drives, and every other cell the
unit held by most of its neighbours on nets of 40 pins or fewer. Every unit
holds exactly its flip-flops from synthesis, less the 30 that flattening
removes. The gates between units are shared less exactly. The grower agrees
with synthesis within 0.6% and the filter within 231 cells, but BIST shows
946 cells fewer and the intake 761 more. BIST compares the read registers of
the other units (``lb_rdata`` and the others), and its compare logic takes
the unit of the registers that it reads, so the smaller units are given
together. The alias file's share is checked against its RTL, which gives its
255 entries 2,550 flip-flops and 255 clock gates, and its work lookup and
union inputs 10 flip-flops more. The script finds exactly these 2,560
flip-flops and 255 gates there.

The alias file is the largest single item, 23,942 cells and 27% of the
placed cell area. Each of its 255 entries compares its label with the
absorbed labels of both polarities and takes the surviving label in the
same cycle, and three 255-way read ports serve the scan and the fold. The
grower also draws most of the repair. By the same connectivity, about 9,900
of the 12,718 repair buffers and delay cells sit on its nets, and its
synthesis carried 50,469 of the 51,332 buffers.

The tie cells follow from one tie per tied pin. Of the 6,115, 4,821 tie the
reset pins of flip-flops without a reset high, because every flip-flop of
the kit has a reset pin. A further 1,288 tie macro pins (the bit masks of
the functional and BIST ports, ``A_DLY`` and 28 data inputs) and 6 tie
flip-flop data inputs.

The repair buffers and delay cells are listed below by kind and stage. The
stages come from the same count on the run's stage databases (``make cells``
with ``CELLS_ODB`` set to ``4_place.odb`` and each later one).

==============================  ===========================  ==========================================  ========
Kind                            Name prefix                  Stage                                       Cells
==============================  ===========================  ==========================================  ========
timing-driven global placement  ``place``                    placement                                   9,139
slew, load, fanout, long wires  ``fanout``, ``wire``,        placement 2,304, scan 54, global route      2,656
                                ``load_slew``, ``max_cap``,  249, ECO 49
                                ``max_length``,
                                ``long_net_buf_``
setup                           ``rebuffer``                 clock tree 11, global route 13              24
hold (delay cells)              ``hold``                     clock tree 608, global route 183            791
port buffers                    ``input``, ``output``        scan                                        107
reset release delay             ``pix_rst_n_release_delay``  ECO                                         1
total                                                                                                    12,718
==============================  ===========================  ==========================================  ========

The clock tree holds the trunk, its taps and their splits (44 cells), the
tree builder's buffers (2,303), its dummy loads (257) and its delay buffers
(2). Scan adds no cell of its own beyond the eight gates on ``scan_out``,
because the scan multiplexer is inside each of the 10,535 scan flip-flops.
It adds area instead. The scan flip-flops take 152,918 um2 more than plain
flip-flops of the same drive would (63.50 against 48.99 um2 each for
``sg13g2_sdfrbpq_1`` and ``sg13g2_dfrbpq_1``), which is 11.4% of the
1,344,048 um2 of placed cells.

6.3 Area recovery
-----------------

Run r12 keeps the RTL, the synthesized netlist, the die, the macros, the
pins, the grid and the clock trunk of release 1.2 and changes the
placement stage. Tie cells are shared, at most 8 pins and 100 um a net
(the Liberty's fanout limit binds a tie cell, which has no timing arcs).
The reset ``pix_rst_sync_n`` gets a planned tree of 851 buffers sized from
the slow Liberty's transition tables. Placement buffer trees on roots of 8
sinks or fewer go where the root holds 1 ns of setup slack (758 buffers).
The table gives the result on the final database (``make cells``), and
the run record (runs/r12_area/record.rst) gives it by stage.

=======================  ==========  ==========  ==========
Group                    Run r11     Run r12     Run r13
=======================  ==========  ==========  ==========
unit logic               60,379      60,379      60,379
tie cells                6,115       951         951
repair buffers, delay    12,718      11,220      11,226
clock tree               2,606       2,575       2,575
scan-out gates           8           8           8
antenna diodes           444         436         431
reset tree                           851         851
placed cells             82,270      76,420      76,421
cell area (um2)          1,344,048   1,300,302   1,300,364
=======================  ==========  ==========  ==========

Run r13 (runs/r13_signoff/record.rst) takes run r12's routed database
through the mended ECO and timing stages. Its ECO cuts six more long nets
with buffers, and the final database holds five antenna diodes fewer.

The placed count of run r13 misses the aim of 75,000 by 1,421 cells. The Liberty's
fanout limit of 8 sets most of what remains: at release 1.2's spread the
placement buffer trees on roots of 9 sinks or more need at least 6,781
buffers.

6.4 Against the limits
----------------------

The sign-off limits plan 64,000 cells and accept a synthesized netlist of
up to 1.5 times that, 96,000 cells. The 60,379 synthesized cells of runs
r11 to r13 meet it. Release 1.3 measures 76,421 placed cells (run r13),
2.4 times the estimate of 32,000 and 2.2 times this plan's 35,000. The unit
logic alone is 60,379 cells. Tie cells, the reset tree, repair buffers and
the clock tree add 15,603, and the scan-out gates and antenna diodes 439.
Release 1.2 measured 82,270 (run r11). Nothing was cut to move the count.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a 1.4:1 rectangle with a notch at the lower-right corner of
30% of the width by 35% of the height, which holds the sensor interface
block. The core area W x H less the notch is 0.895 x W x H. The core is set
by 53% starting utilization of cells and macros.

The twelve macros take the area below, from their LEF sizes.

=============================  =================  =====  ============
Macro                          Size (um)          Count  Area (um2)
=============================  =================  =====  ============
512x64 (line buffers, FIFO)    784.48 x 191.34    5      750,512
512x32 (label banks)           416.64 x 191.34    4      318,880
256x64 (region copies)         784.48 x 118.78    2      186,361
256x48 (zone)                  596.48 x 118.78    1      70,850
total                                             12     1,326,603
=============================  =================  =====  ============

The cell area is estimated from the planned 35,000 cells (section 6.1) at 21.5
um2 on average, so 752,500 um2. The mean assumes about one cell in five is a
scan flip-flop (``sg13g2_sdfrbpq_1``, 63.5 um2) and the rest average 11 um2 (a
``sg13g2_nand2_1`` is 7.3 um2, a ``sg13g2_mux2_1`` 18.1 um2). This is an
estimate.

The core then needs (1,326,603 + 752,500) / 0.53 = 3,922,800 um2. With
H = W / 1.4 the usable area is 0.639 x W^2, so W = 2,477 um and H = 1,769 um,
with a notch of 743 um by 619 um. The floorplan script repeats this
arithmetic on the synthesized netlist's own areas, so the die follows the
synthesis. The table compares the estimate with runs r01, r02 and r06.

===============================  ===============  ===================  ===================  ===================
Figure                           Estimate         Run r01              Run r02              Run r06
===============================  ===============  ===================  ===================  ===================
die (um)                         2,477 x 1,769    2,754.24 x 1,969.38  2,720.16 x 1,942.92  2,725.44 x 1,950.48
notch (um)                       743 x 619        826.08 x 687.96      816.00 x 680.40      817.44 x 684.18
cell area at the floorplan       0.75 mm2         1.22 mm2             1.15 mm2             1.16 mm2
utilization at the floorplan     53%              52.9%                53.0%                52.9%
utilization after placement                       55.1%                55.2%                54.8%
utilization, final layout                                                                   56.6%
===============================  ===============  ===================  ===================  ===================

In run r06 the cell area at the floorplan is about 1.5 times the estimate, so
the die is about 10% wider and taller than estimated. The utilization counts
cells and macros over the core less the notch, with a tie cell counted once
for each pin that it will drive. The die of run r06 is the outline fixed at
RTL freeze.

7.2 Macros
----------

Each macro blocks Metal1 to Metal4 and has its pins on one long edge. Metal5
runs horizontally, so a signal can cross a macro only horizontally on Metal5.
The macros therefore stand as upright strips, turned by 90 degrees, in an L
along the top and left edges. Pairs face each other across a common channel
of 100.8 um (210 sites) that holds their read registers and BIST collars. A
macro that faces no other (zone, FIFO) has a 50.4 um strip of its own in
front of its pins. The backs of two pairs stand 14.4 um apart.

The groups follow the data flow from the notch to the left edge. The table
lists them from the top-right corner with their derived footprints.

==============  ================================  ====================================  ==================
Group           Macros                            Place                                 Footprint (um)
==============  ================================  ====================================  ==================
line buffers    LB0 facing LB1, LB2 facing LB3    top-right corner, channels open down  981.4 x 784.5
port gap        none                              top edge, ring and scan ports         100.8 wide
zone            ``u_zone_ram``, pins right        top edge, beside the port gap         118.8 x 596.5
label banks     bank 0 facing 1, 2 facing 3       top edge, over the grower             981.4 x 416.6
region table    copy 0 facing copy 1              top-left corner                       338.4 x 784.5
FIFO            ``u_fifo_ram``, pins right        left edge, below the region table     191.3 x 784.5
==============  ================================  ====================================  ==================

The footprints are the strip widths plus channels, for example the line
buffers 4 x 191.34 + 2 x 100.8 + 14.4 = 981.4 um. Down the left edge the
region table, the FIFO and the band of 66 record ports need 1,740 um. The
floorplan is made from the synthesized netlist, before clock, repair and
hold buffers, and the utilization sets the die, so the spare width lies
between the zone and the label banks.

7.2.1 Channel contents
~~~~~~~~~~~~~~~~~~~~~~

Every signal of a turned macro leaves its pin edge horizontally and must
then run vertically through the channel to the logic band, because the
macros block both vertical routing layers. A line-buffer pair has about 440
such signals (read data, write data, BIST data and controls), while a
100.8 um channel gives about 290 vertical tracks at the routing margin in
use. Run r03 failed global routing for this reason (run records, run r03).

The line-buffer channels therefore hold the whole word path. Each line
buffer's read register, its 64-bit word register and a 16-bit pair register
stand in the channel, and the pair register selects the pixel pair of the
current beat from the word. Only the four 16-bit pairs go down to the column
sums, and the intake's 64-bit write word for LB0 is assembled in the channel
from the 16-bit beats. The line buffers store the four lanes of a word
interleaved bit by bit along the macro edge (lane s, bit j in column
4j + s), so the four sources of a pair bit sit side by side. The BIST port
uses the same order, so BIST writes and compares the logical word, and its
data background across a line buffer's physical columns alternates in
groups of four columns rather than column by column. The cascade from LB1's word register to LB2 crosses
the backs of LB1 and LB2 on Metal5. Every other macro keeps its read register,
BIST collar and tie cells in its channel.

The flow fences these cells into the channels (flow/channels.tcl). It finds
them by connectivity from the macro pins and by register name, places each
one beside the mean of the macro pins on its nets, and holds them during
global placement. The fences then bind the legalizer as exclusive regions and
are removed after it. The table gives the fenced cells from the floorplan of
run r04 (cells, then their share of the channel area).

==========================  ===========  ===========
Channel                     Cells        Area share
==========================  ===========  ===========
line buffers 0 and 1        879          25.0%
line buffers 2 and 3        766          19.0%
label banks 0 and 1         454          17.7%
label banks 2 and 3         459          17.8%
region copies               853          18.0%
FIFO                        370          19.6%
zone                        292          19.7%
==========================  ===========  ===========

7.3 Logic, ports and routing
----------------------------

The logic lies in the band below and inside the L, in the order of the data
flow from right to left. The intake sits at the notch's inner corner under the
line buffers, the filter and tracker in the centre, the grower under the
label banks and the region table, and the packer by the FIFO at the left
edge.

The ports are placed as below.

========================================  =============================================
Ports                                     Edge
========================================  =============================================
``pix_clk``                               notch left edge, at the inner corner
``pix_rst_n``, ``pix_tvalid``,            notch left edge, below ``pix_clk``
``pix_tuser``, ``pix_tlast``,
``pix_tready``
``pix_tdata``                             notch top edge
``rec_tdata``, ``rec_tvalid``,            left edge, lower end, below the FIFO
``rec_tready``
ring, scan and test ports                 top edge, in the port gap
========================================  =============================================

Signals use Metal1 to Metal5. Two buses cross macros on Metal5. The cascade
from LB1 to LB2 carries 64 bits over the backs of LB1 and LB2, and the
grower's label reads and writes cross the label banks. Over a 784.5 um strip
Metal5 has 784.5 / 0.42 = 1,867 tracks and over a label bank 992, and no
Metal5 strap runs over a macro (section 8.1). The 64-bit cascade thus takes
3.4% of the tracks, and the four 32-bit label data buses 13%. The floorplan
script finds macros and ports by query and places them from the die size, so
it follows a change of die.

7.4 Antenna diodes
------------------

The SRAMs' gates and their own wire are outside check_antennas' model, so a
net into or out of a macro can break the antenna rule in the GDS while the
router's check passes. The kit's antenna deck hides most such nets as well,
because it counts a driver that only a higher metal joins. The global-route
stage (flow/diodes.tcl) therefore puts an ``sg13g2_antennanp`` just outside
the macro edge at every macro input pin, and one beside every gate that a
macro drives, before the first global route. It legalizes them and repeats
the step after the global-route repairs, since a buffer can then stand
between a macro and the gates that had its diodes. The stage fails if a pin
or gate is left without a diode within 150 um on its net. The twelve macros
have 2,826 input pins and drive 624 gates. In run r16 the first step added
3,450 diodes and the second 674, for pins and gates that the repairs had
moved onto new nets; the median diode then lay 10.0 um from its pin or
gate and the farthest 77.4 um.

``make antenna-strict`` runs the kit's deck on the final GDS with each diode
and driver counted only from the metal that joins it. On run r16's final
GDS it found no gate at 200 or over (runs/r16_diodes/record.rst,
section 6).

8 Power
=======

8.1 Grid
--------

The grid layers are listed below.

=============  ============  ===================================================
Layer          Direction     Use
=============  ============  ===================================================
Metal1         horizontal    followpins on the cell rows (0.44 um rails)
Metal5         horizontal    straps over the logic, none over the macros
TopMetal1      vertical      straps over the whole core, joined to the
                             followpins and to the macros' Metal4 supply pins
TopMetal2      vertical      two straps per rail over the full height left of
                             the notch, one per rail above the notch
TopMetal2      horizontal    fingers from each strap to 5 um short of the
                             next strap of the other rail, joined to every
                             TopMetal1 strap of their rail that they cross
=============  ============  ===================================================

Each rail is fed at five taps, where the chip's TopMetal2 straps cross the
block's edges. The two full-height straps give four taps on the top and bottom
edges, and the strap above the notch gives one on the top edge. No strap runs
over the notch. Note that TopMetal2 runs vertically against the kit's
preferred direction, because the chip's straps cross the top and bottom edges.

The turned macros' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run
horizontally on Metal4, one every 3.8 um along the strip. They are joined
from TopMetal1 by via stacks of one row: two Via4 cuts, which Metal4's
minimum-cut rule asks for on a 2.81 um pin, and one TopVia1 cut. Each stack
leaves a Metal5 pad 0.62 um tall. With full via arrays the pads were 2.6 um
tall and left 44% of the Metal5 tracks over a line buffer free, against 78%
with one row (measured on the grid database of run r04). ``VDDARRAY!``
connects to the VDD rail.

The fingers are 6 um tall and each rail has one every 60.48 um, the two
rails' fingers alternating, so 24.24 um separates neighbours. A finger joins
each TopMetal1 strap that it crosses by three TopVia2 cuts. Without them the
TopMetal1 straps met TopMetal2 only through Metal5 crossings, and Metal5 stops
at the macros, so the straps in the channels between the line-buffer macros
were fed along 800 um of their own length. The fingers are drawn on the
routed database in the final stage (flow/top_grid.tcl), since neither
TopMetal layer carries signals. On the layout of run r05 they took the static
drop from 2.14% (VDD) and 2.20% (VSS) to 0.38% and 0.53%.

TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
for more than 50 um (the kit's TM2.bR), in straps and rings alike. The
project's TopMetal2 spacing script measures this on the final layout.

8.2 IR drop
-----------

The static drop limit is 2% per rail at 1.25 times peak power. The drop is
linear in the current, so at peak power the limit is 2 / 1.25 = 1.6% per
rail, 19.2 mV at 1.20 V. This is the figure that the sign-off run measures.
Peak power comes from the workload at full line rate on a defect-dense web,
with half the pixels above the low threshold. The drop is also run with BIST
activity, because BIST concentrates its current on one group of macros.
Measured figure: see the run records.

In a hierarchy the drops of the levels add. The block takes its share, 2% per
rail at 1.25 times peak from its TopMetal2 taps down to every cell and macro
pin, and the chip keeps the drop from its pads to the taps within the rest of
its own budget.

8.3 Electromigration
--------------------

Electromigration is held to the technology LEF's DC limits derated to 50%,
because the block runs for 15 years at up to 125 C junction, while the kit
rates its limits for 11 years at 105 C (SG13G2 Process Specification, section
2.15). Every supply segment and via must stay under 70% of the derated limit
at peak power, which is 0.5 x 0.7 = 35% of the LEF figure.

The table gives the LEF values (``DCCURRENTDENSITY AVERAGE``) and the limits
that follow. Routing layers are in mA per um of width and cut layers in mA
per cut, the units of the process specification.

=============  ==========  ==============  ==============  ==========  ===================
Layer          LEF         50% (derated)   35% (supply)    Min width   35% at min width
=============  ==========  ==============  ==============  ==========  ===================
Metal1         1 mA/um     0.5 mA/um       0.35 mA/um      0.16 um     0.056 mA
Metal2-5       2 mA/um     1.0 mA/um       0.70 mA/um      0.20 um     0.14 mA
TopMetal1      15 mA/um    7.5 mA/um       5.25 mA/um      1.64 um     8.6 mA
TopMetal2      16 mA/um    8.0 mA/um       5.6 mA/um       2.0 um      11.2 mA
Via1-4         0.4 mA      0.2 mA          0.14 mA         per cut
TopVia1        1.4 mA      0.7 mA          0.49 mA         per cut
TopVia2        10 mA       5 mA            3.5 mA          per cut
=============  ==========  ==============  ==============  ==========  ===================

A cell row's followpin (0.44 um of Metal1) thus carries at most 0.154 mA,
and a TopMetal2 strap 5.6 mA for each um of its width, so a 10 um strap
carries 56 mA. The process specification also allows narrow lines a fixed
current (0.36 mA on Metal1 up to 0.36 um), which is above the per-width
figure, so the per-width figure is the one used. The electromigration script
checks every supply segment and via at peak activity. Measured figure: see
the run records.

8.4 Clock trunk
---------------

The clock trunk, from the pin to the level above the leaf drivers, is drawn at
least twice the minimum width, so 2 x 0.20 = 0.40 um on Metal2 to Metal5 and
0.32 um on Metal1. Its average current must stay under the derated (50%)
limit, which is 2 x 0.40 x 0.5 = 0.40 mA for a 0.40 um wire on Metal2 to
Metal5, 0.16 mA for a 0.32 um Metal1 wire and 0.2 mA per via cut.

A trunk wire carries the charge of the net that its driver switches, so its
average current is C x V x f. The largest trunk net is estimated at 800 um of
wire at 0.2 fF/um (160 fF, a bound that includes coupling, since the LEF's own
area and edge terms give 0.094 fF/um) plus four ``sg13g2_buf_16`` inputs of
18.4 fF, so 234 fF. At the highest supply, 1.32 V, and 116.48 MHz it carries
0.234 pF x 1.32 V x 116.48 MHz = 0.036 mA, 9% of the wire's limit (estimate).
A trunk net would need 0.40 mA / (1.32 V x 116.48 MHz) = 2.6 pF to reach the
wire's limit and 1.3 pF for a single via cut, far above what the clock's slew
allows. The trunk script measures each trunk wire's width and current on the
final layout. Measured figure: see the run records.

The detailed router tapers a ruled net to the minimum width where it meets a
pin, so each trunk net leaves the router with Metal2 pin stubs of 0.20 um.
The ECO redraws them at the rule's width about their centre line where they
keep 0.24 um to every other net, and routes the signal nets in their way
again. A 0.40 um wire centred on a track comes 0.18 um from a wire on the
next track (0.48 um pitch), so the final stage draws the stubs that are
still tapered in one of two other shapes: with the tapered stub's own end
extensions of 0.10 um, or moved sideways by up to 0.10 um, which keeps the
whole tapered stub and its vias covered. Either shape is taken only where
Metal2's spacing table holds (0.24 um beside a parallel run of 1 um or more,
0.21 um elsewhere). Where a shape of the stub's own net faces the wide
wire only across a corner, the gap between them is filled with a patch
that reaches half the rule's width into both corners, if the patch
itself keeps that table to every other net; where the net already fills
that gap, no patch is needed. A stub beside a supply via or another trunk
net stays tapered after these shapes.

The reroute stage after the ECO (flow/trunk_reroute.tcl) draws the final
stage's shapes first and then routes again, with its rule, every trunk net
that still keeps a tapered stub. Every other routed net is held as special
wiring meanwhile, so only those nets change, and their new stubs are
widened as above. The rules come off for global routing alone, as in the
global-route stage. A wide wire doubles the metal area that a gate sees,
so the stage then checks antennas: where any rule is broken it runs the
route stage's repair (diodes beside the gates, jumpers in the guides) and
routes those nets again along their new guides, and it fails if any
violation is left. At run r14 one such net had a Metal2 ratio of 306
against 200, which the sign-off antenna check found. A net whose stub
lies beside a supply via landing is then routed once more along its
guides, with a keep-out 0.14 um around the landing (a special wire of a
net of its own, since the router did not read a blockage made in the
session), so that the stub stands off the landing and can be widened. A
stub that still cannot be widened is listed in the stage's log. The stage extracts the
result and reports the slew, load and slack of the nets routed again.

The stub stage after the timing stage (flow/stub_reroute.tcl) takes up
what the reroute and timing stages leave, in two OpenROAD sessions. The
first routes every net that joins two pins or more and has no wire, and
each trunk net that keeps a tapered stub together with every net within
the wide-wire spacing of that stub drawn at the rule's width, under a
keep-out over each supply landing beside a stub, from a new global route
among the held wires of all other nets. The second mirrors the cell under
each stub that is still tapered, which keeps its footprint and row and
moves its pins, and routes that cell's nets and the nets over it again.
A second global route in the first session gave a net guides that missed
its pins (DRT-0218), hence the second process. The stage fails on a net
left without a wire or open, on a router marker and on an antenna. In run
r15 it routed 14 nets that the timing stage's antenna round had left
without a wire and cleared the last six tapered stubs of three trunk nets
(runs/r15_ports/record.rst, section 9).

8.5 Trunk pins and supply via stacks
------------------------------------

The grid's via stacks land on Metal2 over the row rails, 1.84 by 0.29 um,
at each strap crossing. A wide trunk wire needs 0.20 + 0.24 = 0.44 um from
its centre line to such a landing. On the final database of run r10, 953 of
the trunk's 3,539 pins lie within 0.44 um of a landing on a rail of their
own row, 736 of them straight over one, on 620 of the 940 trunk nets
(scripts/report_trunk_pins.tcl). Three of those nets kept a tapered stub.
In the two beside a VSS stack the wire had crossed the rail next to the
landing and jogged toward the pin less than 0.44 um above it, so the cause
lies in the route more than in the pin's place.

The steps are a plan for a new full run and are not applied to this
release, since either of them changes the placement or the route stage and
so rebuilds the whole layout. A new run would keep the trunk clear of the
stacks in the two steps below.

=============================  ===========================================================
Step                           Action
=============================  ===========================================================
Clock-tree legalization        After the tree builder's cells are legalized, each trunk
                               buffer and clock gate must have, within every trunk pin, a
                               routing track whose 0.40 um wire keeps 0.24 um from each
                               landing on its row's rails. A cell without one moves by the
                               fewest whole sites that give it one, with every other cell
                               locked, before detailed placement runs again.
Detailed route                 The trunk nets are routed first and alone, with Metal2
                               routing obstructions over the landings grown by 0.24 um.
                               The obstructions come off before the signal nets are
                               routed, so the trunk's jogs stay clear of the stacks and
                               the stubs that the router tapers can be widened in place.
=============================  ===========================================================

9 Test
======

9.1 Scan
--------

Every flip-flop is a scan flip-flop. There are eight chains, stitched by
placement, with ``scan_in`` and ``scan_out`` on the top edge. The chains are
split by clock.

=======  =============  ======================================================
Chains   Clock          Rule
=======  =============  ======================================================
0 to 6   ``pix_clk``    balanced within 10% of each other
7        ``ring_clk``   the whole ring domain, as long as that domain is
=======  =============  ======================================================

No chain crosses between the clocks. The shift time is the longest chain
times 40 ns. The chain lengths come from scan insertion. Measured figure: see
the run records. A scan shift simulation runs through every chain on the
final netlist.

9.2 Clock gates, memories and resets
------------------------------------

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on
``test_mode``, so every gated clock runs in ``shift`` and ``capture``. In test
mode the SRAM wrappers hold the macros' enables low and pass their write data
to the read-data registers, so capture sees no unknown value. The reset
synchronizers are bypassed by ``test_mode``, so the resets are controlled from
their ports in test.

Memory BIST is shown to work in simulation on the final netlist, with a
planted fault (BIST planted-fault script).

10 Power recovery
=================

10.1 Where the power goes
-------------------------

Release 1.3 (run r13) draws 67.649 mW at the typical corner over the
classified lines of the workload, 70.24% of whose pixels pass the low
threshold. The power-levers report (``make power-levers``, kept for run r13
as ``runs/r14_power/r13_power_levers.txt``) splits that figure by cell and
register. The table gives the groups and what draws most in each.

=============  ======  ====================================================
Group          mW      Largest share
=============  ======  ====================================================
clock network  21.343  2,382 ``sg13g2_buf_8``, 20.3 mW, at every level
registers      32.388  6,001 ungated ``pix_clk`` registers, 29.7 mW
combinational  4.256   spread over the filter and grower
macros         9.662   line buffers, read and written every beat
=============  ======  ====================================================

An ungated register draws 4.95 uW, most of it in its clock pin, and a
register behind a closed gate 0.61 uW. Of the ungated registers, 2,554
change less than once in a thousand cycles and draw 12.3 mW. The ungated
leaf buffers drive 30 to 50 fF each (typical SPEF), for which
``sg13g2_buf_8`` has four times the drive needed.

10.2 Gating plan
----------------

A bank is gated when it holds its value in most cycles and the saving is
larger than the gate's cost. A closed gate draws about 1.75 uW and its
subtree is still, while each register behind it saves about 4.3 uW in
every cycle in which the gate is closed. A bank of 16 registers or more
whose enable is high in under a tenth of the cycles therefore saves at
least 0.05 mW, thirty times its gate. No register that reads a macro output
is gated, since the collars read those registers in BIST while the
functional read is held off. The table lists the gates of release 1.4, with
the enable's duty in the workload (RTL simulation of ``+test=workload``),
the power of the same registers on the ungated tree at run r13, and the
power expected behind the gate, 0.61 uW plus the duty times 4.34 uW for each
register.

=====================================  ====  =====  =======  ========
Gate                                   Bits  Duty   r13 mW   Expected
=====================================  ====  =====  =======  ========
``u_grower.u_work.u_todo_gate``        255   1.5%   1.273    0.172
``u_grower.u_work.u_seen_gate``        255   2.5%   1.151    0.183
``u_grower.u_table.u_live_gate``       256   3.1%   1.206    0.191
``u_grower.u_table.u_written_gate``    256   3.2%   1.143    0.192
``u_grower.u_free.u_search_gate``      255   2.1%   1.162    0.179
``u_grower.u_merge.u_entry_gate``      220   2.4%   0.896    0.157
``u_filter.u_zone_gate``               204   8.5%   0.889    0.200
``u_grower.u_free.u_buffer_gate``      48    3.7%   0.186    0.037
``u_grower.u_table.u_fold_gate``       50    0.7%   0.211    0.032
``u_grower.u_record_gate``             64    0.7%   0.277    0.041
``u_packer.u_hold_gate``               64    0.7%   0.276    0.041
``u_packer.u_output.u_skid_gate``      64    0.7%   0.322    0.041
``u_grower.u_end_gate``                38    0.3%   0.185    0.024
``u_filter.u_line_gate``               49    0.04%  0.243    0.030
``u_grower.u_number_gate``             32    0.04%  0.155    0.020
``u_intake.u_count_gate``              32    0.05%  0.155    0.020
total                                  2142         9.730    1.558
=====================================  ====  =====  =======  ========

The saving depends on the workload. Several enables are high far more
often in other operation:

* ``restart`` is high for the whole BIST run, so the seen, todo, written,
  search and line-end gates are open in 56% of the cycles of
  ``+test=bist``.
* The entry, live, written, fold and record gates follow the number of
  regions, so a web with many defects opens them more often and a clean web
  less.
* The zone gate opens on every threshold update, so zones that change
  often open it more.
* The configuration and status gates of earlier releases open with each
  ring transfer.

The bank left out at the highest saving is ``head_data`` in the packer, whose
load condition holds in every cycle of the workload and which drives
``rec_tdata``. The open-region registers of the merge unit load in 37% of the
cycles and stay ungated.

10.3 Clock tree
---------------

Each gate keeps a subtree of its own, as the gates of release 1.3 do. Leaf
gates, one copy of the gate for each group of four registers on the input
net of a leaf buffer, were tried on the tree stage first. The grower's area
holds mostly gated registers, so the nearest leaf buffer with room lay 142
um from a copy on average, and the copies' clock wire and pins cost more
than they saved. The insertion script (``make insertion``) reports every
gate's registers against the ungated registers of their tap. At run r13 the
gated registers arrive between 0.27 ns before and 0.67 ns after those of
their tap, and the timing repair holds setup with those skews.

Every buffer that the tree builder places below the taps starts at
``sg13g2_buf_2`` and is raised a size while the slew at one of its loads
passes 0.15 ns at the slow corner on the placement estimate (leaf drivers,
for 0.18 ns once routed) or 0.12 ns (upper levels, to keep the insertion
delay near that of the tree as built). The fanout-split buffers are sized
alike. A register clock pin that still passes 0.18 ns at the slow corner
on the routed wires first has its leaf driver raised a size in the ECO,
up to ``sg13g2_buf_8``; only a pin still over the limit then gets a
buffer of its own (``sg13g2_buf_2``), and its leaf net, which then drives
a buffer, takes the trunk's rule. The trunk and the register and macro
taps stay as released: the tree stage does not run the resizer's
long-wire repair, which at run r14 split the trunk's root net (root
buffer to centre and macro arms, over the resizer's 1,700 um) with an
added ``sg13g2_buf_16``; the tree builder's own nets are far shorter. On the release 1.3 netlist this gives 1,391 ``sg13g2_buf_2``,
675 ``sg13g2_buf_4`` and 227 ``sg13g2_buf_8`` in place of 2,293
``sg13g2_buf_8``, with setup at the tree stage at +0.082 ns against +0.068 ns,
and 24,000 um2 less cell area.

10.4 Results
------------

Run r14 draws 49.184 mW in the sign-off run on its final database
(clock network 12.453 mW, registers 22.748 mW), against 67.649 mW at
release 1.3, with setup +0.116 ns, hold +0.078 ns and 1,281,580 um2, and
that run ends ``SIGNOFF PASS``. On the first final database the sixteen
gates' 2,158 registers draw 0.423 mW, and the leaf buffers 4.244 mW
against 10.933 mW. The run's record (runs/r14_power/record.rst) gives
the figures and the five final databases that it took: the tree stage
now leaves the trunk as released, the ECO raises a far sink's leaf driver
before it buffers a pin and repairs hold to 0.095 ns, the reroute stage
repairs its antennas and routes a stub off a supply landing, stubs beside
their own net's corners are patched, and the timing stage raises a driver
over its load limit a size.
