.. ---------------------------------------------------------------------------
.. record.rst: run r12, area recovery at the fixed outline
.. ---------------------------------------------------------------------------

==========================================================
Run r12: area recovery at the fixed outline
==========================================================

Release 1.2 (run r11) placed 82,270 cells in 1,344,048 um2, 2.6 times the
planned count. Run r12 keeps the RTL of 2309f38, the synthesized netlist,
the die, the macro places, the pins, the grid and the clock trunk of
release 1.2, and changes the placement stage and the global-route stage's
repair. It shares tie cells, plans the reset tree, takes the placement
buffers off small nets where they hold no slack, and repairs setup again
after the global-route stage's antenna repair.

1 Where the area goes at release 1.2
====================================

1.1 Cells
---------

``make cells`` (scripts/cell_breakdown.tcl) counts r11's final database by
master family, by the name prefix of the flow step that added each cell
and by unit. The whole report is in r11_cells.txt. The kinds are given
below.

=============  ======  =========
Kind           Cells   Area um2
=============  ======  =========
flip-flop      10,535  669,038
buffer         14,349  158,105
tie cell       6,115   44,380
inverter       5,170   29,210
delay cell     792     12,933
clock gate     271     8,359
antenna diode  444     2,417
other logic    44,594  419,605
total          82,270  1,344,048
=============  ======  =========

Of the buffers, 9,139 are named ``place`` (7,916 of them
``sg13g2_buf_1``), 2,105 ``fanout``, 447 ``wire`` and 2,376 are
``sg13g2_buf_8`` of the clock tree. Every one of the 6,115 tie cells drives
a single pin.

1.2 Placement buffers
---------------------

Both timing-driven iterations of global placement keep their repairs. The
second one removes the first one's 12,690 buffers and rebuilds every
buffer tree for timing as the 9,139 ``place`` buffers (placement log of
r11, ``Removed 12909 buffers`` and ``Inserted 9139``).
scripts/report_buffer_need.tcl walks each of them back to its root net and
counts the root's sinks. Against the fewest buffers that the Liberty's
fanout limit of 8 needs, ceil((n - 8) / 7) for n sinks, the trees hold
2,358 more. The report is in r11_buffer_need.txt.

===========  =====  ======  =======  =====  ==================================================
Root sinks   Roots  Sinks   place    Bound  Needed, removal judged on the placement estimate
===========  =====  ======  =======  =====  ==================================================
1 to 8       999    2,885   1,063    0      about 250 for slew and setup, 810 only by the estimate
9 to 16      552    7,404   966      808    all, for fanout, slew and load
17 to 64     618    14,074  1,787    1,584  all
65 to 512    104    19,419  3,331    2,708  all
over 512     11     11,821  1,992    1,681  all
===========  =====  ======  =======  =====  ==================================================

Each class was removed in a scratch session of its own, and repair_design
and one setup pass of repair_timing then ran on the placement estimate.
For the classes of 9 sinks or more, repair rebuilt at least as many
buffers as were removed. For the small roots, 1,063 buffers went, 249 came
back and setup ended at +0.047 ns against +0.368 ns with them. Of the 778
single-load ``place`` buffers, 681 sit on such small roots, and removing
all 778 left setup at -0.401 ns after one timing pass. The largest root is
the reset ``pix_rst_sync_n``, 5,568 sinks under 928 ``place`` buffers in up
to 8 levels, against 795 for the fanout bound.

1.3 Power
---------

The sign-off run of r11 records 68.086 mW at the typical corner over the
workload's classified lines. ``make power-levers`` splits it by clock and
register, and its report is in r11_power_levers.txt.

======================================================  =========
Item                                                    mW
======================================================  =========
clock group (2,877 cells)                               21.702
  of it the 2,423 clock buffers (2,411 sg13g2_buf_8)    21.134
registers (10,535)                                      32.330
  6,001 on the free-running pix_clk                     29.645
  4,178 behind 269 clock gates                          2.543
combinational logic                                     4.392
macros (the four line buffers 8.101)                    9.663
total (leakage 0.021 inside the groups)                 68.086
======================================================  =========

