Verification
============

The hit buffer is verified at its ports by one self-checking testbench (``hit_buffer_tb``), written
from the interface specification and checked against a reference model in SystemVerilog
(``hb_reference_pkg``). The quadrant is verified where it stands, as all four instances inside the
top, so the same bench serves both levels. Sign-off builds it with Verilator and runs each entry of
``bench.plusargs`` in the design descriptions.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload +seed=1``
     - exactly 1, 1, 1 and 2 hits per crossing, names at 1 MHz on average at latency 500, names in
       the last cycle of crossing c + latency, adjacent names; prints ``FIGURE lost_hits``
   * - ``+test=lending +seed=2``
     - every quadrant at 1 hit per crossing, then one raised to 2; a quadrant on two banks; a bank
       lent to a wrapped ring and returned; the two-hit load moving between quadrants
   * - ``+test=names +seed=3``
     - repeated, older, future and late names; 32 outstanding names on quadrant 3; the output
       blocked for 50 us with names at 1 MHz; ``names_refused`` saturating
   * - ``+test=matcher +seed=4``
     - a burst that puts the matcher more than 11 crossings behind; a hit of crossing 528 after
       bursts in crossings 0 to 15; two overflowing bursts 512 crossings apart; exact FIFO depth
   * - ``+test=overflow +seed=5``
     - both spare banks lent, a refusal with a full ring, a bank returned and lent again, bursts
       into every group; after a main reset, a refused home bank that fills in the second pass
       of crossing numbers and drops the hits of consecutive named crossings at the ring
   * - ``+test=ring +seed=6``
     - every register of every node, hop counts 5 to 7, a dropped header, a different latency per
       node, a ring reset alone in traffic
   * - ``+test=resets +seed=7``
     - each reset alone in mid-traffic with an access at the first edge after it, both together at
       their minimum length
   * - ``+test=reset_sweep +seed=8``
     - a reset in each cycle of a ring transfer and in every second main clock cycle
   * - ``+test=bcid +seed=9``
     - ``trig_bcid_reset`` while idle and in traffic, ``bcid_resets_ignored`` saturating
   * - ``+test=random +seed=10``, ``+test=random +seed=11``
     - random rates, bursts, backpressure, names, register reads and resets
   * - ``+test=flags +seed=12``
     - every crossing number named at the last edge in time, the end of the crossing-reset window,
       a matcher that catches up after a burst with an empty crossing after each busy one and
       then decides on time, every crossing number named again while quadrant 0 drops hits in
       each crossing, every ``hits_dropped`` counter saturated

Every event word is compared with the model. Hits are compared as a set within each quadrant,
since their order there is free, and every hit that is missing must be covered by its quadrant's
overflow or truncated flag.

Sign-off's function group
-------------------------

Figures from ``make check-function`` (``signoff run --only lock,design,bench,coverage,mutants`` at
each level, with the design's twelve runs and the extra bench's 24) at commit c203dd8, in the CI
check of that commit:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all
     - Mutants, control
     - Coverage
   * - ``quadrant``
     - 36 runs pass, ``lost_hits`` 0
     - 28 of 30
     - 19 of 20
     - 100% of lines (510), 100% of branches (222)
   * - ``hit_buffer``
     - 36 runs pass, ``lost_hits`` 0
     - 30 of 30
     - 18 of 20
     - 100% of lines (778), 100% of branches (325)

The survivors are ``room_other`` of ``ring_writer`` and ``!fetch_valid`` in the matcher's
``nothing_left`` (all), ``send_hit`` as the condition of the ``match_data`` load (quadrant
control), and ``run_open`` of quadrant 3's ``ring_writer`` and ``request`` in the capture of
quadrant 2's ``ring_node`` (top control). Each is argued below.

Surviving mutants
-----------------

These mutants survive the bench. Each is listed with what is known about it.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Status
   * - ``match_queue``, ``match_data`` update
     - ``match_data`` changes while no word is sent
     - not visible: the interface specification leaves ``match_data`` free while ``match_valid``
       is low, every word sent is unchanged, and the event builder takes ``match_data`` only with
       ``match_valid``
   * - ``matcher``, ``nothing_left``
     - ignores whether a word can still be fetched
     - equivalent at the ports, see below
   * - ``ring_writer``, ``room_other`` and ``run_open``
     - run-list space ignored
     - equivalent, since the run list never holds four runs (see below)
   * - ``ring_writer``, run-head replace and ring-full drop in one quadrant
     - drops not counted, or a run count not replaced
     - answered by the release 1.2 runs ``ring_full`` and ``run_replace``
   * - ``trigger_fifo``, entry 31 of quadrant 3
     - one entry never loaded
     - answered by the release 1.2 run ``trigger_depth``
   * - ``region_fifo``, count bit 4
     - a count bit stuck
     - not yet answered by a test
   * - ``ring_node``, capture
     - the copy is loaded without a request
     - equivalent at the ports (see Release 1.2)

The ``nothing_left`` mutant lets the matcher close the crossing under decision in the one cycle
in which its prefetch buffer is empty, no read is in flight and the word written at the edge
before is being fetched. The clear flag then already shows that crossing older than every hit in
the FIFOs. The word came from the arbiter's hit register, whose crossing is never older than the
oldest crossing that the arbiter publishes, so it belongs to a later crossing. The crossing
therefore closes with the same hits, marker and flags, at most four cycles early, and the
specification fixes no cycle for a marker or an event.

The run list holds one entry for each run (a stretch of consecutive writes into one of the two
slots) that still has a word not fetched, so a fourth entry needs runs R1 to R4 alternating between
the slots with a word of R1 not yet fetched. Words are freed in the order in which they were
written. The writer moves to the other slot only when its own slot holds 512 words not yet freed,
or on a grant, which brings an empty bank. For a run R that ended on a full slot, let P(R) mean
that a word of R's slot older than R is freed between the end of R and the end of the next run.

* Four entries need P(R2). R2 ended on a full slot, since R3 went back to the slot of R1, which
  still holds words. None of R2 has been freed since, because R1 is not yet fetched, so the room
  that lets R4 start in R2's slot came from an older word of that slot.
* P(R) implies P(Q) for the run Q before R. The older word of P(R) is older than Q as well, so
  all of Q is unfreed when R ends. Q ended on a full slot, because a grant would have given R an
  empty slot with no older word. The move into Q's slot at the end of R therefore needs a word of
  that slot older than Q to have been freed since Q ended.

Followed back, this reaches a run that began in an empty slot, after a main reset or a grant,
where no older word exists. Hence at most three runs exist, the run-list term of ``room_write``
and ``room_other`` is always true, and the mutant changes nothing. This is an argument, not a
proof, and it does not depend on how many words the matcher holds.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it does
   * - four-state
     - ``make xcheck``
     - Icarus, every input unknown, both resets at their minimum length: no control output unknown
       afterwards, no data output unknown while valid, at the top and at the quadrant alone
   * - scan flush
     - ``make scan-flush-quadrant``, ``make scan-flush-top``
     - traces every chain of the placed database and shifts a pattern through it at 50 ns
   * - protocol models
     - ``make model``
     - bank lending and the writer and matcher pipeline in rumur (see the protocol models)

Each of these was seen to fail on a broken copy: the four-state check on a removed reset in
``match_queue`` and in ``ring_node``, the scan flush on a cut scan connection, and the models on
the counterexamples recorded with them.

