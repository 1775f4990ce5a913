Top clock tree
==============

``make top-cts`` builds the top's ``clk`` tree on the placed top (``flow/hit_buffer/clock_tree.tcl``)
and ``make top-tap-report`` measures it (``scripts/tap_report.tcl``). The script places the trunk
and both splits itself, moves each partition's ``clk`` pin to its tap and every other sink to a
branch buffer at the nearer second split, and leaves to the stock tree builder only the two nets
below the branch buffers, the nets below the top's 64 clock gates, and ``ring_clk`` from its pin.

Figures are at ss_100C_1v60 with maximum RC and 5% OCV, or at ff_n40C_1v95 with minimum RC where
marked, with placement parasitics. The memories have their typical view with a 10% derate and the
partitions enter as their abstract, so every figure is an estimate.

Tree as built
-------------

Each branch point has one ``clkbuf_16`` for each arm leaving it, so no buffer drives its sibling's
arm. The trunk runs at y = 760.5 um, 80 um under the partitions. The ten nets from the root to the
taps carry the rule ``clock_trunk`` (twice the width and spacing on met4 and met5).

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place (um)
     - Drives
   * - ``clk_root``
     - 10.6, 21.8, at the ``clk`` pin
     - 740 um up the left edge and 1,126 um along the band
   * - ``clk_root_1``
     - 1,145.9, 761.6
     - 1,875 um to the middle of the strip
   * - ``clk_split_left``, ``clk_split_right``
     - 3,021.3, 761.6
     - 1,500 um to the channel between partitions 0 and 1, or 2 and 3
   * - ``clk_tap_0`` to ``clk_tap_3``
     - 1,520.8 or 4,521.3, 764.3
     - 750 um across and 78 um up to the partition's ``clk`` pin
   * - ``clk_leaf_left``, ``clk_leaf_right``
     - 1,520.8 or 4,521.3, 756.2
     - the leaf tree of that half of the strip

The leaf trees are built with clusters of 30 flip-flops within 150 um. The builder then leaves the
memories' clock pins, as macro sinks, and the flip-flops nearest its root early. After the tree,
buffers are put in front of each leaf tree, each memory clock pin and each early group of
flip-flops until it is within 0.1 ns of the mean arrival of the partitions' registers on its side
(tap plus the mean insertion in the quadrant's Liberty, 5.11 ns on the left and 5.17 ns on the
right). The final run added 60 such buffers at 38 places.

Tap report
----------

.. code-block:: text

   clock tap report, 4_cts.odb, ss_100C_1v60, placement parasitics
   partition insertion from its Liberty: 2.035 to 2.348 ns

   clock pins                                            count  early ns   late ns
   tap u_quadrant_0/clk                                      1     2.630     2.907
     registers behind it                                     1     4.665     5.254
   tap u_quadrant_1/clk                                      1     2.629     2.905
     registers behind it                                     1     4.664     5.253
   tap u_quadrant_2/clk                                      1     2.634     2.912
     registers behind it                                     1     4.669     5.259
   tap u_quadrant_3/clk                                      1     2.632     2.909
     registers behind it                                     1     4.667     5.257
   memory u_bank_0.u_sram/clk0                               1     4.469     4.940
   memory u_bank_0.u_sram/clk1                               1     4.470     4.941
   memory u_bank_1.u_sram/clk0                               1     4.474     4.945
   memory u_bank_1.u_sram/clk1                               1     4.677     5.170
   memory u_bank_2.u_sram/clk0                               1     4.638     5.126
   memory u_bank_2.u_sram/clk1                               1     4.556     5.036
   memory u_bank_3.u_sram/clk0                               1     4.549     5.028
   memory u_bank_3.u_sram/clk1                               1     4.537     5.015
   memory u_bank_4.u_sram/clk0                               1     4.558     5.038
   memory u_bank_4.u_sram/clk1                               1     4.534     5.012
   memory u_bank_5.u_sram/clk0                               1     4.533     5.010
   memory u_bank_5.u_sram/clk1                               1     4.535     5.013
   top flip-flops                                         1750     4.291     5.824
     quadrant_rst_n[2]$_DFF_P_/CLK                           1     4.291     4.743
     top_rst_n$_DFF_P_/CLK                                   1     4.292     4.743
     quadrant_rst_n[3]$_DFF_P_/CLK                           1     4.292     4.744
     u_bank_crossbar.g_bank[0].word_owner[3]$_SDFF_PN0_/CLK      1     5.269     5.824
     u_bank_crossbar.g_bank[3].word_owner[0]$_SDFF_PN0_/CLK      1     5.270     5.824
     u_bank_crossbar.g_bank[3].read_owner[0]$_SDFF_PN0_/CLK      1     5.270     5.824

   target                                measured     limit result
   insertion, corner pin to any sink        5.824     6.000   pass
   spread of the partition taps             0.006     0.100   pass
   main-domain skew                         1.081     0.700   FAIL

