Release 1.3 top and own checks
==============================

Release 1.3's top is release 1.2's finished top, unchanged, with the patched quadrant in its GDS and
the patched quadrant's views at sign-off (``mk/release_1_3_top.mk``). This record covers its
assembly, its sign-off and the project's own checks on both release 1.3 databases. Two builds were
made, each from copies of the release 1.2 clean run's ``quadrant``, ``hit_buffer``,
``hit_buffer_eco`` and ``eco`` folders, with no flow stage of release 1.1 or 1.2 run in them. The
first took the quadrant ECO's first version (xor gates amid the arbiter, runs/quadrant_eco.rst,
section First attempts) and ran at commits 6a697ee and a58131e. The second is the build of the
quadrant ECO itself, with the signed-off quadrant of commit 8c8324e, and ran the top, its sign-off
and every check at commit 0c1faf8. The figures below are the second build's unless a paragraph
says otherwise.

Assembly
--------

``make eco2-final`` copied release 1.2's final database, DEF, netlist and three SPEF into
``build/hit_buffer_eco2`` and held each to release 1.2's file by digest (``final.odb`` sha256
``6397a28a85e424926f9b2df448b2615838fa7fcde5807bd0afad46f4351c8110``). The GDS was streamed
from that DEF with the patched quadrant's GDS, as release 1.2 streams its own (336 cells, 18 via
cells). The top's netlist synthesized from the release 1.3 sources equals release 1.2's
``build/hit_buffer_eco/1_synth.v`` byte for byte, since the quadrant is a black box in the top's
synthesis.

The patched quadrant's abstract LEF is release 1.1's byte for byte, so the top's copy with gate
areas is release 1.1's too. ``make quadrant-eco-lef-check`` compares the two LEF files statement by
statement, with numbers read to the database unit, in three parts: the outline statements of each
macro (size, class, origin and the rest outside pins and obstructions), every pin with its
statements and shapes in order, and the obstructions in order.

.. code-block:: text

    PASS lef/macros                 quadrant against quadrant
    PASS lef/quadrant/outline       'SIZE 1632.54 BY 516.8 ;'
    PASS lef/quadrant/pins          362 pins, 362 in reference
    PASS lef/quadrant/obstructions  14 statements, 14 in reference

On a copy with the height grown to 517.02 um, the pin ``bank_req`` removed and the met4 obstruction
cut to 510 um (``make quadrant-eco-lef-check-bad``), exactly those three parts fail.

Sign-off
--------

The first start of ``make eco2-signoff`` stopped at the frozen check with ``error run:
frozen.start is the final layout itself``, since release 1.3's database is release 1.2's file. The
configuration now reads the start from release 1.2's final DEF, written by its final stage with the
database, and keeps every item. The frozen check then passes 9 of 9, with no cell added, removed,
resized or moved and no net rerouted.

In the first build the quadrant ECO's sign-off failed on setup at ss (-0.622 ns from ``rst_n``
into ``oldest[7]``, and -0.015 ns from ``oldest[3]`` into ``hit_data[7]``), and the top's sign-off
then failed its levels check on that report, with every other check passing:

.. code-block:: text

    FAIL  levels       0 of 1 items passed, 0 s
          fail quadrant: build/signoff/quadrant_eco_full/report.json says FAIL
    SIGNOFF FAIL hit_buffer_eco2 (not signed off): 30 passed; failed: levels, record; not applicable: rebuilt, faults

With the signed-off quadrant (SIGNOFF PASS, 29 passed, runs/quadrant_eco.rst), ``make eco2-signoff
RECORD=1`` gave:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 302 s
    PASS  frozen       9 of 9 items passed, 552 s
    PASS  slack        42 of 42 items passed, 600 s
    PASS  lvs          11 of 11 items passed, 1119 s
    PASS  mutants      2 of 2 items passed, 1774 s
    PASS  drc          3 of 3 items passed, 2069 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=188.02 period_ns=12.5 setup_slack_ns=0.57229 hold_slack_ns=0.050788 ...
    SIGNOFF PASS hit_buffer_eco2: 31 passed; not applicable: rebuilt, faults, record

