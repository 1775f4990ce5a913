Protocol models
===============

Two protocols of the hit buffer are checked with explicit-state models in Murphi: the lending of
banks between quadrants (``model/lending.m``) and one quadrant's path from the column ports through
the ring to the matcher's markers (``model/pipeline.m``). Both are written one rule per rising edge
of ``clk``. Every register of the modelled units is a state variable, and the rule computes the
values after the edge from the values before it, with the free inputs (hits, reads, names) as the
parameters of the rule. Fields that hold nothing (empty FIFO places, invalid port registers,
freed words) are undefined, so that idle contents do not multiply the states.

The models are small versions of the design. Each section gives the scaled sizes and how they map
back to the design.

Running the models
------------------

``make model`` (fragment ``mk/model.mk``) translates each model with ``rumur``, compiles the
verifier with ``cc -O2 -mcx16 -lpthread`` and runs it on two threads with a limit of five minutes.
Outputs go to ``build/model`` (``NAME.c``, ``NAME.bin``, ``NAME.log``). The target fails when a
verifier reports an error, an assertion, a failed invariant, a deadlock, a cover that was never
reached, when it crashes or runs out of time, or when its log lacks the
``No error found`` status. The models are run outside CI.

Deadlock detection is set to ``stuck``, because a clock edge with no input leaves an idle design
unchanged and that is not a deadlock. Progress is checked instead by bounds on the time that a
unit may wait, which are stronger than liveness and cost no extra pass. Rumur's liveness
properties were tried first and dropped, because proving them after the search took longer than
the five minutes allowed for either model.

Lending model
-------------

Contents
~~~~~~~~

Two quadrants and three banks. Bank 0 is the home bank of quadrant 0, bank 1 that of quadrant 1,
and bank 2 is the spare, which is how banks 0 to 2 stand to quadrants 0 and 1 in the design. The
orders of preference are the first three entries of the design's: 0, 1, 2 for quadrant 0 and 1, 2,
0 for quadrant 1.

Each quadrant holds its ring writer (a circular buffer per held bank, the run list of four entries,
the ask and return rules) and a matcher that reads the oldest unread word of the head run. The top
holds the allocator (owner table, settling counters, request and answer registers), the bank
arrays, the SRAM output stage, the bank registers and the return buses selected by the owner
table.

.. list-table:: Timing in the lending model
   :header-rows: 1

   * - Edge
     - Event
   * - t
     - ``bank_req`` leaves the quadrant
   * - t+1
     - the allocator registers the request
   * - t+2
     - the answer leaves the allocator (bank or 7), and the owner table changes
   * - t+3
     - the quadrant captures ``bank_grant``
   * - t+4
     - the writer writes into the granted bank
   * - f
     - ``bank_free`` leaves the quadrant, which no longer accesses the bank
   * - f+1
     - the allocator registers the return, and the bank settles with its old owner kept
   * - f+3
     - the bank is free, so an answer leaving at f+4 can lend it
   * - r, r+1, r+2, r+3
     - read leaves, SRAM latches, bank register, ``rd_data`` captured and the word freed
   * - w, w+1
     - write leaves, SRAM latches

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - bank
     - 4 words
     - 512 words
   * - ask threshold (one bank held)
     - 3 words, one below full
     - 509 words, three below full
   * - return threshold
     - below 2 words, one below the ask threshold
     - below 508 words, one below the ask threshold
   * - run list
     - 4 entries
     - 4 entries

The thresholds keep the design's relations: the ask threshold lies below a full bank, and the
return threshold lies one word below the ask threshold. The margin of three words that the design
leaves for the answer time becomes one word here, so the writer holds on a full bank more often
than in the design, which the model must and does allow.

Checks
~~~~~~

* A message that its receiver does not expect stops the run: an answer without a request, a first
  answer after reset other than the home bank, a grant to a quadrant that cannot take a bank, a
  request while an earlier one is unanswered or from a quadrant that does not hold exactly one
  bank, a return of a bank that the quadrant does not hold, read data without a read or a read
  without data.
* Ownership: every write, read and returned word is checked against the owner table at the edge
  at which it reaches the bank or the return bus. A bank is never held by two quadrants, and the
  quadrant's view and the owner table agree.
* Data and order: each word carries its writer, and the quadrant keeps the banks of its unread
  words in write order. Every word must come back to its writer in that order, from the address
  that the bank's free pointer names. Reading a word that was never written or is already freed
  is an error, so a stale word of a former owner can never be taken for data.
