Release 1.4: ring node and matcher mended, both levels laid out again
======================================================================

Two defects needed RTL changes in the laid-out design. The ring node sits in every quadrant and in
the top's ring master, and the matcher in the quadrant, so both levels were laid out again from
``rtl/`` by the committed flow, with release 1.2's header number and release 1.3's arbiter rule
folded into the RTL. The ECO stages of releases 1.2 and 1.3 are not used.

Power-up latency
----------------

After a main reset of minimum length the node's ``main_reset`` flag was high for about six ``clk``
cycles, less than one ``ring_clk`` period. A ring side that had not yet seen it, holding a pending
load from power-up, started that load, and the ``clk`` side took it once the flag had cleared. The
node then kept a latency that nobody wrote. ``main_reset`` now clears only when the ring side's
``main_reset_seen`` has come back through a second synchronizer and one more register
(``main_reset_confirmed``), and ``request_seen`` is low. The extra register makes a request that
rose at the ring edge that raised ``main_reset_seen`` visible first, even if its synchronizer
settles a cycle later.

Short latency
-------------

The matcher's decision flags read bit 9 of C - latency - 2 - D as a sign, which is exact only up to
a C - D of latency + 513. The writer's hold lets C - D reach about 830 at any latency, so below a
latency of 317 the sign flipped after an overload and the matcher stopped deciding until C - D
wrapped. The flags now compare C - D, unsigned, with latency + 2 and latency + 4, registered from
the latency a cycle earlier as the old limit was. C - D never passes 1,023, so the compare is exact
at every latency.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL before the mend
     - ``rtl/``
   * - ``make sim-power-up``, 200 random start states in each of four reset orders
     - 25 of 800 read a latency nobody wrote (main alone 0, together 12, main first 12, ring first 1)
     - 0 of 800
   * - ``make model``, ``model/ring_reset.m`` from every start state
     - fails after 9 ``clk`` edges and one ``ring_clk`` edge
     - no error, 13,651,866 states, 97 s
   * - ``make sim-ring-reset``, writes near a main reset on the node alone
     - 863 of 12,480 writes sent before the fall take effect after the reset
     - 0 of 12,480; no frame 5 ``ring_clk`` cycles after the reset discarded (0 of 17,268)
   * - ``short_latency`` at 16, 250 and 280, with the probe
     - C - D passes 830 in each; without the probe, trailers up to 1,266, 1,328 and 1,335 crossings
       late, and hits of 2 and 4 crossings missing with no flag at 250 and 280
     - pass; C - D at most 763, 801 and 804, end markers at most 747, 799 and 804 crossings old
   * - ``make sim``, 36 runs with the probe
     - 6 fail (three ``short_latency``, three ``power_up`` orders)
     - 36 pass

Layout
------

