Quadrant sign-off
=================

``make quadrant-signoff`` runs ``signoff run signoff/quadrant.toml -j 6 --record --out
build/signoff/quadrant_full`` on the finished quadrant (``final.odb``, ``final.gds`` and the
synthesized netlist). The folder is kept apart from ``build/signoff/quadrant``, which the function
checks of ``make test`` empty on every run.

First run
---------

The first finished quadrant had a clean detailed route, three rounds of antenna repair, filler
cells and metal fill on met1 to met4. The whole run took 11 minutes at six cores and ended in
SIGNOFF FAIL:

.. code-block:: text

    FAIL  antenna      0 of 1 items passed, 127 s
            fail nets: 2 nets break an antenna rule: _12324_ on met2 at _31128_/A2 (ratio 460.33, at most 400.00),
            u_overflow_flags.flags[467] on met3 at u_overflow_flags.flags[484]$_DFF_P_/SCD (ratio 992.65, at most 400.00)
    FAIL  electrical   9 of 13 items passed, 361 s
            fail slew/func/ss_100C_1v60: 955 pins over; worst _31021_/B 1.758 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 96 pins over; worst _28324_/X 93.35 fF (at most 81.49)
    FAIL  slack        29 of 30 items passed, 362 s
            fail setup/func/ss_100C_1v60: -0.43026 ns (at least 0), u_matcher.marker_crossing[3]$_DFFE_PP_/Q
            to u_match_queue.g_marker[27].value[14]$_DFF_P_/D; 38 of 14954 endpoints miss, by 12.7 ns in all
    ERROR record       0 of 1 items passed, 0 s

Every other check passed, among them drc, lvs, routing, clocks (clock-pin slew at typical and port
registers near the mean arrival), ir, gatesim, equiv, rtl, crossings and mutants.

Causes
~~~~~~

The extracted wires load the nets about a fifth more than the flow's estimates after global route
(``_31651_/Y``: 30 fF estimated, 39.8 fF extracted; ``_28324_/X``: 80 fF and 93.4 fF). Repair had
left many small gates (``o21ai_0``, ``a31oi_1``, ``clkbuf_1``) just under the slew limit of 1.5 ns,
and extraction took 955 pins over it. The worst setup path is the same story: the matcher's marker
crossing (fanout 34, 237 fF) runs through a ``clkbuf_1`` at 1.38 ns of slew and three gates at
1.40 to 1.46 ns into the compare of all 32 marker entries.

The two antenna nets are what three rounds of repair and routing left over: 58 nets after the
first detailed route, 15 after the second, 5 after the third, 2 at the end.

The record check needs a row for the quadrant in the run table of sign-off, which is written once
the run passes.

Fixes for the next run
~~~~~~~~~~~~~~~~~~~~~~

* ``repair_design`` after the tree and at global route works to 30% below the slew and capacitance
  limits (``electrical_margin``).
* Setup repair at global route works to a margin of 0.3 ns (``setup_margin``).
* Antenna repair after detailed routing takes one pass a round, as the tool asks, and runs up to
  five rounds.

Second run
----------

With the margins above, the flow was rebuilt from the tree. The electrical and antenna checks then
passed (worst slew 1.243 ns against 1.5, no antenna net), and only the setup check at ss failed, on
the same path:

.. code-block:: text

    FAIL  slack        29 of 30 items passed
            fail setup/func/ss_100C_1v60: -0.24956 ns (at least 0), u_matcher.marker_crossing[0]$_DFFE_PP_/Q
            to u_match_queue.g_marker[27].value[14]$_DFF_P_/D; 32 of 14954 endpoints miss, by 6.618 ns in all

The path reads the overflow flag of the marker's crossing, a 1,024-way select on
``marker_crossing``, and ends on the flag bit of all 32 marker entries. The setup margin at global
route did not hold after extraction, because the select's first stages are small gates
(``clkbuf_1``, ``clkinv_1``, ``o21ai_0``) on nets that the extracted wires load more heavily.

Route repair
~~~~~~~~~~~~

