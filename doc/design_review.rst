Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row below
is a fault shown by its failing case, with the fix now in the plan or the interface specification,
and the test or run that covers it. Rows DR-1 to DR-17 come from the review of the first plan,
rows DR-18 to DR-22 from a second review of the plan, DR-23 from the review of the change of
band heights after the first top placement, DR-24 to DR-26 from the review of the clock
revision after release 1.0, read against the requirements with the measured figures of that
release, ECO-1 to ECO-4 from the review of the release 1.2 ECO, read against the released RTL,
flow and sign-off, R13-1 to R13-6 from the review of the release 1.3 partition ECO, and R14-1 and
R14-2 from two defects found in the laid-out design after release 1.3. The bench runs named here are listed in the
verification notes: the workload run covers DR-1, DR-4 and DR-17; the lending run DR-2, DR-3 and
DR-18; the names run DR-5, DR-7 and DR-21; the matcher run DR-6, DR-19 and DR-22; the bcid run
DR-8 and DR-20; the ring run DR-11 and DR-12; the flags run the boundary of every crossing number.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A name for crossing c sampled in the last cycle of crossing c + 500 reaches ``trigger_fifo``
       about four cycles later, after the matcher has freed c at age 501. The event loses its hits,
       the name gets no marker and the event builder hangs.
     - serious
     - The matcher decides c at age latency + 2, and the trigger path has exactly four registers
       (the plan, section Trigger path). The ring then holds about 1,012 of 1,024 words at 2 hits
       per crossing and 506 of 512 at 1 hit.
     - bench run: names in the last cycle of crossing c + latency. Murphi pipeline model.
   * - DR-2
     - Quadrant 3 holds banks 5 and 4 and reads 5[k] while the register of bank 4 still holds an
       older word. A return select taken from the owner table ORs both words into ``rd_data``.
     - serious
     - Each bank register has a valid bit, and the return bus takes a word only where it is valid
       and owned by that quadrant.
     - bench run: a quadrant reading from two banks, checked against the reference model.
   * - DR-3
     - A quadrant at 1 hit per crossing has wrapped its bank (write at 1[303], oldest at 1[305]) when
       it is lent bank 2. With one write pointer the matcher reads 1[304], a stale word 512
       crossings old that looks new.
     - serious
     - A circular buffer with its own pointers in every held bank, and a run list of (bank, count)
       that the matcher follows. A bank is returned only when empty.
     - Murphi lending model. bench run: a bank lent to a wrapped ring and returned.
   * - DR-4
     - Quadrant 3 at 2 hits per crossing, with crossings 100 and 101 both named, needs five words
       (four hits and a marker) in four cycles on a port of one word per cycle. A stall loses a
       matcher cycle for good, and a marker without a credit has no outcome.
     - serious
     - A match queue with hit places and a place kept for each marker. A hit without a place is
       dropped and its event flagged truncated, and a marker is never dropped. Sizes as in DR-21.
     - bench run: sustained workload with adjacent named crossings. bench run: long output
       backpressure.
   * - DR-5
     - Repeated, out-of-order or late names (100 twice, or 100 then 90) pair markers with the wrong
       names, and every later event is off by one.
     - serious
     - The trigger queue accepts a name only if it is newer than the last accepted one and no older
       than the latency, and counts the others. Each quadrant sends exactly one marker per name, in
       order.
     - bench run: repeated, out-of-order, late and too many names.
   * - DR-6
     - A burst of 16 hits in one crossing of a 1-hit quadrant puts the matcher more than 11
       crossings behind. The 9-bit age wraps, so the words look new and are held for about 500
       crossings. An overflow flag cleared by the counter is also lost before its marker reads it.
     - serious
     - The matcher keeps the crossing under decision as a 10-bit number and compares words and
       names with it for equality. Flags are cleared when the matcher passes their crossing. The
       safe lag is bounded as in DR-19.
     - bench run: a burst that puts the matcher more than 11 crossings behind. Murphi pipeline
       model.
   * - DR-7
     - With ``out_ready`` low for a long time and names at 1 MHz the queue fills, and the 33rd name
       has no outcome. Stalling the matcher instead overflows the ring of quadrant 3 within 14
       cycles.
     - serious
     - Covered by DR-4 and DR-5. A full queue refuses and counts names, and the matcher never
       stalls.
     - bench run: ``out_ready`` low for 50 us with names at 1 MHz.
   * - DR-8
     - The release of ``rst_n`` through a two-flop synchronizer fixes which two cycles form a
       crossing, differently from one run to the next. Against a trigger system counting from the
       same reset, half of the hits get the neighbouring crossing number.
     - serious
     - A synchronous input ``trig_bcid_reset``, timed like the trigger, zeroes the crossing counter
       and its phase. It is acted on only while idle (DR-20).
     - bench run: ``trig_bcid_reset`` while idle after a main reset, with the crossing of every
       event checked.
   * - DR-9
     - At the cut between quadrants 0 and 1 about 625 signals must cross, against about 640 tracks
       in a 150 um crossbar band and a 60 um bottom band, since met1 to met4 are blocked over the
       SRAMs.
     - serious
     - Return buses chained along the banks (128 wires instead of 192), write buses in the bottom
       band, event builder at the middle, and band heights from a cut count at no more than 70% of
       the tracks. The count gives 620 at that cut before these fixes and 455 after them. The
       busiest cuts carry 305 signals in the crossbar band and 204 in the bottom band, which set
       them at 160.48 um and 106.08 um in the plan. The flow later raised them to 260.08 um and
       152.98 um after global routing overflowed (DR-23).
     - the cut count in the plan, section Band heights. Top global route with no overflow.
   * - DR-10
     - A hit word of crossing, group and data leaves no room for the quadrant number on the 32-bit
       output.
     - minor
     - Event hit words carry quadrant, group and data, and the crossing is in the header.
     - bench run: every output word checked against the reference model.
   * - DR-11
     - Four identical ring nodes decode the same address.
     - minor
     - Hop-count addressing.
     - bench run: a different value written into each ring node and read back.
   * - DR-12
     - A ring reset alone returns the latency to its default in mid-traffic, and a latency crossed
       bit by bit can read as a mixed value for one cycle.
     - minor
     - The configuration reaches ``clk`` by request and acknowledge and is loaded in one cycle. A
       ring reset alone leaves the ``clk`` copies as they are.
     - bench run: a ring reset alone in mid-traffic.
   * - DR-13
     - The partition was planned at 300,000 um2 of cells. Scan flip-flops alone come to about
       226,000 um2, and the total to 300,000 to 335,000 um2.
     - minor
     - The outline follows from the cell area at 48% (the plan, section Partition outline), 1,400.24
       x 527.68 um until the first synthesis and 1,632.54 x 516.80 um as set from it.
     - first synthesis report in runs/.
   * - DR-14
     - The SRAM's pins lie on all four edges (port 1's address and select on the right, port 0's
       clock, select and address on the left).
     - minor
     - A 40 um channel on both sides of every bank, counted in the width.
     - top floorplan and global route.
   * - DR-15
     - The SRAM has only a typical Liberty view.
     - minor
     - Its timing carries a 10% derate, and figures that rest on it are marked as estimates.
     - sign-off timing at both corners.
   * - DR-16
     - A bank whose branch leaves the trunk near the corner shares only 0.7 ns of insertion with its
       quadrant, so OCV costs about 0.48 ns of hold, not 0.35 ns.
     - minor
     - Banks and top logic hang off the second split nearest them, and the hold budget is 0.5 ns,
       met by delay at the receiving port register.
     - flat hold report for every pair of quadrant and bank and of neighbouring quadrants.
   * - DR-17
     - With Poisson arrivals at the workload's means, quadrant 3 would lose hits under any design
       that meets the requirements, because its arrival rate equals its service rate.
     - minor
     - No change to the design, since a queue loaded to its service rate has no bound. The workload
       has exactly 1, 1, 1 and 2 hits in every crossing.
     - bench run: sustained workload (``lost_hits``).
   * - DR-18
     - With thresholds of 448 to ask and 384 to return, every quadrant at 1 hit per crossing (about
       506 words) asks. Two of them get the spare banks and keep them for good, since their
       occupancy never falls to 384. A quadrant that later rises to 2 hits per crossing is refused
       and drops hits.
     - serious
     - Ask at 509 and return at 508 words, above the 1-hit occupancy, and hold hits in the FIFOs
       while a request is outstanding.
     - bench run: all quadrants at 1 hit per crossing, then one raised to 2, with no hit lost and
       each 1-hit quadrant on one bank. Murphi lending model.
   * - DR-19
     - The matcher was held safe up to a lag of 255 crossings. The newest stored crossing is already
       502 ahead of it, so 10 more crossings of lag store crossing c + 512 under the same 9-bit
       number as c, and the matcher takes it for a hit of c. The safe lag is about 9.
     - serious
     - The ring writer holds while the next hit's crossing is 512 or more crossings after the
       matcher's, and the held hits wait in their FIFOs.
     - bench run: a burst that puts the matcher more than 10 crossings behind, with the hits of
       the later crossings checked. Murphi pipeline model.
   * - DR-20
     - ``trig_bcid_reset`` in mid-traffic renumbers the crossings while stored hits and outstanding
       names keep their old numbers, so names collect the hits of other crossings.
     - serious
     - It is acted on only while idle after a main reset. Later pulses are ignored and counted in
       ``bcid_resets_ignored``.
     - bench run: pulses while idle and in mid-traffic, with events and the counter checked.
   * - DR-21
     - A match queue of 16 words cannot keep a place for the markers of 32 outstanding names. Under
       backpressure with 16 hits waiting, the next marker has no place.
     - serious
     - 16 hit places and 32 marker places, kept apart.
     - bench run: long output backpressure with 32 outstanding names.
   * - DR-22
     - With 512 overflow flags, crossings 512 apart share one bit. A hit of crossing c + 512 dropped
       at its FIFO flags the event of c, and the matcher clears that bit when it passes c, so the
       drop in c + 512 goes unreported.
     - serious
     - 1,024 flags indexed by the 10-bit crossing.
     - bench run: FIFO overflow while the matcher lags, with the flags checked against the
       reference model.
   * - DR-23
     - The band heights came from a count of bus signals only. The placed top has about 806 nets
       across its busiest cut, at the event builder in the middle of the strip, and with bands of
       200 and 90 um global routing overflowed by 30,915.
     - serious
     - Bands of 260 and 153 um, soft placement blockages over the bank channels and each bank's
       write select under its bank. The strip became 4.38 to 1 with the first quadrant, and is 4.88
       to 1 with the quadrant sized for 48% utilization.
     - top placement record: global route with no overflow.
   * - DR-24
     - The trunk's stages were counted by the length of the path, not by the wire that each driver
       carries. The second split's one ``clkbuf_16`` drove both arms (1.68 mm), and the riser stage
       measured 0.40 ns against 0.22 ns in the stage model. Counted again, six single-driver stages
       on met5 give 3.46 ns nominal and about 3.6 ns late, which with the partition's 2.5 ns is 6.05
       to 6.2 ns of insertion against 6.0 ns.
     - serious
     - Trunk and first-split nets are driven by two ``clkbuf_16`` in parallel, each second-split arm
       has its own driver, and the riser is counted at its measured 0.40 ns, about 2.65 ns late to a
       tap (plan, section Clocking).
     - tap report on the tree stage and on the extracted top at ss, tt and ff, against 6.0 ns,
       100 ps and 0.7 ns. Tree stage with the rebuilt partition: taps at 2.91 ns, insertion
       5.297 ns (routing record, section Top tree stage with the rebuilt partition). Routed on the
       release 1.0 partition: taps at 3.41 to 3.47 ns, still over 3.3 ns, since met5 over the routed
       band carries 0.26 fF per um (routing record, section Tenth attempt). Routed with the rebuilt
       partition: insertion 5.820 ns, taps 80 ps apart, skew 0.660 ns at ss, not signed off. With
       the first split in two pair stages, a seventh stage, the release 1.1 build (bc2b90a) has its
       taps at 3.358 to 3.401 ns and insertion 5.806 ns at ss, skew 0.646 ns, and the tap report
       passes at ss, tt and ff in ``make signoff`` (doc/releases.rst, section Release 1.1).
   * - DR-25
     - One ``clkbuf_16`` on a first-split arm handed on 0.597 ns at its output and 0.635 ns at the
       next input in release 1.0, about 1.4 times the Liberty table's edge. Moving that wire to
       met5 alone still breaks the 0.55 ns clock-path limit at ss in both modes.
     - serious
     - The table's edges are scaled by 1.4, and the drive of DR-24 keeps every trunk and split edge
       at about 0.40 ns or less.
     - clock-path transition check at every tree pin (``make clock-transition``), each mode at ss,
       tt and ff, on the final layout. Routed with the laid trunk: 22 pins over at ss, the
       second-split inputs at 0.71 to 0.74 ns (routing record, section Tenth attempt), and 19 pins
       over on the routed integration build. With the first split in two stages (commit c4e6678)
       the release 1.1 build has no pin over the limit in either mode at any corner, worst
       0.486 ns at ss at the first split's input (``make clock-transition`` in ``make signoff`` at
       bc2b90a).
   * - DR-26
     - A met4 spine inside the quadrant cannot run along it, because the partition's vertical met4
       supply straps (a pair every 27.14 um over the full height) block it and the partition has no
       met5. The tree falls back to the stock builder's structure of release 1.0, 1.7 ns to the
       clock gates and 0.61 ns of spread.
     - medium
     - The spine runs on met3 along the partition and on met4 only up from the pin and between
       strap pairs, with its met3 tracks kept free in the partition's routing.
     - the quadrant's tree stage figures (latest register and spread at ss) and its global route
       with no overflow: 2.346 ns and 0.328 ns on the tree stage, 2.415 ns and 0.390 ns routed,
       no overflow (quadrant clock tree record). Clock-path transition inside the partition
       (``make clock-transition-quadrant``) at ss, tt and ff in both modes: none over 0.55 ns,
       worst 0.517 ns at ss at the spine's taps.
   * - ECO-1
     - Copying the fan-in cones of ``out_data[20:9]`` from the new netlist duplicates the slot and
       quadrant muxes (about 13 cells a bit, still needed by the trailer's count), about 156 cells
       before the counter, over the 150-cell goal, loads 384 slot nets a second time across the
       memory row, and sweeps start cells that the frozen placement reports.
     - serious
     - The ECO adds the counter and one gate before each ``out_data[20:9]`` data input, and removes
       no start cell. The gate is the old next value OR the number bit where out_data loads a word
       in the header stage out of reset. Equivalence against the patched RTL's synthesis proves it.
     - ECO sign-off (``signoff/hit_buffer_eco.toml``): equiv (1,929 registers), frozen (placement
       kept, 76 cells added, 0 moved), goals at most 150 added and 0 moved (runs/hit_buffer_eco.rst).
       A first patch built the gate from the name queue's pop and failed equiv on 12 registers in
       states of the one-hot stage register that hold two states. Passed again on the release 1.2
       clean run at c58b133 (runs/make_signoff_clean.rst), also with the release bars.
   * - ECO-2
     - Stitching the counter just ahead of the chain's scan output makes two links of about 2.7 mm
       (about 0.55 pF) from the ``out_data`` rows to the scan pins under the control block. A
       ``sdfxtp_1`` output edge then reaches several nanoseconds at ss, and the ECO has no repair
       step.
     - serious
     - The counter is stitched between ``out_data[15]`` and ``out_data[16]``, a ``repair_design``
       round runs on the changed nets alone (one ``buf_6`` added), and shift hold is read on the
       new links.
     - ECO sign-off electrical and slack in shift mode. Least hold of the counter's and the
       out_data ends in shift at ff on the extracted ECO (``make eco-report``). Scan flush of the
       ECO's routed top with the longer chain (``make eco-scan-flush``). Each passed on the release
       1.2 clean run at c58b133 (runs/make_signoff_clean.rst).
   * - ECO-3
     - Twelve more clock pins on the ``out_data`` group's driver (about 55 fF plus 33 fF) take its
       tt edge from about 0.108 to 0.161 ns, over 150 ps, and its ss arrival 63 ps later. If that
       group holds the latest pin, skew is 0.709 ns against 0.7 ns.
     - medium
     - The counter's flip-flops get a hold-back chain of their own (a ``clkdlybuf4s50_2`` and a
       ``clkbuf_8``) on the input of the chain that clocks ``out_data[20:15]``, trimmed by the route
       repair's trim procedure into that group's arrival. Both cells are listed under the clock
       tree's exceptions of the frozen check.
     - Tap report on the ECO's extracted top (``make eco-tap-report-final``): insertion 5.806 ns,
       taps 44 ps apart, skew 0.646 ns at ss, worst clock-pin edge 0.138 ns at tt, as in release
       1.1. Clock-path transition on the ECO's top (``make eco-clock-transition``). Both passed
       on the release 1.2 clean run at c58b133 (runs/make_signoff_clean.rst).
   * - ECO-4
     - With ``out_ready`` held low until 32 names are outstanding, the next name is refused and
       gets no header, so numbers run on without a gap. A merge by number across hit buffers would
       pair different crossings.
     - medium
     - The specification states that the number counts sent events only, that a refused name
       leaves no gap and is counted in ``names_refused``, and that events are merged by crossing.
       The number detects loss after the output. Numbering refused names would need 12 bits in
       every name-queue entry, a redesign.
     - bench run ``+test=number_refused`` of the ECO's extra bench: ``out_ready`` low until names
       are refused, then no gap in the numbers (``make eco-sim``, ECO sign-off's mutants and
       coverage). Passed in ``make eco-sim`` and the ECO's sign-off on the release 1.2 clean run at
       c58b133 (runs/make_signoff_clean.rst).
   * - R13-1
     - The model could not show the stuck matcher. With the FIFOs empty, D = O = L and C at L + 520,
       the crossing keeps stepping, so no deadlock is found, and a later hit releases D, so a
       reachability check passes. With no hit the 10-bit distance wraps at L + 1,024, and the
       matcher runs 1,024 crossings late.
     - serious
     - Progress is checked by bounded invariants on an age that cannot wrap: C within the bound of
       D and within one stamp range less one of O, and every marker within the bound. The plan's
       defect text names the wrap.
     - ``make model-oldest``: release 1.1's rule fails on the age bound of D after 40 to 48
       edges, the new rule passes (3,111,634 states). Bench run ``long_gaps``, which has no hit for
       1,100 crossings in its last round, and ``quiet_quadrant`` (doc/models.rst, doc/verification.rst).
   * - R13-2
     - The age bound was taken from the ring's 1,024 words and the FIFOs' 128 (1,078), which would
       have added a column-port drop that can never fire, while the binding compare was not checked.
       One burst of 144 hits over 9 crossings peaks near age 565, bursts of 16 every 8 crossings
       near 625.
     - serious
     - The plan (section Matcher age bound) derives the age from the arbiter's cost
       per crossing, the FIFO depth, the jump and the hold, and checks it against every crossing
       compare of the quadrant. The jump adds what those figures left out: the greatest age found
       on the RTL is 816, the bound taken is 830, and the binding compare, the matcher's decision
       flags, holds to 1,013 at the latency of 500. No drop is added. Below a latency of about 300
       the same age passed the decision flags' limit, which R14-2 mends.
     - The bench's probe asserts C - D within 830, C - O and O - D within 511 at every edge of every
       run of ``make sim``; ``greatest_age`` drives the plan's pattern and reaches 806. The case
       below a latency of 317 is covered by the runs ``short_latency`` (R14-2).
   * - R13-3
     - Release 1.3's ``make signoff`` holds three sign-offs of a top, and make would start release
       1.2's and release 1.3's beside release 1.1's, the load that the kernel killed in release
       1.2's run.
     - serious
     - The three run one at a time, ordered in the Makefile. The peak memory of each sign-off and of
       the quadrant ECO is recorded in ``build/signoff/logs/memory.txt``.
     - ``make signoff`` at the release commit (runs/make_signoff_clean.rst, section Release 1.3,
       order of make signoff).
   * - R13-4
     - A model with the design's 9-bit stamp and 10-bit age has about 2^31 states before any FIFO
       or ring.
     - minor
     - The model scales the stamp to 3 bits and derives every constant from its range.
       doc/models.rst says what it leaves out.
     - ``make model-oldest``, both rules within five minutes at two threads.
   * - R13-5
     - A ``trig_bcid_reset`` while O rests 510 after D is always refused, since words are still
       stored, so a test never renumbers there. After the last word is read, a room flag registered
       from the old distance could let the new step move O to the restart crossing + 1 and take a
       hit of the restart crossing as one 512 later.
     - minor
     - The room flags are cleared by a main reset and a restart, and the restart sets O, so the
       step is blocked in the cycle of each and the next (interface specification, section Oldest
       crossing). A pulse is acted on only while the block is idle after a main reset (section
       Crossing numbers), so behind schedule it is ignored and counted.
     - Bench runs ``bcid_behind`` (the pulse after the last ring word with the matcher behind, then
       a hit of the following crossing, stored under its own crossing) and ``oldest_resets`` (main
       and ring resets with O at rest, and hits in the first cycle after each reset).
   * - R13-6
     - An added flip-flop would need frozen exceptions and would lengthen every instance's chain.
     - minor
     - No flip-flop is added (runs/quadrant_eco.rst). The frozen table has no exception.
     - Quadrant ECO sign-off, frozen: clock tree and placement unchanged, 52 cells added. Scan
       flush of the patched quadrant and of the top with it.
   * - R14-1
     - After both resets at their minimum lengths from a random start state, a ring node could keep
       a latency that nobody wrote (7 of 200 start states, every node seen). ``main_reset`` was high
       for about six ``clk`` cycles, less than a ``ring_clk`` period, so the ring side could miss it
       and start a load of its power-up state.
     - serious
     - ``main_reset`` clears only once the ring side's ``main_reset_seen`` has come back through a
       second synchronizer and one more register, and ``request_seen`` is low. The times around a
       main reset are restated in ``ring_clk`` cycles from the data byte passing the node
       (interface specification, section Register ring). The minimum reset lengths and the free
       order of the two resets are unchanged.
     - ``make sim-power-up`` (0 of 800 start states wrong, 25 before the mend), bench run
       ``power_up`` in four orders, ``make model`` (``model/ring_reset.m``, the rule before the mend
       fails), ``make sim-ring-reset``.
   * - R14-2
     - After an overload at a latency below 317 the matcher stopped deciding. Its decision flags read
       bit 9 of C - latency - 2 - D as a sign, exact only while C - D is at most latency + 513,
       and the writer's hold lets C - D reach about 830 at any latency.
     - serious
     - The flags compare C - D unsigned with latency + 2 and latency + 4, exact up to 1,023 at
       every latency. No other compare of the quadrant depends on the latency (plan, section
       Matcher age bound).
     - Bench runs ``short_latency`` at 16, 250 and 280 with the probe: C - D at most 763, 801 and
       804, every end marker within 830 crossings, every event as the model gives it. Before the
       mend each passed 830.

