Quadrant clock tree
===================

The quadrant's ``clk`` tree is scripted down to its taps (``flow/quadrant/cts.tcl`` and
``flow/quadrant/spine.tcl``). A ``clkbuf_16`` beside the ``clk`` pin drives a riser on met4 between
the two strap pairs nearest the pin (x 811.55 to 823.52 um) up to two spine rows, at a quarter and
at three quarters of the core's height. In each spine row a ``clkbuf_16`` on each side of the riser
drives one half of a met3 spine across the taps of 16 equal slices. Each slice has one tap for its
flip-flops without a gate, below which the stock builder makes the leaf tree, and one or more taps
that drive at most 24 clock-gate inputs each. Every clock gate is copied for each cluster of its
flip-flops (at most 24 within 200 um of half-perimeter), the copy is placed among them, and it
drives its cluster through a ``clkbuf_16``. Early leaf groups then get one cell in front of their
leaf buffer, toward 0.2 ns below the latest register. ``ring_clk`` keeps its own stock tree.

Arrivals below are late arrivals at ss_100C_1v60 with the 5% derate, counted from the input of the
cell that the ``clk`` pin drives, so that the port's driving cell is left out
(``make quadrant-tree-report``).

Stages
------

The latest register of the tree stage, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell, load
     - Output at (ns)
     - Edge (ns)
   * - root beside the pin, riser to both spine rows
     - ``clk_spine_root``, 5 loads
     - 0.37
     - 0.16
   * - spine half, 800 um of met3
     - ``clk_spine_right_1``, 21 taps
     - 1.00
     - 0.51
   * - gate tap
     - ``clk_spine_tap_1_11_gates_0``, 25 gates
     - 1.65
     - 0.31
   * - clock gate
     - ``g_region[6]...g_entry[13].u_gate.u_gate``, its leaf buffer
     - 2.07
     - 0.10
   * - leaf buffer
     - ``..._leaf``, 15 flip-flops
     - 2.39
     - 0.15

These figures include the 0.05 ns that the port's ``buf_4`` takes to the root's input.

Runs
----

Each run started from the same placement (``4_place.odb``) and built the tree alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Registers at ss (ns)
     - Edge at tt (ns)
   * - 1
     - one spine of 16 taps in the middle row, gates copied per 16 flip-flops in 150 um (669
       copies), the builder below the taps and on every gate's net
     - 1.94 to 3.18
     -
   * - 2
     - as 1, the gates' nets left to the gates
     - 1.94 to 2.80
     -
   * - 3
     - as 2, the builder's root buffers folded into the taps, early groups delayed
     - 2.19 to 2.56
     - 0.233, 753 pins over 0.150
   * - 4
     - as 3, copies per 12 flip-flops in 100 um (1,308), a leaf buffer behind the 20 most loaded
     - 2.25 to 2.67
     - 0.151, 18 pins over
   * - 5
     - two spines, taps apart for gates and flip-flops, copies per 24 flip-flops in 200 um (382),
       each with a leaf buffer, at most 24 gates on a tap
     - 2.07 to 2.40
     - 0.114

The figures of this table include the port's driving cell. Run 1 shows why the gates' nets get no
tree of the builder: it gives every net a root and a leaf stage, even a net of seven flip-flops, and
the gated flip-flops came 0.4 ns later than in run 2. In runs 1 to 4 the builder put two more stages below each tap, and a gate
that drove its flip-flops itself passed the edge of 150 ps at tt above about 45 fF
(``sdlclkp_4``: 0.164 ns at 52 fF). In run 5 the gate taps drive the gates directly, and a gate with
a light load and its leaf buffer take 0.74 ns together, against 0.53 ns for a gate driving 16
flip-flops over 150 um.

Spine wires in routing
----------------------

