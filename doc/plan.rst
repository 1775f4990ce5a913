Hit buffer plan
===============

The hit buffer (``hit_buffer``) holds every hit of the pixel matrix above it for up to 500 bunch
crossings (12.5 us at 40 MHz crossings), until the trigger names the crossings to keep. It is a
strip under the matrix, about five times as wide as it is tall, built in sky130hd and clocked at
80 MHz. Four copies of one quadrant partition (``quadrant``) sit in a row along the top edge, each
taking eight column groups. Under them the top holds six SRAM banks of 512 x 32 bits that it lends
to the quadrants, the crossbar that connects them, the trigger queue, the event builder and the
master of the register ring.

What is seen at the ports and in the ring registers is stated in the interface specification. This
plan gives the units, the pipeline, the clocks, the floorplan, the power plan and the sizes and
margins derived from them. Figures that rest on the SRAM's typical-only Liberty view, and figures
taken before the first synthesis, are marked as estimates.

Data flow
---------

A hit enters on a column group of the top edge and goes straight down into its quadrant, where it
is captured together with the crossing number that the top's counter shows at that edge. The
quadrant tags the hit with its 9-bit crossing and its group, queues it in the region FIFO of its
group, and writes it as one 32-bit word per cycle into its ring of borrowed banks. The matcher reads
the ring back in time order, one word per cycle. Once a crossing is old enough that the trigger can
no longer name it, the matcher sends its hits toward the event builder if it was named and frees
them otherwise. The event builder merges the four match streams into events on the 32-bit
valid/ready output at the middle of the bottom edge.

.. list-table:: Words
   :header-rows: 1

   * - Word
     - Fields
   * - stored hit (bank)
     - [31:23] crossing, [22:20] group within the quadrant, [19:0] column data
   * - match stream hit
     - the stored word
   * - event hit (output)
     - [24:23] quadrant, [22:20] group, [19:0] column data, crossing in the header

At 2 hits per crossing a quadrant writes and matches one word in every cycle, so neither the writer
nor the matcher may lose a cycle to a bank change, a trigger or a marker.

Units and pipeline
------------------

One module per file. Only the wrappers ``bank``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``
instantiate kit cells or SRAMs.

.. list-table:: Quadrant units
   :header-rows: 1

   * - Unit
     - Function
   * - ``region_fifo`` (8)
     - ``REGION_DEPTH`` (16) entries of 29 bits in clock-gated flip-flops, one per column group. A hit
       that finds its FIFO full is dropped and its crossing flagged.
   * - ``hit_arbiter``
     - Pops the head with the oldest crossing, one per cycle whenever a FIFO holds a hit, and
       publishes the oldest crossing still inside the FIFOs.
   * - ``ring_writer``
     - Writes one word per cycle. Keeps a circular buffer with its own pointers in each held bank and
       a run list of four (bank, count) entries. Asks for, moves to and returns banks at the
       thresholds derived below, and holds as described under Decisions on the ring.
   * - ``overflow_flags``
     - 1,024 flags indexed by the 10-bit crossing, set by a dropped hit and cleared when the matcher
       passes the crossing.
   * - ``matcher``
     - Follows the run list one entry per cycle into a prefetch buffer of six entries. Keeps the
       crossing under decision as a 10-bit number, decides it at age latency + 2, sends named
       entries and frees the rest. Never stalls.
   * - ``match_queue``
     - 16 hit places and, apart from them, 32 marker places, one for each outstanding name.
   * - ``trigger_fifo``
     - The quadrant's copy of the accepted names, 32 entries. A name stays until its marker is sent.
   * - ``ring_node``
     - Register ring node on ``ring_clk``, addressed by hop count, loading the ``clk`` copies by
       request and acknowledge.

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Function
   * - ``bank`` (6)
     - Wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``. Port 0 writes, port 1 reads.
   * - ``bank_crossbar``
     - Per bank, an AND-OR select of the owner's write and read requests, and a bank register with a
       valid bit that captures ``dout1``. Per quadrant, a 32-bit return bus chained along the banks.
   * - ``bank_allocator``
     - Owner table, lending and reclaim, in the order of preference of the interface specification.
   * - ``bcid_counter``
     - Crossing counter and phase, sent to every quadrant over one-cycle legs.
   * - ``trigger_queue``
     - Accepts or refuses names, 32 outstanding at most, and broadcasts accepted ones.
   * - ``event_builder``
     - An 8-word receive FIFO per quadrant on credits, and the merge into header, hits in quadrant
       order and trailer.
   * - ``ring_master``
     - Master of the register ring, with the top's own node.

Read loop
~~~~~~~~~

Every quadrant port is registered inside the quadrant, next to its pin. A leg from a quadrant port
register to a bank register, or back, takes exactly one cycle and holds only the bank select and
repeaters, with every select driven from a register.

.. list-table:: Read loop, edges of ``clk``
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - ``rd_en`` and ``rd_addr`` leave the quadrant's port registers
   * - 1
     - the SRAM latches the address, ``dout1`` is valid after the falling edge that follows
   * - 2
     - the bank register captures ``dout1`` with its valid bit
   * - 3
     - the quadrant's ``rd_data`` port register captures the word from the return bus
   * - 4
     - the matcher's decision register holds the result

The loop takes five cycles (edges 0 to 4) against the limit of seven. The matcher issues one read
per cycle and must hold every word that is in the loop when it stops consuming, plus the word under
decision, so the prefetch buffer holds 5 + 1 = 6 entries. A read is issued only when a place is
free for it, counting the reads in flight.

The SRAM drives ``dout1`` from the falling edge (0.38 to 0.53 ns after it in the typical view, 0.58
ns with the 10% derate). The bank register therefore sees about 6.25 + 0.58 = 6.8 ns of the 12.5 ns
cycle used (estimate). A duty cycle of 45% to 55% at the banks still leaves 5 ns for the wire to
the bank register and its setup.

Trigger path
~~~~~~~~~~~~

A name for crossing c at the latency of 500 can reach the top's pins as late as the last cycle of
crossing c + 500. Let that be edge k, so C(k) = c + 500 in phase 1. The path to the quadrant has
exactly four registers.

.. list-table:: Trigger path, name for crossing c sampled at edge k
   :header-rows: 1

   * - Edge
     - Name
     - Quadrant's registered crossing
   * - k
     - top input register
     - c + 500, phase 1
   * - k+1
     - ``trigger_queue`` accepts it (age 500) and its broadcast register holds it
     - c + 501, phase 0
   * - k+2
     - the quadrant's ``trig_bcid`` port register holds it
     - c + 501, phase 1
   * - k+3
     - ``trigger_fifo`` holds it
     - c + 502, phase 0
   * - k+4
     - earliest decision of c in the matcher's decision register
     -

The matcher decides c once the quadrant's registered crossing is at least c + latency + 2. That
value first appears after edge k+3, the same edge at which the name enters ``trigger_fifo``, so the
first cycle that may decide c already sees the name. At age latency + 1 the matcher could decide c
from edge k+1, two cycles before the name arrives, which is the failing case of DR-1. A name in
phase 0 of crossing c + 500 has one cycle to spare. Note that the margin of a name in phase 1 is
zero cycles, so no register may be added on the trigger path or the crossing path without adding
one to the decision age.

Match stream
~~~~~~~~~~~~

A match word leaves its port register at edge e, is written into the top's receive FIFO at e+1 and
can be popped at e+2. The credit leaves a top register at e+2 and is captured by the quadrant at
e+3, so a credit is usable again four cycles after it was spent. Eight credits (``MATCH_CREDITS``)
let a quadrant send one word per cycle while the event builder serves it.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Source
   * - ``clk``
     - 12.5 ns (80 MHz)
     - 50 ns (20 MHz)
     - lower-left corner pin, scripted tree
   * - ``ring_clk``
     - 100 ns (10 MHz), asynchronous to ``clk``
     - 50 ns (20 MHz)
     - left edge pin, stock tree builder at both levels

Setup uncertainty is 375 ps and hold uncertainty 50 ps in both modes. Setup is timed at ss, 1.60 V,
100 C and hold at ss and ff, with 5% OCV on cells and nets and 10% on the SRAMs, which have only a
typical view. In ``shift`` both clocks run at 20 MHz, each shifting its own chains, with ``scan_en``
and ``test_mode`` at 1. Every clock gate takes ``scan_en`` on its test pin.

The configuration and status cross between ``clk`` and ``ring_clk`` by request and acknowledge
through ``sync_2ff``. Those paths are bounded to one ``clk`` period and have no hold relation.

Scan
~~~~

