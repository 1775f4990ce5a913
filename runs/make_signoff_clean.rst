One make signoff from an empty build folder
===========================================

``make signoff RECORD=1`` ran as one command in a fresh clone of commit fe71921, whose build folder
started empty, beside other work on the same machine (15 cores). It took 3 hours 56 minutes
(14,151 s) and ended with status 2, since the top of that commit is the seventh attempt and fails.
Its stages, read from the command's own log and the files' times:

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - From, to
     - Result
   * - quadrant, synthesis to GDS and views
     - 6
     - 13:29, 15:14
     - built
   * - quadrant sign-off, scan flush, four-state check
     - 6, beside the top's build
     - 15:14, 15:28
     - SIGNOFF PASS, setup +0.106 ns, hold +0.041 ns; pass; pass
   * - top, synthesis to placement
     - 4
     - 15:14, 15:18
     - built
   * - top tree (balanced stage about 37 minutes)
     - 4
     - 15:18, 15:56
     - built
   * - top global route, route with antenna rounds, repair, fill, GDS, SPEF
     - 4
     - 15:56, 16:54
     - built
   * - top sign-off
     - 4, beside the top's checks
     - 16:54, 17:24
     - SIGNOFF FAIL: clocks, electrical
   * - tap report on the tree stage and routed, flat timing, targets, scan flush
     - 4
     - 16:54, 17:11
     - tap reports fail (insertion 8.419 ns, skew 0.882 ns at ss), flat timing passes, targets fail, scan flush passes

The rebuilt top gave the seventh attempt's sign-off to the last digit: setup slack +0.4592 ns,
hold slack +0.049098 ns, 171.28 mW, clock slew 197.32 ps at tt on 70 of 1,917 pins, ``ring_clk``
port skew 2.0782 ns in shift and 8 scan output port buffers at up to 1.353 ns. So the flow
repeats exactly from an empty folder at its pinned thread counts, and the seventh attempt's tree
database, whose stage key had been written by hand, is the one its committed scripts build. The
quadrant repeated its figures too.

The targets failed only because they ran beside the top's sign-off and read its report while the
run had emptied it (``ir_drop/top``: no ``report.json``). ``make signoff`` now runs them after both
sign-offs (commit 514fc05). The lock check was not applicable in the clone, since the locked limits
are compared from the project's own checkout. The clone's ``runs/signoff.csv`` was left unchanged
by the recorded runs, since every figure equalled the one already recorded.

Release build, commit 790eb78
-----------------------------

A second ``make signoff RECORD=1`` ran from an empty build folder in the project's own checkout at
commit 790eb78, beside other flow work on the machine. It took 4 hours 3 minutes (18:58 to 23:01)
and ended with status 2, since the top failed sign-off's electrical check.

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - From, to
     - Result
   * - quadrant, synthesis to GDS and views
     - 6
     - 18:58, 20:36
     - built
   * - quadrant sign-off, scan flush, four-state check
     - 6, beside the top's build
     - 20:36, 20:47
     - SIGNOFF PASS, setup +0.106 ns, hold +0.041 ns; pass; pass
   * - top, synthesis to placement
     - 4
     - 20:36, 20:39
     - built
   * - top tree
     - 4
     - 20:39, 21:28
     - built
   * - top global route, route with antenna rounds, repair, fill, GDS, SPEF
     - 4
     - 21:28, 22:30
     - built
   * - top sign-off
     - 8, beside the top's checks
     - 22:30, 23:01
     - SIGNOFF FAIL: electrical (2 pins)
   * - tap reports, views, flat timing, scan flush, clock-path transition, targets
     - 4
     - 22:30, 23:02
     - tap reports fail, views pass, flat timing passes, scan flush passes, clock-path transition fails, targets pass

The top of this commit carries the ``scan_en`` change of commit 1e95688 and the clock layers met3 to
met5 from its first stage. Its tree stage gave the eighth attempt's tap report to the last digit
(insertion 6.400 ns and skew 0.805 ns at ss, worst edge 0.140 ns at tt), so neither changed the
placement or the tree. The routed top differs from the eighth attempt's, whose global route had
been run with ``make -o`` after the clock layers changed. Sign-off of the top:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst clk_sink_1420576/A 1.014 ns (at most 1), clk_sink_1620578/A 1.002 ns (at most 1)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    figures: ... power_mw=171.97 setup_slack_ns=0.2669 hold_slack_ns=0.037502
    SIGNOFF FAIL hit_buffer (not signed off): 29 passed; failed: electrical