The detailed router never changes a special net and routes every other net around its shapes. The
global router takes the wires of a net that carries no supply only from its ordinary routed wire,
and skips the special wires of such a net: laid as special wires, the spines left the met3 capacity
unchanged (132,257 tracks with and without them). The flow therefore lays the spines as ordinary
routed wires for the first global route (``lay_spine``), which routes those nets no further and
counts their tracks as used, and makes them special wires right after it and for every detailed
route (``hold_spine``). Left as routed wires through the antenna repair, they made it take the
design for a detailed-routed one: it left a wire on 24,174 nets, and the detailed route stopped on
pins without access (DRT-1231). After each detailed route the spines are routed wires again, for
the antenna check and the extraction. On a copy of the tree stage's database:

.. code-block:: text

    proof: 272 spine shapes held on 5 nets, special 1
    proof: after global route, shapes unchanged: 1
    proof: met3 guides of other nets in the spine rows' tiles: 521 of 13879
    proof: released: special 0, wires 1
    proof: held again, shapes as before: 1

and with the spines laid as routed wires, the global router's met3 capacity and usage:

.. code-block:: text

    met3            131815         56484           42.85%             0 /  0 /  0

The routed quadrant's SPEF holds each spine half as one RC chain from its driver through its
taps (``clk_spine_right_1_net``, 0.155 pF at ss).

Results
-------

Release 1.0 is the stock builder from the pin with a hold-back of early port registers, rebuilt
from the same placement with the release scripts for the tree-stage columns. Routed figures of
release 1.0 are those of its views and sign-off records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Spines
   * - latest register at ss, tree stage (ns)
     - 2.612
     - 2.346
   * - earliest register at ss, tree stage (ns)
     - 2.349
     - 2.018
   * - spread at ss, tree stage (ns)
     - 0.262
     - 0.328
   * - latest, earliest and spread at ss, routed and extracted (ns)
     - not measured this way
     - 2.415, 2.025, 0.390
   * - earliest early arrival to latest at ss, views of the routed quadrant (ns)
     - 2.113 to 2.725 (0.612)
     - 1.803 to 2.383 (0.580)
   * - worst clock-pin edge at tt, tree stage and routed (ns)
     - 0.119, not recorded
     - 0.114, 0.113 (sign-off 0.114)
   * - worst edge at a tree pin at ss, tree stage (ns)
     - 0.408
     - 0.515 (spine driver to a tap)
   * - clock buffers in the ``clk`` tree
     - 1,185 (1,176 ``clkbuf_16``)
     - 1,142 (886 ``clkbuf_16``, 256 balance cells)
   * - clock gates
     - 214
     - 596 (214 and 382 copies)
   * - global route: met3 tracks, usage, overflow
     - 132,257, 43.7%, none
     - 131,815, 42.7%, none
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on the record check only (28 passed)
   * - setup and hold slack (ns)
     - +0.106, +0.041
     - +0.122, +0.053
   * - mean ``clk`` arrival, skew and port skew at ss, sign-off (ns)
     - 2.80, not recorded, 0.213
     - 2.17, 0.372, 0.198
   * - power (mW), cell area (um2)
     - 19.92, 360,700
     - 23.32 (clock 11.72), 361,658

Lines from the reports of the finished quadrant (``build/quadrant/final_tree_*.txt``,
``build/quadrant/abstract/quadrant_slow_insertion.txt``, ``build/signoff/quadrant_full``):

