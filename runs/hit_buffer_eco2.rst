Release 1.3 top and own checks
==============================

Release 1.3's top is release 1.2's finished top, unchanged, with the patched quadrant in its GDS and
the patched quadrant's views at sign-off (``mk/release_1_3_top.mk``). This record covers its
assembly, the sign-off of the quadrant ECO and of the top, and the project's own checks on both
databases. The build folder was made from copies of the release 1.2 clean run's ``quadrant``,
``hit_buffer``, ``hit_buffer_eco`` and ``eco`` folders, with the quadrant ECO's folder copied in
after its views were written (``build/quadrant_eco``, 52 cells added by the stage). The release 1.1
route repair output that the quadrant ECO started from has the digest of
``eco/release_1_3/start_database.sha256``. No flow stage of release 1.1, 1.2 or the quadrant ECO
ran in this build. The quadrant ECO's sign-off ran at commit 6a697ee, and the top's sign-off and
the checks at a58131e, which differs from it only in the top's frozen start.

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

The top's levels check needs the quadrant ECO's own sign-off, which had not been run. It was run in
this build with four threads (``signoff run signoff/quadrant_eco.toml -j 4 --out
build/signoff/quadrant_eco_full``) and fails on setup at ss in functional mode, on paths that the
quadrant ECO stage added:

.. code-block:: text

    FAIL  slack        29 of 30 items passed, 641 s
          fail setup/func/ss_100C_1v60: -0.62248 ns (at least 0), rst_n to u_hit_arbiter.oldest[7]$_SDFF_PN0_/D; 5 of 15336 endpoints miss, by 0.8206 ns in all
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for quadrant_eco: run once with --record, and commit it
    SIGNOFF FAIL quadrant_eco (not signed off): 28 passed; failed: slack, record; not applicable: macros, rebuilt, levels, faults

The five endpoints are ``oldest[7]`` (-0.622 ns), ``oldest[5]`` (-0.074), ``oldest_plus_one[1]``
(-0.066) and ``oldest[2]`` (-0.043) from ``rst_n``, whose port budget is 6.0 ns, and
``hit_data[7]`` from ``oldest[3]`` (-0.015). On the worst, the start cell ``_32898_`` (``nor3_1``)
drives 23.6 fF with a 1.18 ns edge into the stage's ``xor2_1`` (``eco_oldest_next_7``), which takes
1.00 ns. Every other check
passes, equivalence, frozen (52 cells added, none moved) and LVS among them. The hold slack is
+0.053 ns.

Release 1.3's top, ``make eco2-signoff`` with nothing else of this build running beside it:

.. code-block:: text

    FAIL  levels       0 of 1 items passed, 0 s
          fail quadrant: build/signoff/quadrant_eco_full/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for hit_buffer_eco2: run once with --record, and commit it
    figures: ... power_mw=188.03 setup_slack_ns=0.57229 hold_slack_ns=0.050788 ...
    SIGNOFF FAIL hit_buffer_eco2 (not signed off): 30 passed; failed: levels, record; not applicable: rebuilt, faults

Every other check passes, with release 1.2's figures: setup +0.572 ns and hold +0.051 ns with the
patched quadrant's Liberty, 188.03 mW, DRC 3 of 3 and LVS 11 of 11 (the quadrant as a black box
that passed in its own report), equivalence 6 of 6 and the goals 4 of 4. The run was not recorded,
since it fails.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check (target)
     - Result
   * - partition tree on the patched quadrant's extracted wires (``quadrant-eco-tree-report``)
     - pass: latest register 2.415 ns behind the pin at ss, late spread 0.390 ns (earliest 2.025 ns),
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
     - FAIL in func at ss: setup -0.003 ns, 4 endpoints, TNS -0.012 ns, worst
       ``u_quadrant_3/u_hit_arbiter.oldest[3]`` to ``hit_data[7]``; func at ff (hold +0.052 ns) and
       shift at both corners pass; every neighbouring pair and quadrant-bank group passes, the least
       hold margin +0.125 ns (control block into quadrant 0)
   * - scan flush of the top with the patched quadrant's chains (``eco2-scan-flush``)
     - pass: 23 chains, the top's 906, 891 and 132 flip-flops and each quadrant's five as above
   * - targets from the quadrant ECO's and release 1.3's sign-off reports (``eco2-targets``)
     - pass: IR drop VDD 1.869% (partition 0.015%, top 1.854%) and VSS 1.460% (0.014% and 1.446%);
       hold buffers 0.56% of the quadrant, 0.54% of the assembled block; quadrant utilization
       47.03% with taps; channels 39.56 um
   * - the checks of the checks (``quadrant-eco-lef-check-bad``, ``quadrant-eco-tree-report-bad``,
       ``quadrant-eco-clock-transition-bad``, ``eco2-clock-transition-bad``, ``eco2-flat-timing-bad``)
     - each fails its check as it must: the three LEF edits, both tree figures, 1,881 and 967 pins
       over a 0.10 ns limit, the five ring hops on hold with the 48 bank legs passing

The flat timing miss is the quadrant ECO's own path from ``oldest[3]`` into ``hit_data[7]``, which
its sign-off also misses (-0.015 ns) with the partition's constraints. Flat, the partition's reset
comes from the top's register over a one-cycle leg, so the paths from ``rst_n`` that fail the
partition's sign-off against its 6.0 ns port budget meet timing there.

``make views-release-1-2`` and ``make views-release-1-1`` on the same build wrote release 1.2's and
release 1.1's views, byte for byte the same as those of the release 1.2 clean run (its hand-off
views and its release 1.1 views). The release 1.3 hand-off views in ``build/views`` differ from
release 1.2's in the quadrant's files, the flat netlist and the top's Liberty, and nowhere else.

Run time and memory, from GNU ``time`` around each run (the resident memory is that of the largest
process):

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Time
     - Peak memory
   * - quadrant ECO sign-off
     - 4
     - 951 s
     - 7.2 GB
   * - release 1.3 top sign-off
     - 4
     - 1,985 s
     - 11.0 GB
   * - views, release 1.3
     - 4
     - 265 s
     - 1.06 GB
   * - flat timing, four sessions
     - 4
     - 785 s
     - 1.49 GB
   * - scan flush of the top
     - 1
     - 595 s
     - 6.4 GB

Not run: ``make signoff`` as one command (its order was only traced with ``make -n``, which runs
every step's sub-make in the same mode), ``signoff run --release`` on either configuration, the
quadrant ECO stage itself, and the bench runs of release 1.3 beyond those of the two sign-offs. The
sign-off record was written for neither configuration, since both fail.