The setup and hold slack are release 1.2's, since the patched quadrant's Liberty changes no arc
that limits the top. With the final extra bench (commit b7f2261), after the quadrant's sign-off
had run again on it, ``make eco2-signoff RECORD=1`` passed again with the same figures (31 passed,
1,981 s, 11.3 GB), and ``make eco2-targets`` after it. The record was written as the first rows of ``hit_buffer_eco2`` in
``runs/signoff.csv``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check (target)
     - Result
   * - partition tree on the patched quadrant's extracted wires (``quadrant-eco-tree-report``)
     - pass: latest register 2.414 ns behind the pin at ss, late spread 0.389 ns (earliest 2.025 ns),
       against 2.5 and 0.45 ns; worst clock-pin edge 0.114 ns at tt; a report over both limits
       fails (``quadrant-eco-tree-report-bad``)
   * - clock-path transition inside the partition (``quadrant-eco-clock-transition``)
     - pass: 11,213 pins in each mode at ss, tt and ff, none over 0.55 ns, worst 0.517 ns at ss
   * - scan flush of the partition (``quadrant-eco-scan-flush``)
     - pass: chains of 1,818, 1,817, 1,817, 1,817 and 101 flip-flops, 7,370 in all
   * - four-state check of the patched quadrant and top (``eco2-xcheck``)
     - pass at both levels
   * - hand-off views (``make views``)
     - written from ``build/quadrant_eco`` and ``build/hit_buffer_eco2``; 26 view checks pass
   * - tap report on the extracted top with the patched quadrant's insertion (``eco2-tap-report-final``)
     - pass: insertion 5.806, 3.161 and 2.064 ns at ss, tt and ff; taps 44, 24 and 17 ps apart;
       skew 0.646, 0.346 and 0.225 ns; worst clock-pin edge 0.138 ns at tt over 1,949 pins
   * - clock-path transition of the top (``eco2-clock-transition``)
     - pass: 4,446 pins in each mode at ss, tt and ff, none over 0.55 ns, worst 0.486 ns at ss
   * - flat timing, both modes at both corners (``eco2-flat-timing``)
     - pass: func setup +0.091 ns at ss, hold +0.052 ns at ff, shift passes at both corners; every
       neighbouring pair and quadrant-bank group passes, the least hold margin +0.125 ns (control
       block into quadrant 0). In the first build func failed at ss by 0.003 ns (4 endpoints, from
       ``u_quadrant_3/u_hit_arbiter.oldest[3]`` into ``hit_data[7]``), on a path that the first
       quadrant ECO's long wires had slowed
   * - scan flush of the top with the patched quadrant's chains (``eco2-scan-flush``)
     - pass: 23 chains, the top's 906, 891 and 132 flip-flops and each quadrant's five as above
   * - targets from the quadrant ECO's and release 1.3's sign-off reports (``eco2-targets``)
     - pass: IR drop VDD 1.869% (partition 0.015%, top 1.854%) and VSS 1.460% (0.014% and 1.446%);
       hold buffers 0.56% of the quadrant, 0.54% of the assembled block; quadrant utilization
       47.02% with taps; channels 39.56 um
   * - the checks of the checks (``quadrant-eco-lef-check-bad``, ``quadrant-eco-tree-report-bad``,
       ``quadrant-eco-clock-transition-bad``, ``eco2-clock-transition-bad``, ``eco2-flat-timing-bad``)
     - each fails its check as it must: the three LEF edits, both tree figures, 1,881 and 967 pins
       over a 0.10 ns limit, the five ring hops on hold with the 48 bank legs passing

The partition's sign-off meets its reset paths against the port budget of 6.0 ns by 38 ps. Flat,
the reset comes from the top's register over a one-cycle leg and arrives much earlier, so those
paths do not limit flat timing.

In the first build, ``make views-release-1-2`` and ``make views-release-1-1`` wrote release 1.2's and
release 1.1's views, byte for byte the same as those of the release 1.2 clean run (its hand-off
views and its release 1.1 views). The release 1.3 hand-off views in ``build/views`` differ from
release 1.2's in the quadrant's files, the flat netlist and the top's Liberty, and nowhere else.

Run time and memory of the second build, from GNU ``time`` around each run (the resident memory is
that of the largest process):

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Time
     - Peak memory
   * - quadrant ECO stage (runs/quadrant_eco.rst)
     - 6
     - 663 s
     - 3.6 GB
   * - release 1.3 top sign-off
     - 4
     - 2,078 s
     - 11.8 GB
   * - top assembly (copies, GDS, synthesis)
     - 4
     - 28 s
     - 1.3 GB
   * - views, release 1.3
     - 4
     - 235 s
     - 1.06 GB
   * - flat timing, four sessions
     - 4
     - 657 s
     - 1.48 GB
   * - scan flush of the top
     - 1
     - 545 s
     - 6.4 GB
   * - partition tree report, clock-path transition, scan flush
     - 4, 4, 1
     - 31 s, 101 s, 96 s
     - 0.8 GB at most

In the first build the quadrant ECO's sign-off took 951 s at four threads with 7.2 GB, and the
top's 1,985 s with 11.0 GB.

Not run: ``make signoff`` as one command from an empty build folder, and ``signoff run --release``
on either configuration. A second run of the quadrant ECO stage gave its database byte for byte
(runs/quadrant_eco.rst).