``make signoff THREADS=10 RECORD=1`` started from an empty build folder at 19:53 on the working
tree of commit c203dd8 (the quadrant's stages at eight threads). The quadrant's synthesis gave
27,325 cells, so its outline, which the floorplan takes from the cell area, grew:

.. code-block:: text

    outline: cells 300529 um2, core 1622.88 x 497.76 um, die 1643.12 x 519.52 um

The detailed route needed five antenna rounds, and the route repair inserted two hold buffers and
ended with no antenna or routing violation. The quadrant was finished at 22:46.

The first quadrant sign-off failed on crossings alone, since the new crossing was listed under the
synchronizer's register name, where sign-off reads the net name:

.. code-block:: text

    FAIL  crossings    2 of 4 items passed, 334 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.u_main_reset_sync.out (ring_clk) to u_ring_node.u_main_reset_return.stage1 (clk).
    SIGNOFF FAIL quadrant (not signed off): 27 passed; failed: crossings

With the entries of commit 44c87a9, ``make quadrant-signoff RECORD=1`` passed on the same
database (1,483 s, 7.4 GB):

.. code-block:: text

    PASS  crossings    4 of 4 items passed, 180 s
    PASS  slack        30 of 30 items passed, 360 s
    PASS  drc          3 of 3 items passed, 1468 s
    figures: ... cell_area_um2=3.6918e+05 wire_length_um=1.8402e+06 power_mw=23.843 setup_slack_ns=0.24117 hold_slack_ns=0.048264
    SIGNOFF PASS quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. list-table:: Quadrant, release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (ECO on release 1.1)
     - Release 1.4
   * - setup, hold at sign-off
     - +0.038 ns, +0.052 ns
     - +0.241 ns, +0.048 ns
   * - cell area, power
     - 361,975 um2, 23.3 mW
     - 369,184 um2, 23.8 mW
   * - outline
     - 1,632.54 x 516.80 um
     - 1,643.12 x 519.52 um
   * - partition tree at ss (latest, spread)
     - 2.414 ns, 0.389 ns
     - 2.420 ns, 0.383 ns
   * - clock-path transition at ss, worst
     - 0.517 ns
     - 0.539 ns (limit 0.55 ns)

``signoff run signoff/quadrant.toml --release -j 8`` on the same database at commit 25a0781 gave
SIGNOFF PASS with the release bars (29 passed, ``build/signoff/quadrant_release``, 890 s,
7.4 GB).

The quadrant's scan flush, the four-state check, its clock-path transition check and its tree
check passed in the same ``make signoff``.

Top
---

The top's clock tree placed its taps at x 862.3, 2544.9, 4227.6 and 5910.3 um and put the
partition registers at 5.733 ns and the top's registers and memories at 4.780 ns on placement
estimates, so the hold-back stage matched 384 groups of top sinks to 5.733 ns, one group at a time.
That stage took 1 h 50 min (22:53 to 00:43) on one core, against about 40 minutes in release 1.1's
builds. The global route then failed:

.. code-block:: text

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 33/50
    ...
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO GRT-0012] Found 2133 antenna violations.
    [INFO GRT-0302] Inserted 1745 jumpers for 1648 nets.
    [INFO GRT-0015] Inserted 2786 diodes.
    ...
    [INFO GRT-0015] Inserted 47 diodes.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
    Error: global_route.tcl, 89 EST-0005

The first global route cleared its overflow after 33 extra iterations. The incremental route after
the setup and hold repair ended with one track of overflow in single gcells of the bottom band,
all in the column from x 3,139.5 to 3,146.4 um, over the output pins ``out_data[23]`` and
``out_data[24]``, where a VSS strap of the band's met4 grid also runs. The congestion report names
horizontal nets that pass there (``owner[2]``, ``bank_rd_addr[3]``, a clock leaf net and nets of
repair buffers):

.. code-block:: text

    violation type: Horizontal congestion
        srcs: net:_00982_ net:_01179_ net:owner\[2\] net:net22128 net:net1814 ...
        comment: capacity:16 usage:17 overflow:1
        bbox = (3139.5000, 131.1000) - (3146.4000, 138.0000) on Layer -

The antenna repair reroutes the nets that it changes without ``-allow_congestion``, and OpenROAD's
router reports no routes while its last route is congested without that flag, although it keeps
them. So the parasitics estimate after the antenna repair stopped. Three changes to the stage were
run on the same clock-tree database:

.. list-table:: Global route of the top, release 1.4
   :header-rows: 1

   * - After the antenna repair
     - Global route stage
     - Detailed route
   * - a full global route with ``-allow_congestion`` (commit 85d054d)
     - passed in 1,639 s; the full route replaced the repaired routes and their jumpers, and 1,050
       nets broke the antenna rule at the end of the stage
     - 988 antenna nets after the first route; the first antenna round inserted 5,863 diodes and
       moved 1,285 cells, and its route started at 49,983 violations; stopped in the third round
   * - no route, and a full global route in place of the incremental route after the repair
     - stopped after 960 s: the full route also left one track of overflow, at (3,139.5, 75.9) um
       (GRT-0116)
     - not reached
   * - an empty incremental route with ``-allow_congestion`` (commit abeb47e)
     - passed in 1,321 s, with 40 antenna nets left
     - 0 violations; antenna rounds of 201, 25, 8 and 3 nets, then none (2,642 s)

