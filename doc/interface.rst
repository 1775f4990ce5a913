Interface specification
=======================

This document states what is seen at the ports of the hit buffer (``hit_buffer``) and of its quadrant
partition (``quadrant``), and what the registers of the register ring hold. It is complete enough to
build a reference model and a self-checking testbench from. Sizes, budgets and the floorplan are in
the plan.

Conventions
-----------

All ports of the ``clk`` domain are sampled and launched at the rising edge of ``clk``. An event at
"edge k" means the rising edge of ``clk`` numbered k. A port value "at edge k" is the value sampled
at that edge. Multi-bit fields are written ``name[msb:lsb]``. Crossing numbers are 9 bits wide and
wrap from 511 to 0. Ages are taken modulo 512 unless stated otherwise.

A bunch crossing lasts two cycles of ``clk``. The first cycle of a crossing is called phase 0 and
the second phase 1.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock, 80 MHz
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 10 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - main reset, asynchronous, active low
   * - ``ring_rst_n``
     - in
     - 1
     - register ring reset, asynchronous, active low
   * - ``col_valid``
     - in
     - 32
     - a hit is present on column group g
   * - ``col_data``
     - in
     - 640
     - pixel-pair address and charge of group g in ``col_data[20g+19:20g]``
   * - ``trig_valid``
     - in
     - 1
     - a trigger name is present
   * - ``trig_bcid``
     - in
     - 9
     - crossing named by the trigger
   * - ``trig_bcid_reset``
     - in
     - 1
     - zeroes the crossing counter (see below)
   * - ``out_valid``
     - out
     - 1
     - an event word is present
   * - ``out_data``
     - out
     - 32
     - event word
   * - ``out_ready``
     - in
     - 1
     - the receiver takes the word
   * - ``ring_rx_valid``, ``ring_rx_data``
     - in
     - 1, 8
     - register ring bytes from the host, ``ring_clk`` domain
   * - ``ring_tx_valid``, ``ring_tx_data``
     - out
     - 1, 8
     - register ring bytes to the host, ``ring_clk`` domain
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23, 23
     - scan chains, stitched after synthesis; ``scan_out`` is 0 in the RTL

Resets
------

``rst_n`` resets every register of the ``clk`` domain in all five blocks. Its release is
synchronised by a two-flop synchroniser and then registered once more, so all five blocks leave
reset together. Let E1 be the first rising edge of ``clk`` at which ``rst_n`` is sampled high. The
block is in reset up to and including edge E1+2. The first edge at which any input of the ``clk``
domain is accepted is E1+3: a hit or a name sampled at E1+2 or earlier is ignored.

``ring_rst_n`` resets the register ring in all five blocks in the same way, with ``ring_clk`` in
place of ``clk``. Let R1 be the first rising edge of ``ring_clk`` at which ``ring_rst_n`` is sampled
high. The first ring byte accepted is the one sampled at R1+3.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 4 cycles of ``clk`` (50 ns)
     - two synchroniser stages, the block reset register and one synchronous reset edge
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk`` (400 ns)
     - the same chain in the ring domain

A main reset alone clears every hit, name, event and bank loan, returns the crossing counter to 0
and the latency to its default, and zeroes the counters. An event that is being sent when
``rst_n`` falls is cut off. Let E0 be the first edge at which ``rst_n`` is sampled low. A word may
still be transferred at E0 and E0+1, and ``out_valid`` is low from E0+2, and no word is transferred
from then on. A ring frame that passes during a main reset completes. A read of a ``clk`` domain register then returns
0, and a write to one is discarded.

A ring reset alone clears the ring's own state: frames in flight are lost, and the ring-side
copies of the registers return to their defaults. ``ring_tx_valid`` is low from the third
``ring_clk`` edge after ``ring_rst_n`` falls until the byte sampled at R1+3 leaves. The ``clk``
domain copies of the configuration keep their values, and the hit path, the trigger path and the
event output go on undisturbed.

When both resets are applied together, or overlap in any way, each domain behaves as above.