Full scan, with chains kept apart by clock. The scan ports stand in the RTL with ``scan_out`` tied
low and are stitched by the flow.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Block
     - Clock
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - top
     - ``clk``
   * - ``scan_in[2]``, ``scan_out[2]``
     - top
     - ``ring_clk``
   * - ``scan_in[5q+6:5q+3]``, ``scan_out[5q+6:5q+3]``
     - quadrant q, its chains 0 to 3
     - ``clk``
   * - ``scan_in[5q+7]``, ``scan_out[5q+7]``
     - quadrant q, its chain 4
     - ``ring_clk``

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the top. The control block holds one
``reset_sync`` for each domain and sends every quadrant a registered reset over a one-cycle leg, so
all five blocks leave reset at the same edge. Inside the quadrant both resets are synchronous
inputs. The release timing, the minimum lengths and what a reset of one domain alone does are
stated in the interface specification, section Resets.

Memories
--------

The six banks are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros of 683.1 x 416.54 um, placed in R0.
Port 0 is used for writes only and port 1 for reads. Their pins lie on all four edges, which sets
the channels beside every bank.

.. list-table:: SRAM pins by edge (R0)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - left
     - ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``
     - met3
   * - bottom
     - ``din0[31:0]``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``, ``dout0``
     - met4
   * - right
     - ``csb1``, ``addr1[6:2]``
     - met3
   * - top
     - ``dout1[31:0]``, ``clk1``, ``addr1[1:0]``
     - met4

The write select is therefore placed in the bottom band under the left part of its bank, the read
select is planned in the right channel and the crossbar band, and the bank register sits above the
bank. Two read address bits (``addr1[8:7]``) are on the bottom edge and are taken down the right
channel. The SRAM's timing in the typical view (setup 0.103 ns, output 0.38 to 0.53 ns after the
falling edge, minimum period 1.956 ns) carries a 10% derate, and every figure that rests on it is an
estimate.

Sizes and margins
-----------------

Cell counts
~~~~~~~~~~~

The first estimates were about 15,000 cells for a quadrant and 12,000 for the top. With
``REGION_DEPTH`` at 16, the least that the requirements accept, the quadrant synthesizes to 26,632
cells, of which 7,370 are flip-flops: the eight region FIFOs hold 3,712 bits, and the 1,024 overflow
flags and the 48-word match queue take most of the rest. The flip-flops set the count, and nothing
is padded or cut to meet the first estimate. The top synthesizes to 7,658 cells. The planned sizes
are therefore about 26,600 cells for the quadrant and 7,700 for the top, and the block about
114,000 cells as synthesized. The sign-off configuration keeps a ceiling on the synthesized count
of 30,000 for the quadrant and 24,000 for the top.

Partition outline
~~~~~~~~~~~~~~~~~

The partition core holds the routed cell area at 48% utilization. Its width is fixed by the strip,
and its height follows from the area::

    A_core  = A_cells / 0.48
    W_core  = 1,380.00 um  (3,000 sites of 0.46 um)
    H_core  = ceil(A_core / W_core / 2.72) x 2.72 um
    outline = (W_core + 2 x 10.12) x (H_core + 2 x 10.88) um

The 10.12 and 10.88 um core margins are whole sites and rows around the core for pins and the well
taps. A_cells is the routed cell area. Until the first synthesis reports, it is the estimate of
300,000 to 335,000 um2 (scan flip-flops alone about 226,000 um2). Once the synthesis figure is known,
A_cells = 1.10 x the scan-replaced synthesis area, the factor covering the clock tree, repair and
hold cells.

As built, the flow sets the core from the scan-replaced synthesis area with a growth of 1.29 in
place of 1.10, since the target counts the well taps and the clock tree, the hold-back buffers of
the port registers and the repairs add more than the first estimate. The aspect ratio of 3.26
keeps the height of 182 rows. The core is 1,612.30 x 495.04 um and the outline 1,632.54 x
516.80 um. The routed quadrant fills 46.86% of its core with the taps (45.19% without), and the
placed quadrant 41.0%. The floorplan check holds the placed figure to 39 to 45%, because the tree,
the repairs and the hold buffers add about six points after placement (quadrant sign-off record,
seventh run).

.. list-table:: Partition outline from the cell area (estimate)
   :header-rows: 1

   * - A_cells (um2)
     - A_core (um2)
     - Core (um)
     - Outline (um)
     - Utilization
   * - 300,000
     - 625,000
     - 1,380.00 x 454.24 (167 rows)
     - 1,400.24 x 476.00
     - 47.9%
   * - 317,500
     - 661,458
     - 1,380.00 x 481.44 (177 rows)
     - 1,400.24 x 503.20
     - 47.8%
   * - 335,000
     - 697,917
     - 1,380.00 x 505.92 (186 rows)
     - 1,400.24 x 527.68
     - 48.0%

The first floorplan took the top of the estimate, 1,400.24 x 527.68 um, so that the partition
would fit whatever the synthesis reported within the estimate. The outline was set again from the
synthesis figure as described above, and the strip below is derived from the quadrant's outline of
1,632.54 x 516.80 um.

Strip width
~~~~~~~~~~~

The strip is as wide as the matrix above it. The floorplan script places the four partitions in a
row with channels of 39.56 um between them, the widest multiple of two sites (0.92 um) within the
limit of 40 um, and adds 40 um at each end before rounding the width up to two sites::

    W = 4 x 1,632.54 + 3 x 39.56 + 2 x 40 = 6,728.84, rounded up to 6,728.88 um

The row is centred on the die and its start is rounded to two sites, which leaves 39.56 um at the
left end and 40.48 um at the right end (table Channels of the partition row, section Floorplan). If
the matrix width differs, the partition width is (W - 3 x 39.56 - 80) / 4 and its height follows
from its area as above.

The SRAM row fits within this width with room to spare. Bank 0 is placed under the middle of
quadrant 0, and banks 1 to 5 follow at a pitch of one bank and two 40 um channels, centred on bank 3
under the middle of quadrant 2 (section Floorplan). On the site grid the pitch is 763.14 um, so
banks 1 to 5 span 5 x 763.14 - 80.04 = 3,735.66 um. The control block is the 504.62 um that bank 0
leaves at the left end of the core, and the floorplan script stops if it is narrower than 200 um.

Band heights
~~~~~~~~~~~~

The band heights come from a count of the signals crossing the busiest vertical cut. Over the SRAMs
met1 to met4 are blocked, so the horizontal signals must pass in the crossbar band above the SRAM
row or in the bottom band below it. The met5 tracks over the banks carry the supply straps that feed
them and are kept as margin. In the bands the horizontal layers are met1, met3 and met5, with the
track pitches of the sky130hd tech LEF.

.. list-table:: Horizontal tracks per um of band height
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Counted share
     - Tracks per um
   * - met1
     - 0.34
     - 6 of 8 tracks per row clear of the rails, half of those left to pin access
     - 1.103
   * - met3
     - 0.68
     - all
     - 1.471
   * - met5
     - 3.40
     - 80%, the rest supply straps
     - 0.235
   * - total
     -
     -
     - 2.809

At no more than 70% of the tracks, a band carries 1.966 signals per um of height.

The count rests on the planned routes of the buses over the placement of section Floorplan. The
write pins of a quadrant lie 356.73 to 806.61 um from its left corner, over the left part of its
home bank or the space left of it, and its read, allocation and match pins lie right of its middle.
The write bus of each quadrant reaches the bottom band through a gap of the SRAM row and runs along
the band to the write selects, each placed under its bank. The read request runs along the
crossbar band to the read select in the right channel of every bank. The return bus of each
quadrant is chained through all six bank registers and converges on the quadrant. The match streams
and the allocation signals run to the event builder and the allocator at the middle. The crossing,
trigger and reset broadcasts run from the control block at the left end to quadrant 3. The ring
returns from the right edge of quadrant 3 to the control block along the crossbar band, and the
scan chains run from the test pins at the bottom left along the bottom band. In the routed top the
placer put most read selects in the bottom band near the middle of the strip, so the read addresses
run there rather than in the crossbar band.

.. list-table:: Signals crossing the cut between quadrants 0 and 1 (x = 1,691.88 um)
   :header-rows: 1

   * - Group
     - Band
     - Signals
     - Count
   * - write data and address
     - bottom
     - 4 x (32 + 9), since bank 0 is left of the cut and banks 1 to 5 right of it
     - 164
   * - write enables
     - bottom
     - quadrant 0 to banks 1 to 5, quadrants 1 to 3 to bank 0
     - 8
   * - scan
     - bottom
     - 10 for each of quadrants 1 to 3, ``scan_en``, ``test_mode``
     - 32
   * - read address
     - crossbar
     - 4 x 9
     - 36
   * - read enables
     - crossbar
     - as the write enables
     - 8
   * - return buses
     - crossbar
     - 4 x 32, chained
     - 128
   * - match stream
     - crossbar
     - quadrant 0 only (32 + 2 out, 1 in)
     - 35
   * - allocation
     - crossbar
     - quadrant 0 (5 out, 4 in), owner select of bank 0 (3)
     - 12
   * - broadcasts
     - crossbar
     - ``bcid`` 9, ``bcid_step``, ``trig_valid``, ``trig_bcid`` 9, ``rst_n``, ``ring_rst_n``
     - 22
   * - ring return and ring clock
     - crossbar
     - 9 + 1
     - 10
   * - total
     -
     - crossbar band 251, bottom band 204
     - 455

