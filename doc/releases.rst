Releases
========

The hit buffer has five releases. Release 1.0 passes sign-off at both levels but misses the
clock targets at ss. Release 1.1 closes them with the trunk laid on met5 and met4 and the
partition's clock tree rebuilt, and is signed off. Release 1.2 adds an event number to the header
by a functional ECO on release 1.1's routed top, and is signed off on the build of its clean run
with one sign-off run repeated. Release 1.3 fixes the arbiter's oldest crossing after an overload
by a functional ECO on release 1.1's routed quadrant. It passes sign-off at both levels on a
development build, and its clean run has not been made. Release 1.4 mends the ring node's reset
handshake and the matcher's decision flags in the RTL, with the changes of releases 1.2 and 1.3
folded in, and lays out both levels again. It passes sign-off at both levels, flat timing and every
own check on a development build, and is signed off on its clean run at commit 161ade9, which
repeated every figure. The figures of every run are in runs/, and the clean
runs are recorded in runs/make_signoff_clean.rst.

Release 1.4
-----------

Release 1.4 mends two defects that the laid-out design of release 1.3 still had, and lays out both
levels again from ``rtl/``.

* A ring node could leave the power-up resets with a latency that nobody wrote, because its
  ``main_reset`` flag could clear before the ring side had seen it. The flag now clears only once
  the ring side's copy has come back to the ``clk`` side (doc/design_review.rst, R14-1).
* After an overload at a latency below 317 the matcher stopped deciding, because its decision
  flags read the sign of C - latency - 2 - D. They now compare C - D unsigned with latency + 2,
  exact at every latency (R14-2).

Release 1.2's header number and release 1.3's step of the oldest crossing are part of the RTL, so
the ECO stages of those releases are not used. They stay in the tree, outside the build, and run
at commit 7608623. The minimum reset lengths, the free order of the two resets and the ports are
unchanged. The quadrant's outline follows its synthesized cell area and grew by about 0.6% in width and
0.5% in height. The interface specification restates the times around a main reset in
``ring_clk`` cycles (section Register ring) and bounds the trailer after the last end marker
(section Events).

The figures below come from a development build (runs/release_1_4.rst). The quadrant was built by
one ``make signoff THREADS=10 RECORD=1`` from an empty build folder on the working tree of commit
c203dd8, and its sign-off was run again at 44c87a9 after the first failed on the crossing names.
That ``make signoff`` stopped at the top's global route. The top was then built from the same
clock-tree database with three changes to its flow: an empty incremental global route after the
antenna repair (abeb47e), the slew repair allowed to size the end of a hold-back chain (2ee6d55),
and the route repair's move of far dummy loads and twin drivers on late clock nets (f1e7816). Its
sign-off and every own check of the top ran at f1e7816. The clean run at commit 161ade9 repeated
these figures (runs/make_signoff_clean.rst, section Release commit 161ade9).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Commit, run
     - State
   * - Quadrant sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (28 passed), setup +0.241 ns, hold +0.048 ns, 23.8 mW; outline 1,643.12 x
       519.52 um from the new synthesis (27,325 cells); with the release bars SIGNOFF PASS (29
       passed)
     - 44c87a9, ``make quadrant-signoff RECORD=1``; 25a0781, ``signoff run --release``
     - met
   * - Partition tree, clock-path transition, scan flush, four-state check
     - 2.5 ns and 0.45 ns; 0.55 ns; pass
     - 2.420 ns and 0.383 ns at ss; worst 0.539 ns at ss; pass; pass
     - c203dd8, ``make signoff``
     - met
   * - Top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (29 passed), setup +0.076 ns, hold +0.022 ns, 191.6 mW
     - f1e7816, ``make top-signoff RECORD=1``
     - met
   * - Flat timing across both levels, both modes
     - no negative slack at ss and ff
     - func: setup +0.074 ns at ss, hold +0.022 ns at ff; shift: +6.578 ns, +0.022 ns
     - f1e7816, ``make flat-timing``
     - met
   * - Insertion, tap spread, main-domain skew at ss; edge at clock pins at tt
     - 6.0 ns, 100 ps, 0.7 ns; 150 ps
     - 5.860 ns, 41 ps, 0.695 ns; 135 ps
     - f1e7816, ``make top-tap-report-final``
     - met
   * - Clock-path transition of the top, scan flush of the top
     - 0.55 ns; every chain
     - 0.504 ns at ss (4,695 pins, both modes); 23 chains pass
     - f1e7816, ``make clock-transition scan-flush-top``
     - met
   * - Hold buffers, partition utilization, channels, static IR drop
     - under 8%, 48%, at most 40 um, at most 3% per rail
     - 0.56%, 47.38%, 39.56 um, VDD 1.91% and VSS 1.59%
     - f1e7816, ``make targets``
     - met
   * - Latency after the power-up resets
     - the default at every node from any start state, each reset at its minimum length
     - 0 of 800 random start states wrong in four orders (25 before the mend); the model passes
       from every start state
     - c203dd8, ``make sim-power-up model``
     - met in RTL
   * - Matcher at short latency
     - C - D and every end marker within 830 crossings at latencies 16 to 500
     - 763, 801 and 804 at 16, 250 and 280
     - c203dd8, ``make sim``
     - met in RTL
   * - Function group
     - 85% of 30 and 70% of 20 mutants, 90% coverage
     - 28 of 30 and 19 of 20; 30 of 30 and 18 of 20; 100% of lines and branches at both levels
     - c203dd8, ``make check-function``
     - met
   * - Clean run from an empty build folder at a release commit
     - one ``make signoff``, status 0
     - status 0 in 3 h 48 min, every figure repeated; ``signoff run --release`` PASS at both levels
     - 161ade9, ``make signoff THREADS=10 RECORD=1``
     - met