Crossing numbers
----------------

The top holds the crossing counter. The crossing of edge k, written C(k), is the value that the
counter shows in the cycle that ends at edge k. A hit sampled at the column pins at edge k belongs
to crossing C(k), and the age of a name sampled at edge k is ``(C(k) - trig_bcid) mod 512``.

After a main reset C(E1+3) = 0 in phase 0, C(E1+4) = 0 in phase 1, C(E1+5) = 1, and the counter
advances every second cycle from there.

``trig_bcid_reset`` is sampled like the trigger. When it is high at edge t and is acted on, then
C(t+2) = 0 in phase 0, C(t+3) = 0 in phase 1, and C(t+4) = 1. It is acted on only while the block
is idle after a main reset: from E1+3 up to the first edge at which any ``col_valid`` bit is high
or a name is accepted. A pulse at the same edge as the first hit or accepted name is ignored. The
host must send no hit and no name at edge t+1 after a pulse that is acted on: a hit there would be
stored under the old numbering, and a name there is refused. Every later pulse is ignored and counted in the register
``bcid_resets_ignored``. A pulse of several cycles counts as one pulse at each edge where it is
high. A pulse sampled at E1+2 or earlier is neither acted on nor counted. Hits and names in flight
would otherwise be renumbered against crossings already stored, so the crossing numbering can
change only while nothing is stored.

Hits
----

A hit on group g at edge k is ``col_valid[g]`` high at k with ``col_data[20g+19:20g]``. Every group
can present one hit at every edge, with no backpressure. A hit is stored, and later sent in the
event of its crossing if that crossing is named, unless it is dropped.

A hit is dropped, and its crossing is flagged overflowed in its quadrant, when

* its region FIFO (``REGION_DEPTH`` = 16 entries) is full at the edge where it arrives, even if the
  FIFO's head leaves at that edge, or
* its quadrant's ring is full and no bank request is outstanding when it is to be written.

Hits wait in their region FIFO while the ring writer holds, so a hold that lasts long enough
fills the FIFO and drops later hits. The writer holds while a bank request is outstanding and the
write bank is full, and while the next hit's crossing is 512 or more crossings after the crossing
that the matcher is deciding. The second hold keeps every stored crossing within 511 crossings of
the matcher, so that a 9-bit crossing number in the ring never stands for two crossings.

Oldest crossing
~~~~~~~~~~~~~~~

Each quadrant's arbiter keeps the oldest crossing O that a hit in the region FIFOs, or between the
column port registers and the FIFOs, can belong to. The matcher decides a crossing only while it
is before O, so that no hit of it can still arrive. In this section C is the quadrant's crossing
register, D the crossing that the matcher is deciding, and every distance is taken in the 10-bit
crossing count, so that O - D is the number of crossings from D to O. Two room flags are
registered at every edge from the values of the cycle before it:

* ``oldest_room``, O - D at most 508, and
* ``jump_room``, C - D at most 509.

Both are 0 at the first edge after a main reset and after a restart of the crossing counter. At
each edge O takes the first value that applies:

.. list-table::
   :header-rows: 1

   * - Condition in the cycle before the edge
     - O after the edge
   * - main reset
     - 0
   * - restart of the crossing counter
     - the crossing that the counter restarts at
   * - the arbiter's hit register holds a hit that the writer does not take
     - O
   * - a FIFO head belongs to crossing O (that head is taken)
     - O
   * - every FIFO empty and ``jump_room`` set
     - C
   * - ``oldest_room`` set
     - O + 1, taking a head of crossing O + 1 if there is one
   * - otherwise
     - O

The following hold at every edge:

* O is at most 511 crossings after D, and so is every stored hit. The 511th comes only from a
  jump to C at 510 followed at the next edge by a step, whose ``oldest_room`` was registered before
  the jump.
* C is at most 511 crossings after O, so that O, and every hit still to be written, stands for one
  crossing however long the quadrant has been quiet.