The review's figure of about 625 at this cut is the count of the plan before its fixes: with a
32-bit return bus from every bank (192 instead of 128), and with the event builder and allocator at
the left end, so that the streams and allocation signals of quadrants 1 to 3 and the owner selects of
banks 1 to 5 cross instead of those of quadrant 0 and bank 0, the same count gives 620. With the
fixes it is 455.

The busiest cut is not this one. Stepping the cut across the strip, and keeping only cuts through a
bank, where the SRAM row adds no tracks, gives these maxima.

.. list-table:: Busiest cuts and band heights
   :header-rows: 1

   * - Band
     - Busiest cut
     - Signals
     - Tracks needed
     - Height
   * - crossbar
     - over bank 2, at the middle: read 48, returns 128, match 70, allocation 27, broadcasts 22,
       ring 10
     - 305
     - 305 / 0.7 + 8 for the clock trunk and splits = 444
     - 158.0 um, taken as 160.48 um (59 rows)
   * - bottom
     - over the left end of bank 0: write 172, scan 32
     - 204
     - 204 / 0.7 = 291
     - 103.7 um, taken as 106.08 um (39 rows)

The count keeps 8 tracks for the clock trunk and the branch beside it, which were planned on met5
at twice the width and spacing. The flow gives the trunk double spacing on met4 and met5 but no
extra width, since a double width only added capacitance, and the router put it on met3 and met4
(section Clocking). The cells of the bands (bank registers, selects, return chain, event builder,
allocator, repeaters and delay cells, about 80,000 um2 in the crossbar band as an estimate) need
far less than the band area, so the plan set the heights from the count.

The flow does not use these heights. It sets bands of 260 and 150 um (260.08 and 152.98 um on the
row and memory grids), because the first top floorplan's bands of 200 and 90 um overflowed in global
routing around the middle of the strip, where the event builder sits and the write buses come down
(section Bands as placed).

Strip height
~~~~~~~~~~~~

The floorplan script stacks the rows from the bottom edge of the core, 10.88 um (four rows) above
the die edge. The top edge of the memories is raised to 0.8 um above a multiple of 6.9 um, where
their pins route, and the partition row is set on the row grid::

    y_memory_top = 10.88 + 150 + 416.54 = 577.42, raised to 84 x 6.9 + 0.8 = 580.40 um
    y_partition  = 10.88 + 2.72 x round((580.40 + 260 - 10.88) / 2.72) = 840.48 um
    H            = 840.48 + 516.80 + 10.88 + 10.88 = 1,379.04 um

Here 150 and 260 um are the flow's bands, 416.54 um is the height of the memory and 516.80 um that
of the partition. The last two terms of H are the rows for the column ports' input buffers and the
core margin. The bottom band comes to 152.98 um and the crossbar band to 260.08 um, and table Bands,
bottom to top, in section Floorplan gives every row. The strip is 6,728.88 x 1,379.04 um, 4.88
times as wide as it is tall.

Bands as placed
~~~~~~~~~~~~~~~

The count above covers the buses but not the nets of the logic placed in the bands. The first
placed top, on the narrower quadrant of the first routed builds, had about 806 nets across its
busiest cut, at x = 3,450 um near the middle of that strip, where the event builder and the return
chains meet. With bands of 200 um and 90 um, global routing overflowed by 30,915 around the event
builder and the channel between banks 2 and 3. The bands were raised to 260.08 um (crossbar) and
152.98 um (bottom), with soft placement blockages over the channels between banks, each bank's
write select placed under its bank, a placement density of 0.40 and timing-driven global
placement, and the top then routed globally with no overflow (top placement record).

.. list-table:: The strip as placed
   :header-rows: 1

   * - Figure
     - Value
   * - Quadrant outline (from the routed quadrant)
     - 1,632.54 x 516.80 um
   * - Channels between quadrants
     - 39.56 um
   * - Die
     - 6,728.88 x 1,379.04 um, 4.88 to 1
   * - Crossbar band, bottom band
     - 260.08 um, 152.98 um
   * - Control block width
     - 504.6 um

The bands are set by routing and the width by the four quadrants. With the narrower quadrant of
the first routed builds (1,460.96 um) the die was 6,042.56 um wide, 4.38 to 1. The quadrant that
meets the utilization target brings the strip to 4.88 to 1.

Ring occupancy and bank lending
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A quadrant with r hits per crossing holds the words of every crossing from the one under decision
to the newest, the words written during the five cycles of the read loop, and the word in the
writer's port register::

    words = r x (latency + 2) + r + r/2 x 5 + 1
    r = 2:  1,004 + 2 + 5 + 1 = 1,012 of 1,024
    r = 1:    502 + 1 + 2.5 + 1 = about 506 of 512

The thresholds of the interface specification, section Ring writer, sit above the 1-hit occupancy,
so a quadrant at 1 hit per crossing never asks for a second bank and the two spare banks stay free
for quadrants that need them.

.. list-table:: Bank lending thresholds
   :header-rows: 1

   * - Threshold
     - Words
     - Margin
   * - ``ASK_THRESHOLD``
     - 509
     - 3 above the 1-hit occupancy, 3 below a full bank
   * - ``RETURN_THRESHOLD``
     - 508
     - a quadrant that falls back to 1 hit per crossing returns its empty spare

The request and the grant take at most five cycles from the writer's ask to its first write in the
new bank: ``bank_req`` leaves the port register at edge a, ``bank_grant`` is sampled at the quadrant
by edge a+4 (the interface specification, section Bank lending), and the writer moves at a+5. At
one word per cycle five words arrive meanwhile. Three fit in the old bank and at most two wait in
the region FIFOs, which is why hits are held in the FIFOs while a request is outstanding, instead of
dropped. At exactly 2 hits per crossing the writer has no idle cycle, so this backlog of two words
stays, well inside the FIFOs.

Decisions on the ring
~~~~~~~~~~~~~~~~~~~~~

These decisions were taken on a second review of the plan. The interface specification carries
them as rules, and the review record holds their failing cases.

* Ask at 509 and return at 508 words, above the 1-hit occupancy, and hold hits in the FIFOs while a
  request is outstanding (derived above). With thresholds of 448 and 384 every 1-hit quadrant would
  ask and keep a spare for good.
* The ring writer holds while the next hit's crossing is 512 or more crossings after the crossing
  that the matcher is deciding. Normally the newest stored crossing is 502 ahead of the matcher, so
  a matcher that falls 10 crossings behind would otherwise store a 9-bit crossing that stands for
  two crossings. Held hits wait in their FIFOs and are dropped with a flag only when a FIFO fills.
* ``trig_bcid_reset`` is acted on only while the block is idle after a main reset. Later pulses are
  ignored and counted, because a renumbering with hits stored would pair old numbers with new names.
* The match queue keeps its 16 hit places apart from its 32 marker places, one for each name that
  can be outstanding, so a marker always has its place.
* The overflow flags are 1,024, indexed by the 10-bit crossing that the matcher keeps. With 512
  flags, crossings 512 apart shared one bit, and the matcher cleared the flag of a crossing still
  waiting in the FIFOs.

Floorplan
---------

The strip holds four rows, from the bottom: the bottom band, the SRAM row, the crossbar band and the
partition row, with a strip of column input buffers above the partitions and the control block at
the left end. The placements, bands, channels and pins below are read from the routed top by
``make floorplan-table``, which is run again whenever the top is routed again.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - partition row
     - y 840.48 to 1,357.28, quadrant q at x = 39.56 + q x 1,672.10, R0
     - four quadrants, column pins on their top edges in column order
   * - column input buffers
     - y 1,357.28 to 1,368.16, full width
     - the top's input buffer of every column port, straight above its quadrant pin
   * - crossbar band
     - y 580.40 to 840.48, full width
     - clock trunk and splits 80 um under the partitions, read selects, bank registers, return
       chains, broadcast, match and allocation repeaters, event builder (x 2,516.66 to 4,289.50) and
       allocator about the middle of the strip
   * - SRAM row
     - y 163.86 to 580.40
     - six banks in R0, ``dout1`` facing up, 80.04 um channels between banks 1 to 5
   * - bottom band
     - y 10.88 to 163.86, full width
     - write buses, write selects under their banks, scan wiring, output registers beside the
       output pins
   * - control block
     - x 9.66 to 514.28, left of bank 0, and the left end of the crossbar band under quadrant 0
     - trigger queue, crossing counter, ring master, reset synchronizers

.. include:: plan_floorplan.inc