The third is the committed script. Its antenna rounds at global route inserted 2,786, 727, 234,
123 and 47 diodes, as in the first run. At the end of the stage, on global-route parasitics, the
only setup misses were paths from ``scan_en`` that the flow times and no mode does (-1.04 ns), and
hold at ff was -0.14 ns on a scan input of the event builder, which the route repair took up.

Route repair and the first sign-off
-----------------------------------

The route repair read the extracted detailed route and found setup -0.175 ns (functional mode) and
hold -0.076 ns. It trimmed 64 hold-back groups toward the partitions' register window (5.213 to
5.832 ns at ss), sized two cells for setup and inserted 21 hold buffers, and the top routed with no
violation and no antenna net. ``make top-signoff`` on this database failed on one check:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed, 540 s
            fail slew/func/tt_025C_1v80: 150.93 ps (at most 150), u_event_builder.g_name[10].entry[3]$_DFF_P_/CLK; 4 of 1932 pins over
            fail slew/shift/tt_025C_1v80: 150.93 ps (at most 150), u_event_builder.g_name[10].entry[3]$_DFF_P_/CLK; 4 of 1932 pins over

The four pins hang on a ``clkbuf_2`` at the end of a hold-back chain. The tree stage holds such
chains FIRM, and the route repair's slew repair sizes up only drivers that are not FIRM, so it had
left this one as it was although its pins read 0.249 ns at ss against the flow's 0.22 ns. The
route repair now releases the last cell of every chain whose pins are over the limit (commit
2ee6d55). Eight were sized up, and the tap report on the extracted top then read a worst edge of
0.135 ns at tt. The sign-off of the first database was stopped, and the stages from the route
repair were run again.

Clock targets at ss
-------------------

The tap report on the extracted top failed at ss on the first two databases, with three registers of
the bank allocator's owner table at 6.219 ns and two more registers at 6.005 ns:

.. code-block:: text

    top flip-flops                                         1800     4.748     6.219
      u_bank_allocator.owner[19]$_DFF_P_/CLK                  1     5.626     6.219
    insertion, corner pin to any sink        6.219     6.000   FAIL
    main-domain skew                         1.006     0.700   FAIL

Their clock paths run through two nets of about 0.3 pF each, with edges of 0.49 and 0.48 ns at
ss. The split of wide leaf levels at the tree stage had left five dummy loads of the stock leaf
trees (``clkload*``) on split groups' nets, 320 to 500 um from their new drivers, so that those
nets carried the wire to them. One of them, a ``bufinv_16`` 490 um away, cost the stage in front
of the owner registers 0.78 ns. The other two registers hang on a split group whose loads lie 420
and 470 um away on either side of it. The same extracted wires were read at the route repair, whose
trim adjusts only hold-back chains and so left these paths as they were.

The route repair now moves each dummy load that lies more than 200 um from its driver beside that
driver, where it keeps the load that the tree builder balanced, and gives a net in front of
registers later than the partitions' window a second driver on the same input for one side, where
loads lie more than 300 um away on both sides and the branch's earliest register stays 0.3 ns above
the window (commit f1e7816). Five dummy loads were moved and two nets got a second driver.

.. list-table:: Tap report on the extracted top (``make top-tap-report-final``)
   :header-rows: 1

   * - Figure
     - First database (abeb47e)
     - Chain ends sized (2ee6d55)
     - Dummy loads moved, twin drivers (f1e7816)
   * - insertion, tap spread, skew at ss (ns)
     - 6.219, 0.044, 1.006
     - 6.219, 0.045, 1.006
     - 5.860, 0.041, 0.695
   * - insertion, tap spread, skew at tt (ns)
     - 3.437, 0.025, 0.607
     - 3.437, 0.025, 0.607
     - 3.226, 0.023, 0.397
   * - worst edge at a clock pin at tt (ns)
     - 0.151
     - 0.135
     - 0.135
   * - insertion, tap spread, skew at ff (ns)
     - 2.236, 0.013, 0.386
     - 2.236, 0.013, 0.386
     - 2.109, 0.012, 0.259

The skew at ss has 5 ps of margin. The partitions' registers span 5.213 to 5.832 ns there, so the
top's registers must arrive within 0.08 ns after the partitions' latest.

