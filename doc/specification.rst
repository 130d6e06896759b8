.. ---------------------------------------------------------------------------
.. specification.rst: Hurghada-WID functional specification
.. ---------------------------------------------------------------------------

==============================
Hurghada-WID specification
==============================

1 Design
========

Hurghada-WID finds pinholes and coating voids in a 4,096-pixel transmission
line scan of electrode foil and separator film. It takes two 8-bit pixels per
cycle of ``pix_clk``, classifies every pixel with a difference-of-box filter
against thresholds that follow the coating weight of its zone, grows
hysteresis regions across lines and sends one 64-bit record for each region
that holds a seed. Ports, registers and the record format are given in the
interface specification.

Lines are numbered n, columns c from 0 to 4,095, and beat b of a line carries
columns 2b and 2b+1. p[n][c] is the pixel value. Fixed-point values are
written as integer.fraction bits, so 8.4 is a 12-bit value in sixteenths of a
grey level. ``>>`` is a shift right with truncation toward minus infinity.

2 Intake
========

2.1 Column sums
---------------

For input line n the intake emits, for every column c,

- ``center`` = p[n-2][c],
- ``s3`` = p[n-1][c] + p[n-2][c] + p[n-3][c] (10 bits),
- ``s5`` = p[n][c] + p[n-1][c] + p[n-2][c] + p[n-3][c] + p[n-4][c] (11 bits),

two columns a cycle, together with the center line's number and its use
(interface specification, section 2.3). The output line is called the center
line. Lines 0 to 3 after a restart produce no center line.

2.2 Line buffers
----------------

Line buffer LBk (``u_lb_ram0`` to ``u_lb_ram3``) holds line n-1-k, eight
pixels a word, so word w holds columns 8w to 8w+7 with column 8w in bits 7:0.
Each buffer is read once and written once every four beats. Word w+1 is read
on beat 4w+1 and word w is written on beat 4w+3: LB0 takes the new line's
pixels and LBk takes the word that LB(k-1) held. Word 0 is read in the gap
between lines. The read word is captured straight from the macro's output
into a register.

3 Filter and tracker
====================

3.1 Boxes
---------

Columns outside the line take the value of the edge column (c < 0 takes
column 0, c > 4,095 takes column 4,095). After the last beat of a line the
filter generates the padding beats itself. ``SCALES`` is 2, the smallest of
the accepted values 2 to 4 (section 9). For scale s, from 0 to SCALES-1,
with hc = 2^s and hs = 2^(s+1),

- C_s = sum of s3[c+d] for -hc <= d <= hc, over nc = 3(2hc+1) pixels,
- T_s = sum of s5[c+d] for -hs <= d <= hs, over 5(2hs+1) pixels,
- the surround is T_s - C_s over ns = 5(2hs+1) - nc pixels.

3.2 Contrast
------------

Means are in 8.4, formed with constant reciprocals:

- center mean mc_s = (C_s * Kc_s) >> 16,
- surround mean ms_s = ((T_s - C_s) * Ks_s) >> 16,
- contrast x_s = mc_s - ms_s (signed, 13 bits).

The constants are round(2^20 / nc) and round(2^20 / ns).

=====  =====  =====  ========  ========
Scale  nc     ns     Kc_s      Ks_s
=====  =====  =====  ========  ========
0      9      16     116,508   65,536
1      15     30     69,905    34,953
2      27     58     38,836    18,079
3      51     114    20,560    9,198
=====  =====  =====  ========  ========

The pixel's scale is the one with the largest magnitude ``|x_s|``, the lowest
scale on a tie. Its contrast is x = x_s, its magnitude m = ``|x_s|``, its center
mean mc = mc_s, and its polarity is bright (1) when x > 0 and dark (0)
otherwise.

3.3 Class
---------

A pixel of a classified center line in zone z = c >> 4, with z at most
``zone_last``, is classified against the zone's stored mean M and spread D
(8.16, section 3.4) as read before this line updates them. With M4 = M >> 12
and D4 = D >> 12 (both 8.4),

- thr_lo = min(4095, ((gain_lo * D4) >> 4) + off_lo),
- thr_hi = min(4095, ((gain_hi * D4) >> 4) + off_hi),
- the center condition holds when mc >= M4 + margin for a bright pixel and
  when mc + margin <= M4 for a dark one,