Most cells of a top unit lose the unit's name in flat synthesis, so the unit placement table places
each unit by its registers and the few other cells that keep the name. The event builder's cells in
the bottom band are its output registers beside the output pins. Four of the trigger queue's cells
are its ``hits_present`` flags, one under the middle of each quadrant, where the column pins that
feed them are nearest. Most of the allocator's named cells sit in the crossbar band near the middle
of the strip, and the rest are spread from bank 0 to bank 4.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Centre x (um)
     - Under
     - Home of
   * - 0
     - 855.83
     - the middle of quadrant 0
     - quadrant 0
   * - 1
     - 2,673.75
     - quadrant 1, 145.82 um right of its middle
     - quadrant 1
   * - 2
     - 3,436.89
     - the channel between quadrants 1 and 2, 72.45 um right of the middle of the strip
     - spare
   * - 3
     - 4,200.03
     - the middle of quadrant 2
     - quadrant 2
   * - 4
     - 4,963.17
     - the channel between quadrants 2 and 3
     - spare
   * - 5
     - 5,726.31
     - quadrant 3, 145.82 um left of its middle
     - quadrant 3

Bank 0 sits under the middle of quadrant 0 and bank 3 under the middle of quadrant 2. Banks 1 to 5
follow at a pitch of 763.14 um centred on bank 3, one bank and two 40 um channels rounded to the
site grid, so the channels between them are 80.04 um wide. Every home bank is then the one nearest
its quadrant's ``clk`` pin. Banks 1 and 5 are 145.82 um from the middles of quadrants 1 and 3, and
the spares are 908.96 um from them and 763.14 um from the middle of quadrant 2. The gap of
1,134.82 um between banks 0 and 1 carries the same soft blockage as the channels. It and the
651.36 um right of bank 5 hold almost no logic, and the top's logic is placed in the bands and the
control block.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
   * - top
     - ``col_valid``, ``col_data``, group g straight above its pins on quadrant g / 8
   * - left, beside the SRAM row
     - ``trig_valid``, ``trig_bcid``, ``trig_bcid_reset``, ``ring_rx_*``, ``ring_tx_*``, ``ring_clk``,
       ``rst_n``, ``ring_rst_n``
   * - left, at the lower-left corner
     - ``clk``
   * - bottom, under the channel between banks 1 and 2, the one nearest the middle
     - ``out_valid``, ``out_data``, ``out_ready``
   * - bottom, under the control block
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - bottom, full width
     - supply, the met4 strap ends

The quadrant has its column pins on its top edge in group order, its ring input on its left edge and
its ring output on its right edge at the same heights, ``clk`` at the middle of its bottom edge and
every other pin on its bottom edge (174 pins). Along the bottom edge from the left come the test,
reset and broadcast pins, then the write pins (356.73 to 806.61 um from the left corner), ``clk``,
the read pins, and the allocation and match pins at the right. The write pins of quadrant 0 lie over
the control block and the left half of bank 0, those of quadrant 1 over the gap between banks 0 and
1 and the left end of bank 1, those of quadrant 2 over the channel between banks 2 and 3 and the
left half of bank 3, and those of quadrant 3 over bank 5 from near its left end past its middle.
Because met1 to met4 are closed over the banks, the write buses reach the bottom band through the
gaps of the SRAM row. The ring enters quadrant 0 from the control block up the left margin, crosses
each partition channel at the partition row, and returns from quadrant 3 down the right margin and
along the crossbar band.

Partitions route on met1 to met4 and the top adds met5. The top's signals cross the partitions only
on met5.

Clocking
--------

``clk`` enters at the lower-left corner. A scripted tree runs up the left edge to the crossbar
band, along the band to the middle of the strip, and splits twice with equal lengths, first to the
channels between quadrants 0 and 1 and between 2 and 3, with a second pair of buffers halfway, then
to one tap at the middle of each partition's bottom edge. The trunk and both splits are wires of their own nets, laid by the tree
script on met5 across and on met4 up and down between the supply straps, and both routers keep
them as they are. The four legs after the middle therefore have equal lengths on equal layers.
Each bank, its bank register and the top's logic hang off the second split nearest them through a
branch buffer beside the junction, so the trunk and the first split are common to every pair of
neighbours. The event builder, which spans the middle of the strip, has a branch of its own from
the trunk's end at the middle. The leaf trees below the branch buffers, the risers to the
partitions' ``clk`` pins and ``ring_clk`` are routed like any clock net on met3 to met5, and
``ring_clk`` is built by the stock tree builder at both levels.

The clock targets are those of the requirements: at most 6.0 ns of insertion from the corner pin
to any register or memory clock pin, at most 0.7 ns of skew in the main domain, and the four
partition taps within 100 ps of each other. They are shared out at ss, with late arrivals under 5%
OCV on extracted wires.

.. list-table:: Clock budget at ss, late arrivals with 5% OCV on extracted wires
   :header-rows: 1

   * - Part
     - Insertion
     - Spread
   * - corner pin to a partition tap
     - at most 3.3 ns
     - taps within 50 ps
   * - partition ``clk`` pin to its registers, clock gates included
     - at most 2.5 ns
     - at most 0.45 ns
   * - banks, bank registers and the top's flip-flops
     - inside the partitions' register window
     -
   * - total
     - at most 5.8 ns (target 6.0 ns)
     - at most 0.6 ns (target 0.7 ns)

The partition's share is set by its floorplan. From the pin at the middle of the bottom edge a
tree runs about 1,100 um to the far corners, where release 1.0 took 2.11 to 2.72 ns, because the
stock tree reached the 214 clock gates in 1.7 ns and a gate's flip-flops lay up to 290 um apart.
A scripted spine on met3 to the gates' clusters, with each gate's flip-flops kept near it, is
built to 2.5 ns and 0.45 ns of spread. The trunk's share is what remains with 0.2 ns of margin,
6.0 - 2.5 - 0.2 = 3.3 ns. Six stages counted by the wire that each driver carries (the trunk and first-split nets
driven by two ``clkbuf_16`` in parallel, each second-split arm by a driver of its own and the riser
at its measured 0.40 ns) give 3 x 0.41 + 0.45 + 0.45 + 0.40 = 2.5 ns nominal and about 2.65 ns
late, inside 3.3 ns. Routed, the first split of six stages handed its loads more than the
clock-path limit, and the seventh stage that mends it brings the taps to about 3.4 ns late
(section Stage model), 0.1 ns over this share; the partition's tree, at 2.38 ns, leaves that
margin back. The taps match by construction when the four legs after the middle have equal
lengths on equal layers, so 50 ps of the 100 ps target is left to extraction and OCV.

The main-domain skew is the spread of the taps plus the partition's own spread, 0.10 + 0.45 =
0.55 ns at the targets, and the banks and the top's registers add nothing while they lie inside the
partitions' register window. Release 1.0 met none of these shares at ss: its taps came at 3.70 to
3.89 ns behind a trunk routed on met3 and met4, the partition's tree took 2.72 ns with 0.61 ns of
spread, and the top's latest flip-flops (6.76 ns) lay past the partitions' latest registers. Flat
timing across both levels measures the cost of the insertion on unshared paths directly. The tap
report holds every corner to the targets.

The partition's share is read from its own database, through the insertion files written with its
timing views, by the tree script and the tap report, so a rebuilt partition tree needs no change
to either.

Stage model
~~~~~~~~~~~

A stage is one ``sky130_fd_sc_hd__clkbuf_16``, or two in parallel on one input net and one output
net, driving the wire to the inputs of the next stage. Its delay and the edge that it hands on
follow the wire that it drives, not the length of the path. At ss one ``clkbuf_16`` takes about
0.20 ns plus 0.30 ns per mm of met5 that it drives, since the cell's delay follows its load and
the wire's own RC stays under 10 ps up to 2 mm of met5 (0.023 ohm and 0.170 fF per um). The earlier
trees measured 0.50 ns for stages of 1 mm and 0.77 ns for 1.9 mm, and the cell's Liberty tables
give the same line:

.. list-table:: One clkbuf_16 driving met5 at ss, Liberty tables with the wire
   :header-rows: 1

   * - Wire driven (mm)
     - Stage delay (ns)
     - Edge at the next input (ns)
   * - 0.65
     - 0.40
     - 0.21
   * - 1.0
     - 0.50
     - 0.29
   * - 1.4
     - 0.61
     - 0.39
   * - 1.8
     - 0.73
     - 0.49
   * - 2.4
     - 0.90
     - 0.63

A pair takes half the slope, 0.15 ns per mm. The riser's foot buffer, which drives about 30 um of
riser and the partition's ``clk`` pin (62 fF), is counted at its measured 0.40 ns. In release 1.0
the edges on the router's met3 wires came out 1.4 times the table's, and the model scales the
table's edges by that factor.

The path is 4.10 mm from the corner pin to the middle (0.78 mm up the left edge and 3.33 mm along
the band), 1.67 mm for each first split and 0.84 mm for each second split. The arms set the stages:

.. list-table:: Stages from the corner pin to a tap at ss
   :header-rows: 1

   * - Stage
     - Drivers
     - Wire driven
     - Model delay (ns)
     - Model edge (ns)
     - Laid wires extracted, delay (ns)
     - Laid wires extracted, edge at the next input (ns)
   * - trunk 1 (``clk_root``)
     - pair
     - 0.78 mm of met4, 0.59 mm of met5
     - 0.41
     - 0.29
     - 0.35
     - 0.35
   * - trunk 2 (``clk_root_1``)
     - pair
     - 1.36 mm of met5
     - 0.41
     - 0.29
     - 0.48
     - 0.37
   * - trunk 3 (``clk_root_2``)
     - pair
     - 1.37 mm of met5 to the middle
     - 0.41
     - 0.29
     - 0.50
     - 0.41
   * - first split, one stage (``clk_split_left``, ``clk_split_right``), until commit c4e6678
     - pair
     - 1.66 mm of met5
     - 0.45
     - 0.36
     - 0.55
     - 0.47
   * - second split (``clk_tap_0`` to ``clk_tap_3``)
     - one
     - 0.80 mm of met5
     - 0.44
     - 0.34
     - 0.56
     - 0.24
   * - riser foot (``clk_tap_0_riser`` to ``clk_tap_3_riser``)
     - one
     - riser and the partition's pin
     - 0.40
     -
     - 0.39
     - 0.15 at the pin
   * - corner pin to a tap
     -
     - 6.68 mm of path
     - 2.52 nominal, 2.65 late
     -
     - 2.90 to 2.91 late
     -

The extracted column is the trunk as laid, each laid net read from the flow's extraction and the
short nets around it from placement estimates, with 5% OCV late. On the laid met5 wires a stage
hands on about the table's edge for one cell driving the whole wire, pair or not. OpenSTA, which
sign-off uses, halves a pair's delay at its own output pins, where the first split's edge is
0.23 ns, but gives the loads the waveform of one cell (0.47 ns, ``report_dcalc``). The edges that
each stage receives are therefore larger than the model's, and every stage after the first takes
0.06 to 0.12 ns more than the model. Three trunk stages are still the fewest that fit: two pairs
of 2.05 mm would save 0.2 ns by the model, but one cell's table edge after 2.05 mm is 0.55 ns,
at the clock-path limit. The first split of 1.66 mm is the longest wire that a stage drives.

These figures are of the laid wires with nothing routed under them, where met5 carries about
0.17 fF per um at ss. Over the routed band it carries about 0.26 fF per um, most under the first
splits at the middle of the strip, and more on the right half than on the left. Routed and
extracted, the taps come at 3.41 to 3.47 ns at ss, 62 ps apart, and the second-split inputs see
0.71 to 0.74 ns, so the first split must drive a shorter wire than 1.66 mm, and the stage lengths
are to be derived again with the routed band's capacitance. Shorter stages cost delay: at about
1 mm a stage on the routed band the taps would come near 3.6 ns, and with the partition's 2.4 ns
the insertion would reach the 6.0 ns target. Keeping met5 clear beside the runs changed almost
nothing, so the global route keeps the met3 and met4 tracks under the met5 runs free instead, 2 um
either side, which costs little since it gives met4 only 3.6% of its capacity in the top. Routed
that way, the first split's wire fell from 0.473 to 0.364 pF and its loads' edge from 0.76 to
0.60 ns, still 0.05 ns over the limit (top routing record, section Tracks kept free under the laid
runs).

From commit c4e6678 the first split is two stages: the pair at the middle drives the arm halfway
to its junction, where a second pair drives the rest, and the inner branch buffer hangs on the
second half beside that pair. Each half carries about 0.2 pF routed. A development build of that
tree, routed with the tracks kept free and read before repair at ss, late:

.. list-table:: Routed stages to tap 3 at ss with the first split in two, before repair
   :header-rows: 1

   * - Stage
     - Drivers, wire
     - Net capacitance (pF)
     - Stage delay (ns)
     - Edge at the next input (ns)
   * - ``clk_root``
     - pair, 0.78 mm of met4, 0.59 mm of met5
     - 0.240
     - 0.399
     - 0.406
   * - ``clk_root_1``
     - pair, 1.36 mm of met5
     - 0.269
     - 0.528
     - 0.438
   * - ``clk_root_2``
     - pair, 1.37 mm of met5
     - 0.271
     - 0.557
     - 0.475
   * - ``clk_split_right``
     - pair, 0.80 mm of met5
     - 0.174
     - 0.503
     - 0.302
   * - ``clk_split_right_1``
     - pair, 0.84 mm of met5, 0.09 mm of met4
     - 0.203
     - 0.454
     - 0.365
   * - ``clk_tap_3``
     - one, 0.80 mm of met5
     - 0.178
     - 0.568
     - 0.296
   * - ``clk_tap_3_riser``
     - one, riser to the partition's pin
     -
     - 0.338
     - 0.065 at the pin

The taps came at 3.38 to 3.42 ns, 44 ps apart, and no tree pin of the trunk or the splits sees
more than 0.48 ns. The seventh stage costs about 0.2 ns against six, the taps' share of 3.3 ns is
missed by 0.1 ns, and the insertion rests on the partition's tree coming in under its 2.5 ns.

Before routing, clock wires are estimated with met3's capacitance across and met5's resistance.
The leaf trees route on met3 and met4, where the met5 estimate had left their wires 0.4 times too
light (three clock pins over 150 ps at tt on the integration build's route), and the laid met5 runs
with free tracks under them carry 0.19 to 0.22 fF per um routed, near met3's value. On the
integration build this estimate read tap 3 at 3.306 ns against 3.197 ns routed, the met5 one at
2.99 ns. The tree stage, its repair and the tap report share it.

The SDC holds every pin of the clock tree to a clock-path transition of 0.55 ns, and the tree is
built to meet it at ss. The partition's flow constraints leave the limit out, and the project's
check applies it to the partition's own tree on its routed database, with its clock port driven as
those constraints state. Sign-off reads its 150 ps edge at tt only at the clock pins of registers,
memories and partitions, about 0.22 ns at ss. Those pins get it from the buffer beside them: the
riser's foot buffer for a partition, and for the banks and the top's logic the leaf trees below
the branch buffers, built with every clock pin held to 0.22 ns at ss.

Laid wires
~~~~~~~~~~

Each laid net is one connected wire: a met5 run at the net's level, a met4 spine from the level to
each buffer of the net, a met3 jog from the spine to each pin and a via stack from met3 down to the
pin's li1. A pair's two cells sit in adjacent rows at one x, so one spine serves both. The three
levels lie 8 um apart in the gap between the met5 strap pairs under the partitions (768.32 to
814.72 um):

.. list-table:: Levels of the laid nets
   :header-rows: 1

   * - Level
     - y (um)
     - Nets
   * - trunk
     - partition bottom less 52, 788.48
     - ``clk_root_net``, ``clk_root_1_net``, ``clk_root_2_net``
   * - first split
     - partition bottom less 44, 796.48
     - ``clk_split_left_net``, ``clk_split_right_net``, ``clk_split_left_1_net``,
       ``clk_split_right_1_net``
   * - second split
     - partition bottom less 36, 804.48
     - ``clk_tap_0_net`` to ``clk_tap_3_net``

A spine and its via pads keep 0.6 um from the met4 supply straps, which stand 13.57 um apart, and a
spine moves away from its cell's middle to find that room, so that the spines of a cell's two pins
never come nearer than the pins. A jog shorter than 1 um gets a stub into the cell, since the
via pads alone leave met3 under its minimum area. The buffers are fixed before legalizing, the
left split and the leftward arms are mirrored, and each foot buffer has its ``X`` pin straight under
the partition's pin, so the legs are mirror images up to the strap clearances (0.80 to 0.81 mm of
met5 on the four arms).

While the routers run, each laid net is a special net with its wire as special wires. Neither
the global nor the detailed router routes a special net, and both keep their own wires clear of
it. A routed wire of wire type FIXED is no such guard: the global router takes the net as one of
its own, and on a trial the detailed router moved such a net to met2 and met3 to mend a
minimum-area fault of its laid wire.
After detailed routing each laid net becomes a routed net with the same wire, so that extraction,
antenna checks and sign-off read it as any other net. Seven nets have two drivers, and sign-off's
structure check accepts them only where they are listed as allowed parallel drivers.

Partition tree
~~~~~~~~~~~~~~

The partition's own tree starts at a ``clkbuf_16`` beside its ``clk`` pin, whose output rises on
met4 between the two strap pairs nearest the pin to two spine rows, at a quarter and at three
quarters of the core's height. In each spine row a ``clkbuf_16`` on each side of the riser drives
one half of a met3 spine across the taps of 16 equal slices. A slice has one tap for its
flip-flops without a gate, below which the stock tree builder makes the leaf tree, and one or more
taps that each drive at most 24 clock gates directly. Every clock gate is copied for each cluster
of its flip-flops (at most 24 within 200 um), and each copy is placed among them and drives them
through a ``clkbuf_16``, so that the gate's own edge does not depend on how far its register's
bits were spread. Leaf groups that arrive early get one cell in front of their leaf buffer, toward
0.2 ns below the latest register. The spines are routed wires for the global router, which counts
their tracks as used, and special wires while the detailed router runs, so that no other net takes
their tracks. Routed and extracted, at ss with late arrivals, the registers are clocked 2.03 to
2.42 ns behind the ``clk`` pin, inside the partition's budget of 2.5 ns and 0.45 ns, and every
register's clock edge at tt is at most 0.113 ns (runs/quadrant_clock_tree.rst).

