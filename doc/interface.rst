.. ---------------------------------------------------------------------------
.. interface.rst: ports, registers and record format
.. ---------------------------------------------------------------------------

=========================
Hurghada-WID interface
=========================

1 Ports
=======

Every input below goes straight into a flip-flop and every output comes
straight from one. Four inputs also drive register enables directly.
``rec_tready`` enables the record output buffer (section 4.2),
``ring_shift`` and ``ring_capture`` enable the ring's shift register, and
``ring_update`` enables the load of the shadow registers (section 5.1). The
table lists all ports.

================  =====  =====  ==========  ===============================================
Port              Dir    Bits   Clock       Function
================  =====  =====  ==========  ===============================================
pix_clk           in     1                  pixel clock, 116.48 MHz
pix_rst_n         in     1      async       pixel-domain reset, active low
pix_tdata         in     16     pix_clk     column 2k in [7:0], column 2k+1 in [15:8]
pix_tvalid        in     1      pix_clk     beat valid
pix_tuser         in     1      pix_clk     first beat of a line
pix_tlast         in     1      pix_clk     last beat of a line
pix_tready        out    1      pix_clk     beat accepted
rec_tdata         out    64     pix_clk     defect record (section 3)
rec_tvalid        out    1      pix_clk     record valid
rec_tready        in     1      pix_clk     host ready
ring_clk          in     1                  ring clock, 20 MHz, asynchronous to pix_clk
ring_rst_n        in     1      async       ring-domain reset, active low
ring_sdi          in     1      ring_clk    serial data in
ring_shift        in     1      ring_clk    shift the ring one bit
ring_capture      in     1      ring_clk    load status into the ring
ring_update       in     1      ring_clk    copy the ring into the shadow registers
ring_sdo          out    1      ring_clk    serial data out
scan_en           in     1      static      scan shift enable
test_mode         in     1      static      test mode: bypasses reset synchronizers, enables clock gates
scan_in           in     8      shift       scan chain inputs
scan_out          out    8      shift       scan chain outputs
================  =====  =====  ==========  ===============================================

A transfer on either AXI4-Stream port takes place at a rising edge of
``pix_clk`` at which both valid and ready are high. ``rec_tdata`` and
``rec_tvalid`` never change while ``rec_tvalid`` is high and ``rec_tready`` is
low.

2 Pixel stream
==============

2.1 Line framing
----------------

A line is 2,048 beats. Its first beat carries ``pix_tuser`` and its last beat
``pix_tlast``. Outside a line, beats without ``pix_tuser`` are accepted and
discarded. A line ends at its 2,048th beat or at the beat with ``pix_tlast``,
whichever comes first. The line is a framing error when

- ``pix_tlast`` comes before the 2,048th beat (short line),
- the 2,048th beat has no ``pix_tlast`` (long line or missing flag), or
- a beat after the first carries ``pix_tuser``. The line ends at that beat,
  which is discarded.

A framing error increments the framing-error counter and restarts the
pipeline (section 2.3). Beats after a line's end are discarded until the next
beat with ``pix_tuser``.

2.2 Ready
---------

``pix_tready`` is low while the pixel domain is in reset and for exactly 16
cycles after each line end. The low window starts one cycle after the edge at
which the line-ending beat is accepted, so one further beat can be accepted in
the cycle right after the line-ending beat. That beat is held and is taken as
the first beat after the window: it starts the next line if it carries
``pix_tuser`` and is discarded otherwise. A held beat counts as accepted at
the last edge of the window, so a held beat that ends a line is followed by
its one-beat slot and a new window like any line-ending beat. ``pix_tready``
is high at all other times, including while BIST runs and while the block is
disabled, when beats are accepted and discarded. The line end at which BIST
starts is followed by the 16-cycle window like any other.

2.3 Restart
-----------

A restart clears the intake, filter, tracker and grower state and starts the
line count since restart at zero. It happens at a pixel-domain reset, when
``enable`` changes from 0 to 1, at a framing error and at the end of BIST.
Regions that are open at a restart are discarded without a record. Lines after
a restart are used as follows.

==============  ======================================================
Line after      Use
restart (k)
==============  ======================================================
0 to 3          fill the line buffers
4               load each zone's mean from the center line
5               load each zone's spread against the loaded mean
6 and later     classified
==============  ======================================================

3 Defect record
===============

Records are 64 bits wide. The fields are listed below.

============  =======  =====================================================
Bits          Field    Content
============  =======  =====================================================
63:48         line     bits 15:0 of the number of the line on which the region completed
47:36         first    first column of the region
35:24         last     last column of the region
23:9          area     pixel count, saturating at 32,767
8:1           peak     largest contrast magnitude in grey levels, saturating at 255
0             pol      1 for a bright region, 0 for a dark region
============  =======  =====================================================

A region completes on the first line that does not extend it, so its record
line is its last line plus one. Line numbers count line ends, framing errors and lines
received while ``enable`` is 0 included (but not beats discarded during
BIST), since the pixel-domain reset, or since a configuration with ``line_load`` set was
applied (section 5.2), in a 32-bit counter. A line's number is the counter's
value when its first beat is accepted.