.. code-block:: text

   clock tap report, 4_cts.odb, ff_n40C_1v95, placement parasitics
   partition insertion from its Liberty: 0.759 to 0.876 ns

   clock pins                                            count  early ns   late ns
   tap u_quadrant_0/clk                                      1     0.974     1.077
   tap u_quadrant_1/clk                                      1     0.974     1.076
   tap u_quadrant_2/clk                                      1     0.976     1.079
   tap u_quadrant_3/clk                                      1     0.975     1.078
   top flip-flops                                         1750     1.582     2.219

   target                                measured     limit result
   insertion, corner pin to any sink        2.219     6.000   pass
   spread of the partition taps             0.003     0.100   pass
   main-domain skew                         0.470     0.700   pass

At ss the insertion (5.82 ns against 6.0) and the spread of the taps (6 ps against 100) are met,
and the main-domain skew of 1.08 ns misses 0.7 by 0.38 ns. At ff all three are met. The report
fails, so ``make top-tap-report`` keeps no ``tap_report.txt``.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clocks
     - After the tree and repair
   * - setup WNS / TNS at ss, flow view (ns)
     - -0.15 / -0.15
     - -0.05 / -0.05
   * - worst ``path delay`` group at ss (``scan_en``, ns)
     - see placement record
     - 0.11
   * - hold WNS at ss / ff (ns)
     - -0.88 (ideal clocks, worst corner)
     - 0.18 / 0.02
   * - hold buffers
     - none
     - 89
   * - clock buffers of the builder
     - none
     - about 300
   * - design area (um2), utilization
     - 4,935,724, 60%
     - 4,946,998, 61%

The stage took 282 s on 4 threads and the tap report about 130 s a corner.

Runs that set the structure
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Tap arrival (ns)
     - Insertion (ns)
     - Skew (ns)
   * - a
     - placed quadrant's view (``clk`` pin 4.25 pF), 1 mm stages, a buffer at the end of each arm
     - 8.76
     - not read
     - not read
   * - b
     - as a, quadrant's view from its built tree
     - 4.19
     - not read
     - not read
   * - c
     - 2 mm stages, a buffer at the end of each arm
     - 3.79
     - 6.51
     - 1.63
   * - d
     - 2 mm stages, a buffer for each arm at each branch point
     - 2.91
     - 5.39
     - 1.09
   * - e
     - d, with memory pins and early flip-flops held back
     - 2.91
     - 5.82
     - 1.08

In run a the view was the one written from the placed quadrant, whose ``clk`` pin carries all of its
flip-flops (4.25 pF) and an insertion of 0 to 0.45 ns. The tap buffer then took 4.97 ns with a slew
of 6.19 ns. The quadrant's view written from its built tree has 0.06 pF and 2.04 to 2.35 ns at ss,
and every later run uses it.

Stages of 1 mm took 0.50 ns each, and the eight stages put the taps at 4.19 ns. A stage of 1.9 mm of
met5 took 0.77 ns, so fewer, longer stages were faster. A buffer at the end of an arm also drives
every arm that leaves there, which cost up to 1.0 ns at the middle of the strip:

.. code-block:: text

   0.56    0.61 ^ clk_root/X (sky130_fd_sc_hd__clkbuf_16)
   0.80    1.41 ^ clk_trunk_1/X (sky130_fd_sc_hd__clkbuf_16)
   1.00    2.40 ^ clk_trunk_2/X (sky130_fd_sc_hd__clkbuf_16)
   0.89    3.30 ^ clk_split_left_1/X (sky130_fd_sc_hd__clkbuf_16)