Known limits of the verification
--------------------------------

The matcher's lag behind its decision schedule is bounded by argument, not by proof. A hit waits in
its FIFO at most as long as the FIFOs take to drain at one word per cycle (128 hits, 64 crossings),
and the ring writer's hold at 512 crossings keeps every stored crossing within 511 of the matcher,
except in the case of the open defect under Release 1.2, which ``held_back`` shows.
The pipeline model found that a hit can wait 512 crossings and that the lag can grow without bound,
but only at its scaled size, where the latency (1 crossing) is shorter than the read loop. At the
design's size the read loop is far shorter than the smallest latency (16 crossings), and no bench
run has shown either effect. Traffic that leaves crossings empty between busy ones at 2 hits per
crossing on average is not covered by the throughput figure (interface specification, section
Matcher).

Every overflow flag is seen to hold from its drops to its marker only in quadrant 0. In quadrants
1 to 3 the bench checks that hold at a few dozen crossing numbers (the matcher and overflow runs),
so a mutant of one flag there can survive another draw. The model accepts or refuses an overflow
bit but does not predict drops, so each flag check rests on stimulus that really drops hits. The
flags run checks that its own sweep does. The event builder's rate (about one cycle a word and a
marker) is not stated in the interface specification, and the sweeps that overflow a quadrant keep
their names far enough apart for it.

Release 1.2
-----------

Release 1.2 puts an event number in bits [20:9] of every header (interface specification, section
Events). Release 1.1's bench and reference model stay as they are in ``tb/``. Their release 1.2
versions are the patches ``eco/hb_reference.patch`` and ``eco/hit_buffer_tb.patch``, which
``make eco-source`` applies with the event builder's patch to a copy under ``build/eco/src``.

The patched model holds the number that the next header must carry. It counts the headers
transferred on ``out_*`` modulo 4096 and returns to 0 where a main reset clears the model's
events, so a header that is still transferred at the first edge after ``rst_n`` falls carries
its number from before the reset. Refused names, ring resets and ``trig_bcid_reset`` pulses leave
the count alone. Every header of every run is compared with it, and bits [29:21] must be zero, so
the twelve runs of release 1.1 check the number as well.

Runs added for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=number_wrap +seed=13``
     - names at successive crossings with no hits at latency 16, skipped only while the name
       queue is full; 4,134 events, the wrap from 4095 to 0 under ``out_ready`` high in half the
       cycles; no name refused; ``events_sent`` read over the ring
   * - ``+test=number_main_reset +seed=14``
     - three main resets in traffic, with a header held on the pins by ``out_ready`` low, with a
       hit word and with a trailer on the pins; crossing 0 named at E1+3, and the first header
       after power-up and after each reset must carry 0
   * - ``+test=number_other_resets +seed=15``
     - a ``trig_bcid_reset`` acted on while idle, three ring resets in traffic (the first while a
       header waits for ``out_ready``), ignored pulses of one to four cycles with a header or a
       trailer on the pins, and a ring reset and a pulse together; ``bcid_resets_ignored`` and
       ``events_sent`` read over the ring
   * - ``+test=number_refused +seed=16``
     - three rounds with ``out_ready`` held low until 32 names are outstanding and 4, 8 and 12
       more are refused, then repeated, older and too old names between accepted ones;
       ``names_refused`` read over the ring, and the numbers after each round show no gap
   * - ``+test=ring_full +seed=17``
     - the full-ring window of the overflow run, there for quadrant 1, for quadrants 0, 2 and 3
       after a main reset each: a refused quadrant on its home bank drops hits at the ring, the
       crossings at the start of the window are named, and ``hits_dropped`` must cover every hit
       missing under an overflow flag
   * - ``+test=trigger_depth +seed=18``
     - twice 32 names, one every fourth crossing at latency 140, so that every quadrant's
       ``trigger_fifo`` holds 32 names at once with the output free, then a 33rd name refused
   * - ``+test=run_replace +seed=19``
     - quadrants 0 and 2, then 1 and 3 after a main reset, at latency 300: four rounds of exactly
       509 hits at one a cycle into an empty ring, quiet until the old bank has drained and gone
       back, then one hit into the bank lent, named, and the occupancy back at 0. Between the
       rounds a bank lent with 16 hits behind it moves the head of the run list on, so that the
       four rounds replace its four entries
   * - ``+test=home_bank_lent +seed=20``
     - at latency 300, quadrant 2 fills bank 3, is lent bank 2 and writes on into it, and hands
       bank 3 back once it has drained; quadrant 1 then fills bank 1 and is lent bank 3, the first
       free bank in its order with banks 1, 2 and 0 held. Every fourth crossing of its 128 words
       past the ask is named, the banks held are read back, and quadrant 1 ends on bank 3 alone
   * - ``+test=late_markers +seed=21``
     - quadrant 3 at latency 100 and the others at 500, eight names 150 crossings old: quadrant 3
       sends late markers while quadrants 0 to 2 send their hits. Then three rounds in which
       quadrant 1 runs at latency 16 with two hits in every crossing and is set back to 500, so
       that its matcher stops inside a crossing whose first hit it has freed; 32 successive
       crossings around the stop are named, and some but not all must come late from quadrant 1
   * - ``+test=held_wait +seed=23``
     - quadrant 0 at four hits per crossing for 7 crossings, then two per crossing for 560, so that
       its matcher takes its last word 511 crossings behind with the FIFOs empty and waits there;
       one hit 511 crossings after the last, three cycles into the wait, is named with the last
       crossing
   * - ``+test=held_back +seed=22``
     - not in the run list, fails on release 1.1 (see Open defect): quadrant 0 falls 534
       crossings behind, its FIFOs run empty, and one hit comes 542 crossings after the last

``ring_full``, ``trigger_depth`` and ``run_replace`` answer survivors of the ECO's earlier draws in
release 1.1's logic: the ring-full drop of quadrant 2 (``hit_valid`` stuck at 0 in ``hit_dropped``),
which ``ring_full`` catches, entry 31 of quadrant 3's ``trigger_fifo``, which ``trigger_depth``
catches, and the run count of quadrant 1's run-head replace, which ``run_replace`` catches.
``home_bank_lent``, ``late_markers`` and ``held_wait`` answer four survivors of the second draw (see
Survivors of the ECO's draw). No earlier run lent a home bank to another quadrant, and none gave a
late marker, since the bench keeps every node's latency equal while hits are named. The names run
held 32 names in quadrant 3 only with the output blocked, where the truncated flag covered the
missing hits. Names closer than one every fourth crossing truncate events with the output free,
because the event builder takes about ten cycles for such an event (see Known limits of the
verification).

Sign-off allows a design twelve bench runs, and release 1.1's twelve fill the bench of
``designs/hit_buffer_eco.json``. With four runs added there, the design check fails
(``16 runs (at most 12)``, ``build/signoff/eco_design16``). The ten runs are therefore an extra
bench of ``signoff/hit_buffer_eco.toml`` with the same top and files. ``held_back`` is in the
patched bench but not in that list, because the mutants check needs every listed run to pass with no
mutant. Coverage and mutants count an extra bench, and the mutants check runs it with no mutant,
where it must pass. The bench check does not run it, and at a release neither coverage nor mutants
counts it. ``make eco-sim`` builds the patched bench with Verilator and runs the extra bench's runs,
judged as ``make sim`` judges a run, and ``make check-eco-function`` runs it after sign-off's lock,
design and bench checks.

Function group of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

Figures with the ten extra runs, from
``signoff run signoff/hit_buffer_eco.toml --only lock,design,bench,coverage,mutants -j 3`` after
``make eco-source`` (``build/signoff/eco_function``):

.. list-table::
   :header-rows: 1

   * - Check
     - With the extra bench
     - Design's bench alone, as at a release
   * - bench
     - 12 runs pass, ``lost_hits`` 0, 17.1 s of simulation
     -
   * - extra bench
     - 10 runs pass in the mutants check and in ``make eco-sim`` (4.3 s together)
     -
   * - mutants, all
     - 30 of 30
     - 28 of 30
   * - mutants, control
     - 18 of 20
     - 17 of 20
   * - coverage
     - 100% of lines, 100% of branches
     - 99.6% of lines, 99.1% of branches

``make check-eco-function THREADS=3``, CI's target, passes on the same sources (lock, design and
bench, then the ten extra runs in ``make eco-sim``).