Area recovery moves little of this. The levers for a later power release
lie in the clock network and the enables. The clock buffers draw 97% of
the clock group, and 19.96 mW of it above the gates. Of the 6,001 ungated
registers, 1,329 never toggle in the workload (6.742 mW) and 2,554 toggle
less than once in 1,000 cycles (12.270 mW), 1,562 of which were
synthesized with an enable (7.539 mW). Those enables could drive clock
gates, an RTL case. The filter's ``u_shift_gate`` is enabled 98.6% of
the time, so its 251 registers (1.782 mW) gain nothing from it.

2 Recovery
==========

2.1 Shared tie cells
--------------------

Release 1.2 gave every tied pin a tie cell of its own
(``repair_tie_fanout`` at the floorplan). The placement stage now keeps
them through global placement, where each lies beside its pin, and then
shares them (flow/planned_nets.tcl). The tie cell has no timing arcs, so
the Liberty's fanout limit (8) and capacitance limit (0.3 pF) bind its net.
The pins of a kind are grouped by bisection across the longer side of
their box, at most 8 to a group and at most 100 um of half perimeter, so
that a tie net stays within a few routing cells of its pins. Each group's
tie takes the place of the old tie nearest its centre, which keeps the
ties of the macro pins in the macro channels. A tie on a port stays as it
was. The placement report of r12 gives the result.

.. code-block:: text

   sg13g2_tiehi    6085 pins   938 ties (6085 before)  at most 8 pins, 105.7 um, 0.0581 pF (limits 8, 100 um, 0.300 pF)
   sg13g2_tielo      30 pins    13 ties (30 before)  at most 8 pins, 85.5 um, 0.0447 pF (limits 8, 100 um, 0.300 pF)

The span in that line includes the tie, which may lie up to 5.7 um outside
its pins' box. The estimated load includes the pins and the span's wire.

2.2 Reset tree
--------------

The reset ``pix_rst_sync_n`` is held out of placement's timing repair and
gets a planned tree instead. Its 5,568 sinks are grouped by place, eight
to a leaf buffer, and each level above groups the buffers below it the
same way, at most 510 um across. That is the length at which the wire's
own Elmore delay reaches a tenth of the 0.35 ns target transition. Each
buffer is the smallest whose rising output meets the target at the
group's estimated load in the slow Liberty's table, within 80% of its load
limit. One ``sg13g2_buf_16`` beside the source drives the top level.

.. code-block:: text

   reset tree: 5568 sinks, 851 buffers in 6 levels and a root, target 0.35 ns, top span 510 um (sg13g2_buf_1 528, sg13g2_buf_2 316, sg13g2_buf_4 6, sg13g2_buf_16 1)

Release 1.2 had 928 ``place`` buffers on the reset, nearly all
``sg13g2_buf_1``. The 510 um bound leaves the upper levels with few
buffers each (93, 28, 15, 10 and 8), which costs about 55 buffers against
a bound on load alone and some recovery slack, which is large on this net.

2.3 Placement buffers
---------------------

A placement buffer tree whose root has at most 8 sinks mends only slew or
delay. Where the root holds 1 ns of setup slack or more on the placement
estimate, the stage removes the tree (758 buffers in r12), and repair then
puts back what slew needs on the final spread. Trees on roots with less
slack stay, because removing every small-root tree lost 0.32 ns of setup
in section 1.2. Every larger tree stays, since repair rebuilt at least as
many buffers for the fanout, slew and load limits.

2.4 Trials at placement and global route
-----------------------------------------