.. code-block:: text

    clk ss_100C_1v60 registers 7269 latest 2.415 earliest 2.025 spread 0.390 ns (earliest early arrival 1.828, spread to it 0.588 ns)
    tt_025C_1v80 clock pins 7370 worst edge 0.113 ns at u_match_queue.g_hit[5].value[2]$_DFF_P_/CLK, 0 over 0.150 ns
    clk 7269 1.8030 2.3829 2.2003
    PASS  clocks       16 of 16 items passed, 531 s
    FAIL  record       15 of 17 items passed, 0 s
            fail power_mw: 23.318, recorded as 19.921 (within 0.398)
            fail timed_endpoints: 30902, recorded as 30138 (within 603)
    SIGNOFF FAIL quadrant (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults

The first sign-off of this tree also failed routing and drc on six met3 markers (m3.2) at the
riser's piece in both spine rows, where the via pads of the two drivers' inputs stood out of a
wire of minimum width with a gap of 0.16 um. The piece is now as tall as the pads, and the route
repair was run again with it: routing and drc pass.

Not done
--------

- The record check fails because ``runs/signoff.csv`` still holds the release figures: power
  (23.32 mW against 19.92 mW, 11.72 mW of it in the clock network) and timed endpoints (30,902
  against 30,138, the gating checks of the copies). The quadrant is therefore not signed off until
  ``make quadrant-signoff RECORD=1`` records them, which this run did not do.
- The signed-off database was routed before the riser's piece was made taller: its detailed route
  ran with the earlier piece, and the route repair replaced the piece's shapes and rerouted around
  them. ``make quadrant-grt`` with the final scripts gave the same tree and global route again
  (registers 2.07 to 2.40 ns, met3 at 42.71%, 149 jumpers and 959 diodes in the first antenna
  round). The detailed route and the later stages have not been run again with them, so their
  stage keys do not match the scripts.
- The gates' own nets are not given to the stock builder. Each is a leaf cluster with its own
  buffer, and the builder would add a root and a leaf stage to each (run 1).
- The spread at ss is 0.39 ns routed, inside 0.45 ns, but wider than release 1.0's 0.26 ns at the
  tree stage. The earliest early arrival is 0.59 ns before the latest register (release 1.0: 0.61).
- The spine drivers hand their taps an edge of about 0.52 ns at ss. The partition's constraints
  set no clock-path limit, and the top's limit of 0.55 ns was not applied to the partition's own
  tree by any check until the check of section Clock-path transition inside the partition.
- The top, its tap report, flat timing and the top's views were not rebuilt with this quadrant.
  The quadrant's views (LEF, Liberty and SPEF at ss, tt and ff) were written from the finished
  database with ``flow/quadrant/abstract.tcl`` by hand, outside ``make``, for the same reason as
  the stage keys.

Clock-path transition inside the partition
------------------------------------------

The top's clock-path check reads the partition's views, which end at their ``clk`` and
``ring_clk`` pins, so the edges that the spine drivers hand on were not checked anywhere.
``make clock-transition-quadrant`` applies the top's limit of 0.55 ns to every pin of the
partition's clock network (buffers, clock gates, delay cells and register clock pins) on the routed
database with the SPEF of each corner, each mode alone. The clock port is driven as the
partition's constraints state. It ran on the release 1.1 clean run's build:

.. code-block:: text

   PASS func ss_100C_1v60: 11213 pins read, 0 over the 0.550 ns limit, worst 0.517 ns at clk_spine_tap_0_15_registers/A, 0 faults
   PASS func tt_025C_1v80: 11213 pins read, 0 over the 0.550 ns limit, worst 0.337 ns at clk_spine_tap_1_0_gates_0/A, 0 faults
   PASS func ff_n40C_1v95: 11213 pins read, 0 over the 0.550 ns limit, worst 0.248 ns at clk_spine_tap_1_0_gates_0/A, 0 faults
   PASS shift ss_100C_1v60: 11213 pins read, 0 over the 0.550 ns limit, worst 0.517 ns at clk_spine_tap_0_15_registers/A, 0 faults

The worst pins are the taps' inputs on the spine, driven by ``clk_spine_right_0`` and
``clk_spine_left_1`` (``clkbuf_16``), at 0.517 ns rising and 0.34 ns falling. Register clock
pins read at most 0.181 ns at ss. ``make clock-transition-quadrant-bad`` runs the same check at
tt with the limit cut to 0.10 ns and fails as it must (1,880 of 11,213 pins over, worst 0.337 ns).