* O is never after the crossing of a hit that is in a FIFO or on its way to one.
* C is at most the matcher's greatest age after D (doc/plan.rst, section Matcher age
  bound), so that every name gets its end marker by that age.

When the FIFOs run empty while the matcher is behind, O steps by one a cycle and comes to rest 509
or 510 crossings after D, because each step reads a flag registered one edge earlier (510 where D
stood still at the edge that registered it). The matcher then closes the empty crossings at one a cycle, twice as fast as the
counter moves, and once C is within 509 of D again, O jumps to C. A hit that comes after any gap is
stored under its own crossing.

Triggers
--------

A name is ``trig_valid`` high with ``trig_bcid`` at edge k. At most one name arrives per cycle. Let
a be its age and let S be the number of crossings that have begun since the counter was last
zeroed (by a main reset or by ``trig_bcid_reset``), not counting crossing 0 itself and saturating at
511, so S equals C(k) until the counter first wraps. The name is accepted when
all of these hold:

* a is at most the latency and at most S, so it names a crossing that has been counted and whose
  hits are still held,
* the name is newer than the last accepted name, that is, it names a later crossing, and
* fewer than 32 accepted names are outstanding. A name is outstanding from its acceptance until the
  trailer of its event has been transferred.

Any other name is refused and counted in ``names_refused``. A name sampled while the block is in
reset, up to E1+2, is neither accepted nor counted. A repeated name, a name older than the
last accepted one, a name older than the latency, and a name for a crossing before the counter was
last zeroed are therefore all refused. When the queue is full and a trailer is transferred at the
edge at which the name is sampled or at one of the two edges before it, the name may be accepted or
refused.

The latency is a register of the ring, 500 crossings by default, and can be set from 16 to 500.
Each accepted name gives exactly one event, and events leave in the order of their names.

Events
------

Each event is a header, the hits of the named crossing from quadrant 0, then quadrants 1, 2 and 3,
and a trailer. Within one quadrant the order of the hits is free. The hits of a crossing are those
sampled at the edges k with C(k) equal to the name, in the last occurrence of that number before
the name was accepted.

.. list-table:: Event words on ``out_data``
   :header-rows: 1

   * - Word
     - [31:30]
     - Fields
   * - header
     - ``10``
     - [29:21] zero, [20:9] event number, [8:0] crossing named
   * - hit
     - ``00``
     - [29:25] zero, [24:23] quadrant, [22:20] group within the quadrant, [19:0] column data
   * - trailer
     - ``11``
     - [29:26] late, [25:22] truncated, [21:18] overflow, one bit per quadrant (bit 0 for
       quadrant 0), [17:11] zero, [10:0] number of hit words in the event

The event number is the number of headers transferred on ``out_*`` since the last main reset,
modulo 4096, so the first header after a main reset carries 0. A ring reset and
``trig_bcid_reset`` leave it counting. It counts sent events only: a refused name takes no number
and leaves no gap in the numbers, and it is counted in ``names_refused``. The number therefore
shows an event lost or repeated after this block's output, not a refusal. Events of several hit
buffers are merged by their crossing, never by their number. Release 1.1 writes zero in bits
[20:9] of every header; the number comes with release 1.2.

The group within the quadrant is the column group modulo 8, and the quadrant is the column group
divided by 8.

.. list-table:: Trailer flags
   :header-rows: 1

   * - Flag
     - Set for quadrant q when
   * - overflow
     - at least one hit of the crossing in quadrant q was dropped at its FIFO or at the ring
   * - truncated
     - at least one hit of the crossing in quadrant q was dropped because the quadrant's match
       queue had no place for it (long backpressure on the output)
   * - late
     - the name reached quadrant q after it had decided the crossing; the quadrant then sends no
       hits for it

A hit that is not sent in an event of a named crossing is therefore always accounted for by the
overflow or truncated flag of its quadrant. Late does not occur while the latency is constant. The
latency is to be changed only while no hits or names are in flight: an event whose crossing is in
flight during a change can be flagged late or overflowed, but still has its header and trailer.