- the pixel is a candidate when m > thr_lo and the center condition holds,
- a candidate is a seed when m > thr_hi,
- its peak value is min(255, m >> 4).

Every other pixel is background.

3.4 Zone tracking
-----------------

A zone is 16 columns, so there are 256. Each zone's 48-bit word in
``u_zone_ram`` holds its mean M in bits 23:0 and its spread D in bits 47:24,
both 8.16. For each center line from k = 4 on and for each zone, with P the
zone's 16 center pixels,

- the line mean is L = (sum of P) << 12,
- the line deviation is V = (sum over P of ``|(p << 4) - (M >> 12)|``) << 8, with
  M the stored mean before this line,
- the update is E(a, b) = a + ((b - a) >> k), with k = ``rate``, computed on
  signed 25-bit values.

==========  ==============  ==============
Line        New M           New D
==========  ==============  ==============
k = 4       L               D (unchanged)
k = 5       E(M, L)         V
k >= 6      E(M, L)         E(D, V)
==========  ==============  ==============

Every zone is tracked, including those above ``zone_last``. The unit reads
zone z+1 while zone z passes and writes zone z back once its 16 center pixels
are summed, one read and one write in every eight beats. No threshold is
derived before line 6, so none comes from memory that was not written.

3.5 Latency
-----------

A pixel's class leaves the filter at most 40 cycles after the beat that
carries its column two lines later.

4 Grower
========

4.1 Regions
-----------

A region is a set of candidates of one polarity that are 8-connected within
classified lines. Regions of opposite polarity never join. A region is
reported only when it holds a seed. Its features are its area (saturating at
32,767), first and last column, peak value (largest peak), polarity and seed
flag. The features of two regions combine as the sum of areas, the lower
first column, the higher last column, the higher peak and the OR of the seed
flags.

4.2 Labels
----------

Labels 1 to 255 name regions and 0 is background. Each column of the current
and the previous line holds a label in the label banks: bank 2p+q holds the
words of parity q, four 8-bit labels a word (column 4w in bits 7:0), of the
line with parity p. Each bank is read or written at most once in four
cycles. The grower reads no label from a line that it did not write since the
last restart: the line before the first classified line reads as background.

A 255-entry alias file maps every allocated label to the root of its region,
and a polarity bit is kept for each label. A label read from the previous line
is used through the alias file.

4.3 Scan
--------

The grower scans each center line from left to right, two columns a beat.
Per polarity a run is a maximal sequence of adjacent candidates of that
polarity. For a candidate at column c the neighbours above are the previous
line's columns c-1, c and c+1 whose root has the same polarity. For each run

- at its first column, the run takes the root of the leftmost neighbour above
  at that column, or a new label when there is none. A new label is the
  lowest free label, the run at the lower column first when two runs in one
  beat need one,
- at every column, each neighbour above whose root differs from the run's
  label is joined into the run: its root (the absorbed label) is rewritten to
  the run's label in every alias entry in the same cycle. The run's label
  always survives.

Each polarity has one open region, whose features accumulate in registers.
When a run starts with a label other than the open region's, the open region
is merged into the region table (section 4.5) and the run's label becomes the
open region with empty features. At the end of the line both open regions are
merged. Each line starts with no open region, so the first run of each
polarity in a line queues no merge.

A run is left unlabelled, so that its columns store label 0 and it adds no
feature and joins nothing, when

- its start would queue a merge and fewer than two entries of the
  region-table queue are free in that beat (``table_drops`` increments), or
- it needs a new label and none is free (``label_overflows`` increments).

The queue test comes first.

4.4 Completion and retirement
-----------------------------

A root that had pixels on line n-1 and none on line n (seen on the previous
line and not on this one) is complete at the end of line n, the completion
line. Absorbed labels are not roots. The labels that complete at the end of
line n form one retire pass, which runs during line n+1. The pass reads the
table entry of each completed root in ascending order of label and sends a
record for each whose seed flag is set. A marker (interface specification,
section 3) is sent first when it is due.