* Answers arrive within four cycles of the request.
* A quadrant holds a second bank only after its occupancy reached the ask threshold. Once it holds
  two banks with its occupancy below the return threshold, it returns the older bank by the time
  the words present at that moment have been freed.
* Progress: the writer holds only while a request is outstanding and its bank is full, and both
  are bounded by the answer time and the return bound above.
* Covers: both quadrants ask at one edge, a refusal, a return and a request at one edge, a request
  answered while a returned bank settles, a home bank lent to the other quadrant, a quadrant that
  moved to the spare and gave back its home bank, the writer holding on a full bank, three runs in
  the run list.

Left out
~~~~~~~~

The region FIFOs, crossings, names and markers are not in this model. The matcher frees a word as
soon as its data is back (r+3), which is earlier than the design's decision and therefore the
harder case for the return and the settling delay. The allocator answers at a fixed time (t+2),
which is one allowed timing. Quadrants 2 and 3, banks 3 to 5, hit drops and their counters, and
resets in mid-traffic are not modelled.

Pipeline model
--------------

Contents
~~~~~~~~

One quadrant with two column groups. The column port registers, the region FIFOs and the
arbiter's output register, the ring writer with two held banks and the run list, the write port,
the read pipeline (read leaves at r, SRAM at r+1, bank register at r+2, word in the prefetch
buffer at r+3), the prefetch buffer, the crossing under decision, and the trigger path (the top's
register at the pins' edge k, the quadrant's port register at k+2, the trigger FIFO at k+3).

The quadrant's crossing register captures the top's counter at the same edge as the column ports,
so the matcher's ages are measured from a value one edge behind the top's counter. The matcher
decides the crossing D when its age is at least latency + 2 and it is older than every hit in the
column registers, the region FIFOs and the arbiter's register. It then takes one prefetched entry
per edge. An entry whose stamp equals D's low bits is sent when D is the head name and freed
otherwise. D advances in the same edge as its last entry when the next prefetched entry has a later
stamp, or when no word is unread or in flight. A crossing with no entries takes one edge. The
matcher never waits for the output, and markers are sent when D advances past a name. The
writer holds the arbiter's hit while it is a whole stamp range (``STAMPS``) or more ahead of D.

Crossing numbers are kept relative to the current crossing, and every stored number is shifted by
one when the counter steps. The design only compares differences and equal low bits, so this
removes the counter's value from the state. Bank addresses are kept relative to each bank's free
pointer for the same reason.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - stored crossing (stamp)
     - 2 bits, 4 crossings
     - 9 bits, 512 crossings
   * - crossing under decision
     - 3 bits, 8 crossings
     - 10 bits, 1,024 crossings
   * - latency, decision age
     - 1, decided at 3
     - 500, decided at 502
   * - writer's hold
     - 4 or more crossings ahead of D
     - 512 or more crossings ahead of D
   * - column groups, region FIFO depth
     - 2, 1
     - 8, 32
   * - banks held, bank size
     - 2, 3 words
     - 1 or 2, 512 words
   * - prefetch buffer
     - 4 entries, reads in flight included
     - at least 6 entries
   * - names outstanding
     - 2
     - 32

The latency is scaled with the stamp so that the decision age is close to the whole stamp range,
as it is in the design (502 of 512).

Checks
~~~~~~

* Every entry that the matcher sends or frees belongs to the crossing under decision (an entry of
  crossing c + 4 taken for crossing c stops the run).
* When D advances, no hit of D is left in the column registers, the FIFOs, the arbiter's register,
  the write port or the ring, so every hit of a named crossing is sent before its marker and no
  hit is freed before its crossing is decided.
* A name that reaches the head of the trigger FIFO after its crossing was decided is an error,
  since the latency is constant. Names leave the trigger FIFO only with their marker, so each name
  gets exactly one marker, in order.
* A hit written to the ring after its crossing was decided, a ring out of time order, the writer
  overwriting a word not yet freed, a read of a word not written or already freed, a read and a
  write of one address at one edge, a run list overflow and a trigger FIFO overflow are errors.
* Progress: while D is decidable the matcher must take an entry or advance D at least once in
  every five edges (its read loop is four). The counter steps on every second edge, so together
  with the bound on the matcher's age every name gets its marker and the ring drains.