The two pins are the far loads of one builder net (``clknet_leaf_12_clk_leaf_left_net``), the net
of the eighth attempt's electrical miss. The route repair did not see them, since the flow's
extraction read them under 1.0 ns and neither sizing nor ``repair_design`` touches a clock net
whose driver is already a ``clkbuf_16``. The route repair of the next commit repeats such loads.

The project's own checks on this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tap report, extracted (ss, tt, ff)
     - insertion 6.784, 3.817, 2.500 ns; tap spread 0.184, 0.111, 0.065 ns (limit 0.100); skew 0.969, 0.540, 0.344 ns; worst edge at tt 0.142 ns, none over 0.150 ns
   * - clock-path transition
     - 38 pins over 0.55 ns at ss and 6 at tt, worst 1.012 ns at ``clk_sink_14``
   * - flat timing
     - func and shift, ss and ff: no negative slack
   * - targets
     - pass: hold buffers 0.62%, partition utilization 46.86%, channels 39.56 um, IR drop VDD 1.619% and VSS 1.268%
   * - scan flush, four-state check
     - pass

Release commit a4154cf
----------------------

One ``make signoff`` ran from a clean checkout of commit a4154cf with an empty build folder, at the
thread counts of the README. It took 4 hours 9 minutes and repeated the release build's figures,
then exited with status 2, because two of the project's own checks fail at the release 1.0 targets.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - quadrant sign-off
     - SIGNOFF PASS, setup +0.106 ns, hold +0.041 ns
   * - top sign-off
     - SIGNOFF PASS (31 checks), setup +0.268 ns, hold +0.051 ns, 172.08 mW
   * - flat timing, scan flush, views, four-state check, targets
     - pass (flat hold +0.016 ns at ff)
   * - tap report
     - fail: at ss insertion 6.762 ns, tap spread 0.184 ns, skew 0.947 ns; at tt tap spread 0.111 ns
   * - clock-path transition
     - fail at ss in both modes: 32 pins, worst 0.635 ns at ``clk_tap_3/A``

This run closes the clean-run step of release 1.0: the release commit rebuilds its signed-off
layout from an empty folder, and the clock targets stay missed as listed in the pending list.


Release 1.1, first run at commit c4e6678
----------------------------------------

The release build of release 1.1 was started in an empty build folder on this machine. The quadrant
(``make quadrant-final quadrant-views``, 87 minutes at six threads) and the top through placement
(``make top-place``) ran at commit b3102f4, whose inputs to those stages are the same as at
c4e6678, so their stage keys match. ``make signoff RECORD=1`` then ran in that folder at c4e6678 and
built the top from its tree stage on (2 hours 15 minutes).

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - quadrant sign-off
     - SIGNOFF PASS (28 passed), setup +0.081 ns, hold +0.053 ns, 23.3 mW
   * - quadrant with the release bars (``signoff run --release``, own out folder)
     - SIGNOFF PASS (29 passed)
   * - top sign-off
     - SIGNOFF PASS (30 passed), setup +0.744 ns, hold +0.046 ns, 187.82 mW
   * - scan flush, four-state check, views, clock-path transition, targets
     - pass; clock-path transition worst 0.490 ns at ss (``clk_split_right/A``), none over 0.55 ns
   * - flat timing
     - pass: func setup +0.089 ns at ss, hold +0.047 ns at ff
   * - tap report on the extracted top
     - fails at ss: insertion 5.987 ns (pass), taps 45 ps apart (pass), main-domain skew 0.869 ns
       against 0.7 ns; tt (3.252 ns, 25 ps, 0.439 ns, edges 0.138 ns) and ff (2.129 ns, 17 ps,
       0.288 ns) pass

The make exited with status 2 on the tap report alone. The skew came from the top's held-back
groups of flip-flops, which routing left outside the partitions' register window at both ends:
the event builder's at up to 5.988 ns against the partitions' latest register at 5.787 ns, and two
groups of the left leaf tree at 5.12 ns against 5.16 ns. Commit bc2b90a trims those chains in the
route repair.

Release 1.1 build at commit bc2b90a
-----------------------------------