Top sinks
~~~~~~~~~

The banks, bank registers and the top's flip-flops are balanced at ss to the partitions' mean
register arrival, the taps plus the mean insertion of the partition's own tree, and belong inside
the partitions' register window, from the earliest tap plus the least of that insertion to the
latest tap plus the most, at every corner. Each leaf tree is held back behind its branch buffer
until its latest pin reaches that mean, then each memory clock pin and each early group of
flip-flops on its own, each again until its latest pin reaches the mean. Groups held back until
their mean reached it came up to 0.2 ns past the partitions' latest registers routed, so from
commit c4e6678 no group is held past the mean by its latest pin. Routed, the held groups still came
outside the partitions' register window at both ends, since the tree stage holds them back on
placement estimates: the event builder's groups up to 0.2 ns after its end and two groups of the
left leaf tree 0.04 ns before its start, which gave 0.869 ns of main-domain skew at ss. The route
repair therefore trims every hold-back chain on the extracted route into the window less 0.03 ns
(``flow/hit_buffer/clock_trim.tcl``): it swaps a cell of the chain for another of the hold-back
lists, takes out a stage of a late chain where no swap is enough and adds one in front of an early
chain, keeping the pins within the clock slew limit and the chain within the clock-path limit. The
repairs after it go by the slack after the trim. The last cell of a chain whose pins are over the
clock slew limit may be sized up by the slew repair, although the tree stage holds the chain FIRM.

Paths that are not behind a hold-back chain are mended at the same stage. The split of wide leaf
levels leaves some of the stock builder's dummy loads on a split group's net far from its new
driver (320 to 500 um in release 1.4), where the net carries their wire. Each dummy load more than
200 um from its driver is moved beside it. A net in front of registers later than the window whose
loads lie more than 300 um away on both sides of its driver gets a second driver on the same input
for one side, where the branch's earliest register keeps 0.3 ns above the window's start. In
release 1.4 these took the latest top registers from 6.219 to 5.860 ns at ss (runs/release_1_4.rst).
The port registers of a partition are clocked within 0.25 ns (2% of the
period) of its mean clock arrival, since every port budget counts from that mean.

Hold
~~~~

Legs between a quadrant and an adjacent bank, and ring hops between neighbouring quadrants, launch
and capture on different branches. With a bound of 4.4 ns of insertion on each side outside the
common part (the 5.8 ns budget less the 1.4 ns of trunk up to the middle of the strip, which every
pair shares), 5% OCV on launch and capture costs 2 x 0.05 x 4.4 = 0.44 ns, and with the 50 ps
uncertainty about 0.5 ns of hold. Neighbours on one side of the middle also share the first split,
about 2.0 ns, which leaves 3.8 ns on each side and 0.43 ns. At ff the insertion is shorter and the
cost smaller, so 0.5 ns is the budget.

The delay is added at the receiving port register, sized from the flat run.
``sky130_fd_sc_hd__dlygate4sd3_1`` (10.0 um2) gives 0.38 ns at ff and 1.18 ns at ss. With the
launching register's 0.21 ns from clock to output at ff and the port buffers, one cell covers the
0.5 ns on most legs and two cells cover any, and the 3.5 ns inside every quadrant input budget holds
two. A quadrant has 68 inputs from other blocks, so two cells on each come to 1,360 um2, 0.4% of its
cell area. In the top at most about 650 receivers from adjacent quadrants need one cell each,
6,500 um2, and most legs of a millimetre or more need none. Both stay under 8% of cell area
(estimate).

Power plan
----------

Both levels use ``VDD`` and ``VSS`` only. The supply enters from the bottom edge, where the chip's
periphery is.

.. list-table:: Supply grid
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
   * - quadrant
     - met1
     - rails of 0.48 um on every row
   * - quadrant
     - met4
     - straps of 1.6 um, a pair every 27.14 um, which are also its supply pins
   * - top
     - met4
     - straps of 1.6 um every 27.14 um in the bands and the control block, a 10 um pair in every
       channel and gap of the SRAM row from the bottom edge to the crossbar band, a 5 um pair in
       every partition channel
   * - top
     - met5
     - straps of 3.2 um, a pair every 54.4 um over the whole strip, landing on the quadrants' met4
       straps and on the banks' met4 rings, and the supply pins along the bottom edge

The static IR limit of 3% per rail is shared as 1% (18 mV) inside a partition and 2% (36 mV) in the
top, because the drops of the two levels add.