Open
~~~~

- The quadrant's outline follows its synthesized cell area, so it grew from 1,632.54 x 516.80 um
  to 1,643.12 x 519.52 um, and the strip with it to 6,771.20 x 1,381.76 um. The pin table of the
  integration notes is generated from release 1.4's routed top.
- The main-domain skew at ss has 5 ps of margin against 0.7 ns.
- The top's hold-back stage took 1 h 50 min on one core in this build.
- The age bound of 830 rests on a search over input patterns at the latency of 500 and on the
  short-latency runs, not on a proof.

Release 1.3
-----------

Release 1.3 changes one rule of the quadrant's arbiter: with every FIFO empty and the matcher too
far behind for the jump to the current crossing, the oldest crossing O still steps by one a cycle
toward the matcher's limit (doc/interface.rst, section Oldest crossing). Releases 1.1 and 1.2 left
O standing there, so that after an overload a hit 512 or more crossings after the last was stored
under the crossing 512 before its own, and every later marker of that quadrant waited for its next
hit. The change is made as a functional ECO on release 1.1's routed quadrant. Release 1.1's RTL,
bench, model, constraints and flow and release 1.2's patches are unchanged, so ``make`` still
rebuilds both releases.

.. list-table::
   :header-rows: 1

   * - Part
     - What it is
   * - RTL patch
     - ``eco/release_1_3/hit_arbiter.patch``, applied after release 1.2's patches by ``make
       eco2-source`` to a copy under ``build/eco2/src``
   * - Model
     - ``model/oldest.m`` (then ``eco/release_1_3/oldest.m``) with a 3-bit stamp: release 1.1's rule
       fails on the age bound, release 1.3's passes (``make model-oldest``, doc/models.rst)
   * - Age bound
     - derived in doc/plan.rst, section Matcher age bound: 816 crossings found on the RTL, 830 taken as
       the bound, every crossing compare of the quadrant exact to it at the latency of 500
   * - Netlist patch
     - 52 cells in front of ``oldest`` and ``oldest_plus_one``: each register's old next state with
       the stepped bit flipped, one ``xor2`` at each data pin, and 4 antenna diodes; no flip-flop,
       no start cell removed, no cone copied (runs/quadrant_eco.rst)
   * - Physical
     - detailed placement with every start cell locked, wires destroyed on the 86 nets whose pins
       changed, one ``repair_design`` round on them (no cell added), detailed route, one antenna
       round, fill, GDS and views at three corners; the abstract LEF is release 1.1's, byte for byte
   * - Top
     - release 1.2's final top database unchanged, with the patched quadrant's GDS merged into its
       GDS and its views for timing (runs/hit_buffer_eco2.rst)
   * - Sign-off
     - ``signoff/quadrant_eco.toml``, with a ``[frozen]`` table against release 1.1's route repair
       output (no exception), and ``signoff/hit_buffer_eco2.toml``, with every item kept against
       release 1.2's final top; seven new bench runs in both extra benches, ``held_back`` among them

Build
~~~~~

``make signoff`` builds release 1.1's levels, release 1.2's ECO, then release 1.3's quadrant ECO
beside the top's build and release 1.3's top, and runs every sign-off and own script on each. The
three sign-offs of a top run one at a time (runs/make_signoff_clean.rst, section Release 1.3, order
of make signoff). The hand-off views of release 1.3 come from the patched quadrant and release
1.3's top (``make views``).