The trailer of a name is transferred at most 50 cycles after the edge at which the top samples the
last of the name's four end markers on ``match_*`` (section Matcher), while ``out_ready`` is high,
and one cycle later for each cycle in which ``out_ready`` is low. The bound follows from the top's
receive FIFOs, which hold at most 8 words of each quadrant.

The output follows the valid/ready rule: a word is transferred at an edge where ``out_valid`` and
``out_ready`` are both high. While ``out_valid`` is high and ``out_ready`` is low, ``out_valid`` and
``out_data`` stay unchanged. ``out_valid`` does not depend on ``out_ready`` in the same cycle.
``out_data`` is 0 after a main reset and holds the last word sent while ``out_valid`` is low.

Throughput
----------

With a latency of 500 and ``out_ready`` held high, the block loses no hit and sets no flag under
exactly 1, 1, 1 and 2 hits in every crossing in quadrants 0 to 3 (on any groups of the quadrant and
in either cycle of the crossing) and names at 1 MHz on average. Each quadrant's ring then holds
about 506 words per hit per crossing, and the quadrant with 2 hits per crossing borrows one bank.

Register ring
-------------

The ring carries frames of two bytes in the ``ring_clk`` domain. A byte is a cycle with the valid
bit high. A byte is a header when the byte before it was not a header or when the valid bit was low
in the cycle before it. The byte after a header, in the next cycle, is the data byte of that frame.
A header followed by a cycle with the valid bit low is dropped.

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Field
   * - [7]
     - 1 for a write, 0 for a read
   * - [6:4]
     - hop count
   * - [3:0]
     - register number

Frames enter at ``ring_rx`` and pass the top's node (hop 0) and quadrants 0 to 3 (hops 1 to 4) in
that order, then leave at ``ring_tx`` exactly 13 ``ring_clk`` cycles after they were sampled at
``ring_rx``. Each node that receives a header with hop count 0 executes the
frame and forwards it with hop count 7. A node forwards a header with hop count 7 unchanged, and
any other header with the hop count decreased by one. A write takes the data byte, and a read
replaces the data byte with the register's value. A frame with hop count 5 or 6 executes nowhere.
Unused register numbers read 0, and writes to them or to read-only registers are ignored. While
``ring_tx_valid`` is low, ``ring_tx_data`` carries the byte that was on ``ring_rx_data`` 13 cycles
earlier with its valid bit low. A dropped header leaves with its valid bit low and its hop count
rewritten once, by the top's node.

The configuration in the ``clk`` domain is loaded from the ring by request and acknowledge, all
fields of a node in one cycle. A write takes effect in the ``clk`` domain within 3 us of its data
byte passing the node. A read returns a value that the ``clk`` domain held within the last 3 us.
Apart from the time around a main reset, a read never returns an older value than the read of the
same register before it. After a ring reset, every frame accepted at R1+3 or later reads the ``clk``
domain's values.

Around a main reset the order of the two domains is free for a short time. Times are counted from
the data byte passing the node, in cycles of ``ring_clk``. A read that passes up to 4 cycles after
``rst_n`` falls can return the value before the reset, and one that passes up to 9 cycles after the
main reset ends can return 0. A write whose data byte passes before ``rst_n`` falls never takes
effect after the reset. A frame of a write that passes after ``rst_n`` falls and up to 5 cycles after
the main reset ends can be discarded, and one that passes later lands. Each frame of a latency
write is discarded or lands on its own, so a latency written in that time must be written again
after the reset.

.. list-table:: Registers of the top's node (hop 0)
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - ``latency_low``
     - read, write
     - 0xf4
     - latency bits [7:0]; a write is staged until register 1 is written. A main reset leaves the
       staged byte as it is.
   * - 1
     - ``latency_high``
     - read, write
     - 0x01
     - latency bit 8 in bit 0, bits 7:1 read 0 and are ignored on a write; a write loads both
       halves, unless the value is outside 16 to 500, in which case both halves are ignored, and
       the low byte stays staged
   * - 2
     - ``names_refused``
     - read
     - 0
     - names refused, saturating at 255
   * - 3
     - ``bcid_resets_ignored``
     - read
     - 0
     - ``trig_bcid_reset`` pulses ignored, saturating at 255
   * - 4
     - ``events_sent``
     - read
     - 0
     - trailers transferred, modulo 256
   * - 5
     - ``banks_free``
     - read
     - 0x14
     - bit b set when bank b is free