Labels return to the free set only at the end of a line: the roots retired
during that line, and the labels absorbed during the line before it.

Retire steps use only the slots of center lines (section 4.6), so a region's
record leaves during the second line after its last line. A source that stops
must send two more lines to flush the last records.

4.5 Region table
----------------

The region table is one 256x64 memory with one read and one write in every
cycle, built from ``u_region_ram0`` and ``u_region_ram1`` and a 256-bit
live-value table that tells which copy holds the newest entry. A write goes to
the copy that is not read in that cycle. An entry holds area (15 bits), first
and last column (12 each), peak (8), polarity (1), seed (1) and valid (1). A
255-bit register marks the labels whose entry has been written since they
were last allocated. An unwritten entry reads as empty.

The table is used by three kinds of operation, each applied whole and in
order:

- merge L with F: read entry L, combine it with features F, write it back,
- fold B: read the absorbed label B's entry, then merge its features into the
  entry of B's present root (two slots),
- retire R: read entry R for the retire pass.

Merges wait in a four-entry queue. Folds are queued for every label absorbed
on a line and are done during the next line, before that line's retire pass.

4.6 Slots
---------

Each beat of a center line gives the table one slot. In slot b (the beat's
index)

- when b is odd and fold or retire work is waiting, one step of it is done,
- otherwise the queue's oldest merge is done, if there is one,
- otherwise one step of fold or retire work is done.

The queue test of section 4.3 counts the entries free after this slot's
service. Between lines the queue is emptied, then the open regions are
merged, before the completion of the line is decided; no fold or retire step
is done there. With at most 255 labels, a line's folds and retire pass need at
most 510 steps, and the odd slots give 1,024, so every pass ends within its
line. A source that pauses inside a line gives the table extra cycles, so it
sees no more drops than this rule gives.

5 Packer
========

A record from the grower enters the 512-word FIFO unless the FIFO is full, in
which case it is dropped and counted. The FIFO is ``u_fifo_ram`` and a
read-ahead of two registers. It feeds the two-entry output buffer. The memory
is read only when the output buffer and the read-ahead have an entry free for
the record beside those held and those being read, so no read is ever
refused, and ``rec_tready`` drives only the output side. A marker that finds
the FIFO full waits as the interface specification, section 3, says. A BIST
start discards the records in the memory and the read-ahead.

6 Configuration ring
====================

The ring shifts, captures and updates as the interface specification, section
5, gives. Configuration crosses to the pixel domain under a four-phase
handshake:

1. the ring domain, with both levels low, copies the ring into the shadow
   registers and raises ``req``,
2. the pixel domain sees ``req``, applies the shadow registers when allowed
   (interface specification, section 5.1) and raises ``ack``,
3. the ring domain sees ``ack`` and lowers ``req``,
4. the pixel domain sees ``req`` low and lowers ``ack``. The ring domain sees
   ``ack`` low and the transfer is closed.

A pixel domain that sees ``req`` fall before it has applied the configuration
takes it as an abandoned transfer and returns to idle. A pixel domain that
leaves reset with ``req`` high acknowledges without applying. The ring domain
accepts an update only while the pixel domain's running level, low in its
reset and synchronized to ``ring_clk``, is high. Status crosses from the
pixel domain in the same way, with the snapshot in place of the shadow
registers, refreshed as often as the handshake allows. The shadow registers
have no reset. The snapshot is cleared by the pixel-domain reset, and the
ring's copy of it by the pixel-domain reset taken through a reset
synchronizer on ``ring_clk``, so a ring reset alone leaves the copy.

7 Memory BIST
=============

The sequencer runs March C- with a solid and a checkerboard background
through the macros' BIST ports, in the seven groups below, one after another.
Each macro is accessed once a cycle. The groups keep the access rate of each
place on the die at or below its functional rate: two line buffers at one
access a cycle each match the four buffers' two a cycle in operation, one
label bank matches the four banks' one a cycle, and the region copies and the
FIFO run at their functional rate. The zone memory runs at four times its own
rate, which is about three quarters of one region copy's functional current.