Each trial ran the placement stage from release 1.2's grid database with
the shared ties. Figures are from the stage reports (slow corner, setup
after the stage's repair and legalization).

=====================================================  ======  =========  ==========
Placement stage                                        Cells   Area um2   Setup ns
=====================================================  ======  =========  ==========
release 1.2 (run r11)                                  77,945  1,260,605  +0.116
no timing-driven repair kept, repair after placement   72,457  1,225,016  -2.677
planned trees on all 1,284 nets over 8 sinks           71,137  1,221,599  -1.580
the same, 510 um bound, placed again incrementally     72,591  1,234,413  -1.906
repair kept, small-root trees removed (run r12)        72,357  1,221,801  -0.536
=====================================================  ======  =========  ==========

Without the kept repair, or with planned trees on every large net, the
worst paths ran through chains of gates 650 to 850 um apart, which the
timing-driven rebuffer of release 1.2 had kept together. The planned
trees on all nets needed 6,933 buffers against about 8,100 of the kept
repair, but setup missed by 1.6 to 1.9 ns after legalization, so they are
left for a later release. Run r12's own miss at placement is one path
(-0.551 ns in all), which the clock-tree stage's repair mends (+0.068 ns).

The first global route of the r12 flow ended at -1.261 ns after its repair.
Its worst net, ``_067759_`` of a ``sg13g2_nor4_1``, ran 800 um round a
crowded patch for a 230 um span after antenna repair had routed it again,
and was driven at 4.2 ns of transition. The global-route stage now repairs
setup once more after antenna repair, and checks antennas again.

2.5 ECO and the last setup misses
---------------------------------

The ECO repaired setup to +0.056 ns on the extracted wires, as in release
1.2 (+0.046 ns), and swapped the inputs of nine cells. Its route set a net
loose only where a cell was new, resized or moved, so the nine cells kept
their wires on the old pins. The ECO now also routes again both nets of
every pin whose net changed (115 pins in r12, the rest from the long-net
cuts). After the ECO's and the reroute stage's routes the extraction read
-0.037 ns, because the ECO judges the nets that it routes again without
wire. A new stage, flow/timing_eco.tcl (``5_7_timing``, ``make timing``),
resizes the last misses on the extracted wires without pin swaps, holds
the trunk nets, routes the whole design globally and the resized cells'
nets in detail, and fails on a net without guide or wire, a router
marker or an antenna violation.

The stage took five tries on r12's databases, and each failure is kept in
its comments and here:

- Without incremental global routing in the session, the resizer's first
  swap crashed in the router's callback (signal 11 in ``addDirtyNet``).
- With incremental global routing alone, one resized cell's net had no
  guide (the GRT-0009 case of the reroute stage), so the whole design is
  routed globally.
- With every other net held as special wiring, the router left 6 markers
  at the pins of two cells resized to ``sg13g2_nor4_2``, and 3 with the
  neighbours' nets routed again. Holding only the trunk nets left the
  same 6.
- Without ``sg13g2_nor4_2``, two cells went to ``sg13g2_nor2_2`` and left
  2 markers after 12 passes and 9 after 40.
- With buffers and inverters alone, seven cells were resized (two
  inverters to ``sg13g2_inv_2``, five ``place`` buffers to
  ``sg13g2_buf_2``), the router ended with no marker after 12 passes, and
  the extraction read +0.089 ns setup and +0.063 ns hold.

.. code-block:: text

   flow: routed slack setup -0.037 ns, hold 0.063 ns
   flow: resized slack setup 0.089 ns, hold 0.063 ns (extracted wires)
   flow: resized 7 cells, routes 13 nets again
   flow: extracted slack setup 0.089 ns, hold 0.063 ns

3 Run r12
=========

3.1 Cells by stage
------------------

Run r12 ran from the placement stage (the floorplan and grid of release 1.2
were unchanged, so their stages kept release 1.2's databases) through the
ECO, the reroute, the new timing stage and the final stage. ``make cells``
on each stage's database gives the main groups of cells that the flow
adds. The whole
final report is in r12_cells.txt.

=====================  =========  =====  ==========  ============  =====  =====  =========
Prefix                 placement  scan   clock tree  global route  ECO    final  r11 final
=====================  =========  =====  ==========  ============  =====  =====  =========
``place``              7,488      7,488  7,488       7,488         7,488  7,488  9,139
``fanout``             2,077      2,090  2,090       2,090         2,090  2,090  2,105
slew, load, long nets  602        626    626         770           835    835    551
``reset_tree``         851        851    851         851           851    851    0
tie cells              959        951    951         951           951    951    6,115
``hold``               0          0      580         619           619    619    791
``rebuffer``           1          1      15          80            80     80     24
clock tree             0          0      2,575       2,575         2,575  2,575  2,606
antenna diodes         0          0      0           364           436    436    444
=====================  =========  =====  ==========  ============  =====  =====  =========

The slew, load and long-net row holds the ``wire``, ``load_slew``,
``max_cap`` and ``long_net_buf_`` buffers, and the tie cells' row the 8 ties
on ``scan_out`` until the scan stage.

The final netlist of the first pass through the final stage could not be
read by Icarus Verilog or Verilator (the four-state reset check, the scan
shift and the BIST fault run stopped at the build): the placement stage
names each shared tie net and reset-tree net after its cell, and Verilog
rejects an instance and a net of one name in one module. The final stage
now renames such nets with a ``_net`` suffix before it writes the views.

The reroute and timing stages add no cell. The timing stage resized seven
buffers and inverters (``_122620_`` and ``_147109_`` to ``sg13g2_inv_2``,
five ``place`` buffers to ``sg13g2_buf_2``).

3.2 Against release 1.2
-----------------------

The figures come from the flow's final report (runs/r12_area/6_final.txt)
and the cell count above, against run r11.

==============================  ============  ============  ==================
Figure                          Run r11       Run r12       Aim
==============================  ============  ============  ==================
placed cells                    82,270        76,420        at most 75,000
cell area (um2)                 1,344,048     1,300,302     at most 1,303,727
tie cells                       6,115         951
buffers                         14,349        13,845
delay cells                     792           620
setup, slow (ns)                +0.038        +0.084        at least +0.038
hold, fast (ns)                 +0.059        +0.063        at least +0.050
utilization                     56.7%         55.8%
==============================  ============  ============  ==================

The cell area is 3.25% below release 1.2 and meets its aim. The count is
7.1% lower and misses its aim by 1,420 cells. What limits it is the fanout
limit of 8: the trees of the placement buffers on roots of 9 sinks or more
need at least 6,781 buffers at release 1.2's spread (section 1.2), the scan
enable's tree about 1,500 and the reset's 795, and the clock tree holds
2,575 cells. Planned trees on every large net came nearest the bound but
lost setup (section 2.4), and the clock tree is left for the power
release.

The trunk reroute stage found one tapered trunk stub on the new layout and
routed its net again, which left none.

3.3 Sign-off run
----------------

The whole ``signoff`` run on r12 (``signoff run signoff/hurghada_wid.toml
--record -j 8``) ended ``SIGNOFF FAIL hurghada_wid (not signed off): 29
passed; failed: electrical``, with the lock applying and ``rebuilt``
comparing the views rebuilt from r12. DRC (main rules) and LVS passed.
Its figures are given below beside release 1.2's. runs/signoff.csv keeps
release 1.2's figures, since r12 is not signed off.

=================================  ============  ============
Figure (sign-off run)              Release 1.2   Run r12
=================================  ============  ============
setup, slow, OCV and 0.26 ns       +0.038 ns     +0.084 ns
hold, fast                         +0.059 ns     +0.063 ns
power, typical                     68.086 mW     67.646 mW
  clock                            21.702        21.344
  registers                        32.330        32.388
  combinational                    4.392         4.251
  macros                           9.663         9.662
IR drop, worst                     0.571%        0.575%
wire length                        5,598,288 um  5,542,460 um
=================================  ============  ============

The power aim (68.09 mW at most) is met. As section 1.3 expected, area
recovery moves little of the power: the clock group drops by 0.36 mW and
the logic by 0.14 mW.

The electrical check fails on one net. ``_070007_``, driven by the
``sg13g2_nand2_1`` ``_167192_`` at (1345.0, 1818.2) to four ``o21ai`` inputs
200 to 700 um away, loads the driver with 391 fF in the shift and capture
modes (limit 300 fF) and its loads see 3.66 ns of transition (limit
2.51 ns) in all three modes. Release 1.2 had the same unbuffered net
within the limits. The ECO's long-net repair saw it and left it
(``left: _070007_: 0.404 pF on 743 um, no cut found``). The cause was in
the repair's reading of the routed wire: the net's wire branches part-way
along another of its segments, the repair's graph joined segments only at
their end points, and so the driver reached 743 um of the net's 2,285 um
and none of its loads. Run r13 (runs/r13_signoff/record.rst) has the fix.

The own scripts on r12's final netlist and database passed: the
four-state reset check (RTL and netlist), the scan shift (chains of 1,454
and 1,455 flip-flops and 356 on ``ring_clk``), insertion (2.485 ns at
most, against r11's 2.696, and a macro lead of 1.183 ns), the trunk script
(914 nets at twice the minimum width, 15.1% of the current limit), the
TopMetal2 spacing (7.92 um), the BIST mutant and the BIST planted-fault
run on the final netlist. The drop under BIST activity,
EM and the tap currents were not run. The hand-off views rebuilt from
r12 move the Liberty port timing by up to 0.91 ns at the slow corner
(``ring_shift`` setup 2.22 to 3.12 ns, ``rec_tdata`` clock-to-output 2.48
to 3.18 ns), so they stay uncommitted until the run is signed off, and
the integration notes keep release 1.2's figures.
