Release 1.2 ECO stage
=====================

The event number of release 1.2 is written into release 1.1's routed top by the ECO stage
(``flow/eco/eco.tcl``, ``make eco-stage``). Its start is the route repair's output,
``build/hit_buffer/6_repair.odb``, whose digest ``eco/start_database.sha256`` holds, read with the
release build's extracted wires. Fill, the final database, GDS and SPEF follow with release 1.1's
own scripts in ``build/hit_buffer_eco``. The figures below come from the build of commit 224756d,
made on a copy of the release 1.1 clean run's build folder.

Patch
-----

The patched top was synthesized with release 1.1's script and settings (7,766 cells against
7,700). That netlist is the one that equivalence holds the ECO to. The stage adds the counter
and one gate in front of each ``out_data[20:9]`` data input, and copies no cone:

.. list-table:: Cells added
   :header-rows: 1

   * - Cells
     - Kind
     - Use
   * - 12
     - ``sdfxtp_1``
     - ``u_event_builder.number[11:0]``, named as synthesis names them
   * - 12, 12, 11, 1, 10
     - ``mux2_1``, ``and2_1``, ``xor2_1``, ``inv_1``, ``and2_1``
     - enable mux, reset, increment and carry of each bit
   * - 12
     - ``a31o_1``
     - old next value of the bit OR (number bit AND header load AND reset)
   * - 2, 1
     - ``buf_8``, ``and2_4``
     - the pop and the reset into the counter, and the header load
   * - 1, 1
     - ``clkdlybuf4s50_2``, ``clkbuf_8``
     - the counter's own hold-back chain
   * - 1
     - ``buf_6``
     - added by the ``repair_design`` round on the changed nets