The figures below come from a development build made on a copy of the release 1.2 clean run's
build folder: the quadrant ECO stage, fill, GDS, views and sign-off at commit 8c8324e, and the top,
its sign-off and every own check at commit 0c1faf8, with the quadrant's sign-off run again and the
top's after it on the final bench (b7f2261). On that build ``signoff run --release`` passes at
``quadrant_eco`` (SIGNOFF PASS, 30 passed, ``build/signoff/quadrant_eco_release``, 743 s, 7.2 GB)
and at ``hit_buffer_eco2`` (SIGNOFF PASS, 32 passed, ``build/signoff/hit_buffer_eco2_release``,
1,732 s, 12.0 GB), at commit 2e123b9. The one ``make signoff`` from an empty build folder
at a release commit, and ``signoff run --release`` at the five configurations on its build, have
not been run.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Commit, run
     - State
   * - Quadrant ECO sign-off
     - SIGNOFF PASS with equiv and frozen
     - SIGNOFF PASS (29 passed), setup +0.038 ns, hold +0.052 ns, 23.3 mW; equiv 7,370 registers;
       frozen 6 of 6
     - 8c8324e, ``make quadrant-eco-signoff RECORD=1``
     - met
   * - ECO size and placement
     - at most 150 cells added, 0 moved
     - 52 added, 0 moved, 0 removed, 0 resized, 127 nets rerouted
     - 8c8324e, quadrant ECO sign-off (frozen)
     - met
   * - Release 1.3 top sign-off
     - SIGNOFF PASS, no cell added or moved
     - SIGNOFF PASS (31 passed), setup +0.572 ns, hold +0.051 ns, 188.0 mW; frozen 9 of 9, nothing
       changed
     - 0c1faf8, ``make eco2-signoff RECORD=1``
     - met
   * - Partition tree, clock-path transition, scan flush, four-state check
     - 2.5 ns and 0.45 ns; 0.55 ns; pass
     - 2.414 ns and 0.389 ns at ss; worst 0.517 ns in the partition and 0.486 ns in the top; chains
       of 1,818, 1,817, 1,817, 1,817 and 101 in each quadrant; pass
     - 0c1faf8, ``make quadrant-eco-tree-report quadrant-eco-clock-transition
       quadrant-eco-scan-flush eco2-clock-transition eco2-scan-flush eco2-xcheck``
     - met
   * - Clock: insertion, taps, skew, edges
     - 6.0 ns, 100 ps, 0.7 ns, 150 ps at tt
     - 5.806 ns, 44 ps, 0.646 ns at ss; 138 ps over 1,949 pins at tt
     - 0c1faf8, ``make eco2-tap-report-final``
     - met
   * - Flat timing, both modes and corners
     - no negative slack
     - setup +0.091 ns at ss, hold +0.052 ns at ff; every pair and leg passes, least hold +0.125 ns
     - 0c1faf8, ``make eco2-flat-timing``
     - met
   * - Targets
     - IR drop, utilization, channels, hold buffers
     - VDD 1.869%, VSS 1.460%; 47.02%; 39.56 um; 0.54%
     - 0c1faf8, ``make eco2-targets``
     - met
   * - Matcher age and oldest crossing at every edge
     - C - D at most 830, C - O at most 511, O - D at most 511
     - all 29 runs pass with the probe; ``greatest_age`` reaches 806
     - 887a6b1, ``make eco2-sim``
     - met
   * - Function group of ``quadrant_eco`` and ``hit_buffer_eco2``
     - 85% of 30 and 70% of 20 mutants, 90% coverage
     - 28 of 30 and 19 of 20; 30 of 30 and 17 of 20; 100% of lines and branches in both
     - 887a6b1, ``make eco2-function`` (doc/verification.rst, section Release 1.3)
     - met
   * - Hits after an overload (``held_back``, ``long_gaps``, ``quiet_quadrant``)
     - every hit under its own crossing, every marker by the age bound
     - pass on release 1.3; six of the runs fail on release 1.1's arbiter
     - 887a6b1, ``make eco2-sim``
     - met
   * - Matcher at short latency (``short_latency``)
     - every marker by the age bound at any latency
     - fails at latency 16 on releases 1.1 to 1.3: the lag passes 511 and markers come late
     - 887a6b1, listed miss outside the run lists
     - open
   * - Release 1.3 clean run from an empty build folder
     - one ``make signoff``, status 0, then ``--release`` at five configurations
     - not run
     -
     - open

Open
~~~~

- The clean run of release 1.3 and its release runs.
- At latencies below 317 the age bound passes the matcher's decision limit of latency + 513, and
  the bench run ``short_latency`` shows the matcher stopping at latency 16. Releases 1.1 and 1.2
  have the same fault. A fix needs a rule that keeps the matcher's lag within 511 crossings at every
  latency, in the matcher's decision flags or the arbiter's hold, which release 1.3 does not
  change (doc/plan.rst, section Matcher age bound; doc/verification.rst, section Open defect at short
  latency).
- The age bound of 830 rests on a search over input patterns on the RTL, with 816 the greatest age
  found, not on a proof.
