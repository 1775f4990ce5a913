Top routing
===========

First routed top
----------------

The top's back-end stages (global route with repair and antennas, detailed route, route repair,
fill, final, GDS merge) ran for the first time on a development database: the tree stage of
commit 6da2e35 on the placed top, with the routed quadrant's LEF and a Liberty of the wider
quadrant core of the fourth quadrant sign-off run. Later stages used the scripts as committed at
d6cd8c1, except that the route repair was skipped and the routed database passed on unchanged. The
figures below therefore describe a development top, not the committed flow's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (4 threads)
   * - global route
     - no overflow, 3,919,193 um of wire, met1 42.6%, met5 16.7%
     - 30 min with repair and antennas
   * - detailed route
     - 0 violations, antenna rounds of 167, 38, 24, 6, 4 and 3 nets
     - 59 min
   * - fill and final
     - metal fill on met1 to met5, 61% of the core in cells with fill
     - under 1 min
   * - GDS merge
     - quadrant and memory layouts merged
     - 17 s

.. image:: hit_buffer_routed.png

The routed development top (met1 to met5 only), 6,042.6 x 1,379.0 um.

Sign-off of that database, without the function group and DRC, took 13 minutes at four threads
(``signoff run --only logic,layout,lvs,timing,levels``):

.. code-block:: text

    PASS  lvs          11 of 11 items passed, 790 s
    PASS  routing      6 of 6 items passed, 350 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  antenna      nets: 3 nets break an antenna rule: _05336_ on met3 at u_reset_sync.stage1$_DFF_PN0_/D
          (ratio 23150.53, at most 21726.80), clknet_4_15__leaf_ring_clk_regs on met1 (ratio 1114.81, at most 400.00), net16019
    FAIL  parasitics   10 of 16366 loaded nets have no or partial parasitics: clk_leaf_right, clk_root_1, clk_root, clk_tap_3 ...
    FAIL  slack        setup/func/ss_100C_1v60: -0.92616 ns, u_bank_allocator.owner[19] to u_bank_allocator.owner[22]
                       hold/func/ff_n40C_1v95: -0.005023 ns, 2 of 5099 endpoints
    FAIL  electrical   slew/func/ss_100C_1v60: 204 pins over; worst u_bank_0.u_sram/web0 10.01 ns (at most 1)
                       capacitance/func/ss_100C_1v60: worst ring_clk 516.6 fF (at most 353.4)
    FAIL  clocks       slew/func/tt_025C_1v80: 856.32 ps (at most 150), u_ring_reset_sync.rst_out_n$_DFF_PN0_/CLK; 295 of 1882 pins over
    ERROR rtl, structure, crossings, equiv, power, ir
          yosys: Cannot add cell `\clk_leaf_left' because a signal with the same name was already created

Causes and fixes
----------------

- The tree's nets had their buffers' names, so the netlist could not be read and a SPEF node such
  as ``clk_root:1`` read as a buffer pin. The nets now have names of their own (commit cdf8f5f).
- Synthesis leaves one tie cell for each constant. The write enables (``web0``) of all six banks
  hung on one ``conb_1`` output across the strip, and the antenna rounds loaded it with 105 diodes
  (10 ns edge at the banks). The write masks and the reset synchronizer's first stage share
  another tie net, the first antenna miss above. A tie cell for each load fixes both.
- The tree builder puts the ``ring_clk`` root at the middle of its sinks, so the port drove a
  long net that the antenna rounds loaded with diodes (516 fF at the port, 856 ps at the sinks). A
  root buffer beside the pin fixes that.
- The bank allocator's owner registers at both ends of the strip are joined by one cycle of
  logic and about 3 mm of repeated wire (12.3 ns from clock to data), launched from a leaf that
  the tree's hold-back had delayed by 1.03 ns. This is open.

Second attempt on the committed flow
-------------------------------------

With the tie cells split at global route (``repair_tie_fanout`` after placement, then
legalization), the incremental global route after the repair stopped:

.. code-block:: text

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 39 GRT-0232

The same run without the tie change then spent over 50 minutes on one thread in that incremental
route and was stopped. The congestion report of its first global route names a hot spot at the
middle of the band, where the trunk splits (x 2,967 to 3,022 um, y 759 to 766 um, capacity 12 to
13 and usage 13 to 15), shared by the trunk's nets and the event builder's logic.

The route repair stage stopped on the development database with RSZ-0074 (a net's tree could not
be built from the global routes of a database read from disk), with and without a fresh global
route, and with buffering turned off. The stage now runs the repair only where extracted timing
or a slew or load limit is missed, and the stop stays listed.

Third attempt: tie cells before placement, a ``ring_clk`` root buffer
-------------------------------------------------------------------------

The flow then split the tie cells before global placement (35 tie cells placed with the rest),
gave ``ring_clk`` a root buffer beside its pin, and let the incremental global routes pass with
overflow for the detailed router (``-allow_congestion``). Global route with its repair and
antenna rounds then took 5.5 minutes instead of 30:

.. code-block:: text

    Total          2257184        501587           22.22%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3821157 um
    [INFO GRT-0015] Inserted 3132 diodes.   (then 848, 349, 144 and 116)
    [INFO ANT-0002] Found 14 net violations.
    tns max -0.33
    tns min -5.79

Setup at the slow corner is -0.17 ns on ``clk`` and -0.43 ns on a ``scan_en`` path that only the
flow's constraints time. Hold at the fast corner misses on ``ring_clk`` by up to 0.18 ns, between
registers of the ring master whose clocks differ by 0.76 ns: the ring clock's tree from the new
root spreads its sinks from 2.8 to 6.0 ns at the slow corner. The quadrant-to-event-builder paths
miss hold by 0.08 ns. Both come after the diodes were added, which the hold repair before them
did not see. Detailed routing of this database reached 0 violations in its first pass (about 15 minutes),
and again after each of the first two antenna rounds, which left 181, 38 and then 10 nets over
the rule. The third round was running when this record was written, so this top has no final
database, GDS or sign-off yet.

The tap report of this run's tree stage, on placement parasitics, keeps insertion and the taps
within their targets but misses the main-domain skew at the slow corner:

.. code-block:: text

    target                                measured     limit result
    insertion, corner pin to any sink        5.147     6.000   pass
    spread of the partition taps             0.038     0.100   pass
    main-domain skew                         0.828     0.700   FAIL

The top's own flip-flops arrive from 4.39 to 5.15 ns, and the latest are the bank allocator's
(``request[0]``, ``bank_grant_id[10]``), 0.6 ns after the partitions' registers (4.54 to
4.58 ns). At the fast corner the skew is 0.30 ns.

The third attempt then finished on commit 0a877fb. Its antenna rounds left 181, 38, 10, 6, 1 and
2 nets. Route repair found misses on the extracted wires and ran every repair, this time without
RSZ-0074:

.. code-block:: text

    route repair: setup -0.107 ns, hold -0.878 ns, electrical violated, repair run
    [INFO RSZ-0034] Found 5 slew violations.
        0 |  0 |  0 |  0 | +0.0% | -0.878 | -1.283 | u_ring_master.ring_tx_data[3]$_DFF_P_/SCD
    [INFO RSZ-0032] Inserted 57 hold buffers.
    cells added, sized or moved: 87
    route violations: 0
    [INFO ANT-0002] Found 0 net violations.

The worst hold miss was a scan path into the ring master on ``ring_clk``, where the tree from the
new root spread its sinks. Fill, final, GDS and SPEF followed. This top was not taken to sign-off,
because the flow moved to the wider quadrant (fourth attempt) while it ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Development top
     - Third attempt
   * - global route time
     - 30 min
     - 5.5 min
   * - overflow
     - 0
     - 0
   * - setup at ss after global route
     - -0.91 ns (flow view)
     - -0.43 ns (flow view), -0.17 ns on ``clk``
   * - hold at ff after global route
     - -0.05 ns
     - -0.18 ns
   * - antenna nets left for detailed routing
     - 73
     - 14

Fourth attempt: the wider quadrant, two RTL changes and a re-timed tree
-----------------------------------------------------------------------

The flow took the quadrant sized for 48% utilization (1,632.54 x 516.80 um), which widened the
strip to 6,728.88 x 1,379.04 um (4.88 to 1). Two RTL changes answered the setup misses of the
earlier tops. The crossbar reads a registered copy of the bank allocator's owner table, so that
the lending logic stays beside the table, and the event builder adds each marker's count one cycle
after its pop, from registers (commit 6e21625). The tree stage held the taps back to the leaf
trees' mean, and hold was repaired again after the antenna diodes at global route.

At the tree stage, on placement parasitics and the quadrant's Liberty, the tap report passed:
insertion 5.718 ns, taps within 16 ps, skew 0.600 ns at ss (0.239 ns at ff). Global route had no
overflow, and setup and hold were met on ``clk`` (+0.39 ns, +0.05 ns); only a ``scan_en`` path
that the flow's constraints time missed (-0.06 ns). Detailed routing reached 0 violations, with
antenna rounds of 180, 33, 13, 10, 5 and 3 nets. Route repair found setup +0.594 ns and hold
+0.016 ns on the extracted wires, and the repair that it then ran changed no cell.

Sign-off of this top (commit eccf6a1 flow) failed three checks, and flat timing failed at ss:

.. code-block:: text

    FAIL  electrical   slew/func/ss_100C_1v60: 82 pins over; worst u_ring_master.ring_tx_data[3]$_DFF_P_/CLK 2.715 ns (at most 1)
                       capacitance/func/ss_100C_1v60: worst ring_clk 498.4 fF (at most 353.4)
    FAIL  slack        output_setup/shift/ss_100C_1v60: -0.55251 ns, u_ring_master.ring_tx_data[1]$_DFF_P_/Q to ring_tx_data[1]
    FAIL  ir           drop/VDD: 2.4613 % (at most 2), 44.3 mV at input18801 (508.3, 1368.16)
                       drop/VSS: 2.0747 % (at most 2), 37.3 mV at input19072 (5677.78, 1365.44)
    PASS  lvs          11 of 11 items passed, 1040 s
    flat timing func ss_100C_1v60: FAIL, 3 negative slacks
        setup -0.980 ns, out_ready to u_event_builder.out_data[16]
        hold  -0.680 ns, u_bank_allocator.bank_grant_id[6] to u_quadrant_2/bank_grant_id_q[0]
        setup -0.147 ns, u_quadrant_0/u_ring_writer.wr_data[29] to u_bank_0.u_sram

Causes:

- The quadrant's Liberty views had no wire delay. The view step extracted the routed quadrant and
  wrote its SPEF, but the extraction does not annotate the timer, so ``write_timing_model`` timed
  the partition without wires. Its clock tree path read 1.29 to 1.71 ns at ss, where flat timing
  put the flip-flops 2.1 to 2.7 ns behind the pin. The top's tree matched its own registers to the
  short figure, and the tap hold-back made the gap larger, so the partitions' registers arrived up
  to 2.4 ns after the top's. The tap report, which read the same view, could not see it.
- The tree builder moves the driver of a net that it is given to the middle of that net's sinks.
  The ``ring_clk`` root buffer placed beside the pin ended at (2,609, 607) um, and the port drove
  the long net again.
- The ring master's output registers were placed at x = 4,580 to 4,744 um, toward quadrant 3 where
  the ring returns, 4.6 mm from their pins. Their path to the pins took 7 ns of repeaters, which the
  shift mode's 50 ns period with the 40 ns ring budget does not leave, and their ``ring_clk``
  leaf net spanned 2.7 mm with 19 antenna diodes (2.7 ns clock edge at ss).
- The drop rose along the met4 straps from the bottom edge through the bands and the memory row
  (28 mV at y = 700 um), and reached 44 mV over the partitions and the column strip.

Fixes in the flow (commit 109accf): the view step reads its SPEF back before writing the views and
writes the measured insertion of the partition (2.11 to 2.72 ns at ss), which the tree and the tap
report now read; an arm of repeaters from beside the ``ring_clk`` pin to the root buffer after the
tree is built; every register that drives an output port seeded beside its pin before global
placement (42 registers); met4 straps of 3.2 um in place of 1.6 um.

Fifth attempt: the tree against the measured partition insertion
------------------------------------------------------------------

With views that carry their wires, the partitions' registers sit 2.11 to 2.72 ns behind their
pins at ss, and the taps were no longer held back. The tap report then showed what the earlier
views had hidden. Three tree stages were run on the same placement:

.. list-table:: Tap report at ss, placement parasitics
   :header-rows: 1

   * - Tree stage
     - Insertion (ns)
     - Tap spread (ns)
     - Main-domain skew (ns)
     - Latest top flip-flops
   * - measured insertion, hold-back with delay cells (commit 109accf)
     - 6.642
     - 0.030
     - 1.216
     - owner-table copy, behind a leaf level on 0.89 pF
   * - clock-net repair by wire length, clock buffers alone for the hold-back
     - 6.642
     - 0.028
     - 1.214
     - the same
   * - wide leaf-tree levels split into groups of four (commit 877a981)
     - 6.294
     - 0.020
     - 0.866
     - event builder receive slots of quadrant 3

At ff the last stage gives 2.323 ns, 0.007 ns and 0.300 ns. The partitions alone reach 6.06 ns at
ss (tap 3.34 ns, then 2.72 ns inside), so the insertion target cannot be met by the top's leaf
trees alone: the trunk and splits take 3.3 ns against the plan's 3.0 ns, and the partition's tree
2.72 ns against 2.5 ns. The skew counts from the earliest partition register, taken with the early
derate (3.32 + 2.11 ns), so it is the more pessimistic reading.

The repair of the clock nets by slew (``repair_clock_nets`` against 0.22 ns) inserted 2 buffers on
one long wire and did not touch the 0.89 pF level, which has many short branches. The split of such
levels (eight nets, loads spread over 616 to 2,344 um) moved the latest top registers 0.35 ns
earlier.

Sixth attempt: routed top with the frozen RTL (commit 41227ad)
---------------------------------------------------------------

The last tree stage was routed. Global route had no overflow and met hold on both clocks; its setup
misses were paths from ``scan_en``, which only the flow's constraints time. Detailed routing reached
0 violations, with antenna rounds of 185, 39, 18, 8 and 4 nets. Route repair first stopped with
RSZ-0074 while repairing those ``scan_en`` paths (setup -1.576 ns in the flow's view). It now judges
setup with ``scan_en`` and ``test_mode`` at 0 (setup +0.449 ns), and repaired only hold (-0.033 ns
on ``ring_clk``, one buffer), after which the top routed with 0 violations and 0 antenna nets.

Sign-off (``make top-signoff``, 8 threads):

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    FAIL  electrical   slew/func/ss_100C_1v60: 33 pins over; worst u_bank_2.u_sram/clk0 1.591 ns (at most 1)
    FAIL  clocks       slew/func/tt_025C_1v80: 708.56 ps (at most 150), quadrant_ring_rst_n[1]$_DFF_P_/CLK; 223 of 1917 pins over
                       port_skew/shift/ss_100C_1v60/ring_clk: 2.131 ns (at most 1.5), quadrant_ring_rst_n[2]$_DFF_P_/CLK

The run ended with DRC and LVS passing:

.. code-block:: text

    PASS  lvs          11 of 11 items passed, 1044 s
    PASS  drc          3 of 3 items passed, 1634 s
    SIGNOFF FAIL hit_buffer (not signed off): 28 passed; failed: clocks, electrical

Flat timing (``make flat-timing``) met setup in both modes at both
corners. Its one miss in each run is hold at the ``ring_tx_valid`` output (-0.102 ns at ss,
-0.066 ns at ff), whose register now sits at its pin. The tap report on the extracted top:

.. code-block:: text

    ss  insertion 6.871 ns (6.0)   tap spread 0.131 ns (0.100)   skew 1.065 ns (0.7)   FAIL
    ff  insertion 2.551 ns         tap spread 0.055 ns           skew 0.375 ns          pass

Routing added 0.1 ns of spread between the taps (the right-hand taps 3.78 and 3.82 ns, the left
3.69 and 3.71 ns). The SRAM clock pins and the slow clock pins at tt follow from the hold-back
buffers and the split groups, which were placed at their loads' middle and then legalized away
from the memories. These, the ``ring_clk`` reset registers far from their tree, and the output
hold at ``ring_tx_valid`` are the next work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of eccf6a1
     - Top of 41227ad
   * - sign-off slack, worst
     - -0.553 ns (ring output in shift)
     - all 42 items pass
   * - static drop, VDD / VSS
     - 2.46% / 2.07%
     - within 2%
   * - ``ring_clk`` at its port
     - 498.4 fF
     - not over its limit
   * - flat timing
     - setup -0.980 ns, hold -0.680 ns
     - setup met, hold -0.102 ns

Seventh attempt: a tree within the clock slew limit (commit 2710eff)
--------------------------------------------------------------------

The sixth attempt failed sign-off's clock check (708.56 ps of edge at tt against 150 ps, 223 of
1,917 pins over; ``ring_clk`` port skew 2.131 ns in shift against 1.5 ns) and its electrical check
(``u_bank_2.u_sram/clk0`` 1.591 ns at ss against 1 ns). Its build folder was lost with the machine,
so the diagnosis rests on the recorded lines and on a rebuild. With a clkbuf_16 every 2 mm the
scripted stages themselves carried 0.3 ns edges at ss, which is about 0.2 ns at tt. The hold-back
chose the slowest buffer that met its arrival and never looked at the edge, so a clkbuf_2 drove a
memory clock pin over a long wire after legalizing moved it away. The top's ``ring_clk`` registers
were clocked from the stock tree alone, about 2 ns before the partitions' ring registers.

Changes to the tree stage, tried on a scratch build with views from the quadrant's tree stage and
then run on the rebuilt quadrant:

* Scripted stages every 650 um at most, with a buffer at the foot of each riser (the partition's
  ``clk`` pin loads 62 fF), and the trunk rule at double spacing only. Stages of 650 um take
  0.42 to 0.48 ns at ss, so the corner pin to a tap takes 13 stages and about 5.0 ns, against
  3.7 ns for the sixth attempt's five stages.
* Tree buffers and hold-back cells fixed at a free site near their place before legalizing. A
  hold-back cell in front of a branch buffer had been legalized 330 um away.
* Hold-back: one clock buffer in front of the pins, chosen within 0.20 ns of edge at ss, then
  delay buffers in front of it. This took about 2 stages a group where clock buffers alone took
  4 to 6, and the stage ran in about 35 minutes.
* The leaf trees are held back until their latest pin, not their mean, reaches the partitions'
  mean, since the memory pins came 0.5 ns late the other way.
* The top's ``ring_clk`` registers are held back to the partitions' ring registers, whose
  insertion the quadrant's views now give (0.675 ns at ss).
* The tree stage is split in two. ``4_cts_balanced`` builds and balances the tree, and ``4_cts``
  sizes clock buffers up where an edge is over 0.22 ns at ss and repairs setup and hold.

Three repairs of the clock slew were tried after the balancing and dropped. Splitting long nets at
their loads' middle only moved the wire in front of the new buffers (0.6 ns edges at ss).
``repair_clock_nets`` inside the repair loop stopped with EST-0104, and so did ``insert_buffer``
after a resized cell that was not yet estimated. Splits and halfway repeaters in six rounds took the
clock pins below 150 ps at tt but the top's clock pins from 7.8 to 10.7 ns at ss:

.. code-block:: text

    clock slew repair: 17 drivers sized up, 386 groups split, ...
    clock clk all   sinks  1805  insertion min 4.390 mean 8.639 max 10.708 ns  skew 6.318 ns

so the repair stage now only sizes buffers up (17 of them, 37 nets still over 0.22 ns at ss). The balanced database of this run was written by
the tree stage of commit 32fca74, whose steps up to that point are those of the committed
``clock_tree.tcl``; the stage key was written for the committed scripts and the repair stage was
run from it, so the 40 minutes of balancing were not run a second time.

Tap report on the tree stage (placement parasitics):

.. code-block:: text

    ss  insertion 7.888 ns (6.0)   tap spread 0.034 ns (0.100)   skew 0.759 ns (0.7)   FAIL
    ff  insertion 2.985 ns         tap spread 0.013 ns           skew 0.311 ns          pass

Clock pin edges at tt on the same database, read with the typical Liberty and placement
estimates by a scratch script outside the flow: 226 of 2,932 pins over 150 ps, the worst 244 ps
(memory hold-back inputs on one builder leaf net, and the memory clock pins behind the repair's
long-wire buffers), against 708.56 ps worst in the sixth attempt's sign-off. Three of the four
``quadrant_ring_rst_n`` registers arrive 6.5 to 8.1 ns at ss, against about 5.1 ns for the ring's mean,
so the ``ring_clk`` port skew in shift is expected to stay over its limit.

The routed top of this attempt (``make top-final top-spef`` at commit 2710eff):

* Global route without overflow (21.29% of the resources used). Its setup misses, down to
  -3.14 ns, are paths from ``scan_en``, which only the flow's constraints time.
* Detailed route with 0 violations, antenna rounds of 209, 34, 12, 7, 2 and 0 nets.
* Route repair on the extracted wires: setup +0.374 ns with ``scan_en`` and ``test_mode`` at 0,
  hold -0.036 ns, 48 clock nets over 0.22 ns at ss. Ten cells were added, sized or moved and the
  top routed again with 0 violations and 0 antenna nets. The taps came 0.083 ns apart, so the tap
  trim kept clkbuf_16 at every riser (a clkbuf_8 overshot the latest tap).

Tap report on the extracted top (``make top-tap-report-final``):

.. code-block:: text

    ss  insertion 8.419 ns (6.0)   tap spread 0.080 ns (0.100)   skew 0.882 ns (0.7)   FAIL
    ff  insertion 3.187 ns         tap spread 0.031 ns           skew 0.343 ns          pass

The taps are at 5.42 to 5.50 ns at ss, 0.4 ns later than the estimate of the tree stage, since
the extracted stages are slower.

Flat timing across both levels (``make flat-timing``) now passes in both modes at both corners.
The hold miss at ``ring_tx_valid`` is gone, since the top's ring registers are now clocked with
the partitions' ring registers:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ss
     - +0.134
     - +0.255
   * - func, ff
     - +4.888
     - +0.033
   * - shift, ss
     - +6.699
     - +0.255
   * - shift, ff
     - +8.645
     - +0.033

Scan flush through every chain passes at both levels (``make scan-flush-quadrant``,
``make scan-flush-top``).

Sign-off (``make top-signoff``, 8 threads):

.. code-block:: text

    PASS  slack        42 of 42 items passed
    FAIL  electrical   slew/func/ss_100C_1v60: 8 pins over; worst output19582/A 1.353 ns (at most 1)
    FAIL  clocks       slew/func/tt_025C_1v80: 197.32 ps (at most 150), quadrant_ring_rst_n[1]$_DFF_P_/CLK; 70 of 1917 pins over
                       port_skew/shift/ss_100C_1v60/ring_clk: 2.0782 ns (at most 1.5), quadrant_ring_rst_n[2]$_DFF_P_/CLK at 6.981, mean 4.903
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 1779 s
    SIGNOFF FAIL hit_buffer (not signed off): 28 passed; failed: clocks, electrical, record

The record check failed because runs/signoff.csv held no row for the top, since the failing runs
before had not been recorded. The run was repeated with ``RECORD=1``. It gave the same two failures,
with the record check not applicable, and wrote the top's figures (setup slack +0.459 ns, hold
slack +0.049 ns, 199,221 um2 of cells, 171.3 mW) to runs/signoff.csv:

.. code-block:: text

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hit_buffer (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, faults, record

The memory clock pins no longer fail. The clock slew misses fell from 223 pins to 70 and the worst
from 708.56 to 197.32 ps, at the ``quadrant_ring_rst_n`` registers, which sit beside each
partition's ring reset pin far from the ``ring_clk`` tree and are reached through six repeaters
from one split group (6.5 to 8.1 ns at ss on the tree stage). The same registers set the
``ring_clk`` port skew. The new electrical misses are the port buffers of ``scan_out[13]`` to
``scan_out[16]``, whose nets run from the partitions' scan outputs to the bottom edge and were not
buffered by the route repair's ``repair_design``. The next work is to clock those reset registers
from a branch of their own and hold them back with the rest, and to buffer the partitions' scan
outputs at placement.

The project's own targets (``make targets``) all pass on this top:

.. code-block:: text

    PASS hold_buffers/assembled     1019 cells, 10217.3 of 1642019.8 um2, 0.62% (under 8%)
    PASS utilization/quadrant       46.86% with tap cells (at most 48.0%), 45.19% without
    PASS channels                   widest 39.56 um (at most 40.0 um)
    PASS ir_drop/VDD                1.6187% (at most 3.0%), 29.137 mV: partition 0.0076% (0.137 mV), top 1.6111% (29.000 mV)
    PASS ir_drop/VSS                1.2677% (at most 3.0%), 22.837 mV: partition 0.0076% (0.137 mV), top 1.2601% (22.700 mV)

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth attempt (41227ad)
     - Seventh attempt (2710eff)
   * - clock slew at tt, worst, pins over 150 ps
     - 708.56 ps, 223
     - 197.32 ps, 70
   * - memory clock pin slew at ss
     - 1.591 ns
     - within 1 ns
   * - ``ring_clk`` port skew in shift
     - 2.131 ns
     - 2.078 ns
   * - insertion at ss, extracted
     - 6.871 ns
     - 8.419 ns
   * - tap spread at ss, extracted
     - 0.131 ns
     - 0.080 ns
   * - main-domain skew at ss, extracted
     - 1.065 ns
     - 0.882 ns
   * - flat timing
     - hold -0.102 ns at ``ring_tx_valid``
     - met, hold +0.033 ns

``make signoff`` was not run as one command in this session. Its steps were run one by one on the
same build folder: ``quadrant-final``, ``quadrant-views``, ``top-final``, ``top-spef``,
``quadrant-signoff``, ``top-signoff``, ``top-tap-report-final``, ``flat-timing``, ``targets``,
``scan-flush-quadrant`` and ``scan-flush-top``; ``xcheck`` ran in CI.

Eighth attempt: the clock pins of the seventh by cause, and a tree laid out for delay
-------------------------------------------------------------------------------------

Every clock pin of the seventh attempt's top was read again at tt with sign-off's extracted wires
(``tt_025C_1v80.spef`` of its sign-off run), with the cell that drives it and that cell's net. The
70 register clock pins over 150 ps fall into four groups, and six macro clock pins were over as well
(sign-off's count of 1,917 pins holds registers only):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge at tt (ps)
     - Cause
   * - flip-flops behind two hold-back buffers of the left leaf tree
     - 58 (30 and 28)
     - 164 to 179
     - The balancing put one ``clkbuf_16`` in front of all early flip-flops of a driver, 30 and 28
       of them over 382 and 428 um, and nothing split the group afterwards.
   * - flip-flops of the builder's leaf net ``clknet_leaf_12_clk_leaf_left_net_regs``
     - 9
     - 190 to 192
     - One net with 10 loads over 553 um, its driver's input edge already 139 ps. The edge repair
       ran only after the balancing, with splitting turned off.
   * - ``quadrant_ring_rst_n[1]`` and ``[2]``
     - 2
     - 190 to 197
     - Placed beside each partition's ring reset pin, far from the ``ring_clk`` tree, each behind
       a repeater of ``repair_clock_nets`` at the end of 730 um of wire.
   * - ``u_ring_master.u_node.copy[38]``
     - 1
     - 173
     - A split group of 3 loads over 922 um.
   * - partition ``ring_clk`` pins of quadrants 0 and 3, memory ``clk0`` of banks 0 and 4
     - 4 macro pins
     - 181 to 233
     - Single loads at the end of 610 to 790 um behind the same repeaters.
   * - partition ``ring_clk`` pins of quadrants 1 and 2
     - 2 macro pins
     - 164 to 168
     - Two loads over 430 um on a level of the ``ring_clk`` builder's tree.

The tree stage's own estimate saw all of them: at tt on placement parasitics the same pins read
within -8% to +25% of their extracted edge (median ratio 0.99), so the tree can be judged before
routing. Each group was fixed at its cause in one tree stage:

* Every clock net below the scripted tree is brought within 0.22 ns at ss (about 135 ps at tt)
  before the balancing, with drivers sized up, groups of loads split and long nets repeated, so
  that the balancing measures arrivals through the final buffers.
* A group of clock pins held back behind one buffer keeps to 16 pins and 120 um (width plus
  height), and is halved along its longer side until it does.
* The four ``quadrant_ring_rst_n`` registers are placed at the ring master, beside quadrant 0's
  ring pins, so they are on the ``ring_clk`` tree with the master's registers and held back with
  them. Their legs into the partitions have the ring's 40 ns and are repeated along the band. A
  branch of their own, held back, would have kept them beside each partition at the end of a
  second long ``ring_clk`` wire, for no gain on a 40 ns leg.
* The tap report reads the edge at every clock pin at ss, tt and ff, and the target of 150 ps at
  tt is judged there on placement parasitics before the tree is routed.

The electrical misses had one cause: the partitions' scan outputs reached the bottom edge through
buffers that timing-driven placement and ``repair_design`` had laid along the memory row, with
1.3 to 1.5 mm of wire left in front of the port buffers. Placement now takes those buffers out and
lays every leg between a partition pin and a top pin (40 scan legs, ``test_mode``, ``scan_en``) and
the four ring reset legs through the middle of the band, with a ``buf_8`` at equal steps of at most
600 um, down to the bottom edge through the control block. Every other net over 800 um gets
repeaters from ``repair_design -max_wire_length`` at placement.

The trunk itself was laid out again for delay (plan, Clocking): stages of up to 1.8 mm in place of
650 um, six buffers from the corner pin to a partition's ``clk`` pin in place of 13, under a
clock-path transition limit of 0.55 ns in the SDC. The global router now gives clock nets that drive
no register met4 and met5 only, since with met3 in the range the seventh attempt's trunk had been
routed on met3 and met4.

Tree stage of the eighth attempt (commit 1e40779, placement parasitics, 4 threads, 66 minutes, of
which the balancing took about 45):

.. code-block:: text

    clock tree: 15 buffers, taps at x 855.8, 2527.9, 4200.0, 5872.1 um, trunk at y 760.5 um
    clock sink edges: 55 drivers sized up, 59 buffers beside groups of clock pins, 0 nets with clock pins over 0.22 ns
    clock tree: top registers and memories at 5.497 ns, partition registers at 6.012 ns
    clock tree: taps held back by 0 stages ()
    clock tree: top ring registers at 3.722 ns, partition ring registers at 4.942 ns
    clock tree: 0 clock pins over 0.22 ns at ss

The scripted stages at ss, on placement parasitics, against the Liberty estimate of the plan:

.. list-table::
   :header-rows: 1

   * - Stage
     - Length (um)
     - Delay (ns)
     - Edge handed on (ns)
   * - pin to ``clk_root``, up the left edge and along the band
     - 1,364
     - 0.52
     - 0.36
   * - ``clk_root_1``, ``clk_root_2``
     - 1,364 each
     - 0.64 each
     - 0.37, 0.39
   * - first split (``clk_split_left``, ``clk_split_right``)
     - 1,672
     - 0.71
     - 0.48, 0.47
   * - second split (``clk_tap_0`` to ``clk_tap_3``)
     - 839
     - 0.58
     - 0.25
   * - riser foot buffer to the partition's ``clk`` pin
     - 80
     - 0.40
     - 0.16

The taps arrive at 3.48 to 3.51 ns at ss, against 5.4 ns for the seventh attempt's 13 stages.
The tap report on this stage (``make top-tap-report``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Taps (ns)
     - Insertion (ns)
     - Tap spread (ns)
     - Main-domain skew (ns)
     - Worst edge at a clock pin (ns)
   * - ss
     - 3.48 to 3.51
     - 6.400
     - 0.023
     - 0.805
     - 0.213
   * - tt
     - 1.93 to 1.95
     - 3.565
     - 0.012
     - 0.443
     - 0.140, none over 0.150
   * - ff
     - 1.29
     - 2.384
     - 0.008
     - 0.313
     - 0.106

The edge at all 1,937 clock pins was within 150 ps at tt on placement parasitics, so the tree was
routed. Insertion and skew at ss are set by the partitions' registers (taps at 3.51 ns plus the
partition's own 2.11 to 2.72 ns, so 5.60 to 6.23 ns) and by the left leaf tree, whose latest
flip-flops (``u_event_builder.slot_write``, ``u_bank_allocator.banks_free``) come at 6.40 ns behind
ten buffers from the branch buffer, two of them added by the group split and the edge repair. The
cost of the leaf trees is 0.17 ns over the partitions' latest registers.

Two further points came out of this stage. A net inside the builder's left tree
(``clknet_leaf_12_clk_leaf_left_net``) carries a 0.81 ns edge at ss after the balancing, over the
0.55 ns clock-path limit, since the edge repair before the balancing judged only nets with clock
pins. The placed ``scan_en`` leg, laid out as a chain along the band like the scan legs, reached
``u_quadrant_3/scan_en`` 0.82 ns after the flow view's 12.5 ns bound (``scan_en`` is held constant
in both sign-off modes, so only the flow times this path).

Global route first ran with clock nets held to met4 and met5 (commit 1e40779). The router routes
every clock net first within that range, and with 1,002 of them it was still removing overflow
after 33 extra iterations (about 20 minutes), and dropped the trunk's non-default rule "to reduce
congestion". The range went back to met3 to met5 (commit b2edfca), and
global route was run again on the same tree database with ``make -o`` on the placement and tree
stages, whose stage keys had taken the met4 to met5 setting. Those stages pass the setting only to
``set_routing_layers`` and route nothing, but a rebuild from an empty folder has not yet confirmed
that they give the same database. With met3 open global route finished without overflow (21.19%
of the resources, 3,996,507 um of wire), and the trunk went back to met3: on the routes'
parasitics its first splits hand on 0.65 and 0.72 ns at ss, over the 0.55 ns limit.

A probe of global route alone (not kept) closed met1 and met3 with a region adjustment of 1.0 over
the rows of the trunk (y 759.6 to 769.0 um). The trunk's nets still went to met3 (1,690 um of the
first split's 1,672 um span on met3, 76 um on met4), so the region adjustment does not steer these
nets. Holding the trunk to met4 and met5 needs either its own wires laid before global route or a
layer range for its nets alone, and is left open.

A ninth tree stage on the same placement (not adopted) held clock pins to 0.20 ns at ss and put a
``clkbuf_16`` halfway along any tree net over the clock-path limit before the balancing. The two
repairs worked against each other: the buffers beside groups of clock pins lengthened their
drivers' nets, the halfway buffers took whole sides of those nets, and after three rounds 133 nets
were left over their limits (``clk_sink_20_net`` 0.74 ns among them). The run was stopped before
its balancing ended. Its placement change, which leaves ``scan_en`` to ``repair_design`` because it
also feeds the top's logic, placed with setup slack -0.04 ns and was kept.

Route of the eighth attempt: global route without overflow, detailed route with 0 violations and 0
antenna nets after its antenna rounds, and a route repair that read 3.78 to 3.82 ns at the taps
(spread 0.039 ns), setup -0.893 ns in the flow view (the ``scan_en`` path above), hold +0.023 ns,
repaired the electrical misses and routed again with 0 violations and 0 antenna nets.

Tap report of the routed top (``make top-tap-report-final``, extracted):

.. list-table::
   :header-rows: 1

   * - Corner
     - Taps (ns)
     - Top flip-flops (ns)
     - Memory clock pins (ns)
     - Insertion (ns)
     - Tap spread (ns)
     - Skew (ns)
     - Worst edge at a clock pin (ns)
   * - ss
     - 3.79 to 3.83
     - 5.54 to 6.85
     - 6.32 to 7.04
     - 7.044
     - 0.039
     - 1.140
     - 0.253
   * - tt
     - 2.14 to 2.17
     - 3.12 to 3.87
     - 
     - 3.982
     - 0.031
     - 0.658
     - 0.152, 4 pins over 0.150
   * - ff
     - 1.40 to 1.42
     - 2.06 to 2.54
     - 
     - 2.581
     - 0.019
     - 0.395
     - 0.109

Routing added 0.3 ns at the taps, since the trunk went to met3 and its first split hands on 0.62 ns
at ss in place of 0.48, and it spread the leaf trees: bank 0's ``clk0`` came 0.8 ns later than on
the tree stage and sets the insertion. The four pins over 150 ps at tt are flip-flops of
``u_event_builder.g_quadrant[2].g_slot[1]`` (152.42 ps), 12 ps over their tree-stage estimate.

The clock-path transition check (``make clock-transition``) fails: 48 pins over 0.55 ns at ss and
one at tt and ff. Nearly all sit on two nets. The trunk's first split on met3 hands 0.62 ns to the
tap, leaf and ring branch buffers and the diodes on its net. The builder's net
``clknet_leaf_12_clk_leaf_left_net`` drives four of the buffers that the edge repair put beside
groups of clock pins, spread over the band, and hands 1.44 ns at ss to ``clk_sink_14`` (0.99 ns at
tt). The edge repair sized that net's driver but never judged the net itself, since it held only
nets with clock pins to a limit. The same pin is sign-off's electrical miss.

Sign-off (``make top-signoff`` with ``RECORD=1``, 8 threads):

.. code-block:: text

    FAIL  electrical   slew/func/ss_100C_1v60: 1 pins over; worst clk_sink_1420564/A 1.437 ns (at most 1)
    FAIL  slack        setup/func/ss_100C_1v60: -0.032911 ns (at least 0), out_ready to u_event_builder.out_data[3]$_SDFFE_PN0P_/D; 1 of 5172 endpoints miss
    FAIL  clocks       slew/func/tt_025C_1v80: 152.42 ps (at most 150), u_event_builder.g_quadrant[2].g_slot[1].entry[20]$_DFF_P_/CLK; 4 of 1917 pins over

The full run also failed LVS and the level check on the quadrant ("no run of its own has judged
this GDS"): the new checkout's file dates had made ``make top-final`` stream the quadrant's GDS
again, with a new date in its header, after the quadrant's sign-off report was written. The quadrant
was signed off again on that GDS (``make quadrant-signoff``, SIGNOFF PASS, the same figures), and
the top's LVS and level check were run again on their own (``signoff run --only lvs,levels``, out
folder ``build/signoff/hit_buffer_lvs``): both pass. DRC passed in the full run (2,351 s). The GDS
rules now go by content keys, and the GDS carries no dates (commit 514fc05).

The ``ring_clk`` port skew in shift, which the seventh attempt failed at 2.078 ns, now passes, and
the scan outputs' port buffers are within the electrical limit. The setup miss is an output
register of the event builder fed from ``out_ready`` (5.0 ns input budget), whose path carries a
hold delay cell that the repair put on that input (``hold21668``, ``dlygate4sd3_1``, 1.47 ns at
ss); flat timing finds the same path 1 ps short (``make flat-timing``: func ss setup
-0.001 ns, hold +0.304 ns; func ff hold +0.023 ns; shift ss and ff met).

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh attempt (2710eff)
     - Eighth attempt (1e40779, routed from b2edfca)
   * - stages from the corner pin to a tap
     - 13
     - 6
   * - taps at ss, extracted
     - 5.42 to 5.50 ns
     - 3.79 to 3.83 ns
   * - insertion at ss, extracted
     - 8.419 ns
     - 7.044 ns
   * - main-domain skew at ss, extracted
     - 0.882 ns
     - 1.140 ns
   * - clock pins over 150 ps at tt, worst
     - 70, 197.32 ps
     - 4, 152.42 ps
   * - ``ring_clk`` port skew in shift
     - 2.078 ns, fail
     - pass
   * - electrical misses at ss
     - 8 scan output port buffers, 1.353 ns
     - 1 clock buffer input, 1.437 ns
   * - setup at sign-off
     - +0.459 ns
     - -0.033 ns, one path

A tenth tree stage (not routed, not adopted) ran on a placement that leaves ``scan_en`` to
``repair_design`` (commit 1e95688): clock pins held to 0.20 ns at ss, then a separate pass that
sizes up or repeats halfway any tree net over 0.55 ns, then the clock pin pass once more. The
clock pins came within 125 ps at tt (0 over 150 ps) and the tree repair left 6 nets over 0.55 ns
(up to 0.81 ns, repeaters whose loads still spread far on one side), which the tree's repair stage
then sized within the limit. But the repeaters fell on the left memory tree: banks 0 to 2 came at
7.51 to 7.80 ns at ss, against 6.13 ns for banks 4 and 5, so insertion rose to 7.80 ns and skew to
2.21 ns on placement parasitics (6.40 and 0.81 ns on the eighth attempt's tree stage). A tree net
with loads spread far needs its loads split into groups, each behind its own buffer, ahead of the
balancing, rather than a repeater halfway to all of them.

Ninth attempt: clock nets estimated where they are routed, and a branch for each far group
------------------------------------------------------------------------------------------

The eighth attempt was balanced on clock wires estimated on met5 and routed on met3, and its
misses follow from that and from one builder net. The trunk's first split, planned on met5, handed
on 0.62 ns at ss on met3, where a minimum-width wire has 8.8 times the resistance per um and 1.4
times the capacitance (the platform's layer values). Bank 0's ``clk0`` came 0.8 ns later than on
the tree stage. The builder net ``clknet_leaf_12_clk_leaf_left_net`` drove edge-repair buffers from
x 500 to 3,080 um and handed 1.44 ns to the furthest. The changes, all on the tree stage and the
route repair (commits da127f9 to 728f8a3):

* Every clock net without clock pins of more than 200 um of span, the trunk and splits among them,
  runs on a wire rule of triple width on met3 and met4 and double spacing on met3 to met5
  (``clock_wide``, flow/hit_buffer/clock_wires.tcl). A wider met3 wire adds little capacitance,
  since fringe and coupling are most of it (the technology LEF gives 0.012 fF/um2 of area against
  0.041 fF/um of edge), and its resistance falls to a third.
* Those nets are estimated on met3 across and met4 up and down at that width, on the tree stage, in
  the tree's repair stage and in the tap report. The tap report had estimated them on met5 like the
  eighth tree stage, so its first reading of this tree (ss insertion 6.489 ns, skew 0.883 ns) was
  not the tree that was balanced (7.456 and 1.285 ns on the tree's own estimate).
* The trunk's stages are held to 1.45 mm, since on met3 at triple width the first split of 1.68 mm
  handed on 0.61 ns at ss on that estimate. Each first split now has two stages, seven in all from
  the corner pin to a partition's ``clk`` pin.
* The edge repair judges every net of the tree below the trunk, its tree pins against the
  clock-path limit of 0.55 ns as well as its clock pins against 0.20 ns at ss, and repairs upstream
  nets first. A group of loads away from the driver gets a branch of its own: a ``clkbuf_16``
  beside the driver, ``clkbuf_16`` repeaters every 800 um along the group's path, and a
  ``clkbuf_8`` beside a group of clock pins. The older split into groups of four branch buffers,
  which had left nets of 1.6 mm handing on 0.91 ns, is dropped. The repair runs once more after
  the balancing, which had left 16 clock pins over 0.22 ns at ss on the first run of this tree.
* The route repair repairs setup wherever the functional slack is under 0.10 ns (0.05 ns, and only
  on a negative slack, before).

Two runs of the tree stage were stopped and their code fixed before the one kept: the first placed
no repeaters, since ``insert_buffer`` appends a number to the name that it is given and the script
looked the new cell up by that name (``RSZ-3015``, no loads), and the second still carried the
groups of four. The kept tree stage (commit 728f8a3, 4 threads, 54 minutes):

.. code-block:: text

    clock tree: 17 buffers, taps at x 855.8, 2527.9, 4200.0, 5872.1 um, trunk at y 760.5 um
    clock sink edges: 47 drivers sized up, 163 buffers on branches of their own (81 of them clkbuf_16), 49 nets ... over
    clock tree: top registers and memories at 6.326 ns, partition registers at 6.802 ns
    clock tree: taps held back by 0 stages ()
    clock sink edges: 0 drivers sized up, 0 buffers on branches of their own (0 of them clkbuf_16), 1 nets ... over
    clock tree: 0 clock pins over 0.22 ns at ss
    clock wires: 121 more clock nets without clock pins on clock_wide, 61399 um of half-perimeter

The tap report on this stage (``make top-tap-report``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Taps (ns)
     - Memory clock pins (ns)
     - Insertion (ns)
     - Tap spread (ns)
     - Main-domain skew (ns)
     - Worst edge at a clock pin (ns)
   * - ss
     - 4.28 to 4.30
     - 6.70 to 7.07
     - 7.438
     - 0.021
     - 1.047
     - 0.210
   * - tt
     -
     -
     - 4.234
     - 0.012
     - 0.608
     - 0.136, none over 0.150
   * - ff
     -
     -
     - 2.797
     - 0.007
     - 0.418
     - 0.102

Every clock pin was within 150 ps at tt on placement parasitics, so the tree was routed. On this
estimate the memories' clock pins lie within 0.37 ns of one another (0.97 ns on the first run of
this tree, where bank 0's ``clk0`` came last at 7.46 ns behind three repeaters), and the latest pin
is a flip-flop of the bank crossbar (``u_bank_crossbar.g_bank[0].read_owner[0]``, 7.438 ns) behind
the left leaf tree. The seventh trunk stage and the more resistive estimate put the taps at 4.3 ns,
so the insertion budget of 6.6 ns is missed on this estimate by the trunk alone with the partition's
own 2.72 ns behind it.

Global route ended without overflow after 32 extra iterations (4,083,813 um of wire, 22.01% of the
resources). Setup on the routes' estimate was -0.90 ns, on paths from ``scan_en`` to scan enable
pins and to the partitions' ``scan_en`` bound, which no sign-off mode times (``scan_en`` is held
constant in both).

The ninth attempt routed with 0 violations, and its route repair read the taps at 3.86 to 3.93 ns at
ss on its own extraction. That extraction, however, left 64 of the nets on the wide rule with loads
missing: their RC networks fall apart at the points where the router changes from the rule's width
to the pins' (``report_parasitic_annotation``: 64 partly annotated drivers, all on the clock
network, for example ``clk_root_2_net``, whose resistors form four pieces). The project's tap
report, clock-transition check and views check stop on them, and flat timing leaves a section
unproduced. Sign-off's own extraction finds the same nets (``signoff run --only timing``, out folder
``build/signoff/hit_buffer_timing``):

.. code-block:: text

    FAIL  parasitics   0 of 3 items passed
          fail ss_100C_1v60: 64 of 17464 loaded nets have no or partial parasitics (unrouted or open?): clk_sink_160_net20706, ...
    FAIL  slack        36 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.17026 ns (at least 0), out_ready to u_event_builder.out_data[24]$_SDFFE_PN0P_/D
          fail hold/func/ff_n40C_1v95: -0.07473 ns (at least 0), col_valid[29] to u_quadrant_3/col_valid[5]

Its slacks are read on broken clock networks and say little. The wide rule cannot be judged by
either extraction, so the ninth attempt is not adopted, and the tree scripts went back to those of
commit 790eb78 (commit d0a1377). A clock wire of lower resistance needs another way: a rule that
the extractor follows (a width without tapering at the pins), or the trunk held to met5.