.. list-table:: Registers of a quadrant's node (hops 1 to 4)
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - ``latency_low``
     - read, write
     - 0xf4
     - as for the top
   * - 1
     - ``latency_high``
     - read, write
     - 0x01
     - as for the top
   * - 2
     - ``hits_dropped_low``
     - read
     - 0
     - hits dropped at the FIFOs or the ring, bits [7:0], saturating at 65,535
   * - 3
     - ``hits_dropped_high``
     - read
     - 0
     - the same, bits [15:8]
   * - 4
     - ``occupancy_low``
     - read
     - 0
     - words in the ring, bits [7:0]
   * - 5
     - ``occupancy_high``
     - read
     - 0
     - words in the ring, bits [10:8]
   * - 6
     - ``banks_held``
     - read
     - 0
     - bit b set when the quadrant holds bank b; the home bank is set once its grant arrives, a
       few cycles after the main reset

The latency must be written to all five nodes with the same value. Reading a counter of several
bytes is not atomic.

Quadrant ports
--------------

The quadrant is specified at its own ports so that it can be checked where it stands in the top.
Every quadrant port is registered inside the quadrant, except the synchronous resets.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - synchronous resets, active low, driven by registers of the top
   * - ``col_valid[7:0]``, ``col_data[159:0]``
     - in
     - the quadrant's eight column groups, straight from the top's pins
   * - ``bcid[8:0]``, ``bcid_step``
     - in
     - the crossing counter, and 1 in phase 0 of each crossing
   * - ``trig_valid``, ``trig_bcid[8:0]``
     - in
     - accepted names, in order, at most one a cycle
   * - ``wr_en[5:0]``, ``wr_addr[8:0]``, ``wr_data[31:0]``
     - out
     - write of one word into bank b where ``wr_en[b]`` is high; at most one bit high
   * - ``rd_en[5:0]``, ``rd_addr[8:0]``
     - out
     - read of one word of bank b where ``rd_en[b]`` is high; at most one bit high
   * - ``rd_data[31:0]``
     - in
     - the word read, sampled at the third edge after the read left the quadrant
   * - ``bank_req``
     - out
     - one-cycle request for a bank
   * - ``bank_free``, ``bank_free_id[2:0]``
     - out
     - one-cycle return of the bank named
   * - ``bank_grant``, ``bank_grant_id[2:0]``
     - in
     - one-cycle answer: a bank lent (0 to 5) or a refusal (7)
   * - ``match_valid``, ``match_last``, ``match_data[31:0]``
     - out
     - match stream word; ``match_last`` marks the end marker of a name
   * - ``match_credit``
     - in
     - one credit returned
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - register ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - register ring to the next node
   * - ``scan_en``, ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, in, in, out
     - scan; ``scan_out`` is 0 in the RTL

The column and crossing paths from the top's pins to the quadrant's registers both have no
register in the top, so a hit and its crossing are captured at the same edge.

Stored words
~~~~~~~~~~~~

A word in a bank is a hit: [31:23] crossing, [22:20] group, [19:0] column data.

Banks and reads
~~~~~~~~~~~~~~~

A write leaves the quadrant at edge w, is latched by the memory at edge w+1 and is in the array
after the falling edge that follows w+1. A read of the same bank and address may leave at edge w+1 or later, never at edge w,
because the memory's result is undefined when both of its ports use one address in one cycle. A
read that leaves at edge r is returned on ``rd_data`` for the edge r+3. ``rd_data`` is 0 when no
read of this quadrant returns in that cycle.

Bank lending
~~~~~~~~~~~~