- The patch lies on the quadrant's worst setup path, from the reset port's budget of 6.0 ns
  through the reset tree (+0.038 ns against release 1.1's +0.081 ns). Flat timing, where the reset
  comes from the top's register, does not limit there.
- The bench's probe of C, D and O runs only in ``make eco2-sim``, since sign-off's design check
  refuses a bench that reaches inside the design; sign-off's runs keep the checks at the ports.

Release 1.2
-----------

Release 1.2 puts an event number in bits [20:9] of each header: the number of headers transferred
on ``out_*`` since the last main reset, modulo 4096 (doc/interface.rst, section Events). It is made
as a functional ECO. Release 1.1's RTL, bench, model, constraints and flow are unchanged, so
``make`` still rebuilds release 1.1. The change is three patches in ``eco/`` (the event builder,
the reference model and the bench), which ``make eco-source`` applies to a copy under
``build/eco/src``, and the ECO stage ``flow/eco/eco.tcl``, which edits release 1.1's routed top
after its route repair (runs/hit_buffer_eco.rst). The quadrant is release 1.1's database, views and
sign-off.

.. list-table::
   :header-rows: 1

   * - Part
     - What it is
   * - RTL patch
     - a 12-bit counter of the name queue's pops, reset by the main reset only, in the header word
   * - Netlist patch
     - 12 counter scan flip-flops with incrementer, enable mux and reset, one ``a31o`` before each
       ``out_data[20:9]`` data input, two feed buffers and the header-load gate; no start cell
       removed and no cone copied
   * - Scan
     - the counter on chain 0 between ``out_data[15]`` and ``out_data[16]`` (906 flip-flops)
   * - Clock
     - a ``clkdlybuf4s50_2`` and a ``clkbuf_8`` of its own on the input of the hold-back chain of
       ``out_data[20:15]``, trimmed into that group's arrival
   * - Physical
     - detailed placement with every start cell locked, incremental global route on the 95 nets
       whose pins changed, one ``repair_design`` round on them, detailed route, fill, GDS and SPEF
       at three corners
   * - Sign-off
     - ``signoff/hit_buffer_eco.toml``: the top's locked limits, the patched sources, a ``[frozen]``
       table against ``build/hit_buffer/6_repair.odb`` (ports, pins, pin order, outline, placement
       and clock tree kept, the counter's sinks and chain excepted), at most 150 cells added and
       none moved; the seven new bench runs are an extra bench, since the design's twelve runs are
       the most that sign-off takes

Build
~~~~~

``make signoff`` builds release 1.1's levels and checks as before, then the ECO
(``make eco-final eco-spef``), its sign-off and every own script on its database, and last the
targets of both tops.
The hand-off views of release 1.2 are written from the ECO's database (``make views`` names the
database that it read), and release 1.1's into ``build/checks/release_1_1/views``.

The release build is one ``make signoff RECORD=1`` from a fresh worktree of the release commit
c58b133 with an empty build folder (4 h 19 min, runs/make_signoff_clean.rst, section Release 1.2,
clean run). It rebuilt release 1.1's levels and the ECO with the same files, byte for byte, as the
earlier builds, and the ECO's start database has the digest that make checks. Every level and own
script passed except the ECO's sign-off, which the kernel's out-of-memory killer ended after 15 of
its checks, because the release runs of the top and the ECO had been started beside it. The ECO's
sign-off then ran again on the same build (``make eco-signoff RECORD=1``) and gave SIGNOFF PASS
(31 passed), and ``make eco-targets`` passed after it. Release 1.2 is signed off on that build,
with this one repeated sign-off run. ``signoff run --release`` on that build:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with the release bars
     - Out folder
   * - quadrant
     - SIGNOFF PASS (29 passed)
     - ``build/signoff/quadrant_release``
   * - top, release 1.1
     - SIGNOFF PASS (31 passed)
     - ``build/signoff/hit_buffer_release``
   * - ECO, release 1.2
     - SIGNOFF PASS (32 passed)
     - ``build/signoff/hit_buffer_eco_release``

Before the release commit, the ECO was built at commit 224756d on a copy of the release 1.1 clean
run's build folder, whose route repair output is the clean run's file. Its sign-off gave SIGNOFF
PASS (31 passed), and every own script passes on the ECO's database (tap report at ss, tt and ff,
clock-path transition, flat timing in both modes with every group, scan flush with the longer
chain, four-state check, targets, views). ``signoff run --release`` on the ECO of that build gives
SIGNOFF PASS (32 passed, the record among them, ``build/signoff/hit_buffer_eco_release``). A second
run of the ECO stage in another folder gave the same files, byte for byte.

Targets
~~~~~~~