.. list-table:: Power at the workload, first estimate and release 1.0 sign-off
   :header-rows: 1

   * - Part
     - Estimate (mW)
     - Current per rail (mA)
     - Release 1.0 sign-off at tt (mW)
   * - six SRAMs at 6 mW each (the specification's estimate)
     - 36
     - 20
     - 62.65 (4.44 each from Liberty plus the 6 mW estimate)
   * - four quadrants
     - 16
     - 9
     - 79.68 (19.92 each)
   * - top logic, mostly the long buses
     - 20
     - 11
     - 29.75 (clock 7.57, sequential 2.88, combinational 19.30)
   * - total
     - 72
     - 40
     - 172.1

The first estimate took the quadrants at a quarter of their measured power. The drop is computed by
sign-off at the measured figures (runs/hit_buffer_routing.rst, section Power figure).

.. list-table:: Static IR drop per rail (estimate)
   :header-rows: 1

   * - Path
     - Drop (mV)
   * - met4 across the bottom band and the SRAM row: 146 um of strap per net over 613 um,
       0.047 ohm/sq, 0.20 ohm, 17 mA to the crossbar band and partitions, 20 mA to the banks at half
       length
     - 5.3
   * - met5 from the channels to the partitions and the bands
     - 1.0
   * - vias and the bottom-edge pins
     - 0.5
   * - top, against 36 mV
     - 7
   * - quadrant, met1 rails between straps 27 um apart and met4 straps fed every 54 um
     - under 1, against 18 mV

Port budgets
------------

Budgets count from the mean clock arrival at the registers. The values are the time outside the
block, as [min, max] in ns. Every port is driven by ``sky130_fd_sc_hd__buf_4`` and loaded with
10 fF.

.. list-table:: Top ports, ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - In
     - Out
   * - ``col_*``
     - ``clk``
     - [0.0, 4.4]
     -
   * - ``trig_*``
     - ``clk``
     - [0.0, 5.6]
     -
   * - ``out_valid``, ``out_data``
     - ``clk``
     -
     - [0.0, 5.0]
   * - ``out_ready``
     - ``clk``
     - [0.0, 5.0]
     -
   * - ``ring_rx_*`` / ``ring_tx_*``
     - ``ring_clk``
     - [0.0, 40.0]
     - [0.0, 40.0]
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     -
     -

.. list-table:: Quadrant ports, ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - In
     - Out
     - Basis
   * - ``col_valid``, ``col_data``
     - ``clk``
     - [0.0, 5.0]
     -
     - the top's 4.4 ns and up to 0.6 ns from the top's pin to the quadrant's pin below it
   * - ``bcid``, ``bcid_step``, ``trig_valid``, ``trig_bcid``
     - ``clk``
     - [0.0, 9.0]
     -
     - one-cycle leg from a register of the control block, up to 5.14 mm to quadrant 3
   * - ``rst_n``
     - ``clk``
     - [0.0, 6.0]
     -
     - the same leg (about 2.8 ns to quadrant 3), leaving 6.5 ns inside for the synchronous reset
       tree to every flip-flop; at 9.0 ns the tree missed by 0.23 ns in the first placement
   * - ``rd_data``
     - ``clk``
     - [0.0, 9.0]
     -
     - bank register, return chain, up to 4.91 mm from bank 5 to quadrant 0
   * - ``bank_grant``, ``bank_grant_id``, ``match_credit``
     - ``clk``
     - [0.0, 9.0]
     -
     - one-cycle leg from a top register
   * - ``wr_en``, ``wr_addr``, ``wr_data``, ``rd_en``, ``rd_addr``
     - ``clk``
     -
     - [0.0, 9.0]
     - bank select AND-OR, up to 6.36 mm from quadrant 0 to bank 5 and the SRAM's setup with its
       10% derate
   * - ``bank_req``, ``bank_free``, ``bank_free_id``, ``match_valid``, ``match_last``,
       ``match_data``
     - ``clk``
     -
     - [0.0, 9.0]
     - one-cycle leg to a top register
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n`` / ``ring_out_*``
     - ``ring_clk``
     - [0.0, 40.0]
     - [0.0, 40.0]
     - one ring hop

.. list-table:: Quadrant ports, ``shift`` (both clocks 50 ns)
   :header-rows: 1

   * - Ports
     - In
     - Out
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - [0.0, 20.0]
     -
   * - ``scan_out``
     -
     - [0.0, 20.0]

Inside the quadrant every port is registered next to its pin, which leaves 12.5 - 9.0 = 3.5 ns for
the port buffer, the register and the uncertainty. The minimum of 0.0 ns is met inside the
partition, and the hold that OCV adds between branches is covered by the delay at the receiving port
register (see Hold).

Leg arithmetic
~~~~~~~~~~~~~~

The longest legs run between quadrant 0 and bank 5, and the broadcasts run from the control block
to quadrant 3. The lengths below are those of the routed top, read from its database by ``make
leg-lengths``. The route of a bit is its Manhattan length from pin to pin along the bands, through
its select gates and the place where its wire crosses the SRAM row.

The read address crosses the SRAM row in the gap between banks 0 and 1 or in the channel between
banks 2 and 3, and runs along the bottom band to the read selects near the middle of the strip
(x 4,260 to 4,730 um) and on to bank 5. Its longest bit is ``addr1[0]`` on the top edge of the bank,
which goes back up the channel between banks 4 and 5. The read enable is selected in the crossbar
band and reaches ``csb1`` down the right channel of bank 5. The write bus crosses the row left of
bank 0, in the gap between banks 0 and 1 or in a channel beside bank 2, and runs along the bottom
band to the write select under bank 5. Its longest bit is ``din0[30]``, which crosses left of bank 0
and therefore first runs 344 um away from bank 5. Through the nearest gap it would take 5.68 mm. The
return chain and the broadcasts stay in the crossbar band.

.. list-table:: Legs of the routed top, every bit
   :header-rows: 1

   * - Leg
     - Bits
     - Route (mm)
     - Routed wire (mm)
     - Repeaters a bit
     - Longest route
   * - read, ``rd_addr`` and ``rd_en[5]`` of quadrant 0 to ``addr1`` and ``csb1`` of bank 5
     - 10
     - 5.44 to 6.24
     - 5.42 to 6.72
     - 11 to 14
     - ``addr1[0]``
   * - write, ``wr_addr``, ``wr_data`` and ``wr_en[5]`` of quadrant 0 to ``addr0``, ``din0`` and
       ``csb0`` of bank 5
     - 42
     - 5.67 to 6.36
     - 5.92 to 7.21
     - 11 to 16
     - ``din0[30]``
   * - return, ``dout1`` of bank 5 to ``rd_data`` of quadrant 0
     - 32
     - 4.80 to 4.91
     - 4.90 to 5.37
     - 10 to 14
     - ``rd_data[31]``
   * - broadcast, control block registers to ``bcid``, ``bcid_step``, ``trig_valid`` and
       ``trig_bcid`` of quadrant 3
     - 20
     - 4.93 to 5.14
     - 5.12 to 6.01
     - 10 to 12
     - ``trig_bcid[6]``

The routed wire of a bit is summed over the nets of its path, each from its driver's pin to the
next pin of the path along the wire. It is up to 1.32 mm longer than the route. Up to 0.71 mm of
that comes from repeaters placed off the route, some above a bank and the next one under it, and the
rest from the router's detours. The repeaters are those of the flow's repair, mostly ``buf_4`` and
``buf_12``, 10 to 16 on a bit against the 10 to 13 stages of the model below.

The figures below are for ss, 1.60 V, 100 C, with met4 at 0.157 ohm/um and 0.2 fF/um including
coupling, and ``sky130_fd_sc_hd__buf_8`` every 500 um (0.42 ns a stage). A leg of L mm takes 2L
stages, rounded up, each with the 5% derate.

.. list-table:: Read address, quadrant 0 to bank 5, outside the quadrant
   :header-rows: 1

   * - Step
     - ns
   * - repeated wire, 6.24 mm in 13 stages, with the 5% derate
     - 5.73
   * - read select AND-OR
     - 0.47
   * - SRAM setup 0.103 ns with the 10% derate (estimate)
     - 0.11
   * - ``clk1`` of the bank later than the quadrant's mean arrival, at most the main-domain skew
     - 0.70
   * - total, against 9.0 (estimate)
     - 7.01

.. list-table:: Return of ``rd_data``, bank 5 to quadrant 0, outside the quadrant
   :header-rows: 1

   * - Step
     - ns
   * - bank register clock to output, with the derate
     - 0.78
   * - 4.91 mm of return chain in ten stages, with the derate
     - 4.41
   * - AND-OR of six banks along the chain, with the derate
     - 0.67
   * - clock skew
     - 0.70
   * - total, against 9.0
     - 6.56

The write bus, 6.36 mm at its longest bit, also takes 13 stages and, with its select taken at the
read select's 0.47 ns, comes to the same 7.01 ns (estimate). The broadcasts, up to 5.14 mm, take 11 stages (4.85 ns) and come
to 6.33 ns with 0.78 ns from their register's clock, as for the bank register, and the skew. At the
longest routed wire of each leg (6.72, 7.21, 5.37 and 6.01 mm) the same model gives 7.45, 7.90,
7.00 and 7.21 ns. Every total is within the 9.0 ns of its budget.

The run records give no slack for these legs by name. In the eighth attempt, sign-off and flat
timing at ss missed setup on one path only, from ``out_ready``, by 0.033 and 0.001 ns (top routing
record, eighth attempt), so every leg above met its cycle on extracted wires.

Inside the quadrant an output takes 0.74 ns from the port register's clock, 0.3 ns in the port
buffer and 0.375 ns of uncertainty, 1.42 ns of the 3.5 ns. An input takes 0.2 ns in the port
buffer, up to 2.36 ns in two hold delay cells, 0.3 ns of setup and 0.375 ns of uncertainty, 3.24 ns
of the 3.5 ns. A column input takes about 0.3 ns in the top's input buffer and the short wire to
the quadrant pin below it, within the 0.6 ns allowed.

Status
------

The RTL was frozen at commit 6e21625, where the crossbar reads a registered copy of the owner table
and the event builder adds the marker counts from registers. Both answered setup misses of the
first routed tops. Later RTL changes need a reason from a report, a review or a failing test. The
outline set from that synthesis is a quadrant of 1,632.54 x 516.80 um and a strip of 6,728.88 x
1,379.04 um. Release 1.4 changes the RTL at commit c203dd8 (the ring node's reset handshake, the
matcher's decision flags, and the changes of releases 1.2 and 1.3), and the quadrant's outline,
which follows its synthesized cell area, is 1,643.12 x 519.52 um there.

Release 1.0 (doc/releases.rst, section Release 1.0) gives SIGNOFF PASS at both levels: the top of one
``make signoff`` from an empty build folder at commit 790eb78, with the route repair of commit
2d64220 run on it. Its clock misses the insertion, skew, tap spread and clock-path transition
figures of section Clocking at ss, which sign-off does not judge and the pending list held, so
that release was not signed off as a design. Release 1.1 (doc/releases.rst, section Release 1.1), with the
laid trunk, the first split in two stages, the rebuilt partition tree and the trim of the top's
hold-back chains, gives SIGNOFF PASS at both levels, also with the release bars, and meets every
clock figure at ss, tt and ff (insertion 5.806 ns, taps 44 ps apart, skew 0.646 ns at ss). Its
build is one ``make signoff`` from an empty folder at the release commit 8af52c6, which gave the
same databases as the earlier build over three commits.

Release 1.2 (doc/releases.rst, section Release 1.2) changes only the event builder, by a functional ECO on
release 1.1's routed top: a 12-bit count of the headers sent, in header bits [20:9]. The patch adds
76 cells and moves none (at most 150 and none, its own goals), keeps every port, pin, the outline
and the clock tree but for the counter's sinks and their own chain, and gives SIGNOFF PASS with
release 1.1's limits. Its build is one ``make signoff`` from an empty folder at the release
commit c58b133, in which the ECO's sign-off was run a second time after the first was killed for
want of memory, and ``signoff run --release`` passes at the quadrant, the top and the ECO. The clock
figures above stand unchanged on the ECO's extracted top.

Release 1.3 (doc/releases.rst, section Release 1.3) changes one rule of the quadrant's arbiter by a
functional ECO on release 1.1's routed quadrant (section Oldest crossing and matcher age). The patch adds 52 logic
cells and 4 antenna diodes and moves none, keeps the quadrant's LEF, and leaves release 1.2's top as
it is. The patched quadrant and release 1.3's top give SIGNOFF PASS on a development build, and the
clock figures above stand unchanged there. Its clean run from an empty folder has not been made.

Release 1.4 (doc/releases.rst, section Release 1.4) mends the ring node's reset handshake and the
matcher's decision flags in the RTL and lays out both levels again from it. On a development build
its quadrant gives SIGNOFF PASS with setup +0.241 ns and hold +0.048 ns, and its top SIGNOFF PASS
with setup +0.076 ns and hold +0.022 ns. Flat timing passes in both modes (setup +0.074 ns at ss,
hold +0.022 ns at ff), and the clock targets, clock-path transition, scan flushes and targets pass.
Its clean run from an empty folder has not been made.

.. list-table:: Figures from runs
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - quadrant routed cell area
     - 300,000 to 335,000 um2 (estimate)
     - 369,184 um2 (release 1.4 quadrant sign-off)
   * - quadrant outline
     - 1,632.54 x 516.80 um from the synthesis figure (first floorplan 1,400.24 x 527.68 um)
     - 1,643.12 x 519.52 um (release 1.4, whose outline follows its synthesized cell area)
   * - strip outline
     - 6,728.88 x 1,379.04 um from the quadrant's outline (first floorplan 5,798.76 x 1,232.16 um)
     - 6,771.20 x 1,381.76 um (release 1.4)
   * - top global route overflow
     - none
     - none after the first route; one track in single gcells over the output pins after the
       repair route, which detailed routing cleared (release 1.4)
   * - clock insertion, tap spread, main-domain skew at ss
     - 6.0 ns, 0.10 ns, 0.70 ns (the requirements, Targets)
     - 5.860 ns, 0.041 ns, 0.695 ns extracted, taps at 3.40 to 3.44 ns behind seven stages
       (release 1.4, f1e7816); release 1.1 gave 5.806, 0.044 and 0.646 ns, release 1.0 6.76, 0.18
       and 0.95 ns
   * - static IR drop, quadrant
     - under 1 mV (estimate)
     - 0.013% (quadrant sign-off)

Oldest crossing and matcher age
-------------------------------

The arbiter moves the oldest crossing O by the rule of the interface specification, section Hits,
Oldest crossing, also when every FIFO is empty and the matcher is behind. This section derives the
greatest age that the matcher can reach, on which that rule, the crossing compares and the timing
of the end markers rest.

Matcher age bound
~~~~~~~~~~~~~~~~~

The matcher's age is C - D in crossings. At the latency of 500 it is 502 while the matcher keeps
up. Every cycle that the matcher spends on a crossing beyond that crossing's two cycles adds half a
crossing to the age, and every cycle it saves takes half a crossing off, down to 502.

The matcher spends n cycles on a crossing with n stored hits and one cycle on a crossing with
none, because it takes the first hit of a crossing in the cycle that closes the one before. The
arbiter spends the same on every crossing that O steps through: one cycle per hit, the first taken
in the cycle that steps O, or one cycle for an empty crossing. The matcher therefore repeats the
arbiter's work on the same crossings 502 crossings later, and it loses time against the arbiter in
one place only. With every FIFO empty and ``jump_room`` set, O moves to C in one cycle over every
crossing in between, and the matcher then spends a cycle on each of those empty crossings.

Three limits set the greatest age:

* The FIFOs. The arbiter writes at most one hit per cycle, so a burst puts O behind C only by what
  the 8 x 16 FIFO entries hold. One burst of 144 hits over 9 crossings (128 in the FIFOs, 16
  written meanwhile) puts O 63 crossings behind, and the matcher reaches 502 + 63 = 565.
* The jump. Once the FIFOs run empty, the arbiter jumps over the crossings by which it had fallen
  behind, and the matcher pays one cycle for each. Bursts of 16 hits per crossing, spaced so that
  the FIFOs just run empty before the next burst, cost the matcher 7 cycles more than the counter
  gives it in every 8 crossings, so the age grows by 7/16 of a crossing per crossing. No pattern
  does better, because a crossing holds at most 16 hits and the arbiter takes one per cycle.
* The hold. The jump needs C - D of at most 509, so it stops once the matcher is more than seven
  crossings behind its decision age, and only the crossings that arrive before then are jumped over,
  about 510 after the matcher last kept up. They give 502 + 7 + 7/16 x 510 = 732. Later hits wait in
  the FIFOs until D is within 510 of their crossing, O steps through their crossings instead of
  jumping, and the FIFOs drop what does not fit. Held crossings still add to the age while their
  hits are denser than 16 in 15 crossings, which the 128 entries allow only while C - D is below
  about 630. They add about 85 crossings.

These limits are not summed in closed form, so the greatest age is found by search. The ages below
come from simulation of the RTL, quadrant 0 at latency 500 from an idle start,
where 16 hits in a crossing means every group in both cycles. A local search of 1,500 steps that
moved, added and removed bursts of the pattern of 4 crossings in 33, each step judged by a
simulation, raised the greatest age from 806 to 816, and 2,500 more steps from that pattern found
none higher. The bound is taken as 830.

.. list-table:: Greatest age by input pattern
   :header-rows: 1

   * - Hits in one quadrant
     - Greatest C - D (RTL)
   * - one burst of 144 hits over 9 crossings
     - 567
   * - 16 hits every 8 crossings, sustained
     - 616
   * - 144 hits over 9 crossings, every 74 crossings
     - 773
   * - 16 hits every 9 crossings
     - 776
   * - 16 hits in each of 4 crossings, every 33 crossings
     - 806, about 1,630 crossings after the first burst
   * - the pattern above with bursts moved by search
     - 816

The searched pattern is kept in ``tests/cases/matcher_age/searched_bursts.txt``, one line per
crossing with the number of hits (0 to 16), from a crossing at which the quadrant is idle. The hits
of a crossing go to the groups in turn, continuing from the crossing before, the first eight at its
first edge. With it the ring holds 1,015 of its 1,024 words at the greatest age, so the ring's size
is close to being a fourth limit. The bench run for the bound uses this pattern, or the pattern of 4
crossings in 33 for at least 1,700 crossings, with names every 10 crossings, and asserts C - D of
at most 830 at every edge. With names every 10 crossings both patterns give every event as the
reference model expects, the overflow flags of quadrant 0 allowed. These runs are not yet part of
the bench. Estimates from a single burst or from the sustained 16 in 8 give about 565 and 625. They
leave out the jump, which repays the arbiter's lag at one cycle per crossing and makes up the rest.

Every compare of crossing numbers in the quadrant is listed below with the largest C - D at which it
is still exact. None of these limits depends on the latency. Distances are taken in the 10-bit
count.

.. list-table:: Crossing compares in the quadrant
   :header-rows: 1

   * - Compare
     - Unit
     - Exact while
     - Limit on C - D
     - Margin to 830
   * - FIFO head stamp (9 bits) equal to O or O + 1
     - ``hit_arbiter``
     - C - O at most 511. The patterns above and those of the search give 308 at most.
     - none, 203 on C - O
     -
   * - ``oldest_room``: O - D at most 508, the writer's hold
     - ``hit_arbiter``
     - O - D below 1,024. It is at most 511 (see below).
     - none
     -
   * - ``jump_room``: C - D at most 509
     - ``hit_arbiter``
     - C - D below 1,024
     - 1,023
     - 193
   * - decision flags: C - D unsigned, against latency + 2 and latency + 4
     - ``matcher``
     - C - D below 1,024
     - 1,023
     - 193
   * - clear flags: O - D, bit 9 read as sign
     - ``matcher``
     - O - D at most 511
     - none
     -
   * - ring word stamp (9 bits) equal to D or D + 1
     - ``matcher``
     - stored crossings within 511 of D, which the hold keeps
     - none
     -
   * - name (10 bits) equal to D or D + 1
     - ``matcher``
     - name - D below 1,024
     - 1,023
     - 193
   * - ``name_late``: the name's 9-bit age against C - D
     - ``quadrant``
     - C - D below 1,024
     - 1,023
     - 193
   * - bit 9 of a name from ``trig_bcid`` greater than ``bcid``
     - ``quadrant``
     - the name's age at most 511 (at most 501 there)
     - none
     -
   * - overflow flag of crossing c, rewritten when c + 1,024 begins
     - ``overflow_flags``
     - the marker of c read before c + 1,024
     - 1,023
     - 193

The names are compared in 10 bits, so the lag of 255 crossings once given for them
(doc/design_review.rst, DR-19) does not limit the age. O can stand 511 crossings after D, when a
jump at C - D of 510 is followed by a step on the ``oldest_room`` registered before the jump
(interface specification, section Oldest crossing; doc/models.rst, section Oldest crossing model).
A hit stored there still has a stamp that differs from every other stamp in the ring, so no compare
is affected.

Every compare holds with at least 193 crossings of margin at every latency, so no drop at the
column ports is needed. The greatest age does not fall with the latency, because the hold is set by
the stamp range. With the pattern of 4 crossings in 33 for 1,800 crossings, C - D reaches 763, 801
and 804 at latencies of 16, 250 and 280 (bench run ``short_latency``), within the bound of 830. The
searched pattern, found at the latency of 500, reaches 332, 566 and 596 there. No search was run
at the shorter latencies.

End markers follow from the bound. The matcher sends a name's end marker in the cycle in which D
passes its crossing, so every marker leaves the matcher at most 830 crossings after its crossing at
every latency, and its event is held in the event builder by at most the slowest quadrant. The
trailer follows the last end marker at the top's match port within the time given in the interface
specification, section Events.

