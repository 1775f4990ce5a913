Release 1.3 top and own checks
==============================

Release 1.3's top is release 1.2's finished top, unchanged, with the patched quadrant in its GDS and
the patched quadrant's views at sign-off (``mk/release_1_3_top.mk``). This record covers its
assembly, the sign-off of the quadrant ECO and of the top, and the project's own checks on both
databases. The build folder was made from copies of the release 1.2 clean run's ``quadrant``,
``hit_buffer``, ``hit_buffer_eco`` and ``eco`` folders, with the quadrant ECO's finished folder
copied in as ``build/quadrant_eco`` (``final.odb`` sha256 ``f8f79f3714e2032a8731a000fb675d4e7cf50fadbbd3be7553861e4eb90866eb``, 52 cells added by
the stage). The release 1.1 route repair output that the quadrant ECO started from has the digest of
``eco/release_1_3/start_database.sha256``. No flow stage of release 1.1, 1.2 or the quadrant ECO
ran in this build. The runs below were made at commits e5ffab4 and f9ee564, which differ only in
the pending list, and whose make rules and scripts are those of this record's commit.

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

The top's levels check reads the quadrant ECO's own sign-off, which was run in this build with
three threads and recorded (``signoff run signoff/quadrant_eco.toml -j 3 --record --out
build/signoff/quadrant_eco_full``):

.. code-block:: text

    figures: ... power_mw=23.327 ... setup_slack_ns=0.038098 hold_slack_ns=0.051562 ...
    SIGNOFF PASS quadrant_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record

A start before it had failed the lock check on a row of the project's own that had been added to
``signoff/pending`` (``1 pending rows are not on the locked list``), since the pending list is
locked. The row was taken out again.

Release 1.3's top, ``make eco2-signoff THREADS=3 RECORD=1`` with nothing else of this build beside
it but the end of its flat timing:

.. code-block:: text

    PASS  frozen       9 of 9 items passed, 259 s
    PASS  slack        42 of 42 items passed, 567 s
    PASS  lvs          11 of 11 items passed, 1099 s
            note: black boxes, not checked inside: quadrant (passed in build/signoff/quadrant_eco_full/report.json)
    PASS  drc          3 of 3 items passed, 1884 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=188.02 period_ns=12.5 setup_slack_ns=0.57229 hold_slack_ns=0.050788 ...
    SIGNOFF PASS hit_buffer_eco2: 31 passed; not applicable: rebuilt, faults, record

Setup, hold and power are release 1.2's figures, timed with the patched quadrant's Liberty.
Equivalence with the top synthesized from the release 1.3 sources passes 6 of 6, and the goals
hold no cell added or moved. Both runs wrote their figures to ``runs/signoff.csv``.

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
       skew 0.646, 0.346 and 0.224 ns; worst clock-pin edge 0.138 ns at tt over 1,949 pins
   * - clock-path transition of the top (``eco2-clock-transition``)
     - pass: 4,446 pins in each mode at ss, tt and ff, none over 0.55 ns, worst 0.486 ns at ss
   * - scan flush of the top with the patched quadrant's chains (``eco2-scan-flush``)
     - pass: 23 chains, the top's 906, 891 and 132 flip-flops and each quadrant's five as above
   * - flat timing, both modes at both corners (``eco2-flat-timing``)
     - pass: func setup +0.091 ns at ss and hold +0.052 ns at ff, shift +6.704 and +0.052 ns; the 5
       neighbouring pairs with a path and the 48 quadrant-bank legs pass in every run, the least hold
       margin +0.125 ns at ff (control block into quadrant 0)
   * - targets from the quadrant ECO's and release 1.3's sign-off reports (``eco2-targets``)
     - pass: IR drop VDD 1.869% (partition 0.015%, top 1.854%) and VSS 1.460% (0.014% and 1.446%);
       hold buffers 0.56% of the quadrant, 0.54% of the assembled block; quadrant utilization
       47.02% with taps; channels 39.56 um
   * - the checks of the checks (``quadrant-eco-lef-check-bad``, ``quadrant-eco-tree-report-bad``,
       ``quadrant-eco-clock-transition-bad``, ``eco2-clock-transition-bad``, ``eco2-flat-timing-bad``)
     - each fails its check as it must: the three LEF edits, both tree figures, 1,881 and 967 pins
       over a 0.10 ns limit, the five ring hops on hold with the 48 bank legs passing

``make views-release-1-2`` and ``make views-release-1-1`` on the same build wrote release 1.2's and
release 1.1's views, byte for byte the same as those of the release 1.2 clean run (its hand-off
views and its release 1.1 views). The release 1.3 hand-off views in ``build/views`` differ from
release 1.2's in the quadrant's GDS, Liberty and SPEF, the top's GDS and Liberty and the two flat
netlists. Both LEF, the top's SPEF, every SDC and the port budgets are the same files.

Earlier quadrant ECO build
--------------------------

Every step above first ran on an earlier build of the quadrant ECO (``final.odb`` sha256
``a7732afe8995ff21ea90bcfd90b0a1efdb5b814a92921c1bef2a1ff14b909ba7``), which the finished one replaced. On it, the quadrant ECO's sign-off failed
setup at ss in functional mode on paths that the stage had added:

.. code-block:: text

    FAIL  slack        29 of 30 items passed, 641 s
          fail setup/func/ss_100C_1v60: -0.62248 ns (at least 0), rst_n to u_hit_arbiter.oldest[7]$_SDFF_PN0_/D; 5 of 15336 endpoints miss, by 0.8206 ns in all

On the worst path, the start cell ``_32898_`` (``nor3_1``) drove 23.6 fF with a 1.18 ns edge into
the stage's ``xor2_1`` (``eco_oldest_next_7``). The top's sign-off then failed its levels check on
that report, and flat timing failed in func at ss by 3 ps at 4 endpoints, worst
``u_quadrant_3/u_hit_arbiter.oldest[3]`` into ``hit_data[7]``, a path that the quadrant's own
sign-off also missed (-0.015 ns). Every other check passed on that build with the figures above. Its
sign-offs ran with four threads and nothing else of this build beside them: the quadrant ECO's in
951 s (7.2 GB in its largest process), the top's in 1,985 s (11.0 GB).

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier build
     - Finished build
   * - quadrant ECO sign-off, setup at ss
     - -0.622 ns, 5 endpoints
     - +0.038 ns
   * - quadrant ECO sign-off, hold
     - +0.053 ns
     - +0.052 ns
   * - flat timing, func setup at ss
     - -0.003 ns, 4 endpoints
     - +0.091 ns
   * - partition tree at ss, latest and late spread
     - 2.415 and 0.390 ns
     - 2.414 and 0.389 ns
   * - tap report at ff, main-domain skew
     - 0.225 ns
     - 0.224 ns

Run time and memory
-------------------

From GNU ``time`` around each run. The resident memory is that of the largest process.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Time
     - Peak memory
   * - quadrant ECO sign-off
     - 3
     - 1,349 s
     - 7.2 GB
   * - release 1.3 top sign-off
     - 3
     - 2,221 s
     - 11.9 GB
   * - views, release 1.3
     - 1
     - 270 s
     - 1.01 GB
   * - flat timing, four sessions
     - 1
     - 865 s
     - 1.46 GB
   * - scan flush of the top
     - 1
     - 547 s
     - 6.4 GB

Not run: ``make signoff`` as one command (its order was only traced with ``make -n``, which runs
every step's sub-make in the same mode), ``signoff run --release`` on either configuration, the
quadrant ECO stage itself, and the bench runs of release 1.3 beyond those of the two sign-offs.