A marker record has area 0, which no region has. A marker is due at the
retire pass of every classified line, including one that sends no record,
when the completion line's number differs from the previous marker's in bits
31:16 (the first marker after reset follows line 65,535). It is sent ahead of
that pass's records. Its fields are listed below.

============  ======================================================
Bits          Content
============  ======================================================
63:48         bits 15:0 of the completion line number
47:36         bits 27:16 of the completion line number
35:24         bits 31:28 of the completion line number in 27:24, zero above
23:0          zero
============  ======================================================

A marker is not dropped at a full FIFO. When the record FIFO is full, or
while BIST runs, it waits, and every record that arrives while it waits is
dropped and counted. If a further marker becomes due while one waits, the newer
marker is kept, because it carries the newer line bits, and the older one is
counted as dropped. The waiting marker enters the FIFO at the first cycle with
space, ahead of any later record.

4 Record stream
===============

4.1 Order
---------

Records leave in the order in which regions complete. The records of one
completion line leave in ascending order of region label (specification,
section 4.4), after the marker when one is due.

4.2 Back-pressure
-----------------

Records enter a 512-word FIFO and leave through a two-entry output buffer.
``rec_tdata`` is driven by the first entry's register, which loads when
``rec_tvalid`` is low or ``rec_tready`` is high. While it is stalled
(``rec_tvalid`` high and ``rec_tready`` low), the next record fills the second
entry, which moves to the first entry at the next transfer. The FIFO's next
two records wait in registers behind the output buffer, so a host that
becomes ready after a stall finds them there while the FIFO memory's read
catches up. A record is never sent twice, and a ready host receives one
record at every edge at which records wait, also from the first edge after a
stall. A cycle in which a new record is written into the FIFO memory reads
none from it, and a gap can follow when a record arrives while the host
drains the FIFO. When the FIFO is full, a new record is dropped and the
dropped-record counter increments. With ``rec_tready`` held low the block
keeps exactly 514 records, 512 in the FIFO and two in the output buffer, and
drops the rest.

5 Configuration ring
====================

5.1 Operation
-------------

The ring is a 128-bit shift register on ``ring_clk``. Bit 0 drives
``ring_sdo``. At a rising edge of ``ring_clk``

- with ``ring_capture`` high, the ring loads the status word (section 5.3),
- else with ``ring_shift`` high, bit i takes bit i+1 and bit 127 takes
  ``ring_sdi``,
- with ``ring_update`` high, the shadow registers take the ring's value from
  before that edge, unless a transfer is open.

A transfer opens at an accepted ``ring_update`` and closes when the pixel
domain has taken the configuration and both handshake levels are low again.
While it is open, the shadow registers hold, a further ``ring_update`` is
refused, the refused-update counter increments, and the ``update_pending``
status bit is high. A ``ring_update`` while the pixel domain is in reset is
refused and counted in the same way (section 6.1).

The pixel domain applies a configuration at once when no line is in progress
(the gap after a line end included) or while BIST runs. A configuration that
arrives during a line waits for the line's end, or for a beat with
``pix_tuser`` that starts a line, in which case that line is processed with
it. The center line of input line n (specification, section 2.1) is
classified with the configuration in force when line n starts, including its
padding after the line end.

5.2 Configuration word
----------------------

The configuration word holds the fields below. Reset values apply to the
pixel domain's working copy after ``pix_rst_n``. Fixed-point formats give
integer and fraction bits.

==========  ==========  ======  ========  ===================================================
Bits        Field       Format  Reset     Function
==========  ==========  ======  ========  ===================================================
0           enable      1       0         classify and report; 0 accepts and discards beats
1           bist        1       0         start one BIST run when applied
5:2         tag         4       0         BIST run tag, returned with the result
6           line_load   1       0         load the line counter with line_base when applied
14:7        gain_lo     4.4     0x30      low-threshold gain on the zone spread
26:15       off_lo      8.4     0x040     low-threshold offset
34:27       gain_hi     4.4     0x60      high-threshold gain
46:35       off_hi      8.4     0x080     high-threshold offset
54:47       margin      4.4     0x10      center-mean margin beyond the zone mean
58:55       rate        4       6         zone update rate exponent k (rate 2^-k)
66:59       zone_last   8       255       last zone in use; higher zones are not classified
98:67       line_base   32      0         line number loaded when line_load is set
127:99      --          --      --        ignored
==========  ==========  ======  ========  ===================================================

5.3 Status word
---------------

``ring_capture`` loads the status word below. The pixel-domain fields come
from the last complete snapshot (section 6.3). While ``pix_rst_n`` is low,
and after it until the first snapshot crosses, they read their reset values:
``bist_done``, ``bist_tag``, ``bist_fail`` and every counter 0. The event
counters saturate at their maximum and are cleared only by their domain's
reset. The line counter wraps from 0xFFFFFFFF to 0 and is also set by
``line_load``.