A stage after detailed routing (``flow/quadrant/route_repair.tcl``) reads the routed quadrant's
own extracted parasitics (``flow/common/extract.tcl``, one session a corner), repairs setup with a
margin of 0.05 ns and hold, legalizes, removes the wires of every net on a cell that was added,
sized or moved, and routes those nets again with the same antenna rounds. It sized three cells
and added 22 hold buffers, and the route ended with no violation in 9 minutes:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.235 |       -7.0 |       -6.1 |     32 | u_match_queue.g_marker\[27\].value\[14\]$_DFF_P_/D
    final |       0 |       3 |        0 |      0 |     0 |    +0.0% |    0.088 |       -6.8 |        0.0 |      0 | u_match_queue.g_marker\[27\].value\[14\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 22 hold buffers.
    cells added, sized or moved: 57
    route violations: 0

Third run
---------

The quadrant with the route repair gave SIGNOFF PASS, and ``--record`` wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS quadrant: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run
   * - setup slack, func, ss (ns)
     - -0.430
     - -0.250
     - 0.078
   * - hold slack, ff (ns)
     - 0.036
     - 0.049
     - 0.049
   * - pins over the slew limit, ss
     - 955
     - 0
     - 0
   * - antenna nets
     - 2
     - 0
     - 0
   * - cell area (um2)
     - 358,130
     - 361,340
     - 361,611

The routed quadrant of the third run fills 52.4% of its core with tap cells (50.7% without),
against the 48% of the specification, because the floorplan had sized the core for 1.15 times
the synthesized cell area and the routed quadrant holds 1.22 times. Its core is therefore widened
(``growth`` 1.22, ``aspect_ratio`` 3.08 in ``flow/quadrant/settings.tcl``), and this run's figures
stand for the narrower core only.

Fourth run: a wider core
------------------------

With ``growth`` 1.22 and ``aspect_ratio`` 3.08 the core became 1,523.98 x 495.04 um (die
1,544.22 x 516.80 um). The flow ran from the floorplan to GDS with the same stages, and every check
passed but the clock check:

.. code-block:: text

    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.32876 ns (at most 0.3), g_region[7].u_region_fifo.write_pointer[2]$_SDFFE_PN0P_/CLK
            at 2.49, mean 2.819; 3 of 750 port registers over
            fail slew/func/tt_025C_1v80: 222.72 ps (at most 150), col_data_q[7]$_DFF_P_/CLK; 4 of 7370 pins over
    SIGNOFF FAIL quadrant (not signed off): 26 passed; failed: clocks

Cell area was 362,490 um2 in a core of 754,430 um2 (48.05%), so the wider core meets the
utilization within a twentieth of a point. The wider rows spread the column-group registers along
the top edge further from the tree's taps: a leaf net to ``col_data_q[7]`` at the left end carries
a slow edge, and the port registers of region 7 at the right end are clocked 0.33 ns ahead of the
mean. Neither was looked at further in this run, so the flow keeps the narrower core of the third
run, which signs off, and the utilization stays open with its figure in ``signoff/pending``. The
next attempt needs the leaf clusters of the column-group registers bounded by the port registers'
own row, so that the ends of the wider core get their own buffers.

Fifth run: the narrower core rebuilt, with the sharper bench
------------------------------------------------------------

The flow at commit cdf8f5f rebuilt the quadrant of the third run from its floorplan, and
``make quadrant-signoff`` gave the same figures as the third run (``runs/signoff.csv`` unchanged),
so the build repeats at six threads. Two bench checks added at commit 1dcff7e raised the mutants
caught in the full draw:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 600 s
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS quadrant: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The three mutants left are described in the verification document.

Sixth run: a wider core with port registers held to the mean
--------------------------------------------------------------

The fourth run's two clock misses were taken up on a copy of the flow outside the committed one,
with three changes to the tree stage:

- leaf clusters of at most 16 flip-flops within 60 um (were 20 and 80), so that the ends of the
  wider core get leaf buffers of their own,
- after the tree, every register on a port path (750 found by tracing from the ports through logic)
  that is more than 0.15 ns ahead of the mean clock arrival is held back by a buffer in front of
  its group, with the same stepwise hold-back as the top's tree,
- a maximum clock-path transition of 0.24 ns at the slow corner for the clock net repair.

At the fourth run's core (``growth`` 1.22, ``aspect_ratio`` 3.08) the tree stage held three
groups back, and sign-off then passed every check of the design, clocks included. Only the
comparison with the recorded figures failed, because the core and die areas differ from the
recorded narrower core:

.. code-block:: text

    PASS  clocks       16 of 16 items passed
    port_skew/func/ss_100C_1v60/clk 0.18666 ns (at most 0.3), u_match_queue.marker_read_pointer[4]$_SDFFE_PN0P_/CLK at 2.959, mean 2.773
    slew/func/tt_025C_1v80 116.82 ps (at most 150), u_match_queue.g_marker[21].value[2]$_DFF_P_/CLK; 0 of 7370 pins over
    SIGNOFF FAIL quadrant (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Sixth run
   * - port skew at ss
     - 0.329 ns
     - 0.187 ns
   * - clock pin slew at tt
     - 222.7 ps
     - 116.8 ps
   * - setup, hold
     - not recorded
     - +0.289 ns, +0.049 ns
   * - cell area
     - 362,490 um2
     - 364,737 um2

The project's own measure, which counts the tap cells, still gives 50.02% (48.35% without them),
because the smaller clusters and the hold-back buffers added cell area and the target counts taps:

.. code-block:: text

    FAIL utilization/quadrant       50.02% with tap cells (at most 48.0%), 48.35% without

Seventh run: a core sized for 48% with taps
--------------------------------------------

The third attempt kept the sixth run's tree stage and sized the core for 48% with the taps
counted (``growth`` 1.29, ``aspect_ratio`` 3.26, core 1,612.30 x 495.04 um, die 1,632.54 x
516.80 um). Every design check of sign-off passed again, and only the comparison with the recorded
narrower core failed:

.. code-block:: text

    port_skew/func/ss_100C_1v60/clk 0.21343 ns (at most 0.3), col_data_q[96]$_DFF_P_/CLK at 3.012, mean 2.799
    slew/func/tt_025C_1v80 126.58 ps (at most 150), u_match_queue.g_marker[6].value[1]$_DFF_P_/CLK; 0 of 7370 pins over
    setup/func/ss_100C_1v60 0.10612 ns (at least 0)
    SIGNOFF FAIL quadrant (not signed off): 27 passed; failed: record
    PASS utilization/quadrant       46.86% with tap cells (at most 48.0%), 45.19% without

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run (committed flow)
     - Seventh run
   * - utilization with taps
     - 52.4%
     - 46.86%
   * - setup at ss, hold at ff
     - +0.078 ns, +0.049 ns
     - +0.106 ns, +0.041 ns
   * - cell area
     - 361,611 um2
     - 360,700 um2
   * - die
     - 1,460.96 x 516.80 um
     - 1,632.54 x 516.80 um

The flow of this run is kept on the branch ``quadrant-wider-core`` (commit b537465). It is not yet
the committed flow, for two reasons. The project's floorplan check holds the placed quadrant to
43 to 53%, and this core places at 41.0%, so the check's band has to be derived again for a
routed target that counts the taps. The top's floorplan, channels and tree also follow from the
quadrant's width (4 x 1,632.54 um of partitions against 4 x 1,460.96 um), so the top is built
again once the flow takes this core. Until then the committed flow keeps the narrower core of the
fifth run, whose quadrant the top is built from.

Eighth run: the wider core in the committed flow
------------------------------------------------

The flow then took the seventh run's settings (commit 958be9a), and the floorplan check's band
was derived again from that run. The placed quadrant is at 41.0% and the routed one at 46.86%
with its taps, so the tree, the repairs and the hold buffers add about six points, and a placed
figure of 39 to 45% routes near 48%. The check passes on the new core and fails on the fifth run's
placed database, as it must:

.. code-block:: text

    PASS utilization            placed 41.0%, held to 39 to 45%
    FAIL utilization            placed 46.0%, held to 39 to 45%     (fifth run's 4_place.odb)

Every stage key of the quadrant was the same as on the branch, so the committed flow rebuilt the
seventh run's database unchanged. ``make quadrant-signoff RECORD=1`` on commit eccf6a1 then gave
SIGNOFF PASS with the seventh run's figures, now recorded in runs/signoff.csv:

.. code-block:: text

    figures: ... cell_area_um2=3.607e+05 ... setup_slack_ns=0.10612 hold_slack_ns=0.04057 ...
    SIGNOFF PASS quadrant: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Ninth run: rebuilt on an empty build folder
-------------------------------------------

The quadrant was built again from a clean build folder on another machine with the flow of the
eighth run (the quadrant's scripts and RTL are unchanged since commit eccf6a1; only its view step
now also writes the ``ring_clk`` insertion). Synthesis to routing took about 1 h 50 min at six
threads, most of it in the detailed route and its antenna rounds. ``make quadrant-signoff RECORD=1``
gave the same figures as the eighth run, so the pinned thread count repeats the database:

.. code-block:: text

    figures: ... cell_area_um2=3.607e+05 ... setup_slack_ns=0.10612 hold_slack_ns=0.04057 ...
    SIGNOFF PASS quadrant: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The views written from this database give the top these insertions from the partition's pins to
its registers (``quadrant_*_insertion.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ns, least, most, mean)
     - ``ring_clk`` (ns, least, most, mean)
   * - ss
     - 2.113, 2.725, 2.512
     - 0.599, 0.702, 0.675
   * - tt
     - 1.189, 1.538, 1.396
     - 0.346, 0.410, 0.392
   * - ff
     - 0.787, 1.014, 0.919
     - 0.238, 0.281, 0.269