The quadrant is release 1.1's, with its figures in section Release 1.1, Targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Commit, run
     - State
   * - Release 1.2 ECO sign-off
     - SIGNOFF PASS with equiv and frozen
     - SIGNOFF PASS (31 passed), setup +0.572 ns, hold +0.051 ns, 188.0 mW; equiv 1,929 registers,
       frozen 7 of 7
     - 224756d, ECO build on a copy of the release 1.1 clean build, ``make eco-signoff RECORD=1``;
       the same at c58b133 on the release 1.2 clean build (second run of its sign-off)
     - met
   * - ECO size and placement
     - at most 150 cells added, 0 moved
     - 76 added, 0 moved, 0 removed, 0 resized, 141 nets rerouted
     - 224756d, ECO sign-off (frozen)
     - met
   * - ECO clock: insertion, taps, skew, edges
     - as release 1.1's targets
     - 5.806 ns, 44 ps, 0.646 ns at ss, worst edge 0.138 ns at tt over 1,949 pins; counter at 5.652
       to 5.655 ns at ss
     - 224756d, ``make eco-tap-report-final``
     - met
   * - ECO flat timing, clock-path transition, scan flush, four-state check, targets
     - pass
     - flat setup +0.089 ns at ss, hold +0.052 ns at ff; no tree pin over 0.55 ns; chain 0 906
       flip-flops, flush passes; IR VDD 1.869%, VSS 1.459%, hold buffers 0.54%
     - 224756d, ``make eco-flat-timing eco-clock-transition eco-scan-flush eco-xcheck eco-targets``
     - met
   * - ECO function group
     - the top's mutant and coverage bars
     - mutants 30 of 30, 18 of 20 (28 and 17 by the design's own twelve runs, which bind at a
       release); coverage 100% and 99.4%; seven extra runs pass; the two survivors argued equivalent
       in doc/verification.rst
     - 541a1a7, ECO sign-off on the same build (``make eco-signoff RECORD=1``), and the same at
       c58b133 on the release 1.2 clean build; ``make eco-sim``
     - met
   * - ECO function group with the runs of commit a95ff0e
     - the top's mutant and coverage bars
     - ten extra runs pass; mutants 30 of 30 and 18 of 20, coverage 100% of lines and of branches;
       the second draw (``--seed 2``) 30 of 30 and 20 of 20; ``make check-eco-function`` passes
     - a95ff0e,
       ``signoff run signoff/hit_buffer_eco.toml --only lock,design,bench,coverage,mutants`` and
       ``--only mutants --seed 2`` on a build of that commit's sources (doc/verification.rst,
       section Function group of the ECO); not run as part of a ``make signoff``
     - met
   * - Hit held 512 or more crossings after the crossing under decision (doc/interface.rst, section
       Hits)
     - held, never stored under another crossing
     - broken after an overload: bench run ``held_back`` fails on releases 1.1 and 1.2 with a hit
       stored under the crossing 512 before its own
     - a95ff0e, ``held_back`` on the patched bench (doc/verification.rst, section Open defect of
       release 1.1)
     - open
   * - Release 1.2 clean run from an empty build folder
     - one ``make signoff``, every check passing
     - every stage built and every level and check passed, except the ECO's sign-off, killed by the
       kernel for want of memory (status 2, 4 h 19 min); run again on the same build: SIGNOFF PASS
       (31 passed), ECO targets pass
     - c58b133, ``make signoff RECORD=1`` from a fresh worktree and an empty build folder, then
       ``make eco-signoff RECORD=1 eco-targets``
     - met, with the sign-off rerun
   * - Release 1.2 with the release bars
     - SIGNOFF PASS at the quadrant, the top and the ECO
     - SIGNOFF PASS (29, 31 and 32 passed)
     - c58b133, release 1.2 clean run, ``signoff run --release``
     - met

Open
~~~~

- The clean run's own status was 2, since its ECO sign-off was killed and its ECO targets then
  found no report. The sign-off that passed is the second run on the same build, not a part of the
  same ``make signoff``.
- The ring writer of releases 1.1 and 1.2 stores a hit under the crossing 512 before its own when
  the hit comes 512 or more crossings after the last, once the quadrant's matcher has fallen more
  than 509 crossings behind and its FIFOs have run empty. The named crossing misses the hit with
  no flag. It takes more than two hits per crossing in one quadrant for long enough, so the
  throughput workload (1, 1, 1 and 2) does not reach it. The bench run ``held_back`` shows it and
  fails. It is kept in the patched bench as a listed miss, outside the extra bench's run list,
  because the mutants check needs every listed run to pass (doc/verification.rst, section Open
  defect of release 1.1). A fix changes release 1.1's ring writer and arbiter, which release 1.2
  leaves as they are.
- Commit a95ff0e, after the release commit, adds three extra bench runs (``home_bank_lent``,
  ``late_markers``, ``held_wait``) that answer four survivors of a second mutant draw. They change
  no design file, and the release 1.2 clean run's ECO sign-off ran with the seven runs of c58b133.
- The header load adds a gate input and a stub to the load enable of ``out_data``, which costs
  0.16 ns on the paths from ``out_ready`` into ``out_data`` at ss (top with the quadrant's views,
  +0.742 to +0.582 ns). Flat timing's worst setup (+0.089 ns) is elsewhere and unchanged.
- The release 1.1 delay cells, the trim's late groups and the pair modelling (section Release 1.1,
  Open) stand for release 1.2 too.

Release 1.1
-----------

Release 1.1 closes the clock targets with the trunk laid on met5 and met4 and the partition's tree
rebuilt (doc/plan.rst, section Clocking). The trunk and both splits are wires of their own nets,
laid by the tree script and kept as special nets through both routers, with pairs of ``clkbuf_16``
on the trunk and the first split, which has a second pair halfway. The partition's ``clk`` tree
runs from a riser on met4 to two met3 spines, and each clock gate is copied for each cluster of its
flip-flops. The route repair trims the top's hold-back chains into the partitions' register window
on the extracted route. Release 1.1 is signed off.

Build
~~~~~

The release build is one ``make signoff RECORD=1`` from a clean checkout of the release commit
8af52c6 with an empty build folder, at the pinned thread counts (four, the quadrant six). It took
3 h 44 min (runs/make_signoff_clean.rst, section Release 1.1, clean run) and gave SIGNOFF PASS at
both levels, and every own script passed, the tap report and the clock-path transition check among
them, at ss, tt and ff. Its flow, constraints and scripts are those of commit bc2b90a, and the
commits between them emptied the pending list and changed documents and records.
``signoff run --release`` on that build:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Out folder
   * - quadrant
     - SIGNOFF PASS (29 passed)
     - ``build/signoff/quadrant_release``
   * - top
     - SIGNOFF PASS (31 passed)
     - ``build/signoff/hit_buffer_release``

The same build had been made before in one folder over three commits with matching stage keys: the
quadrant and the top through placement at b3102f4, the top from its tree stage to detailed routing
at c4e6678, whose sign-off failed only the tap report on 0.869 ns of main-domain skew at ss, and the
route repair on at bc2b90a, which added the trim that closes it (runs/make_signoff_clean.rst,
sections Release 1.1). The clean run gave the same databases and GDS at both levels, byte for byte.