* Covers: the matcher two crossings behind its decision age, the writer holding a hit a whole stamp
  range ahead, an entry of a named crossing under decision, both banks holding runs, and a name of
  the crossing before reset.

Left out
~~~~~~~~

Bank lending (both banks are held throughout, and the writer moves only when its bank is full, so
the run list reaches two entries here), overflow flags and the hits dropped at a full FIFO or ring,
the match queue with its credits and truncation, the event builder, latency changes and
``trig_bcid_reset``. Runs in which the matcher reaches an age of 7 (the design's 1,023) are
excluded by an assumption (see the findings). The scaled latency is shorter than the hit path
from the pins to the prefetch buffer, so the matcher waits for its read loop far more often than
in the design.

Run figures
-----------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (two threads)
   * - lending
     - 1,371,026
     - 19,120,442
     - 158 s
   * - pipeline
     - 6,648,741
     - 37,164,828
     - 154 s

Both models end with ``No error found`` and every cover reached. The times were taken on a shared
machine and vary with its load.

Findings and decisions
----------------------

Each case below is written as a sequence that a bench run can follow.

Region FIFO entries keep the wide crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 9-bit (scaled 2-bit) crossings in the region FIFOs, the checker stopped with "writer holds a
hit that is within the stamp range" after 18 edges and five hits. The writer held a hit while it
was 512 or more crossings ahead of D. When D advanced far enough to release it, the counter had
also stepped, so the hit was exactly 512 crossings old and its 9-bit age read 0. The writer then
took it for a crossing 1,024 after its own and held it again, and the matcher, comparing its age
with the hit's wrapped age, could pass the hit's crossing while the hit was still held. That hit
is lost without a flag.

Case, in design terms:

#. Drive a burst that leaves the matcher deciding crossing D at an age of 1,022, with a hit of
   crossing D + 512 held by the writer.
#. Over the next two crossings let the matcher advance by one crossing only, for example with one
   entry of D still in the read loop.
#. The hit is then 512 crossings old and 511 ahead of D. It must be written at the next edge and
   later sent or freed with its own crossing.

Decision: the region FIFO entries and the arbiter's output register carry the 10-bit crossing (9
bits of stamp and bit 9 of the quadrant's crossing at capture), so the arbiter's order, the
writer's hold and the matcher's "older than every hit in the FIFOs" use exact ages. A FIFO entry
becomes 30 bits wide. The ring keeps 9-bit stamps, which the hold keeps unambiguous.

The matcher's lag has no bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checker stopped with "name reached the quadrant after its crossing was decided" after 21
edges, four hits and three names. The matcher cannot tell that D has no more entries until the
next unread word is back from its read, which takes four edges when that word was just written.
While the writer holds hits for the stamp range, each released hit is such a word. The matcher then
passes about one crossing per read loop while the counter moves a crossing every two cycles, so
the lag grows until the 10-bit crossing under decision wraps at 1,024 and every name looks late.

Case, in design terms:

#. Fill the region FIFOs of one quadrant with a burst that puts the matcher 512 crossings behind,
   with one hit per crossing after it.
#. Keep sending names at 1 MHz.
#. Watch the matcher's age: it must stay below 1,023, and no marker may carry the late flag.

Decision for the model: runs in which the matcher reaches an age of 1,023 (7 in the model) are
excluded by an assumption and everything else is checked. The design needs a rule for this case.
One that fits the pipeline is for the ring writer to keep the crossings of its last four writes
beside the run list, so that the matcher can pass a crossing while those words are still in the
read loop. Another is to drop and flag the hits of a quadrant whose matcher has fallen more than
a set number of crossings behind.

The crossing under decision starts at 1023
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger queue accepts a name whose age a is at most S, and S is 1 in the first crossing after
a main reset. A name of crossing 511 at the first accepted edge is therefore accepted. If the
matcher's crossing under decision started at 0, that name would already be passed and its marker
late.

Case:

#. Release ``rst_n``, and at E1+3 present ``trig_valid`` with ``trig_bcid`` 511.
#. The event must have header 511, no hits and a trailer with all flags clear.

Decision: after a main reset the crossing under decision is 1023, one before crossing 0. The
cover "name of the crossing before reset" shows that the model reaches this case, and no check
fails.

A name in the last cycle of its latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A name sampled at the top's pins at edge k, in phase 1 of crossing c + 500, is in the trigger FIFO
at k+3. The matcher, whose crossing register lags the top's counter by one edge, first sees age
502 for c in the cycle after k+3, so the name is there just in time. There is no margin: a matcher
that measured the age from the top's counter directly would decide c one edge before the name
arrives.

Case:

#. Send hits in crossing c of every quadrant.
#. Present the name c in the second cycle of crossing c + 500.
#. The event must carry every hit of c, and the late flag must be clear.

The matcher advances with its last entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 2 hits per crossing the matcher has exactly one cycle per entry. It therefore advances D in the
same cycle as D's last entry, which it knows to be last when the next prefetched entry has a later
stamp. A crossing with no entries takes one cycle, as the interface specification states.

Case: 2 hits in every crossing of quadrant 3 with adjacent names (c and c + 1 both named). Every
hit of both crossings must be sent, with both markers in order and no flag.

A full region FIFO drops even when it is read in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification states no bypass for the region FIFO, so "full when it arrives" is
taken from the FIFO's count before the edge, and a hit that arrives at a full FIFO is dropped even
when the arbiter reads the FIFO at that edge.

Case: fill the FIFO of one group to ``REGION_DEPTH`` while the writer holds, then present one more
hit on that group in the cycle in which the writer resumes. The hit must be dropped and its
crossing flagged overflowed.

Overflow flags alias while the writer holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This follows from the hold case above and was not model-checked, since the flags are not in the
model. While the writer holds a hit 512 or more crossings ahead of D, the region FIFOs fill and
drop hits of crossings 512 or more ahead of D. With 512 flags indexed by the 9-bit crossing, such a
drop sets the flag of a crossing that is still undecided.

Case:

#. Make the matcher lag so that it decides crossing 100 while the writer holds a hit of 612.
#. Fill the FIFO of one group and present a further hit of crossing 613 on that group.
#. The marker of crossing 101 must carry no overflow flag, and the marker of 613 must carry one.

Proposed fix: index the flags by the 10-bit crossing (1,024 flags), or keep a second flag per
crossing for drops 512 or more crossings ahead of D.

An exhausted run entry is dropped at every move
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the lending model dropped an exhausted head entry of the run list only after
a read, and the checker stopped with "returned bank still in the run list". A head entry whose
words have all been read stays in the list while it is also the writer's run. When a grant opens a
new entry, nothing read removes the old one, so the bank is returned while the list still names it,
and a matcher that reads only from the head entry never reads the new bank.

Case, in the model's sizes:

#. Quadrant 1 holds bank 1, writes three words and asks for a bank.
#. The matcher reads all three words before the answer arrives.
#. Bank 2 is granted and the writer moves to it.
#. The three words are freed, and bank 1 is returned.
#. Words written to bank 2 must be read and freed in order.

Decision: the run list drops an exhausted head entry whenever an entry is opened, as well as after
a read. In the design this needs a nearly empty ring at the move, for example with a short latency.

A late grant can leave a quadrant on the spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A quadrant that asked moves to the granted bank at once even when its occupancy has fallen since
it asked. Its home bank then drains, and once it is empty the quadrant returns it, because it is
not the write bank. The quadrant ends on the spare, and its home bank becomes free for the other
quadrants. This is allowed by the interface specification, and the model reaches it (cover "a
quadrant moved to the spare and gave back its home bank").

Case:

#. Quadrant 0 runs at 2 hits per crossing until it asks at 509 words and is lent bank 2.
#. Drop it to 1 hit per crossing.
#. After about 500 crossings ``banks_held`` of quadrant 0 must read 0x04 and ``banks_free`` must
   show bank 0 free, with no hit lost.

A return and a request at one edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that arrives at the edge at which another quadrant returns the only spare is refused,
because the bank settles until it can be lent by an answer at f+4. The asking quadrant asks again
as long as its occupancy stays at the ask threshold. Both covers for this case are reached.

Case:

#. Let quadrant 1 hold banks 1 and 2 and return bank 2 at edge f.
#. At edge f, let quadrant 0 reach 509 words and ask.
#. Quadrant 0 must receive 7 (refused), ask again, and be lent bank 2 by an answer no earlier than
   f+4. Its hits are held while the request is outstanding and its bank is full, and dropped and
   flagged otherwise.

Oldest crossing model
---------------------

The arbiter keeps the oldest crossing O by the rule of the interface specification, section Hits,
Oldest crossing. Its model, ``model/oldest.m``, is one quadrant's path
from the column port registers through the region FIFOs, the arbiter and the ring to the matcher,
one rule per rising edge of ``clk``, with O as the RTL keeps it. It is a file of its own rather
than a patch of ``model/pipeline.m``, because that model has no O: its matcher decides a crossing
once no hit of it is left anywhere, so a patch would replace most of it.

``make model-oldest``, which ``make model`` runs, writes the two rules into ``build/model`` with
sed, ``oldest_step.m`` with ``STEP_WHEN_EMPTY`` true and ``oldest_no_step.m`` with it false, and
runs each on two threads with deadlock detection off and a limit of five minutes. The run with the
step must end with ``No error found`` and every cover hit. The run without it must stop on the
invariant ``crossing within the age bound of D`` and on nothing else, and a pass, another error, a
crash or a time-out fails the target.

Contents
~~~~~~~~

Every crossing is kept as its distance behind the counter at the column port registers, and every
distance grows by one when the counter steps, so the counter's value is not in the state and the
age of D is a plain counter that cannot wrap. The design's compares are taken on these distances
modulo the stamp range (9-bit stamps) and modulo twice the stamp range (10-bit crossings). The
model holds:

* the column port registers, whose hits belong to the counter's crossing, and the crossing
  register one edge behind the counter,
* the region FIFOs, which can run empty, and which drop a hit that finds them full,
* the arbiter: the compare of the head stamps with the low bits of O and O + 1, the lowest group
  first, the jump to C, the step to O + 1 with and without a head, the room flags registered one
  edge early from O - D and C - D, and the hit register with its ready,
* the writer, which writes the hit register into the ring, holds it for one cycle when the ring is
  full and then drops it,
* the matcher, which decides D once its age, read as a signed 10-bit lag, reaches the decision age,
  takes one ring word of D per edge or closes D, takes the first word of D + 1 when it closes D,
  and closes an empty D once the ring is empty and O - D is between 1 and one stamp range less one,
* one outstanding name, given at the latency, whose end marker leaves when D passes it,
* a main reset from any state, and a renumbering of the crossings while nothing is stored, which
  clears both room flags.

The constants are written from ``STAMP_BITS``, and ``STEP_WHEN_EMPTY`` chooses the rule.

.. list-table:: Sizes in the oldest crossing model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - stamp
     - 3 bits, 8 crossings
     - 9 bits, 512 crossings
   * - crossing under decision, O and C in compares
     - 4 bits, 16 crossings
     - 10 bits, 1,024 crossings
   * - jump room, C - D at most
     - 5, the stamp range less 3
     - 509
   * - step room, O - D at most
     - 4, the stamp range less 4
     - 508
   * - writer's hold, O after D
     - 6, or 7 after a jump (see below)
     - 510, or 511 after a jump
   * - decision age
     - 4, one below the jump room
     - 502, seven below the jump room
   * - age bound
     - 7, two past the jump room
     - 830 (plan, section Matcher age bound)
   * - column groups, FIFO depth
     - 2, 2
     - 8, 16
   * - ring
     - 6 words in one block
     - two banks of 512 words
   * - names outstanding
     - 1
     - 32

The decision age sits one crossing below the jump room, so that two crossings of lag stop the jump,
where the design needs eight. With eight, the matcher would need 16 cycles of extra work to reach
the case, and the ring and FIFOs to store it would not fit in five minutes. The age bound is the
greatest age for these FIFO and ring sizes, and the cover ``age bound reached`` shows that the
checker reaches it. The model's FIFOs are too small for the held crossings that add to the design's
age, so the design's bound is derived in the plan, not here. A 4-bit stamp needs only
``STAMP_BITS`` changed, but with ring and FIFOs grown to reach the case it does not finish in five
minutes.

Checks
~~~~~~

* Progress, as bounds that a stuck D breaks however long the counter goes on stepping: C at most
  the age bound after D, C at most one stamp range less one after O, and every outstanding name's
  crossing at most the age bound before C. Rumur's deadlock and liveness checks cannot show a stuck
  D, since the counter keeps stepping and a later hit releases it.
* O is never after the crossing of a hit in a column port register or a FIFO.
* O and every hit in the hit register or the ring are at most one stamp range less one after D,
  so no two stored crossings share a stamp.
* A hit taken under another crossing than its own, a ring word of another crossing taken for D,
  and a crossing passed while a hit of it is still stored stop the run.
* Covers: every FIFO empty with C - D past the jump room, the age bound reached, and O one
  crossing past the hold.

Runs
~~~~

.. list-table:: Oldest crossing model, two threads
   :header-rows: 1

   * - Rule
     - States
     - Rules fired
     - Time
     - Result
   * - step with every FIFO empty (the design's rule)
     - 3,111,634
     - 30,578,517
     - 122 s
     - no error, all three covers hit
   * - O stands with every FIFO empty (releases 1.1 and 1.2)
     - 2,087,194
     - 20,172,942
     - 76 s
     - ``crossing within the age bound of D`` fails after 48 edges

The figures come from one run of the two rules on a shared machine. The two threads search in an
order that changes from run to run, so the run without the step stops at a different point each
time: in four runs it explored 2.1 to 3.0 million states, and its counterexample took 40 to 48
edges, each showing the same case. The run with the step gives the same states every time. With
the expected invariant set to another invariant's name, the target fails with ``model
oldest_no_step did not fail on "crossing within one stamp range of oldest"``.

Counterexample of the old rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the model's sizes, one run of 40 edges: both groups take a hit at both edges of crossings 1, 3,
6 and 8, three hits come in crossing 10 and two in crossing 12 (edge 24), and no hit after that.
Each crossing of four hits costs the matcher four cycles where the counter gives two, so C - D is
6, past the jump room of 5, when the FIFOs run empty at edge 29. O
stands at crossing 12, the last with hits. The matcher takes crossing 12's words, reaches O with
the ring empty at edge 37 and waits there, and C - D reaches 8 at edge 40, past the age bound of 7.
The name of crossing 12, given at edge 29, waits with D. With the release 1.3 rule the same inputs
let O step on toward D + 6, and the matcher closes the empty crossings at one per cycle.

In the design's sizes:

#. Put one quadrant's matcher more than 509 crossings behind C while hits still wait in its FIFOs,
   with more than two hits per crossing for long enough, for example four hits per crossing for 32
   crossings and then two per crossing for 560.
#. Stop that quadrant's hits for 1,100 crossings, with names at 1 MHz in all quadrants.
#. On the old rule D stops at the last crossing with hits, C - D passes 830 and wraps at 1,024.
   On the new rule C - D stays at most 830 at every edge, and every name's end marker leaves
   within 830 crossings of its crossing.

In simulation of the RTL with these steps, 1,300 quiet crossings and names every 40 crossings,
release 1.1's arbiter lets C - D reach 1,023, and the bench reports markers flagged late while the
latency was constant. Release 1.3's keeps C - D at 536 at most, and every event is as the reference
model expects. This run is not yet part of the bench.

O 511 crossings after D
~~~~~~~~~~~~~~~~~~~~~~~

The first release 1.3 run had the invariant "O at most the hold after D", with the hold of 510
that the interface specification states, and it failed. ``jump_room`` is registered from C - D of
the cycle before, so O can jump to C = D + 510 in the cycle after C steps. ``oldest_room``,
registered in the same way from O - D before the jump (at most 508), then lets O step once more,
to D + 511. The flags read the new distance from then on, so O goes no further. The invariant is
therefore checked against 511 for O and for every stored hit. In the model no hit is stored 511
crossings after D, and none was in the RTL runs of the plan's section Matcher age bound. One stored there
would still have a stamp that differs from every other stamp between D and D + 511, so the
matcher's compares would not be affected. Simulation of the patched RTL shows O - D of 511, with
C = O and every FIFO empty. The interface specification's figure of 510 holds except in this case.

Case:

#. Let the matcher be 509 crossings behind C with O at most 508 after D, and let the last hit
   leave the FIFOs in that cycle.
#. The counter steps in the next cycle, and O jumps to D + 510.
#. One cycle later O steps to D + 511. A hit of crossing D + 511 that reaches a FIFO head before
   D moves on would be stored at that distance, and must be sent under its own crossing.

Left out
~~~~~~~~

The read loop (a word written at one edge is seen by the matcher at the next, not five cycles
later), the matcher's registered decision and clear flags (it reads the current age and O - D),
bank lending, the second bank and the run list (the ring is one block of six words), overflow
flags, the match queue, the trigger path (a name enters at the latency directly) and latency
changes. The model has two groups and at most four hits per crossing, and one name outstanding.
The decision age lies one crossing below the jump room instead of seven, and its lag limit of one
stamp range is never reached, so the short-latency case of the plan (section Matcher age bound) is not in
the model.

Ring node reset model
---------------------

The ring node loads the ``clk`` copy of the latency from its ring side by a four-phase request and
acknowledge, and tells the ring side about a main reset with ``main_reset`` through a two-flop
synchroniser (interface specification, section Register ring). Since the mend of the node,
``main_reset`` clears only when the ring side's copy ``main_reset_seen`` has come back to the
``clk`` side through a second synchroniser (``main_reset_returned``) and one more register
(``main_reset_confirmed``), and ``request_seen`` is low.
``model/ring_reset.m`` checks that, from any state of the node at power-up, a main reset leaves the
``clk`` side with the default latency, whatever the two clocks do and however the two resets fall
and rise. Unlike the models above it has two clocks. One rule is a rising edge of ``clk``, one a
rising edge of ``ring_clk``, and five move the reset pins.

``make model`` runs it with the other models. ``make model-ring-reset-premend``, which ``make
model`` also runs, writes ``build/model/ring_reset_premend.m`` with ``PREMEND`` set, the rule before
the mend, and passes only when that model stops on the latency invariant and on nothing else. A
pass, another error, a crash or a time-out fails the target.

Contents
~~~~~~~~

One node, with every register on the way from the reset pins to the handshake:

.. list-table:: Registers in the ring node reset model
   :header-rows: 1

   * - Domain
     - Registers
   * - ``clk``
     - ``reset_sync`` (two stages), the block reset register, ``acknowledge``, ``main_reset``,
       ``latency``, the request synchroniser (``request_seen``), the return synchroniser
       (``main_reset_returned``) and ``main_reset_confirmed``
   * - ``ring_clk``
     - ``reset_sync`` (two stages), the block reset register, the frame executing at power-up,
       ``load_pending``, ``pending_latency``, ``request``, ``request_load``, ``request_latency``,
       the acknowledge synchroniser (``acknowledge_seen``) and the main reset synchroniser
       (``main_reset_seen``)

An edge computes its own domain's registers from their values before it, as the RTL does, and
reads the other domain's registers as they stand. The ``clk`` side reads ``request_load`` and
``request_latency`` in this way. A pin falls or rises between edges. Its fall clears ``reset_sync``
at once, and the release passes both stages and the block reset register, so the node is in reset
up to and including E1+2 (interface specification, section Resets). Each pin is held low for at
least four edges of its own clock, and the number of resets is not bounded.

The clocks have no frequency relation, so the checker tries every order of their edges. A
synchroniser stage takes its input at its own clock's edge, and an input that changes at the same
instant is captured as the old value in one order and as the new value in the other. This stands
for a metastable stage that settles either way.

Every register starts at any value, which gives 11,059,200 start states. A pin that starts low is
held for the full minimum from the start.

Abstractions
~~~~~~~~~~~~

.. list-table:: Sizes in the ring node reset model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - latency
     - the default and one other value
     - 9 bits, 16 to 500, default 500
   * - ring input
     - idle
     - frames of two bytes
   * - clocks
     - edges in any order
     - 80 MHz and about 10 MHz
   * - reset low time
     - 4 edges of its own clock or more
     - 4 cycles or more
   * - resets
     - any number, in any order
     - any number, in any order

On its way from a frame to ``latency`` the latency value is only copied, and the range check is
made where the frame is decoded. With the ring input idle, a latency other than the default can
only come from the state at power-up. Two values therefore stand for all of them.

With ``ring_in_valid`` low no header is decoded, so ``execute`` is low from the first ``ring_clk``
edge on. The frame executing at power-up is kept as one bit, set when it is a write of
``latency_high`` with a value in range, and that value. A write of ``latency_low`` changes only
``staged_low``, which only a later frame would read, so it is left out with ``in_data``,
``execute_write`` and ``execute_register``. The ring's input registers serve only the decoding,
which the idle input rules out, and its output register, ``snapshot``, ``copy`` and ``copy_valid``
feed only reads. They are left out.

``latency`` is kept only from the node's first reset edge, because no register of the model reads
it and it is checked only after a main reset. A latency value whose valid bit is low and the low
time of a pin that is high are undefined.

Checks
~~~~~~

* ``latency holds the default after a main reset``: once ``rst_n`` has been held low for at least
  four ``clk`` edges and released, ``latency`` is the default in every later state. No write
  arrives, so nothing may change it.
* ``no load left for the clk side once main_reset has cleared``: after such a reset, while
  ``main_reset`` is low, a pending load or a power-up frame is left on the ring side only while
  ``main_reset_seen`` is high, so that the next ``ring_clk`` edge drops it. No request with
  ``request_load`` high is at the ring side or in the request synchroniser. This is the step on
  which the latency check rests. It is checked on the mended rule only, so that the pre-mend run
  stops on the latency itself.
* Covers: ``main_reset`` cleared after a main reset alone, after both resets falling together, and
  after overlapping resets with ``rst_n`` first and with ``ring_rst_n`` first. A pending load from
  power-up still held after the main reset is released, ``main_reset`` cleared while the ring side
  still holds such a load, and a request taken after the main reset.

The mend holds for this reason. ``main_reset_confirmed`` at a ``clk`` edge shows
``main_reset_seen`` as it stood three edges before, and ``request_seen`` shows ``request`` as it stood
two edges before, so a request that rose at the ``ring_clk`` edge that raised ``main_reset_seen`` is
seen first, even when its synchroniser settles one edge later than the return synchroniser. ``main_reset_seen`` changes only at ``ring_clk`` edges, so the next ``ring_clk`` edge after
that instant acts on it: it drops ``load_pending`` and the request, and starts none. A request can
rise again only after that edge, and then with ``request_load`` low. This also holds when the value
that came back is a power-up value of the ring side's synchroniser, so ``main_reset_confirmed`` needs
no qualification by the reset. While ``ring_clk`` is stopped, ``main_reset`` stays high and the
node takes no request.

Runs
~~~~

.. list-table:: Ring node reset model, two threads
   :header-rows: 1

   * - Rule
     - States
     - Rules fired
     - Time
     - Result
   * - mended, ``main_reset`` clears on ``main_reset_confirmed`` and ``request_seen`` low
     - 13,651,866
     - 53,856,340
     - 97 s
     - no error, all seven covers hit
   * - before the mend, ``main_reset`` clears on ``request_seen`` low
     - 1,977,713 to 2,059,172
     - 7,441,110 to 7,741,083
     - 16 to 34 s
     - ``latency holds the default after a main reset`` fails after 9 ``clk`` edges and one
       ``ring_clk`` edge

The figures come from ``make`` on a shared machine. The mended run gives the same states every
time. The pre-mend run stopped at a different point in each of four runs, each time with a trace
of the same length.

Counterexample of the rule before the mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The node powers up with ``load_pending`` high and a latency other than the default in
``pending_latency``, ``request`` low, and both stages of the ``main_reset_seen`` synchroniser low.
In the design's terms:

#. Hold ``rst_n`` low for four ``clk`` edges and release it. The node is in reset up to and
   including E1+2, and ``main_reset`` is high.
#. Let one ``ring_clk`` edge fall between E1+1 and E1+2. ``main_reset_seen`` is still low there,
   so the ring side starts a request with ``request_load`` high and the pending latency.
#. At E1+3 the request is still in its synchroniser, so ``request_seen`` is low and the old rule
   clears ``main_reset``.
#. At E1+4 the ``clk`` side takes the request and loads the latency that nobody wrote.

In the trace ``ring_rst_n`` is low as well, but it has not yet reached the node at that
``ring_clk`` edge, so the same steps fail with a main reset alone. With the mend ``main_reset``
stays high at E1+3, because ``main_reset_confirmed`` is low. The ring side sees ``main_reset_seen``
high at its third edge and drops the request, and the request after that carries no load.

Left out
~~~~~~~~

Latency writes over the ring are not modelled, so the outcome of a write near a main reset, which
the interface specification leaves free, is not checked here. That a write still loads after the
reset is shown only by the cover of a request taken. A ring that has never been reset can carry
random bytes in the registers before the node, which reach it as a frame at a later ``ring_clk``
edge. Only a frame that is executing in the node at power-up is in the model. Reads and the
ring-side copy are left out, as are the other four nodes, which share nothing with this one while
the ring is idle. The model does not show that ``main_reset`` clears, because the checker may stop
``ring_clk`` for good. The covers show that it clears and that a request is then taken.