The folder of the first run was copied, and ``make signoff RECORD=1`` ran in the copy at commit
bc2b90a, which changes only the route repair (the trim of the top's hold-back chains), its make
rule and documents. Every stage up to detailed routing and extraction kept its key; the route
repair, fill, GDS, SPEF, both sign-offs and every own check ran again (2,386 s). The make ended
with "signoff: every level and check passed" and status 0.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - quadrant sign-off
     - SIGNOFF PASS (28 passed), setup +0.081 ns, hold +0.053 ns, 23.3 mW
   * - top sign-off
     - SIGNOFF PASS (30 passed), setup +0.736 ns, hold +0.051 ns, 187.9 mW; DRC 3 of 3
       (1,545 s), LVS 11 of 11 (927 s)
   * - top with the release bars (``signoff run --release``, own out folder)
     - SIGNOFF PASS (31 passed)
   * - tap report on the extracted top
     - pass at ss (insertion 5.806 ns, taps 44 ps apart, skew 0.646 ns), tt (3.161 ns, 24 ps,
       0.346 ns, worst clock-pin edge 0.138 ns) and ff (2.064 ns, 17 ps, 0.224 ns)
   * - clock-path transition
     - pass in both modes at ss, tt and ff, worst 0.486 ns at ss (``clk_split_left/A``)
   * - flat timing
     - pass: func setup +0.089 ns at ss, hold +0.052 ns at ff; least hold of a group +0.125 ns
       (control block into quadrant 0)
   * - scan flush, four-state check, views
     - pass
   * - targets
     - pass: IR drop VDD 1.869%, VSS 1.459%; hold buffers 0.54% of the assembled block; quadrant
       utilization 46.97%; channels 39.56 um

The quadrant with the release bars passed on the same quadrant in the first run (29 passed). This
build is not one ``make signoff`` from an empty folder. The clean run of the next section rebuilt
it at the release commit.

Release 1.1, clean run at commit 8af52c6
----------------------------------------

``make signoff RECORD=1`` ran as one command in a fresh worktree of commit 8af52c6, the release
commit, whose build folder started empty, at the README's thread counts on this machine (15 cores).
That commit's flow, constraints and scripts are those of bc2b90a. The run took 3 h 44 min (13,454 s)
and ended with "signoff: every level and check passed" and status 0. Its stages, from the command's
own log and the files' times:

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - From, to
     - Result
   * - quadrant, synthesis to GDS and views
     - 6
     - 16:24, 17:45
     - built
   * - quadrant sign-off, scan flush, four-state check
     - 6, beside the top's build
     - 17:45, 17:59
     - SIGNOFF PASS (28 passed), setup +0.081 ns, hold +0.053 ns, 23.3 mW; pass; pass
   * - top, synthesis to placement
     - 4
     - 17:45, 17:49
     - built
   * - top tree stage
     - 4
     - 17:49, 18:32
     - built
   * - top global route, route with antenna rounds, route repair with the trim, fill, GDS, SPEF
     - 4
     - 18:32, 19:37
     - built
   * - tap reports on the tree stage and the extracted top
     - 4
     - 19:36, 19:38
     - pass
   * - top sign-off
     - 4, beside the top's checks
     - 19:37, 20:08
     - SIGNOFF PASS (30 passed), setup +0.736 ns, hold +0.051 ns, 187.9 mW; DRC 3 of 3, LVS 11 of 11
   * - views, flat timing, scan flush, clock-path transition, targets
     - 4
     - 19:38, 20:08
     - pass

The quadrant's final database and GDS, and the top's tree-stage, routed and final databases and GDS,
are the same files, byte for byte, as those of the release 1.1 build above, and every figure
repeats: insertion 5.806 ns, taps 44 ps apart and main-domain skew 0.646 ns at ss, 3.161 ns, 24 ps
and 0.346 ns at tt, 2.064 ns, 17 ps and 0.224 ns at ff, worst clock-pin edge 0.138 ns at tt, worst
clock-path transition 0.486 ns at ss, flat timing +0.089 ns setup at ss and +0.052 ns hold at ff, IR
drop 1.869% on VDD and 1.459% on VSS, hold buffers 0.54% of the assembled block.

``signoff run --release`` then ran at both levels on this build, each in its own out folder: the
quadrant gave SIGNOFF PASS (29 passed) and the top SIGNOFF PASS (31 passed). The lock check passed
at both levels in the worktree. The worktree's ``runs/signoff.csv`` was left unchanged by the
recorded runs, since every figure equalled the one already recorded.

This run closes the clean-run step of release 1.1.

After the run, ``make signoff`` gained one check, the clock-path transition limit inside the
partition (``make clock-transition-quadrant``, commit 5963a1e), and the top's clock-path check
now shares its script. Both ran on this build at that commit and pass: the partition with none of
11,213 pins over 0.55 ns (worst 0.517 ns at ss), the top with the figures above. Their checks on a
limit of 0.10 ns fail as they must (quadrant clock tree record, section Clock-path transition
inside the partition). No flow stage changed, so the build is the one that ``make signoff`` makes
at that commit, but that commit has not been run as one ``make signoff`` from an empty folder.

Release 1.2, clean run at commit c58b133
----------------------------------------

``make signoff RECORD=1`` ran as one command in a fresh worktree of commit c58b133, the release 1.2
commit, whose build folder started empty, at the README's thread counts on this machine (15 cores).
The run took 4 h 19 min (15,545 s, 01:37:50 to 05:56:55) and ended with status 2. Every stage was
built, and every level and own check passed except the ECO's sign-off, which the kernel's
out-of-memory killer ended at 05:34, and the ECO's targets, which read that sign-off's report and
failed on its absence (``build/signoff/hit_buffer_eco_full/report.json: No such file or
directory``). The memory ran out because ``signoff run --release`` of the ECO and of the top had
been started by hand beside ``make signoff`` once their inputs were built, so that three
sign-off runs of the top (about 9 to 10 GB each, with a DRC process of about 4 GB each) and the
ECO's own checks shared the machine's 47 GB. The ECO's sign-off was then run again on the same
build folder with nothing beside it but the end of the top's release run, and the ECO's targets
after it. Its stages:

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - From, to
     - Result
   * - quadrant, synthesis to GDS and views
     - 6
     - 01:37, 03:11
     - built
   * - quadrant sign-off, scan flush, four-state check, clock-path transition inside the partition
     - 6, beside the top's build
     - 03:11, 03:25
     - SIGNOFF PASS (28 passed), setup +0.081 ns, hold +0.053 ns, 23.3 mW; pass; pass; none of 11,213 pins over 0.55 ns (worst 0.517 ns at ss)
   * - top, synthesis to placement, tree stage, global route
     - 4
     - 03:11, 04:02
     - built
   * - top detailed route with antenna rounds, route repair with the trim, fill, GDS, SPEF, tap reports
     - 4
     - 04:02, 04:58
     - built; pass
   * - top sign-off
     - 4, beside the top's checks and the ECO's build
     - 04:57, 05:24
     - SIGNOFF PASS (30 passed), setup +0.736 ns, hold +0.051 ns, 187.9 mW
   * - release 1.1 views, flat timing, scan flush, clock-path transition
     - 4
     - 04:58, 05:16
     - pass
   * - ECO stage, fill, GDS, SPEF
     - 4
     - 05:16, 05:23
     - built
   * - ECO sign-off
     - 4, beside the ECO's checks
     - 05:24, 05:34
     - killed by the kernel (out of memory) after its electrical check, with 15 checks passed
   * - ECO tap report, views, flat timing, scan flush, clock-path transition, four-state check, extra bench runs, stage report
     - 4
     - 05:24, 05:56
     - pass
   * - targets of release 1.1, then of the ECO
     - 1
     - 05:56, 05:57
     - pass; failed, no ECO sign-off report
   * - ECO sign-off again on the same build (``make eco-signoff RECORD=1``), then ``make eco-targets``
     - 4
     - 05:55, 06:31
     - SIGNOFF PASS (31 passed), setup +0.572 ns, hold +0.051 ns, 188.0 mW, runs/signoff.csv unchanged; targets pass (IR drop 1.869% on VDD, 1.459% on VSS)

The start database that the ECO stage read, ``build/hit_buffer/6_repair.odb``, has the digest in
``eco/start_database.sha256``, which make checks. The quadrant's final database and GDS, the top's
tree-stage, route repair and final databases and GDS, and the ECO's database, fill, final
database, GDS and three SPEF are the same files, byte for byte, as those of the builds recorded
above and in the ECO's stage record, so every figure repeats. Release 1.1: insertion 5.806 ns,
taps 44 ps apart and main-domain skew 0.646 ns at ss, flat timing +0.089 ns setup at ss and
+0.052 ns hold at ff, IR drop 1.869% on VDD and 1.459% on VSS, hold buffers 0.54%. The ECO: the same
tap figures (2.064 ns, 17 ps and 0.224 ns at ff), the counter's clock pins at 5.652 to 5.655 ns
at ss, no tree pin over 0.55 ns in either mode (worst 0.486 ns at ss), flat timing with no
negative slack in either mode at either corner, chain 0 of 906 flip-flops flushed, the four-state
check and the seven extra bench runs passing, and the views written from ``build/hit_buffer_eco``.

``signoff run --release`` then ran at the three configurations on this build, each in its own out
folder:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Started, ended
     - Verdict
   * - ``signoff/quadrant.toml``
     - 03:32, 03:45
     - SIGNOFF PASS (29 passed)
   * - ``signoff/hit_buffer.toml``
     - 05:24, 05:58
     - SIGNOFF PASS (31 passed)
   * - ``signoff/hit_buffer_eco.toml``
     - 05:23, 05:56
     - SIGNOFF PASS (32 passed)

The release runs of the top and the ECO ran on their inputs as built by the run above, beside its
later steps, and their verdicts do not depend on those steps. A first start of the quadrant's
release run with ``--record`` was refused by the command (``CI and releases compare figures with
the record; write it in a run of your own``) and it ran without it.

This run builds release 1.2 from an empty folder at its release commit, and the release runs pass
at all three configurations. It is not one ``make signoff`` that ended with status 0: the ECO's
sign-off passed on a second run on the same build, after the first was killed for want of memory.

Release 1.3, order of make signoff
----------------------------------

Release 1.3 adds the quadrant ECO with its sign-off and checks, and a third sign-off of a top
(``hit_buffer_eco2``). Three sign-offs of a top at once overran the machine's 47 GB in the release
1.2 run, so ``make signoff`` now runs them one at a time, in the order of the releases, each
beside its own release's checks. The order is written in the Makefile's ``signoff`` recipe:

.. list-table::
   :header-rows: 1

   * - Step
     - Runs beside
     - Waits for
   * - quadrant, synthesis to GDS and views
     - nothing
     -
   * - quadrant sign-off and checks, then the quadrant ECO (``quadrant-eco-final``,
       ``quadrant-eco-views``, ``quadrant-eco-signoff``) and its checks
     - the top's build and release 1.1's part
     - the quadrant's views
   * - top, synthesis to SPEF and tree-stage tap report
     - the quadrant's chain
     - the quadrant's views
   * - top sign-off (``hit_buffer``)
     - release 1.1's checks, then the release 1.2 ECO stage, fill, GDS and SPEF
     - the top's SPEF
   * - release 1.2 sign-off (``hit_buffer_eco``)
     - release 1.2's checks, then release 1.3's top (``eco2-final``)
     - the top's sign-off and the whole quadrant chain
   * - release 1.3 sign-off (``hit_buffer_eco2``)
     - release 1.3's checks and the hand-off views (``make views``)
     - release 1.2's sign-off
   * - targets of releases 1.1, 1.2 and 1.3
     - nothing
     - every sign-off

Release 1.2's sign-off reads the quadrant's report in its levels check, and release 1.3's reads the
quadrant ECO's, which the same chain writes, so release 1.2's sign-off waits for the whole chain.
At most one sign-off of a top runs at any time. Beside it runs one chain of checks, one session at
a time, the largest of which took 1.46 to 1.49 GB in the release 1.2 run (flat timing), and the
quadrant's chain ends during the top's build.

Each step's log in ``build/signoff/logs`` ends with its run time and the peak resident memory of
its largest process (GNU ``time``), and ``build/signoff/logs/memory.txt`` lists every step with its
result, in the order in which the steps ended. That figure is the largest single process of a step,
not the sum of the processes that it runs at once (a top's sign-off runs a DRC process of about
4 GB beside its own), and it is the figure recorded for each sign-off and for the quadrant ECO. In
the runs of the record of release 1.3's top, it was 11.0 GB for the top's sign-off and 7.2 GB for
the quadrant ECO's.

Estimated run time, from the stage times of the release 1.2 clean run above and the release 1.3
runs in the record of release 1.3's top:

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
     - From
   * - quadrant, synthesis to GDS and views
     - 94
     - release 1.2 run, 01:37 to 03:11
   * - top build, synthesis to SPEF (the quadrant's chain beside it)
     - 107
     - release 1.2 run, 03:11 to 04:58
   * - top sign-off, with release 1.1's checks (18 min) and the ECO stage (7 min) beside it
     - 27
     - release 1.2 run, 04:57 to 05:24
   * - release 1.2 sign-off, with its checks (32 min) and release 1.3's top beside it
     - 36
     - release 1.2 run, its second sign-off, 05:55 to 06:31
   * - release 1.3 sign-off, with its checks (about 32 min one after another) beside it
     - 33
     - release 1.3 top, 1,985 s at four threads
   * - targets of the three releases
     - 2
     - release 1.2 run, 05:56 to 05:57 for two releases
   * - total
     - 299, about 5 h
     -

The quadrant's chain adds to the total only if it takes longer than the top's build, 107 minutes,
since release 1.2's sign-off waits for it. It holds the quadrant's sign-off (14 minutes in the
release 1.2 run) and its checks, the quadrant ECO's synthesis (3 minutes), stage (663 s at six
threads, runs/quadrant_eco.rst), fill, GDS and views (about 7 minutes), its sign-off (about 14
minutes at six threads) and its checks (about 4 minutes), about an hour in all, so it fits. This order has not yet been run as one
``make signoff`` from an empty build folder.

Release commit 161ade9
----------------------

``make signoff THREADS=10 RECORD=1`` ran from an empty build folder in the project's own checkout
at commit 161ade9 (release 1.4), on a machine of 15 cores with 48 GB, beside a ``.ci/run`` on a
clean clone. It took 3 hours 48 minutes (07:07 to 10:55) and ended with status 0:
``signoff: every level and check passed``. The quadrant was finished at 08:41, and the top's
``top-final`` took 6,347 s (its hold-back stage 59 minutes). Each step's time, from
``build/signoff/logs/memory.txt``:

.. code-block:: text

    quadrant-signoff                 passed  786.48 s, 7379148 kB
    scan-flush-quadrant              passed  43.02 s, 323452 kB
    xcheck                           passed  20.23 s, 47212 kB
    clock-transition-quadrant        passed  86.18 s, 677176 kB
    quadrant-tree-check              passed  29.93 s, 536864 kB
    top-final                        passed  6347.00 s, 4821912 kB
    top-spef                         passed  35.82 s, 653648 kB
    top-tap-report                   passed  21.03 s, 260436 kB
    top-tap-report-final             passed  60.88 s, 877724 kB
    views                            passed  197.85 s, 1067908 kB
    flat-timing                      passed  469.08 s, 1525120 kB
    scan-flush-top                   passed  302.54 s, 1339628 kB
    clock-transition                 passed  86.59 s, 1106640 kB
    top-signoff                      passed  1585.28 s, 11359888 kB
    targets                          passed  15.62 s, 826152 kB

Both levels repeated the development build of release 1.4 (release_1_4.rst) to the last digit:
the recorded runs left ``runs/signoff.csv`` unchanged.

.. code-block:: text

    SIGNOFF PASS quadrant: 28 passed; ... setup_slack_ns=0.24117 hold_slack_ns=0.048264
    SIGNOFF PASS hit_buffer: 30 passed; not applicable: frozen, rebuilt, faults, record
      ... power_mw=191.64 setup_slack_ns=0.076312 hold_slack_ns=0.021877

The tap report on the extracted top read 5.860, 0.041 and 0.695 ns at ss, a worst edge of 0.135 ns
at tt, and 2.109, 0.012 and 0.259 ns at ff; the clock-path transition 0.504 ns at ss; flat timing
passed in both modes at ss and ff; the partition's tree 2.420 and 0.383 ns; the targets, both scan
flushes and the four-state check passed with the development build's figures. The top's lock check
passed here, where the development build's second checkout could not apply it.

On the same build, ``signoff run --release`` gave:

.. code-block:: text

    SIGNOFF PASS hit_buffer: 31 passed; not applicable: frozen, rebuilt, faults   (-j 10)
    SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (-j 4)

The pin table of the integration notes was not regenerated by this run, since ``make signoff`` does
not write it; the layout it is generated from is the same to the last digit.