One control mutant was set aside by sign-off's rule without proof (bit 4 of a ``region_fifo``
count in quadrant 3). The two survivors are ``run_open`` of quadrant 3's ``ring_writer`` stuck at
1 and ``request`` stuck at 1 in the capture of quadrant 2's ``ring_node``, both equivalent by the
arguments below. No mutant of this draw falls in the event number counter. The branches that the
seven earlier extra runs left uncovered were the late arms of the matcher's marker fields, which
``late_markers`` reaches. Earlier runs of this draw caught 29 of 30 with the six extra runs before
``run_replace``, which left the run-head replace as a third survivor, and 30 of 30 and 18 of 20
with seven.

A second draw (``signoff run signoff/hit_buffer_eco.toml --only mutants --seed 2 -j 3``,
``build/signoff/eco_mutants_seed2``, with the ten extra runs) catches 30 of 30 and 20 of 20 (28 and
18 by the design's own twelve runs), among them bit 6 of the counter stuck at 0 after its reset. Run
with the first four extra runs only, this draw had caught 27 of 30 and 18 of 20 and left five
survivors in release 1.1's logic: ``close`` of quadrant 1's ``matcher`` stuck at 1 in the logic of
``freed``, bit 3 of quadrant 1's read address into bank 3 in ``bank_crossbar``, bit 2 of quadrant
2's ``match_queue`` hit count in its room compare, ``clear_now`` of quadrant 0's ``matcher`` stuck
at 1, and the late flag of quadrant 2 in ``event_builder`` loaded at every marker. ``late_markers``
now catches the ``freed`` and late flag mutants, ``home_bank_lent`` the read address bit and
``held_wait`` the ``clear_now`` mutant. The hit count bit is equivalent by the argument below. In
this run sign-off set it aside by its rule, without proof, and drew another mutant in its place,
which was caught. A run of the same draw with nine extra runs, before ``held_wait``, caught 29 of
30 and 19 of 20, with the hit count bit and ``clear_now`` as its survivors.

The run-head replace is taken only when a quadrant stops writing just after a grant. The grant
makes the bank lent the write bank at once, while the run list still holds the home bank's run
alone. If that run has been fetched to its last word before the next hit arrives, the next hit
finds a single run with no word left in the other slot and replaces it instead of appending a
second run. In release 1.1's twelve runs a hit follows every grant within a few cycles, while
the single run still holds about 500 words, which is why coverage missed this branch.
``run_replace`` stops at exactly 509 words, so that the ask comes with the last write, and writes
nothing more until the old bank has drained and gone back. Each entry of the run list has its own
replace in the RTL as Yosys reads it, and the survivor is that of entry 3 alone, so the run
replaces the head at each entry in turn. With a replace lost, the next hit is never fetched. Its
event lacks it with no flag, and the occupancy stays at 1.

Survivors of the ECO's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor was written by hand into its own instance in a scratch copy of ``build/eco/src/rtl``,
which is not part of ``eco/``, and run with the patched bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs on the scratch copy
     - Result
   * - quadrant 1 ``ring_writer``, ``replace && run_head == 2'(r)`` stuck at 0 for entry 3
       (``run_count`` and ``run_slot``)
     - ``run_replace``
     - fails: crossing 222 of quadrant 1 misses its one hit with no flag, and the occupancy reads
       1, expected 0. The same change for entries 0 to 2 of quadrant 1, and in quadrants 0, 2
       and 3, fails in the round of its entry
   * - quadrant 3 ``ring_writer``, ``run_open`` stuck at 1
     - ``run_replace``, ``ring_full``, ``overflow``, ``lending``
     - all pass, equivalent by the argument under Surviving mutants
   * - quadrant 2 ``ring_node``, ``request`` stuck at 1 in ``capture``
     - ``run_replace``, ``ring``, ``reset_sweep``, ``resets``, ``number_other_resets``
     - all pass, equivalent at the ports by the argument below
   * - quadrant 1 ``matcher``, ``close`` stuck at 1 as the condition of ``if (close)`` in the
       logic of ``freed`` (second draw)
     - all 21 listed runs (``build/scratch_4``)
     - ``late_markers`` fails in each of its three rounds: crossing 179 of quadrant 1 has 1 of 2
       hits missing with no overflow or truncated flag, then crossings 495 and 322. The other 20
       runs pass
   * - ``bank_crossbar``, bit 3 of quadrant 1's read address into bank 3 stuck at 0 (second draw)
     - all 21 listed runs (``build/scratch_27``)
     - ``home_bank_lent`` fails: crossing 450 of quadrant 1 has 2 of 2 hits missing with no flag,
       and so has every later named crossing. The other 20 runs pass
   * - quadrant 2 ``match_queue``, ``hit_count[2]`` stuck at 0 in ``hit_count == 16`` (second
       draw)
     - all 21 listed runs (``build/scratch_28``)
     - all pass, equivalent by the argument below
   * - quadrant 0 ``matcher``, ``clear_now`` stuck at 1 (second draw)
     - all 22 listed runs and ``held_back`` (``build/scratch_98``)
     - ``held_wait`` fails: crossing 56 of quadrant 0 has 1 of 1 hits missing with no flag. The
       other 21 listed runs pass, and ``held_back`` fails as it does on release 1.1
   * - ``event_builder``, ``late[2]`` loaded with the flag of every marker (second draw)
     - all 21 listed runs (``build/scratch_104``)
     - ``late_markers`` fails: crossing 220 of quadrant 2 is flagged late but sent 1 hit, and so
       is each of its eight named crossings. The other 20 runs pass

The ``ring_node`` mutant loads the ring-side copy whenever ``acknowledge_seen`` is high, so also at
the one or two ``ring_clk`` edges at the end of a handshake after the request has fallen.
The ``clk`` side loads ``snapshot`` only when it takes a request, and it takes the next one only
after ``acknowledge_seen`` has fallen and a new request has risen, so these extra loads write the
value that the copy already holds. The mutant could also set ``copy_valid`` after it has been
cleared. A main reset clears ``acknowledge`` at the edge that raises ``main_reset``, so
``main_reset_seen``, which has priority, rises no later than ``acknowledge_seen`` falls. A ring
reset drops the request at the node's first reset edge, ``acknowledge`` falls within four ``clk``
cycles, and ``acknowledge_seen`` two ``ring_clk`` edges later. A ring reset of the minimum length
(4 cycles of ``ring_clk``) holds the node in reset for six of its edges, so ``acknowledge_seen``
is low when the reset ends, and ``copy_valid`` is first set by a capture with a request, as in the
design. The argument uses the minimum reset length of the interface specification. It is an
argument, not a proof.

The survivors of the second draw were written into a copy of ``build/eco/src/rtl`` each (the matcher
and match queue ones through a parameter set on their quadrant alone) and run with the bench of
these patches, the first four before ``held_wait`` was added. The ``freed`` mutant forgets that a
crossing's first hits were freed as soon as the matcher takes its next word. It matters only when a
name for the crossing under decision arrives after that, and such a name is flagged late on arrival
unless the limit no longer allows the crossing, that is, after the quadrant's latency has been
raised in mid-decision, and every earlier run kept all nodes at one latency while hits were named.
The ``bank_crossbar`` mutant needs a home bank lent to another quadrant, which the lending order
gives only when its owner has handed it back, and the late flag needs quadrants 2 and 3 to differ in
lateness.

The ``match_queue`` mutant compares ``hit_count`` with bit 2 forced to 0, which also matches 20.
``hit_count`` never exceeds 16. A hit enters only in the cycle after the matcher saw room, and
room was denied at 16, and at 15 with a hit already on its way, so ``hit_count`` plus
``hit_valid`` is at most 16 in every cycle, and the mutated compare gives the same result for
every value from 0 to 16. The scratch copy printed a line whenever bits 4 and 2 of ``hit_count``
were both set, and printed none in the 21 runs.

The ``clear_now`` mutant is not equivalent. It changes ``close`` only in a cycle in which the
prefetch buffer is empty, nothing is left to fetch or in flight, the limit allows a decision and the
clear flag is low. The scratch copy printed a line for each such cycle. In the 21 runs before
``held_wait`` they all fall in the second cycle after a main reset: the ``limit`` register leaves
reset at 0, so the limit flags allow crossing 0 for that one cycle, and the restart that the first
crossing after a main reset always brings takes the same edge and overrides the close. In trials of
``held_wait`` they also fell where the arbiter's ``oldest`` climbs through empty crossings one a
cycle with the matcher one crossing behind it. The registered clear flag wants a distance of two
after a move, so release 1.1 closes there only every other cycle where the mutant closes every
cycle, and the bench cannot see that either. The cycles that matter are those of the open defect
below: a matcher more than 509 crossings behind with its FIFOs empty, where ``oldest`` has stopped
at the last crossing with hits. Release 1.1 waits there for the next hit. The mutant closes on past
``oldest``, and a hit that reaches a FIFO before ``oldest`` has jumped to the current crossing finds
``oldest_room`` low for good, so it is never written. ``held_wait`` sends that hit 511 crossings
after the last one, so that release 1.1 stores it under the right crossing. The window is one edge
wide. Dense stretches of 5 to 8 crossings were each tried with the hit at 17 edges around the wait,
and only 7 crossings with the hit three cycles into the wait fails on the mutant and passes on
release 1.1. One edge later release 1.1 itself sends the hit in the event of the last crossing, the
defect again, and one edge earlier the mutant passes. That choice gives the same verdicts with seeds
22 to 26, since the run's hits and names do not depend on the ring clock.

Open defect of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=held_back +seed=22`` fails on the unmutated sources. Run with the program that
``make eco-sim`` builds,
``build/eco/sim/obj/hit_buffer_tb +verilator+seed+1 +test=held_back +seed=22 +period_ns=12.5``,
it prints::

    ERROR 67331.2 ns, edge 5387: crossing 112 quadrant 0: 1 of 1 hits missing with no overflow or truncated flag

Quadrant 0 takes four hits per crossing for 32 crossings and then two per crossing for 560, so its
matcher is about 535 crossings behind when the hits stop. Its FIFOs run empty while the matcher is
more than 509 crossings behind, so ``jump_room`` is low and the arbiter's ``oldest`` stays at the
last crossing with hits (crossing 82 as a 10-bit number). The matcher takes that crossing's last
word at crossing 618 and then waits there, because ``oldest`` is not past it. The next hit comes at
crossing 624, 542 crossings after the last. The arbiter finds it at no head that it compares and
moves ``oldest`` on by one a cycle, until the 9-bit number of ``oldest`` equals that of the hit
(112), then pops it as a hit of crossing 112 and writes it. The matcher frees it as a word of
crossing 112, so the named crossing misses its hit with no flag. The interface specification
(section Hits) has the writer hold a hit whose crossing is 512 or more crossings after the crossing
under decision. The arbiter holds against ``oldest``, not against the hit, and ``oldest`` can stand
512 or more crossings behind a new hit once it has stopped with the FIFOs empty. The same state also
holds back the events of named crossings after the last hit until the quadrant receives another hit.

It needs more than two hits per crossing for long enough to put a matcher more than 509 crossings
behind at latency 500, followed by a pause of at least 512 crossings in that quadrant. The
workload's 1, 1, 1 and 2 hits per crossing do not reach it. Release 1.1's RTL stays as it is, so
the defect is recorded here and not fixed, and ``held_back`` stays in the patched bench as a miss,
outside the extra bench's run list. The displays that traced it were in a scratch copy of the RTL
only.

Release 1.3 changes the arbiter's rule, and ``held_back`` passes on its sources and stands in both of
its run lists (section Release 1.3).

Seen to fail
~~~~~~~~~~~~

Each of these wrong counters was written into a scratch copy of ``build/eco/src`` and run with
``signoff run --only bench`` on the four event number runs and five runs of release 1.1. None is
part of ``eco/``.

.. list-table::
   :header-rows: 1

   * - Wrong counter
     - Runs that fail
     - Run folder
   * - also counts refused names
     - every run except ``number_wrap``
     - ``build/signoff/eco_bad_refused``
   * - cleared by the ring reset
     - ``number_main_reset``, ``number_other_resets``, ``ring``, ``resets``, ``random``
     - ``build/signoff/eco_bad_ring_reset``
   * - cleared by ``trig_bcid_reset``
     - ``number_other_resets``, ``bcid``
     - ``build/signoff/eco_bad_bcid_reset``
   * - 11 bits, wraps at 2048
     - ``number_wrap`` alone
     - ``build/signoff/eco_bad_narrow``
   * - not cleared by a main reset
     - ``number_main_reset``, ``resets``, ``bcid``, ``random``
     - ``build/signoff/eco_bad_no_main_reset``

``make eco-sim`` on the 11-bit copy fails on ``number_wrap`` (header of crossing 202 carries
event number 0, expected 2048).

Release 1.3
-----------

Release 1.3 changes the rule by which each quadrant's arbiter moves its oldest crossing
(interface specification, section Hits, Oldest crossing). Release 1.2's bench and reference model
gain ``eco/release_1_3/hit_buffer_tb.patch`` and ``eco/release_1_3/hb_reference.patch``, which
``make eco2-source`` applies after release 1.2's patches and the arbiter's own to a copy under
``build/eco2/src``.

Matcher age and oldest crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each quadrant the bench reads the crossing register C (``crossing``), the crossing under
decision D (``u_matcher.deciding``) and the arbiter's oldest crossing O (``u_hit_arbiter.oldest``)
at every edge of every run, from the edge after the first one that samples the quadrant's reset
low. It checks three distances in the 10-bit crossing count:

.. list-table::
   :header-rows: 1

   * - Distance
     - Greatest allowed
     - Bench parameter
   * - C - D
     - 830
     - ``AGE_BOUND``
   * - C - O
     - 511
     - ``CROSSING_LEAD``
   * - O - D
     - 511
     - ``OLDEST_LEAD``

``AGE_BOUND`` is the bound on the matcher's greatest age derived in doc/plan.rst, section Release
1.3, Matcher age bound, where a search on the RTL found 816 at most. ``CROSSING_LEAD`` and
``OLDEST_LEAD`` are the limits of the interface specification, section Hits, Oldest crossing. O
stands 511 crossings after D only when a jump at C - D of 510 is followed by a step, and it rests at
509 or 510, so the runs that need O at rest check for at least 509 (``OLDEST_REST``). Each value is
set once, as a parameter of the patched bench, and the model's trailer check takes ``AGE_BOUND``
from there. A run ends with each quadrant's greatest C - D and prints it as ``FIGURE
greatest_age``.

The probe is compiled only where ``AGE_PROBE`` is defined, and only ``make sim`` (``make eco2-sim``
in release 1.3) defines it.
Sign-off's design check refuses a bench that reaches inside the design (its item
``bench/inside``), and a gate-level netlist need not keep these names, the top's least of all, where
the quadrant is a hardened block. Sign-off's bench, coverage, mutants and gate-level runs of
``quadrant_eco`` and ``hit_buffer_eco2`` therefore do not check these three distances. They keep every check at the ports, and in the runs of release 1.3 the model's age check:
every trailer must be transferred before its crossing is ``AGE_BOUND`` crossings old, plus the edges
with ``out_ready`` low and the 64 edges of margin that the decision timing check allows. The model
prints the greatest age of a crossing at its trailer.