=====  =================================================
Group  Macros
=====  =================================================
0      ``u_lb_ram0``, ``u_lb_ram1``
1      ``u_lb_ram2``, ``u_lb_ram3``
2      ``u_fifo_ram``, ``u_zone_ram``, ``u_region_ram0``, ``u_region_ram1``
3      ``u_label_ram0``
4      ``u_label_ram1``
5      ``u_label_ram2``
6      ``u_label_ram3``
=====  =================================================

March C- is w(0) over all addresses, then up r(0) w(1), up r(1) w(0), down
r(0) w(1), down r(1) w(0), then r(0), where 0 is the background word and 1 its
complement. The solid background is all zeros. The checkerboard background is
0x55 in every byte at even addresses and 0xAA at odd ones. In a group the
sequencer steps the address range of the deepest macro, and a shallower
macro's collar is idle at addresses beyond its depth. Each macro's collar
compares the read data with the expected word and sets its fail bit on a
mismatch. One idle cycle separates each change of ``A_BIST_EN`` from any
access.

An applied configuration with ``bist`` set starts BIST at the end of the line
in progress, or at once when there is none. The sequencer clears
``bist_done``, records ``tag``, runs the groups, then sets ``bist_done`` with
the fail bits and restarts the pipeline. The pipeline is held for 71,768
cycles from the third rising edge after the edge that applies the word. A
word that waits for a line end is applied at the edge after the line-ending
beat. Beats accepted up to the 71,770th edge after the applying edge are
discarded, and a beat with ``pix_tuser`` at the 71,771st edge or later starts
line 0 after the restart.

8 Test
======

Every flip-flop is a scan flip-flop. Chains 0 to 6 hold the ``pix_clk``
registers, balanced within 10%, and chain 7 the ``ring_clk`` registers. No
chain crosses between the clocks. Clock gates are ``sg13g2_slgcp_1`` behind a
wrapper, with the test enable on ``test_mode``. In test mode the SRAM wrappers
hold the macros' enables low and pass their write data to the read-data
registers, so capture sees no unknown value.

9 Size
======

The block was planned at about 32,000 placed cells with three filter scales.
That figure was an estimate made before the first synthesis. The first
synthesis at ``SCALES`` = 3 placed at 81,809 cells (run r01), so ``SCALES``
was set to 2, the accepted value nearest the planned size, and the size was
then measured on the final layout. The table gives the planned and measured
figures.

=========================================  ============  ============================
Figure                                     Cells         Source
=========================================  ============  ============================
planned, ``SCALES`` = 3                    about 32,000  estimate before synthesis
synthesized, buffers and ties apart        60,379        run r11, sign-off size check
placed, fill cells apart                   82,270        run r11, final database
placed, fill cells apart, area recovery    76,420        run r12, final database
placed, fill cells apart, release 1.3      76,421        run r13, final database
planned cells of the sign-off limits       64,000        sign-off limits
=========================================  ============  ============================

Release 1.2 measures 82,270 placed cells (run r11), 2.6 times the
estimate. The sign-off limits plan 64,000 cells and accept a synthesized
netlist of up to 1.5 times that (96,000 cells), which the 60,379
synthesized cells meet. In run r11, most of the cells beyond the estimate
lay in the grower's label alias file (23,942 cells), in tie cells (6,115)
and in repair buffers and delay cells (12,718). Run r12 shares the tie
cells and takes buffers off small nets, for 76,420 placed cells, and
release 1.3 (run r13) measures 76,421. The implementation plan, section 6,
gives where the cells go.

10 Clock gates
==============

Every clock gate is an ``sg13g2_slgcp_1`` inside the wrapper
``wid_clock_gate``, with its test enable on ``test_mode``, so every gated
clock runs in ``shift`` and ``capture``. In functional mode a gated register
is clocked only in a cycle in which its gate's enable is high. Each enable is
the bank's own load condition or a superset of it, so the gates change no
register value and nothing seen at the ports. No register that reads a macro
output is gated, because the BIST collars compare those registers while the
functional read is held off. The gates of release 1.4 were added to lower the
power (implementation plan, section 10). The table lists every gate. In the netlist each gate's cell is named
after its instance with ``.u_cell`` added.