Every start net gains one load at most. The pop (the output of the nor2 between the output
handshake and the name queue's compare) and the stage register lie about 680 um above the
``out_data`` rows, so their feed cells sit beside them and carry the long wire on their own nets.
The header load is the AND of the load enable of ``out_data`` (one inverter) and the stage
register's header bit.

The first patch took the header term from the pop. It was correct in every reachable state, and
gate-level simulation of the bench passed on it, but equivalence failed on the 12 bits, since the
check compares next states over every value of the registers. A miter of the cones of
``out_data[9]`` found the case: the one-hot stage register holding both the header and the hits
state. The load enable with the header bit agrees with the synthesis there too. The same first
patch loaded the pop's ``buf_2`` with 24 more pins at the end of 680 um of wire and took 2.13 ns of
edge at ss, which the feed buffers removed.

Scan and clock
--------------

The counter sits on chain 0 between ``out_data[15]`` and ``out_data[16]``, in the order of its
bits, whose places follow the bits they feed (links of 10 to 40 um). Its flip-flops take ``scan_en``
from the net of their neighbours.

The counter's chain is a ``clkdlybuf4s50_2`` and a ``clkbuf_8`` on the input of the chain that clocks
``out_data[20:15]``, the later of the two ``out_data`` groups that its bits feed (5.546 and
5.557 ns at ss). The route repair's trim procedure ran with a window from 10 ps before that group
to 30 ps after it, since a counter early by more than that would eat into its hold on out_data,
and a late one costs only setup on the counter's short paths. The first choice of cells lay
inside, so no cell was swapped.

Stage log
---------

Lines from ``build/hit_buffer_eco/6_eco.log``:

.. code-block:: text

    eco: pop from net13556, reset from net18689, header stage from u_event_builder.stage\[0\], load from _02814_
    eco: counter stitched between out_data[15] and out_data[16], in the order 0 1 2 3 4 5 6 7 8 9 10 11
    eco: out_data group clk_match_clkbuf_4_1_0_clk_leaf_middle_net_regs_1_021193, 6 of the bits, 5.546 to 5.547 ns at ss
    eco: out_data group clk_match_clkbuf_4_3_0_clk_leaf_middle_net_regs_1_021195, 6 of the bits, 5.557 to 5.558 ns at ss
    eco: counter clock 5.578 to 5.578 ns at ss before the trim, target 5.547 to 5.588 ns
    clock trim: window 5.547 to 5.588 ns at ss, 0 cells swapped, 0 stages removed, 0 added, 0 groups still outside it less 0.00 ns:
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    eco: repair_design on 94 changed nets added 1 cells
    eco: least hold slack on the counter's ends 0.168 ns at ff
    eco: 76 cells added
    eco: 95 nets routed again
    [INFO DRT-0199]   Number of violations = 590.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.
    eco: 0 start cells moved, resized or removed

Detailed placement ran with every start cell locked (76 cells placed, largest move 22.9 um).
Wires were destroyed on the 95 nets whose pins changed, and the incremental global route and the
detailed route took five iterations to no violation, with no antenna violation and no antenna
round. The stage took 246 s at four threads, fill, final database and GDS about a minute.

Before and after
----------------

Timing on the extracted wires of each top, with the quadrant's views (``make eco-report``), the tap
report and flat timing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (start)
     - ECO
   * - worst setup at ss, func, top with the quadrant's views (ns)
     - +0.742
     - +0.582 (``out_ready`` into ``out_data[2]`` through the load enable, which drives the header load too)
   * - worst setup at ss on the counter and out_data[20:9] (ns)
     - +1.269
     - +0.639
   * - worst hold at ff, both modes (ns)
     - +0.052
     - +0.052
   * - least hold at ff on the counter's ends and links (ns)
     - +0.175 (``out_data[15]/SCD``)
     - +0.152 (``out_data[15]/SCD``)
   * - counter clock pins at ss, tt edge (ns)
     - none
     - 5.652 to 5.655 at ss, 2.043 at ff, edge 0.166 at ss
   * - out_data clock pins at ss (ns)
     - 5.546 to 5.618
     - 5.550 to 5.632
   * - insertion, taps, skew at ss (ns)
     - 5.806, 0.044, 0.646
     - 5.806, 0.044, 0.646
   * - worst clock-pin edge at tt (ns), clock pins
     - 0.138, 1,937
     - 0.138, 1,949
   * - flat timing, func: setup at ss, hold at ff (ns)
     - +0.089, +0.052
     - +0.089, +0.052
   * - cells added, moved, nets rerouted (sign-off's frozen check)
     - none
     - 76, 0, 141
   * - power at the workload, tt (mW)
     - 187.9
     - 188.0

Sign-off
--------

``make eco-signoff RECORD=1`` on that build gave SIGNOFF PASS (31 passed; rebuilt, faults and
record not applicable, the record written as the first rows of ``hit_buffer_eco`` in
``runs/signoff.csv``). Lines from its log:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 46 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  frozen       7 of 7 items passed, 140 s
            note: clock_tree: frozen.except allows 14 changes
    PASS  electrical   19 of 19 items passed, 480 s
    PASS  slack        42 of 42 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 1412 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=187.98 period_ns=12.5 setup_slack_ns=0.57229 hold_slack_ns=0.050788 ...
    SIGNOFF PASS hit_buffer_eco: 31 passed; not applicable: rebuilt, faults, record

The frozen check counted 76 cells added and none removed, resized or moved, and 141 nets
rerouted, against the stage's 95 nets whose wires it destroyed, since the router also moves
neighbouring wires. Equivalence proved all 1,929 registers of the patched synthesis, the
counter's among them. The mutants' survivors lie in release 1.1's logic (doc/verification.rst,
section Release 1.2).

The project's own checks passed on the ECO's database: tap report at ss, tt and ff, clock-path
transition in both modes at every corner, flat timing in both modes at both corners with every
group, scan flush of the routed top with chain 0 at 906 flip-flops, the four-state check of the
patched RTL, the extra bench runs (``make eco-sim``), the targets (hold buffers 0.54%, IR drop
VDD 1.869% and VSS 1.459%) and the hand-off views with their checks.

The stage was run a second time at the same commit in another folder (a copy of the same release
1.1 build, with no ECO folder). The ECO's database, fill, final database, DEF, netlist, GDS, its
three SPEF and the patched synthesis came out the same, byte for byte.

The build above is not one ``make signoff`` from an empty folder. The release 1.2 clean run at
c58b133 (make_signoff_clean, section Release 1.2, clean run) rebuilt the ECO from an empty folder
with the same files, byte for byte, and ``signoff run --release`` passes there at the quadrant, the
top and the ECO.