``make eco2-sim`` builds the patched bench with the probe and runs the design's twelve runs and the
seventeen extra runs of ``signoff/quadrant_eco.toml``, judged as ``make sim`` judges a run. After
``make eco2-source eco2-sim`` all 29 pass, and ``greatest_age`` prints ``FIGURE greatest_age 806``,
the age that doc/plan.rst gives for its pattern. Its greatest age of a crossing at the trailer is
808 crossings.

The same bench built on release 1.2's RTL, whose arbiter keeps release 1.1's rule
(``make eco2-sim ECO2_SIM_RTL_DIR=build/eco/src/rtl ECO2_SIM_DIR=build/eco2/sim_release_1_1``),
fails six runs at the probe, each with O standing 512 crossings behind C:

.. list-table::
   :header-rows: 1

   * - Run
     - First error
   * - ``held_back``
     - ``ERROR 28293.8 ns, edge 2263: quadrant 0: crossing 594 is 512 crossings after the oldest
       crossing 82, more than 511``
   * - ``quiet_quadrant``
     - edge 2302, quadrant 0, oldest crossing 101
   * - ``long_gaps``
     - edge 2269, quadrant 3, oldest crossing 82
   * - ``greatest_age``
     - edge 4444, quadrant 0, oldest crossing 148
   * - ``random_overloads``
     - edge 6407, quadrant 3, oldest crossing 106
   * - ``bcid_behind``
     - edge 2269, quadrant 0, oldest crossing 82