==========  ================  ==========================================================
Bits        Field             Content
==========  ================  ==========================================================
0           bist_done         the last BIST run has finished
4:1         bist_tag          tag of the last BIST run started
16:5        bist_fail         one bit per macro, set when its test failed (order below)
17          update_pending    a configuration transfer is open (ring domain, live)
25:18       refused_updates   refused ``ring_update`` count (ring domain, live)
57:26       line_count        line counter
73:58       framing_errors    framing-error count
89:74       label_overflows   runs left unlabelled because no label was free
105:90      table_drops       runs left unlabelled because the region-table queue was full
121:106     dropped_records   records dropped at a full FIFO or discarded at a BIST start
127:122     --                zero
==========  ================  ==========================================================

The fail bits are ordered ``u_lb_ram0`` to ``u_lb_ram3`` (bits 5 to 8),
``u_zone_ram`` (9), ``u_label_ram0`` to ``u_label_ram3`` (10 to 13),
``u_region_ram0`` and ``u_region_ram1`` (14, 15) and ``u_fifo_ram`` (16).

6 Clock domains and resets
==========================

6.1 Reset of one domain
-----------------------

Each reset asserts asynchronously and is released through a two-stage
synchronizer on its own clock, bypassed when ``test_mode`` is high.

``pix_rst_n`` alone clears the pixel domain: the working configuration returns
to its reset values, counters and the BIST result (``bist_done``,
``bist_tag``, ``bist_fail``) clear, BIST stops, the FIFO and output buffer
empty, and ``pix_tready`` and ``rec_tvalid`` are low. The ring's copy of the
status snapshot clears at once. The ring domain keeps running. It refuses and
counts every ``ring_update`` from the third rising edge of ``ring_clk`` after
``pix_rst_n`` falls, with ``update_pending`` staying 0, and accepts updates
again from the third rising edge of ``ring_clk`` after the pixel domain's
reset ends (section 6.2). A configuration transfer that is open
when the pixel domain leaves reset is acknowledged without being applied, so
the pixel domain keeps its reset configuration until the next
``ring_update``.

``ring_rst_n`` alone clears the ring's shift register, its handshake levels
and its counters, and holds ``ring_sdo`` low. The shadow registers and the
ring's copy of the status snapshot keep their contents. The pixel domain keeps
running with the configuration it holds. A transfer that the pixel domain has
not yet applied is abandoned.

6.2 Minimum reset length
------------------------

``pix_rst_n`` must stay low for at least 4 cycles of ``pix_clk`` and
``ring_rst_n`` for at least 4 cycles of ``ring_clk``, with the clock running.

A domain's reset ends at the second rising edge of its clock after its reset
pin rises, when the reset synchronizer releases. A transfer may start in the
first cycle after that: the ring takes ``ring_shift``, ``ring_capture`` and
``ring_update`` from the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises, and the pixel stream is governed by ``pix_tready``,
which rises after the third rising edge of ``pix_clk`` after ``pix_rst_n``
rises, so the first beat is taken at the fourth.

6.3 Crossings
-------------

Configuration crosses under a four-phase request and acknowledge of levels,
each through a two-stage synchronizer. The shadow registers change only while
both levels are low. Status crosses the other way as a snapshot under a second
four-phase handshake: the pixel domain loads the snapshot while both of its
levels are low, raises its request, and the ring domain copies it when it sees
the request. ``ring_capture`` uses the last complete copy. ``ring_clk`` may
stop between ring operations. The first status capture after it restarts can
return values from before the stop.

7 Outcomes of meeting requests
==============================

The table lists what happens where two requests meet on one resource.

=========================================================  =====================================================
Case                                                       Outcome
=========================================================  =====================================================
configuration update against a line start                  applied at the line start; that line uses it
update while no line is in progress                        applied at once
second ``ring_update`` while a transfer is open            refused, counted, ``update_pending`` stays high
``ring_update`` while the pixel domain is in reset         refused, counted, ``update_pending`` stays low (section 6.1)
``ring_capture`` and ``ring_shift`` in one cycle           capture wins
``ring_update`` with ``ring_shift`` or ``ring_capture``    shadow takes the ring's value from before the edge
BIST start during a line                                   BIST starts when the line ends; classes of the last center line still in the filter are discarded
BIST start with no line in progress                        BIST starts at once
BIST start in the cycle a line starts                      BIST wins, and that line is discarded without being counted in ``line_count`` or as a framing error
BIST start while a record is offered                       the output buffer keeps its records and handshake; FIFO contents are discarded and counted
``bist`` set while BIST runs                               ignored
record arrives at a full FIFO                              dropped and counted
marker due at a full FIFO or during BIST                   waits; later records dropped until it enters
new run with no free label                                 left unlabelled, ``label_overflows`` increments
new run that needs a full region-table queue               left unlabelled, ``table_drops`` increments
framing error                                              counted, pipeline restarts
beat accepted in the cycle after a line end                held and used after the 16-cycle window
line start against the end of BIST                         a beat accepted before BIST ends is discarded, and the first beat with ``pix_tuser`` after it starts line 0 after the restart
=========================================================  =====================================================