Commit 5963a1e, after the release commit, added the partition's clock-path check
(``make clock-transition-quadrant``) to ``make signoff`` and changed no flow stage. The check ran on
the clean run's build at that commit, and again in the release 1.2 clean run at c58b133 from an
empty folder (none of 11,213 pins over 0.55 ns, worst 0.517 ns at ss).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Commit, run
     - State
   * - Throughput, 1, 1, 1 and 2 hits per crossing, 1 MHz names
     - no hit lost
     - ``lost_hits`` 0
     - 8af52c6, release 1.1 clean run, top sign-off (bench ``+test=workload +seed=1``)
     - met
   * - Read loop
     - at most 7 cycles
     - 5 cycles
     - 0a23504, quadrant RTL
     - met by design
   * - Quadrant sign-off, both modes, ss/tt/ff, extracted
     - SIGNOFF PASS
     - PASS (28 passed), setup +0.081 ns, hold +0.053 ns, 23.3 mW; PASS with the release bars (29
       passed)
     - 8af52c6, release 1.1 clean run (``make signoff RECORD=1``, then ``signoff run --release``)
     - met
   * - Top sign-off, both modes
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed), setup +0.736 ns, hold +0.051 ns, 187.9 mW
     - 8af52c6, release 1.1 clean run (``make signoff RECORD=1``)
     - met
   * - Top sign-off with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed)
     - 8af52c6, release 1.1 clean run, ``signoff run --release``
     - met
   * - Flat timing, both levels, extracted, both modes and corners
     - no negative slack
     - no negative slack: setup +0.089 ns at ss, hold +0.052 ns at ff (func); least hold of a
       neighbouring pair or quadrant-bank leg +0.125 ns (control block into quadrant 0); shift met
     - 8af52c6, release 1.1 clean run, ``make flat-timing``
     - met
   * - Insertion, corner pin to any clock pin
     - at most 6.0 ns
     - 5.806 ns at ss, 3.161 ns at tt, 2.064 ns at ff, extracted; taps at 3.358 to 3.401 ns at ss
     - 8af52c6, release 1.1 clean run, ``make top-tap-report-final``
     - met
   * - Arrivals at the four partition taps
     - within 100 ps
     - 44 ps at ss, 24 ps at tt, 17 ps at ff
     - 8af52c6, release 1.1 clean run, ``make top-tap-report-final``
     - met
   * - Main-domain skew
     - at most 0.7 ns
     - 0.646 ns at ss, 0.346 ns at tt, 0.224 ns at ff
     - 8af52c6, release 1.1 clean run, ``make top-tap-report-final``
     - met
   * - Clock-path transition at every tree pin
     - at most 0.55 ns (SDC, derived in the plan)
     - none over at ss, tt and ff in both modes; top: worst 0.486 ns at ss (``clk_split_left/A``,
       the first split's input), 4,430 pins read; inside the partition: worst 0.517 ns at ss (the
       spine's taps), 11,213 pins read
     - 8af52c6, release 1.1 clean run, ``make clock-transition``; the partition's by
       ``make clock-transition-quadrant`` at 5963a1e on the same build
     - met
   * - Clock edge at every register, memory and partition clock pin
     - at most 150 ps at tt
     - 138 ps, none over
     - 8af52c6, release 1.1 clean run, ``make top-tap-report-final``
     - met
   * - Trunk and splits on met4 and met5
     - met4 and met5
     - each laid net on met5 (0.59 to 1.37 mm) and met4 (19 to 777 um), with 2 to 16 um of met3 in
       the jogs to its cells' pins, as laid
     - 8af52c6, release 1.1 clean run, detailed route (runs/hit_buffer_routing.rst, section Release
       1.1 build)
     - met
   * - Partition clock tree
     - at most 2.5 ns late, 0.45 ns of spread (plan's budget)
     - latest register 2.382 ns behind the pin at ss (late), earliest 1.803 ns (early); late spread
       0.389 ns (latest 2.414 ns, earliest 2.025 ns) measured on the release build's routed quadrant
     - 8af52c6, release 1.1 clean run, quadrant views;
       ``make quadrant-tree-report TREE_STAGE=final`` on that build
     - met
   * - Partition utilization
     - 48%
     - 46.97% routed with taps (45.30% without)
     - 8af52c6, release 1.1 clean run, ``make targets``
     - met
   * - Strip outline
     - about 5 to 1
     - 6,728.88 x 1,379.04 um, 4.88 to 1
     - 2710eff, ``make top-check-floorplan``
     - met
   * - Channels between partitions
     - at most 40 um
     - 39.56 um each
     - 8af52c6, release 1.1 clean run, ``make targets``
     - met
   * - Quadrant size
     - about 26,600 cells planned (plan, Cell counts; first estimate 15,000)
     - 26,632 cells synthesized, 7,370 of them flip-flops (ceiling 30,000)
     - c3efbbb, quadrant synthesis
     - met
   * - Mutants caught, quadrant
     - 85% of 30, 70% of 20
     - 28 of 30, 19 of 20
     - eccf6a1, quadrant sign-off
     - met
   * - Mutants caught, top
     - 85% of 30, 70% of 20
     - 28 of 30, 16 of 20
     - 1efae9a, function group
     - met
   * - Coverage, quadrant and top
     - 90% of lines and branches
     - 99.4% and 98.7%; 99.6% and 99.1%
     - eccf6a1; 6e21625, function group
     - met
   * - Static IR drop
     - 1% partition, 2% top, 3% per rail together
     - VDD 1.869% (partition 0.015%, top 1.853%), VSS 1.459%
     - 8af52c6, release 1.1 clean run, ``make targets``
     - met
   * - Hold buffers
     - under 8% of cell area
     - 0.54% of the assembled block (quadrant 0.56%, top 0.42%)
     - 8af52c6, release 1.1 clean run, ``make targets``
     - met
   * - DRC, LVS
     - none
     - quadrant and top clean (top DRC 3 of 3, LVS 11 of 11)
     - 8af52c6, release 1.1 clean run, sign-off
     - met
   * - Clean run from an empty build folder at the release commit
     - one ``make signoff``, every check passing
     - every level and check passed, status 0, 3 h 44 min
     - 8af52c6, ``make signoff RECORD=1`` from a clean checkout and an empty build folder
     - met

Clock figures are read by the project's tap report with late (5% derated) arrivals. The
partitions' registers are taken 1.803 to 2.382 ns behind their pins at ss, as measured in the
quadrant's own database.

Open
~~~~

Open or seen on this build and left as it is:

- The delay cells at the receiving port registers were not resized from flat timing. Flat timing
  gives the least hold of any neighbouring pair or quadrant-bank leg as +0.125 ns at ff (control
  block into quadrant 0). The banks' return legs into the quadrants keep 0.767 to 1.670 ns of hold
  at ff and the quadrants' legs into the banks 0.320 to 1.329 ns, so a resize would only take delay
  out. Hold buffers take 0.54% of the assembled block's cell area.
- The trim left 10 of the top's groups of flip-flops up to 0.05 ns past the window less its
  0.03 ns margin. Extracted, the latest of them (5.806 ns at ss) comes 23 ps after the partitions'
  latest register (5.783 ns), so they set the insertion. At tt they come 7 ps after it (3.161
  against 3.154 ns), and at ff they lie inside. The skew of 0.646 ns has 54 ps to the target.
- The taps' share of the plan's budget (3.3 ns) is missed by 0.1 ns (3.358 to 3.401 ns at ss), and
  the insertion target is met because the partition's tree takes 2.382 ns against its 2.5 ns.
- Inside the quadrant, the spine drivers hand their taps 0.517 ns at ss, 33 ps under the 0.55 ns
  limit. The partition is checked alone with its clock port driven as its constraints state, not
  by the top's tap.
- OpenSTA gives the loads of a paired driver the waveform of one cell, so the figures above take
  no credit for the second cell of a pair.
- The ring writer's defect after an overload, found after the release by the bench run
  ``held_back``, is in release 1.1's logic (section Release 1.2, Open).

Release 1.0
-----------

Release 1.0 is the flow of commit 2d64220, with the RTL frozen at commit 6e21625 (doc/plan.rst,
section Status). The commits after it, up to the release commit a4154cf, change only documents,
records and the pending list. Sign-off passes at both levels with the release bars, but release
1.0 is not signed off as a design, because its clock targets are missed at ss and their scripts
fail (section Release 1.0, Open).

Build
~~~~~

The release build is the one ``make signoff`` from an empty build folder at commit 790eb78 (4 h
3 min, runs/make_signoff_clean.rst, section Release build), whose stage keys up to detailed
routing are the same at the release commit. The route repair of commit 2d64220 and the fill, GDS
and SPEF stages were run on a copy of that folder. One ``make signoff`` from an empty folder at the
release commit a4154cf (4 h 9 min, runs/make_signoff_clean.rst, section Release commit a4154cf)
rebuilt it with the same figures. ``signoff run --release`` on that build:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Out folder
   * - quadrant
     - SIGNOFF PASS (28 passed; lock not applicable outside the project's own checkout, where
       ``signoff run --only lock`` passes)
     - ``build/signoff/quadrant_release``
   * - top
     - SIGNOFF PASS (30 passed, the record of the sign-off run among them; lock not applicable
       outside the project's own checkout, where ``signoff run --only lock`` passes)
     - ``build/signoff/hit_buffer_release``

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Commit, run
     - State
   * - Throughput, 1, 1, 1 and 2 hits per crossing, 1 MHz names
     - no hit lost
     - ``lost_hits`` 0
     - 2d64220, release build, top sign-off (bench ``+test=workload +seed=1``)
     - met
   * - Read loop
     - at most 7 cycles
     - 5 cycles
     - 0a23504, quadrant RTL
     - met by design
   * - Quadrant sign-off, both modes, ss/tt/ff, extracted
     - SIGNOFF PASS
     - PASS, setup +0.106 ns, hold +0.041 ns; PASS with the release bars
     - 790eb78, ``make signoff`` from empty; release bars on the same build
     - met
   * - Top sign-off, both modes
     - SIGNOFF PASS
     - SIGNOFF PASS (29 passed), setup +0.268 ns, hold +0.051 ns, 172.1 mW
     - 2d64220, release build with the route repair of far clock loads (runs/hit_buffer_routing.rst,
       section Release build)
     - met
   * - Top sign-off of a clean run
     - SIGNOFF PASS
     - SIGNOFF PASS (31 passed), setup +0.268 ns, hold +0.051 ns, 172.08 mW; the same run fails the
       tap report and the clock-path transition check
     - a4154cf, ``make signoff`` from empty, 4 h 9 min (runs/make_signoff_clean.rst)
     - met
   * - Flat timing, both levels, extracted, both modes and corners
     - no negative slack
     - no negative slack: setup +0.134 ns at ss, hold +0.016 ns at ff (func); shift met
     - 2d64220, release build, ``make flat-timing``
     - met
   * - Partition utilization
     - 48%
     - 46.86% routed with taps (45.19% without)
     - eccf6a1, quadrant sign-off; the same quadrant in the release build
     - met
   * - Strip outline
     - about 5 to 1
     - 6,728.88 x 1,379.04 um, 4.88 to 1
     - 2710eff, ``make top-check-floorplan``
     - met
   * - Channels between partitions
     - at most 40 um
     - 39.56 um each
     - release build, ``make targets``
     - met
   * - Quadrant size
     - about 26,600 cells planned (plan, Cell counts; first estimate 15,000)
     - 26,632 cells synthesized, 7,370 of them flip-flops (ceiling 30,000)
     - c3efbbb, quadrant synthesis
     - met
   * - Mutants caught, quadrant
     - 85% of 30, 70% of 20
     - 28 of 30, 19 of 20
     - eccf6a1, quadrant sign-off
     - met
   * - Mutants caught, top
     - 85% of 30, 70% of 20
     - 28 of 30, 16 of 20
     - 1efae9a, function group
     - met
   * - Coverage, quadrant and top
     - 90% of lines and branches
     - 99.4% and 98.7%; 99.6% and 99.1%
     - eccf6a1; 6e21625, function group
     - met
   * - Insertion, corner pin to any clock pin
     - at most 6.0 ns
     - 6.762 ns at ss, 3.811 ns at tt, 2.500 ns at ff, extracted; taps at 3.70 to 3.89 ns at ss
     - 2d64220, release build, ``make top-tap-report-final``
     - missed at ss
   * - Arrivals at the four partition taps
     - within 100 ps
     - 184 ps at ss, 111 ps at tt, 65 ps at ff (extracted)
     - 2d64220, release build, ``make top-tap-report-final``
     - missed at ss and tt
   * - Main-domain skew
     - at most 0.7 ns
     - 0.947 ns at ss, 0.534 ns at tt, 0.344 ns at ff (extracted)
     - 2d64220, release build, ``make top-tap-report-final``
     - missed at ss
   * - Clock-path transition at every tree pin
     - at most 0.55 ns (SDC, derived in the plan)
     - 32 pins over at ss, worst 0.635 ns behind the first split on met3; none at tt and ff
     - 2d64220, release build, ``make clock-transition``
     - missed at ss
   * - Clock edge at every register, memory and partition clock pin
     - at most 150 ps at tt
     - 140 ps on the tree stage (placement parasitics); 142 ps routed, none over
     - 790eb78 tree stage; 2d64220 release build, ``make top-tap-report-final``
     - met
   * - Static IR drop
     - 1% partition, 2% top, 3% per rail together
     - VDD 1.619% (partition 0.008%, top 1.612%), VSS 1.268%
     - 2d64220, release build, ``make targets``
     - met
   * - Hold buffers
     - under 8% of cell area
     - 0.62% of the assembled block (quadrant 0.65%, top 0.37%)
     - 2d64220, release build, ``make targets``
     - met

Clock figures are read by the project's tap report with late (5% derated) arrivals at ss. The
partitions' registers are taken 2.11 to 2.72 ns behind their pins, as measured in the quadrant's
own database.

Open
~~~~

The clock targets below are missed at ss on the release build, and the tap report and the
clock-path transition check fail in ``make signoff``. Sign-off does not judge them. They were
listed in ``signoff/pending`` until release 1.1 closed them.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure at ss
     - Target
     - Cause
   * - Insertion, corner pin to any clock pin
     - 6.762 ns
     - 6.0 ns
     - the trunk takes 3.70 to 3.89 ns to a tap, the partition's own tree 2.11 to 2.72 ns, and the
       top's event builder flip-flops come latest
   * - Arrivals at the four partition taps
     - 0.184 ns (0.111 ns at tt)
     - 0.100 ns
     - the router put the two first splits on met3 by different paths
   * - Main-domain skew
     - 0.947 ns
     - 0.7 ns
     - the partition's own spread of 0.61 ns on top of the tap spread
   * - Clock-path transition at every tree pin
     - 32 pins, worst 0.635 ns at ``clk_tap_3/A``
     - 0.55 ns
     - one ``clkbuf_16`` drives each first-split arm of 1,648 um on met3
   * - Trunk layers
     - met3 and met4
     - met4 and met5
     - the global router's clock-first pass, held to met4 and met5, overflowed