With a buffer for each arm at the branch points (run d) the taps came to 2.91 ns, inside the 3.0 ns
of the trunk and splits. In run d the skew was set by the memories, clocked as macro sinks up to
0.4 ns early, and by flip-flops near the leaf trees' roots:

.. code-block:: text

   u_bank_allocator.bank_grant[3]$_SDFF_PN0_/CLK           1     3.893     4.302
   u_bank_allocator.owner[19]$_SDFFE_PN0P_/CLK             1     3.920     4.333

Run e holds the memories within 0.25 ns of the partitions' mean, but the skew did not fall. Its
late end is now a group of the crossbar's owner registers at 5.82 ns. Each group got a
``clkbuf_2`` in front of it, and with about 25 flip-flops on it that cell adds 0.6 ns where
0.3 ns was missing. The early end is the reset registers in the control block at 4.74 ns, which
were not held back. The next run sizes the added buffer to its group
(``clkbuf_8`` above eight loads) and takes the test at each flip-flop, not on the group's mean.

Second version
--------------

Each hold-back stage is now inserted as a ``clkbuf_16`` and then given, from the list
``clkbuf_16``, ``clkbuf_8``, ``clkbuf_4``, ``clkbuf_2``, ``clkdlybuf4s15_2``, ``clkdlybuf4s25_2``,
``clkdlybuf4s50_2``, the slowest cell that keeps the group within 0.05 ns past its target. Groups are
taken by their driver, whatever its cell, once their mean is 0.1 ns early, and after them any
flip-flop still 0.25 ns early gets a buffer of its own. With the same views and placed top as run
e, the groups that had landed 0.3 to 0.8 ns late now land within 0.09 ns of their target:

.. code-block:: text

    clock tree: clk_match_clkbuf_leaf_2_clk_leaf_right_regs at 5.199 ns against 5.172 ns after 1 stages
    clock tree: clk_match_clkbuf_leaf_5_clk_leaf_right_regs at 5.166 ns against 5.172 ns after 1 stages

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics
     - Run e, ss
     - Second version, ss
     - Run e, ff
     - Second version, ff
   * - insertion (ns)
     - 5.824
     - 5.339
     - 2.219
     - 1.961
   * - spread of the taps (ns)
     - 0.006
     - 0.003
     - 0.003
     - 0.002
   * - main-domain skew (ns)
     - 1.081
     - 0.596
     - 0.470
     - 0.213

The early end is still the three reset registers of the control block at 4.744 ns (late arrival),
whose driver also feeds other clock buffers, and the late end the crossbar's read-word registers at
5.339 ns. The figures above come from a run that tried the cells one by one, fastest first, and had no
pass for single flip-flops. The script as committed finds the cell by halving the list (three or
four timing updates a stage in place of up to seven) and adds the pass for flip-flops still
0.25 ns early. On the same views it took the reset registers off the early end (966 s for the
whole stage):

.. code-block:: text

    top flip-flops                                         1750     4.336     5.332
      u_event_builder.name_write[3]$_SDFFE_PN0P_/CLK          1     4.336     4.792
      u_bank_crossbar.word[63]$_DFF_P_/CLK                    1     4.824     5.332
    insertion, corner pin to any sink        5.332     6.000   pass
    spread of the partition taps             0.006     0.100   pass
    main-domain skew                         0.540     0.700   pass

At ff the same run gives insertion 1.955 ns, taps within 3 ps and skew 0.193 ns.

Open items
----------

* Both versions were run outside the flow's build folder, on views from an earlier, unrouted quadrant.
* The partitions' views were written from the quadrant's built tree (``5_cts.odb``, placement
  parasitics) in a session outside the flow, because no quadrant abstract was built at the time.
  The runs took them through ``QUADRANT_LEF`` and ``QUADRANT_LIB_SLOW`` / ``_FAST`` and rebuilt the
  top from its floorplan in a build folder of their own. The tree's balance rests on the Liberty's
  clock tree paths, so it must be built again on the quadrant's final views.
* The rule ``clock_trunk`` sets width and spacing, not layers. The global router takes clock nets on
  met3 to met5, and the trunk was estimated with met5 across and met4 up and down. Global and
  detailed routing of the tree were not run, nor extraction.
* Not run: the clock slew at every tree pin, ``ring_clk`` against its own targets, the ``shift``
  mode, flat hold between neighbouring partitions and between each quadrant and its banks, and
  sign-off.