Ownership is kept by the top's allocator. After a main reset each quadrant is lent its home bank
(0, 1, 3 and 5 for quadrants 0 to 3) by an answer that no request preceded, and writes nothing
before it holds a bank. Banks 2 and 4 start free. A quadrant holds one or two banks.

A request is answered by exactly one ``bank_grant`` pulse within four cycles. The answer lends the
free bank that stands first in the quadrant's order of preference, or refuses with 7 when none is
free. Requests that arrive in the same cycle are served in quadrant order, 0 first.

.. list-table:: Order of preference
   :header-rows: 1

   * - Quadrant
     - Banks, first to last
   * - 0
     - 0, 1, 2, 3, 4, 5
   * - 1
     - 1, 2, 0, 3, 4, 5
   * - 2
     - 3, 2, 4, 1, 5, 0
   * - 3
     - 5, 4, 3, 2, 1, 0

A quadrant returns a bank with a ``bank_free`` pulse after its last access to it has left. A bank
returned at edge f may be lent by an answer that leaves the allocator at f+4 or later, so every
access of the old owner has completed before the new owner's first one. A return and a request in
the same cycle are therefore served as if the request came first.

Ring writer
~~~~~~~~~~~

Each held bank is a circular buffer with its own pointers. The writer writes one word per cycle and
keeps a run list of up to four entries (bank, count) that records the order of its moves between
banks. Occupancy is the number of words written and not yet freed.

* A quadrant holding one bank asks for a second one when its occupancy reaches 509 words
  (``ASK_THRESHOLD``), and asks again after a refusal while the occupancy stays there. The cycle
  of the next request after a refusal is free, so which hits wait in the FIFOs and which are
  dropped at a full ring is not fixed. Every dropped hit is counted and flagged.
* On a grant the writer moves to the new bank at once.
* A quadrant holding two banks returns one when that bank is empty and is not the write bank, and
  the occupancy is below 508 words (``RETURN_THRESHOLD``).

A quadrant at 1 hit per crossing holds about 506 words, so it neither asks nor keeps a second bank.
A quadrant at 2 hits per crossing holds about 1,012 words in two banks.

Matcher
~~~~~~~

The matcher keeps the crossing under decision as a 10-bit number. It decides a crossing when the
crossing is at least latency + 2 crossings old at the quadrant and older than every hit still in
the region FIFOs or on its way to the ring. It walks the ring in time order, one entry per cycle,
sends the entries of named crossings into the match queue, and frees all others. It never stalls.
A crossing with no entries is passed in one cycle of its own, so the throughput stated above holds
for hits in every crossing. Traffic at 2 hits per crossing on average that leaves crossings empty
between busy ones makes the matcher fall behind, and the ring can then fill.

For every name received the quadrant sends exactly one end marker, in the order of the names. The
hits of a named crossing precede its marker.

At the quadrant's pins, a name for crossing c sampled in the same cycle as ``bcid`` shows
c + latency + 1 in phase 1, or earlier, is in time. A name sampled later than that may be late.

.. list-table:: Match words
   :header-rows: 1

   * - Word
     - ``match_last``
     - ``match_data``
   * - hit
     - 0
     - the stored word
   * - end marker
     - 1
     - [31] late, [30] truncated, [29] overflow, [28:20] zero, [19:9] hit words sent for the name,
       [8:0] crossing named

Match queue and credits
~~~~~~~~~~~~~~~~~~~~~~~

The match queue holds 16 hit words and, apart from them, one place for the marker of each
outstanding name (32). A hit that finds the 16 hit places full is dropped and its event flagged
truncated. A marker always has its place.

The quadrant sends a word only while it holds a credit. It holds ``MATCH_CREDITS`` = 8 credits
after a main reset, spends one for each word sent, and regains one for each cycle with
``match_credit`` high. The top's receive FIFO for the quadrant holds 8 words.

Ring nodes
~~~~~~~~~~

Each quadrant holds one ring node, the top holds the master and its own node. Each node delays the
ring by a fixed number of ``ring_clk`` cycles.