The other 23 runs pass there, ``held_wait`` and ``oldest_resets`` among them. In ``held_back`` the
probe fails at 28.3 us, 39 us before the missing hit that the model reports (section Open defect of
release 1.1).

Built without the probe, as sign-off builds it, the same bench on release 1.2's RTL still fails five
of the seven runs of release 1.3 at the ports (``build/try_noprobe``, a Verilator build of the
patched bench on ``build/eco/src/rtl``):

.. list-table::
   :header-rows: 1

   * - Run
     - First error at the ports
   * - ``held_back``
     - crossing 112 of quadrant 0 misses its hit with no flag
   * - ``quiet_quadrant``
     - the trailer of crossing 108 comes 1,534 crossings after it, past the age bound
   * - ``long_gaps``
     - a hit word sent in the event of crossing 82 that is not a hit of that crossing
   * - ``random_overloads``
     - a hit word sent in the event of crossing 224 that is not a hit of that crossing
   * - ``bcid_behind``
     - crossing 112 of quadrant 0 misses its hit with no flag

``greatest_age`` and ``oldest_resets`` pass there, so ``greatest_age`` fails on release 1.1's rule
only at the probe. ``greatest_age`` with the pattern of 4 crossings in 33 was run again in such a
build (``build/bench2/n11``) and passes there, with a trailer at an age of 808 crossings. The
stimulus of the other runs is unchanged.

At rest O stands 509 or 510 crossings after D: 510 when D stood still in the cycle that registered
the room flag, and 509 otherwise. While the matcher reads two words per crossing, D moves every
other cycle and O - D alternates between 508 and 509. The runs that need O at rest place it where
the matcher reads a burst of 16 words per crossing.

Runs added for release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Quadrant 0's lag traffic of ``held_back`` (four hits per crossing for 32 crossings, then two for
560) puts a matcher 534 crossings behind when its FIFOs run empty. It needs a second bank, so at
most two quadrants take it at once. The overload of ``oldest_resets`` (16 hits in each of 8
crossings, then one every fourth crossing for 532 crossings) fits in one bank, so all four
quadrants take it together. Each run of release 1.3 applies the model's age check.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=held_back +seed=22``
     - unchanged, now in both run lists, and passes
   * - ``+test=quiet_quadrant +seed=24``
     - the lag traffic in quadrant 0 while quadrants 1 to 3 keep 1, 1 and 2 hits per crossing and a
       name every eighth crossing at the latency; quadrant 0 then stays quiet. Every event comes by
       the age bound, and names accepted from 100 crossings after quadrant 0's last hit are also
       held to the decision timing, so no quadrant's events are held by it. No hit is dropped, and
       every ring is empty at the end
   * - ``+test=long_gaps +seed=25``
     - four rounds of the lag traffic, in quadrants 0 and 3, then 1 and 2. A single hit follows 511
       crossings after the last in quadrant 0 and 512 in quadrant 3, then 513 in quadrant 1 and
       1,023 in quadrant 2, then 1,024 in quadrant 0, and in the fourth round no hit comes for
       1,100 crossings. The first and last crossings of the traffic, every eighth crossing after it
       up to 1,100 and each single hit's crossing are named at age 400 and must come by the age
       bound, from 100 crossings after the last hit also on time; each single hit is sent under its
       own crossing
   * - ``+test=greatest_age +seed=26``
     - the pattern of doc/plan.rst, section Matcher age bound: 16 hits (every group in
       both cycles) in each of 4 crossings of every 33, in quadrant 0 for 1,700 crossings, with a
       name every tenth crossing at the latency and the overflow flags of quadrant 0 allowed. The
       greatest C - D must reach 800 (806 in ``make eco2-sim``), and at the ports the greatest age
       of a crossing at its trailer must reach 800 as well (808)
   * - ``+test=random_overloads +seed=27``
     - 6,000 crossings in which each quadrant runs its own random sequence of overloads at three or
       four hits per crossing for 4 to 40 crossings, each followed by a steady stretch of 50 to 600
       crossings at one or two, other steady stretches at 0 to 2 hits, and pauses of 10 to 1,200
       crossings; random names, some refused; overflow allowed everywhere, since rings fill
   * - ``+test=oldest_resets +seed=28``
     - the overload in all four quadrants, and a main reset 8 crossings after the last hit, with O
       at rest in every quadrant, followed by hits at E1+1 and E1+2 (ignored) and at E1+3 with a
       name; the overload again, with a ring reset at the same point, a hit in every quadrant at the
       next ``clk`` edge after it, named, and a read at R1+3; then a main reset with a
       ``trig_bcid_reset`` at E1+3, acted on, and a hit in every quadrant at E1+5, the first edge
       of the new crossing 0, named
   * - ``+test=bcid_behind +seed=29``
     - the lag traffic in quadrant 0, and ``trig_bcid_reset`` in phase 1 of the crossing 540 after
       its last hit, when the matcher has passed that crossing and is still behind schedule, with
       every quadrant's FIFOs and ring empty; a hit in every quadrant at the next edge, the first
       of the following crossing, is named and must be sent under that crossing, and
       ``bcid_resets_ignored`` must read 1