Sign-off and checks of the top
------------------------------

The database of commit f1e7816 was signed off and checked in a second checkout of that commit,
with the chain of ``make signoff`` run target by target: ``make top-spef top-tap-report``, then
``make top-signoff RECORD=1`` beside ``make top-tap-report-final views flat-timing scan-flush-top
clock-transition pin-table``, then ``make targets``. Sign-off's lock check was not applicable
there, since it looks for the lock beside the checkout; the two limits files in ``signoff/`` are
the locked ones, byte for byte.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 428 s
    PASS  clocks       16 of 16 items passed, 562 s
    PASS  lvs          11 of 11 items passed, 1769 s
    PASS  drc          3 of 3 items passed, 2740 s
    figures: ... cell_area_um2=2.1196e+05 wire_length_um=3.7626e+06 power_mw=191.64 period_ns=12.5 setup_slack_ns=0.076312 hold_slack_ns=0.021877
    SIGNOFF PASS hit_buffer: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The sign-off took 2,752 s with a peak of 10.3 GB. Its mutant check keeps the two survivors of the
verification plan, ``run_open`` of quadrant 3's ``ring_writer`` and ``request`` in the capture of
quadrant 2's ``ring_node``.

.. code-block:: text

    flat timing func ss_100C_1v60: PASS, 0 negative slacks, 0 sections not produced   (setup +0.074 ns)
    flat timing func ff_n40C_1v95: PASS, 0 negative slacks, 0 sections not produced   (hold +0.022 ns)
    flat timing shift ss_100C_1v60: PASS ...                                          (setup +6.578 ns)
    flat timing shift ff_n40C_1v95: PASS ...                                          (hold +0.022 ns)
    PASS func ss_100C_1v60: 4695 pins read, 0 over the 0.550 ns limit, worst 0.504 ns at clk_split_left/A, 0 faults
    SCAN FLUSH PASS   (23 chains: 902, 898 and 132 in the top, 1,820 to 1,825 and 101 in each quadrant)
    PASS hold_buffers/assembled     953 cells, 9529.1 of 1688694.6 um2, 0.56% (under 8%)
    PASS utilization/quadrant       47.38% with tap cells (at most 48.0%), 45.70% without
    PASS channels                   widest 39.56 um (at most 40.0 um), 0 of 3 channels too wide, overlapping or not side by side
    PASS ir_drop/VDD                1.9121% (at most 3.0%), 34.422 mV: partition 0.0123% (0.222 mV), top 1.8998% (34.200 mV)
    PASS ir_drop/VSS                1.5939% (at most 3.0%), 28.653 mV: partition 0.0141% (0.253 mV), top 1.5798% (28.400 mV)

The hand-off views were written and passed their checks, after the GDS check was made to compare
outlines in nanometres (commit 92f396e): as floating-point microns, the quadrant's 1,643.12 um
from the GDS and from the DEF differed in the last bit. The targets note that the quadrant's
sign-off report is older than the last change to ``tb/hit_buffer_tb.sv``, since the quadrant was
signed off at 44c87a9. The ``.ci/run`` of f1e7816 on a clean clone with an empty HOME passed in
31 min 29 s, beside these runs.

.. list-table:: Top, release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (release 1.2's top)
     - Release 1.4
   * - setup at ss, hold at ff at sign-off
     - +0.572 ns, +0.051 ns
     - +0.076 ns, +0.022 ns
   * - flat timing, func: setup at ss, hold at ff
     - +0.091 ns, +0.052 ns
     - +0.074 ns, +0.022 ns
   * - cell area, power
     - 209,649 um2, 188.0 mW
     - 211,958 um2, 191.6 mW
   * - outline
     - 6,728.88 x 1,379.04 um
     - 6,771.20 x 1,381.76 um
   * - insertion, tap spread, skew at ss
     - 5.806 ns, 0.044 ns, 0.646 ns
     - 5.860 ns, 0.041 ns, 0.695 ns

The clean run at release commit 161ade9 and ``signoff run --release`` on its build are recorded
in make_signoff_clean.rst, section Release commit 161ade9.