====================================================  ============  ======================================================  ===================================================  ==============  ===========
Gate                                                  Clock         Enable                                                  Registers                                            Bits            New
====================================================  ============  ======================================================  ===================================================  ==============  ===========
``u_filter.u_boxes.u_shift_gate``                     ``pix_clk``   ``inc_valid``                                           box prefix sums (prefix3_*, prefix5_*)               251             no
``u_filter.u_line_gate``                              ``pix_clk``   ``col_valid & col_first``                               classify, margin, zone_last, cls_line                49              yes
``u_filter.u_zone_gate``                              ``pix_clk``   ``thr_valid``                                           zone_lo, zone_hi, zone_bright, zone_dark             204             yes
``u_intake.g_word[k].u_gate, k = 0 to 3``             ``pix_clk``   ``word_load``                                           line-buffer write words (held)                       64, 64, 64, 48  no
``u_intake.g_assembly[i].u_gate, i = 0 to 3``         ``pix_clk``   ``beat_valid, beat index i``                            pixel pairs (pair)                                   16 each         no
``u_intake.u_number_gate``                            ``pix_clk``   ``line_opens``                                          col_line, number_before, number_last                 96              no
``u_intake.u_count_gate``                             ``pix_clk``   ``cfg_line_load | line_end_q``                          line_count                                           32              yes
``u_grower.u_alias.g_entry[k].u_gate, k = 0 to 255``  ``pix_clk``   ``the entry's write``                                   entry_q, root_q, polarity_q                          10 each         no
``u_grower.u_free.u_free_gate``                       ``pix_clk``   ``free_enable``                                         free_q                                               255             no
``u_grower.u_free.u_search_gate``                     ``pix_clk``   ``restart | line_end | push``                           search_q                                             256             yes
``u_grower.u_free.u_buffer_gate``                     ``pix_clk``   ``wanted | push``                                       buffer                                               64              yes
``u_grower.u_work.u_line_gate``                       ``pix_clk``   ``restart | line_end``                                  pending_q, seen_before_q                             510             no
``u_grower.u_work.u_seen_gate``                       ``pix_clk``   ``restart | line_end | seen_valid[0] | seen_valid[1]``  seen_q                                               256             yes
``u_grower.u_work.u_todo_gate``                       ``pix_clk``   ``restart | line_end | take``                           todo_q                                               256             yes
``u_grower.u_table.u_live_gate``                      ``pix_clk``   ``write_valid``                                         live_q                                               256             yes
``u_grower.u_table.u_written_gate``                   ``pix_clk``   ``restart | line_end | write_valid``                    written_q                                            256             yes
``u_grower.u_table.u_fold_gate``                      ``pix_clk``   ``t4_valid & (t4_kind == FOLD_READ)``                   fold_entry                                           50              yes
``u_grower.u_merge.u_entry_gate``                     ``pix_clk``   ``s3_valid & (s3_push[0] | s3_push[1])``                region entries (entry_*)                             220             yes
``u_grower.u_number_gate``                            ``pix_clk``   ``cls_valid & cls_first``                               line_number                                          32              yes
``u_grower.u_end_gate``                               ``pix_clk``   ``restart | line_end | (since_end != 7)``               line_done, since_end, parity, above_valid, pass_due  38              yes
``u_grower.u_record_gate``                            ``pix_clk``   ``(s3_valid & s3_first) | retire_valid``                rec_data                                             64              yes
``u_packer.u_hold_gate``                              ``pix_clk``   ``in_valid``                                            hold_data                                            64              yes
``u_packer.u_output.g_queue[e].u_queue_gate``         ``pix_clk``   ``land & (queue_write == e)``                           queue entry e, e = 0 to 2 (data)                     64 each         yes
``u_ring.u_config.u_config_gate``                     ``pix_clk``   ``apply``                                               applied configuration (cfg_*)                        99              no
``u_ring.u_status.u_snapshot_gate``                   ``pix_clk``   ``load``                                                snapshot                                             113             no
``u_ring.u_port.u_shadow_gate``                       ``ring_clk``  ``update_accept``                                       shadow                                               99              no
``u_ring.u_port.u_copy_gate``                         ``ring_clk``  ``copy_load``                                           status_copy                                          113             no
====================================================  ============  ======================================================  ===================================================  ==============  ===========