The interface specification (section Crossing numbers) acts on ``trig_bcid_reset`` only while the
block is idle after a main reset. In ``bcid_behind`` hits have been stored since the main reset, so
the pulse is ignored and counted, even though every quadrant is empty, and the crossings stay
numbered as before. The run checks exactly that, not a renumbering. A renumbering with the matcher
behind schedule cannot be reached at the ports. ``oldest_resets`` takes a pulse that is acted on
after a main reset instead, where the room flags start cleared.

With the probe, ``bcid_behind`` checks that quadrant 0's D has passed its last crossing with hits
by 1 to 64 crossings and is more than latency + 2 crossings behind C at the pulse, and
``oldest_resets`` that O - D is at least 509 in every quadrant at each reset. Without the probe the
runs apply the same stimulus, since the probe draws no random number, but do not check these
states. ``held_back`` keeps its stimulus too: built without the probe on release 1.2's RTL it fails
with the line recorded under Open defect of release 1.1.

The new limits and the reach of ``greatest_age`` were each seen to fail on a bad input, in
Verilator builds with the probe under ``build/bench2`` (``sB`` on the arbiter of
``build/scratch13_m4``, ``sA`` and ``sC`` with the traffic of ``greatest_age`` cut to 1,000 and 300
crossings):

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - First error
   * - O - D at most 511
     - the step taken without ``oldest_room``, ``held_back``
     - edge 1327: oldest crossing 102 is 512 crossings after the crossing under decision 614
   * - C - D at most 830, and every trailer by that age
     - ``short_latency`` on the release's sources
     - section Short-latency defect of release 1.3
   * - a trailer at an age of 800 or more
     - 1,000 crossings of traffic
     - greatest age of a crossing at its trailer 724 (the probe still sees 806)
   * - C - D of 800 or more
     - 300 crossings of traffic
     - greatest matcher age 613

Short-latency defect of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The matcher's greatest age does not fall with the latency, but its decision flags read the lag
C - D - latency - 2 correctly only up to 511 crossings, so below a latency of 317 the bound of 830
is past their limit (doc/plan.rst, section Matcher age bound). ``+test=short_latency
+seed=30`` writes the latency of 16, the least that the register ring accepts, into all five nodes
and then drives the traffic of ``greatest_age`` in quadrant 0, with names every tenth crossing at
that latency and the bench's usual checks, the age check on every trailer among them. It failed on
release 1.3 and was kept out of both run lists as a miss, because sign-off's mutants check needs
every listed run to pass.

Run with the program that ``make eco2-sim`` builds,
``build/eco2/sim/obj/hit_buffer_tb +verilator+seed+1 +test=short_latency +seed=30 +period_ns=12.5``,
it prints first::

    ERROR 58606.2 ns, edge 4688: quadrant 0: crossing 783 is 831 crossings after the crossing under decision 976, more than 830

and stops at the bench's error limit with a greatest C - D of 851. Built without the probe, as
sign-off builds the bench (a Verilator build of the patched bench on ``build/eco2/src/rtl``, in
``build/bench2/n13``), the same run fails at the ports with 29 errors, every one a late end
marker, the first being::

    ERROR 64168.8 ns, edge 5134: trailer of crossing 470 (slot 1494) at edge 5134, 1048 crossings after it, past the age bound of 830

The lag passes 511, the matcher stops deciding until C - D wraps at 1,024, and the trailers come
up to 1,236 crossings after their crossings. No hit was sent under a wrong crossing in this run.
Release 1.1's arbiter gives the same first error line in both builds
(``build/eco2/sim_release_1_1/obj/hit_buffer_tb`` with the same arguments, and a build without the
probe on ``build/eco/src/rtl``), so the case is not new with release 1.3. Only the latency of 16 was
run. The quadrant needs a rule that keeps the lag within 511 crossings at every latency, and
release 1.3 has none. The defect is now mended in the matcher. The run, now 1,800 crossings long
and with hits in the other quadrants, stands in both run lists at three latencies (section Power-up
latency and short latency).

Function group of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both configurations carry the seventeen runs of releases 1.2 and 1.3 as an extra bench, and the
design's twelve runs stay as they are. Figures from ``make eco2-function THREADS=4``, that is
``signoff run signoff/quadrant_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/quadrant_eco_function`` and then the same for ``signoff/hit_buffer_eco2.toml`` with
``--out build/signoff/hit_buffer_eco2_function``, after ``make eco2-source``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``quadrant_eco``
     - ``hit_buffer_eco2``
   * - bench
     - 12 runs pass, ``lost_hits`` 0
     - 12 runs pass, ``lost_hits`` 0
   * - extra bench
     - 17 runs pass in the mutants check
     - 17 runs pass in the mutants check
   * - mutants, all
     - 28 of 30 (28 by the design's runs alone)
     - 30 of 30 (28 by the design's runs alone)
   * - mutants, control
     - 19 of 20 (19 by the design's runs alone)
     - 17 of 20 (16 by the design's runs alone)
   * - coverage, lines
     - 100% (99.4% by the design's runs alone)
     - 100% (99.6% by the design's runs alone)
   * - coverage, branches
     - 100% (98.6% by the design's runs alone)
     - 100% (99.1% by the design's runs alone)

The figures are those of the bench with ``AGE_BOUND`` at 830, ``OLDEST_LEAD`` at 511 and
``greatest_age`` on the plan's pattern, from ``make eco2-source`` and then ``make eco2-function
THREADS=4``, which took 17 min 41 s on the shared machine. They equal those of the bench before
it, with the same survivors, and each of the 29 runs of the design's and the extra bench passes
unmutated in the mutants check of both configurations, ``greatest_age`` with a trailer at an age of
808 crossings. An earlier run of the same
two commands took 20 min 15 s, and another 5 min 55 s and 9 min 58 s. No mutant of either draw falls
in the arbiter's new step, since the draw follows each expression's own text and that of release
1.1 is mostly kept. The survivors:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutant
     - Status
   * - ``quadrant_eco``
     - ``ring_writer``, ``room_other`` stuck at 1
     - equivalent, since the run list never holds four runs (section Surviving mutants)
   * - ``quadrant_eco``
     - ``matcher``, ``!fetch_valid`` stuck at 1 in ``nothing_left``
     - equivalent at the ports (section Surviving mutants)
   * - ``quadrant_eco``
     - ``match_queue``, ``send_hit`` stuck at 1 as the condition of the ``match_data`` load
     - not visible: ``match_data`` is free while ``match_valid`` is low (section Surviving
       mutants)
   * - ``hit_buffer_eco2``
     - quadrant 3 ``ring_writer``, ``run_open`` stuck at 1
     - equivalent (section Surviving mutants)
   * - ``hit_buffer_eco2``
     - quadrant 2 ``ring_node``, ``request`` stuck at 1 in ``capture``
     - equivalent at the ports (section Survivors of the ECO's draw)
   * - ``hit_buffer_eco2``
     - quadrant 3, group 7 ``region_fifo``, bit 4 of ``count - 1'b1`` stuck at 0
     - equivalent, see below

A ``region_fifo`` decrements its count only on a pop without a write, and the arbiter pops a group
only while its ``head_valid`` is set, which the FIFO registers as a count other than 0. A write
needs ``full`` low, which the FIFO registers as a count other than 16, so the count never exceeds
16. The decrement therefore starts from 1 to 16 and gives 0 to 15, whose bit 4 is always 0. In
release 1.2's run of this draw sign-off set the same mutant aside by its rule, without proof.

Mutants of the new step
~~~~~~~~~~~~~~~~~~~~~~~

Since no drawn mutant falls in the new step, four were written by hand into scratch copies of
``build/eco2/src/rtl/hit_arbiter.sv`` (``build/scratch13_m1``, ``m2``, ``m4`` and ``m5`` in the
table's order, not part of ``eco/``) and run
with every listed run of ``signoff/quadrant_eco.toml``, built without the probe as sign-off builds
the bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs that fail
   * - the jump to C taken with FIFO heads present (``head_valid == '0`` dropped)
     - 18 of 29, release 1.1's ``workload``, ``matcher`` and ``random`` among them
   * - the jump to C taken without ``jump_room``
     - ``matcher``, ``held_back``, ``quiet_quadrant``, ``long_gaps``, ``random_overloads``,
       ``bcid_behind``
   * - the step taken without ``oldest_room``
     - 10 of 29, among them ``workload``, ``held_back``, ``quiet_quadrant``, ``long_gaps`` and
       ``bcid_behind``
   * - the room flags not cleared by a restart
     - none
   * - no step with every FIFO empty (release 1.1's rule, ``build/eco/src``)
     - ``held_back``, ``quiet_quadrant``, ``long_gaps``, ``random_overloads``, ``bcid_behind``

The last but one is equivalent at the ports. A restart is taken only while the block is idle after
a main reset (interface specification, section Crossing numbers), where every FIFO is empty and the
matcher closes each empty crossing at its decision age, so C - D is at most latency + 2 and O - D at
most C - D. Both room flags are then set before the restart and set again from the new distances
after it, so the stale flags that the mutant keeps for one cycle equal the cleared and recomputed
ones wherever they are read. The clear matters only for a restart with the matcher behind schedule,
which the ports cannot bring about.

Second draw
~~~~~~~~~~~

``signoff run signoff/quadrant_eco.toml --only mutants --seed 2 -j 3 --out
build/signoff/quadrant_eco_mutants_seed2`` catches 28 of 30, with one more proved equivalent, and
19 of 20 (27 and 17 by the design's runs alone). Three of its mutants fall in the arbiter, one of them in the register of
the oldest crossing, and all three are caught. Its survivors are in release 1.1's logic:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``trigger_fifo``, ``count[4]`` inverted in the full compare
     - differs only when a name arrives with 32 already held, which the top's limit of 32
       outstanding names never sends, since a quadrant sends a name's marker before the trailer
       leaves; an argument, not a proof
   * - ``ring_node``, ``acknowledge_seen`` stuck at 1 in ``capture``
     - the copy is taken as the request rises, before the ``clk`` side loads ``snapshot``, so it
       holds the value of the handshake before, about 1.2 us old at most. A read may return any
       value that the ``clk`` domain held within the last 3 us (interface specification, section
       Register ring), so no bench can tell; an argument, not a proof
   * - ``ring_node``, the clear of ``main_reset`` stuck at 0
     - ``main_reset`` falls at the end of the main reset, so the ring side can miss a reset of the
       minimum length and a request open across it completes after it. Reads and writes near a
       main reset have outcomes that the interface leaves free, and no run has shown a difference;
       open

``make check-eco2-function THREADS=4``, CI's target, passes on the same sources in 4 min 49 s, at
the bench before the plan's age pattern in 5 min 20 s, and with that pattern in 6 min 12 s on a
loaded machine: the lock, design and bench checks of both configurations (63 and 65 s of bench) and
``make eco2-sim``, whose time goes almost wholly into the Verilator build. All 29 runs pass there,
with ``FIGURE greatest_age 806``.

Power-up latency and short latency
----------------------------------

Two defects are mended in the RTL. After both resets at power-up a ring node could
read back a latency that no frame had written, because the ``clk`` side's main reset flag could
clear before the ring side had seen it. After an overload at a latency below 317 a quadrant's
matcher stopped deciding until C - D wrapped at 1,024 (section Short-latency defect of release
1.3). Seven runs in the extra bench of both configurations cover the two, and ``make sim`` runs them
with the probe beside every other run of the design's and the extra bench.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=short_latency +latency=16 +seed=30``
     - bursts of 16 hits in 4 crossings of every 33 in quadrant 0 at latency 16
   * - ``+test=short_latency +latency=280 +quadrant=3 +seed=31``
     - the same in quadrant 3 at latency 280
   * - ``+test=short_latency +latency=250 +quadrant=1 +seed=32``
     - the same in quadrant 1 at latency 250
   * - ``+test=power_up +order=main +seed=33 +verilator+rand+reset+2 +verilator+seed+33``
     - from a random start, a ring reset and then a main reset alone
   * - ``+test=power_up +order=together +seed=34 +verilator+rand+reset+2 +verilator+seed+34``
     - both resets falling together
   * - ``+test=power_up +order=main_first +seed=36 +verilator+rand+reset+2 +verilator+seed+36``
     - ``ring_rst_n`` falling while ``rst_n`` is low
   * - ``+test=power_up +order=ring_first +seed=185 +verilator+rand+reset+2 +verilator+seed+185``
     - ``rst_n`` falling while ``ring_rst_n`` is low

The seven runs add about 3 s of simulation to the extra bench, which takes 21 to 23 s in all.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make sim``
     - builds the bench once with ``AGE_PROBE`` in ``build/sim`` and runs the design's 12 runs and
       the extra bench's 24, read from ``designs/hit_buffer.json`` and ``signoff/quadrant.toml``.
       Fails when a run fails or gives no verdict, and prints the greatest ``greatest_age``,
       ``marker_age``, ``marker_to_trailer`` and ``marker_port_to_trailer``
   * - ``make sim-power-up``
     - ``power_up`` from 200 start states (``SIM_POWER_UP_STARTS``) in each of the four orders, the
       seed giving the start state, in ``build/sim_power_up``. Fails when a start state reads a
       wrong latency, fails otherwise or gives no verdict
   * - ``SIM_RTL_DIR=DIR SIM_DIR=build/sim_premend``
     - either target on another copy of the RTL, built in its own folder

Matcher at short latency
~~~~~~~~~~~~~~~~~~~~~~~~

``short_latency`` writes its latency into all five nodes after the resets and holds ``out_ready``
high. One quadrant (``+quadrant``, 0 by default) then takes a hit on each of its eight groups at
both edges of four consecutive crossings, every 33 crossings, for 1,800 crossings. Every group of
the other three quadrants has a hit with a chance of 1% at each edge. A name comes every tenth
crossing in phase 1 at the latency, wherever the trigger queue will accept it, so no name is
refused.

The model compares every event, so every hit must go out under its own crossing, and every trailer
must leave before its crossing is 830 crossings old (``AGE_BOUND``, with the check's margin). With
the probe, C - D must be at most 830 at every edge, and each quadrant's end markers must leave its
matcher in the order of the names, each within 830 crossings of its crossing. The run also fails
unless some crossing reaches its trailer more than 511 crossings after its decision age, which is
the case that the decision flags of release 1.3 misread.

.. list-table::
   :header-rows: 1

   * - Latency, quadrant
     - Mended: greatest C - D, marker age, trailer age
     - Pre-mend, with the probe
     - Pre-mend, without the probe
   * - 16, quadrant 0
     - 763, 747, 752
     - edge 4688: C - D of 831, 851 at the error limit
     - 32 late trailers, up to 1,266 crossings
   * - 250, quadrant 1
     - 801, 799, 803
     - edge 4691: C - D of 831, 851 at the error limit
     - 22 late trailers, up to 1,328 crossings, and 2 crossings with hits missing and no flag
   * - 280, quadrant 3
     - 804, 804, 807
     - edge 4749: C - D of 831, 851 at the error limit
     - 20 late trailers, up to 1,335 crossings, and 4 crossings with hits missing and no flag

The pre-mend RTL has the matcher and ring node from before the mend, and every other file as now.
Built without the probe, the latency of 280 fails first with::

    ERROR 71756.2 ns, edge 5741: crossing 496 quadrant 3: 13 of 16 hits missing with no overflow or truncated flag

``greatest_age`` takes ``+latency`` and ``+pattern=tests/cases/matcher_age/searched_bursts.txt``,
the searched pattern of doc/plan.rst, section Matcher age bound. Its reach of 800 is
asserted only for the plan's pattern of 4 crossings in 33 at the default latency. The searched
pattern gives these ages on the mended RTL, and the same on the pre-mend RTL, whose runs pass:

.. list-table::
   :header-rows: 1

   * - Latency
     - Greatest C - D
     - Greatest age of a crossing at its trailer
   * - 16
     - 332
     - 337
   * - 250
     - 566
     - 569
   * - 280
     - 596
     - 599
   * - 500
     - 816
     - 819

The searched pattern was found at latency 500. At the shorter latencies its lag stays below 511
(314 at latency 280), so only the pattern of 4 crossings in 33 takes the short-latency runs past the
limit of the old flags.

The probe also measures the cycles from the last of a name's four end markers at the matchers to
its trailer at ``out_*``, over the events with ``out_ready`` high at every edge in between
(``FIGURE marker_to_trailer``). Over the 36 runs of ``make sim`` the greatest is 222 cycles, in
``number_refused``, where a trailer waits behind the words of the events before it once the output
is free again. The short-latency runs give 9 to 12 cycles, and the runs with the model's age check
56 at most (``oldest_resets``), inside the check's 64 edges of margin. Runs with a backlog of events
reach 143 to 222 cycles (``overflow``, ``ring_full``, ``late_markers``, ``number_wrap``,
``random``, ``number_refused``), so the margin would not hold for an age check there.

The probe also checks the trailer bound of the interface specification, section Events. It pairs
the end markers that the top samples on each quadrant's ``match_*`` with the names in order, and
for every name counts the edges from the one at which the top takes the last of its four markers to
the one at which its trailer is transferred, leaving out the edges in between at which
``out_valid`` is high and ``out_ready`` low. A count over 50 (``TRAILER_BOUND``, which
``+trailer_bound`` can lower) is an error, and a main reset drops the names still waiting. The
greatest count is printed as ``FIGURE marker_port_to_trailer``. Over the 36 runs of ``make sim`` it
is 49, in ``number_wrap``, where names at successive crossings with no hits keep the receive FIFOs
full of end markers and the trailers follow one another every six cycles, so the bound holds with
one cycle to spare. With ``+trailer_bound=5``, ``+test=matcher +seed=4`` ends in BENCH FAIL.

Latency at power-up
~~~~~~~~~~~~~~~~~~~

``power_up`` starts from the random values that Verilator gives every register and memory with
``+verilator+rand+reset+2`` and the seed, with both resets high. The bench judges nothing before it
applies the main reset, and it turns the design's assertions off until both resets have ended,
since they would judge the random start. The first reset falls at 7.5 ns:

* ``together``: both fall at 7.5 ns.
* ``main_first``: ``ring_rst_n`` falls 1 to 49 ns after ``rst_n``.
* ``ring_first``: ``rst_n`` falls 1 to 399 ns after ``ring_rst_n``.
* ``main``: the ring reset ends first, and the main reset falls 3 to 20 ``ring_clk`` cycles later.
  A ring that has never been reset carries random bytes, which its nodes can take as frames.

Each reset is held for its minimum length (4 cycles of ``clk``, 4 of ``ring_clk``) and released at
a falling edge. One handshake after the main reset and 3 us later, when no read may still return a
value from before the reset, ``latency_low`` and ``latency_high`` of all five nodes are read over
the ring and must be 0xf4 and 0x01. The bench's other checks hold from the reset on, among them
``out_valid`` low from the third edge and ``ring_tx_valid`` low during the ring reset.

.. list-table:: ``make sim-power-up``, 200 start states per order
   :header-rows: 1

   * - Order
     - Pre-mend RTL, start states failing
     - Mended RTL, start states failing
   * - ``main``
     - 0
     - 0
   * - ``together``
     - 12
     - 0
   * - ``main_first``
     - 12
     - 0
   * - ``ring_first``
     - 1
     - 0

Every pre-mend failure is a wrong latency, the first of seed 36 in ``main_first`` being::

    ERROR 5126.3 ns, edge 409: ring frame 00 00 returned data 55, expected one of f4

The same counts come from a build without the probe. With 1,000 start states per order the mended
RTL fails none. The ``main`` order does not fail on the pre-mend RTL either, because the defect needs
random ring state that is still running when the main reset ends. The seeds of the listed runs are
start states that fail on the pre-mend RTL in both of these builds. Verilator draws the random values
in the order of the model's variables, so another build, sign-off's among them, can give the same
seed another start state, and the sweep is what shows the defect.

``make sim`` passes all 36 runs on the mended RTL. On the pre-mend RTL, built with
``SIM_DIR=build/sim_premend``, the three ``short_latency`` runs and the ``power_up`` runs in the
``together``, ``main_first`` and ``ring_first`` orders fail, and the other 30 pass. A build without
the probe gives the same verdicts. Sign-off's function group was not run with the new runs, so their
coverage and mutant figures are not known.
