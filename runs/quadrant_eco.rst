Release 1.3 quadrant ECO stage
==============================

The arbiter fix of release 1.3 (doc/interface.rst, section Hits, Oldest crossing) is written into
release 1.1's routed quadrant by the ECO stage (``flow/quadrant_eco/eco.tcl``, ``make
quadrant-eco-stage``). Its start is the quadrant's route repair output,
``build/quadrant/7_repair.odb``, whose digest ``eco/release_1_3/start_database.sha256`` holds,
read with that build's extracted wires. Fill, the final database, GDS and the three corners' views
follow with release 1.1's own scripts in ``build/quadrant_eco``. The figures below come from the
build of commit 8c8324e, made on a copy of the release 1.2 clean run's build folder.

.. image:: quadrant_eco.png

The routed quadrant with the 52 logic cells of the patch in red, beside the arbiter's registers
(1,632.5 x 516.8 um).

Patch
-----

The patched quadrant was synthesized with release 1.1's script and settings (26,925 cells against
26,632, the same 7,370 flip-flops and register names). ABC restructured logic all over the block,
so the netlist is used only as the reference that equivalence holds the ECO to, and no cone of it
is copied.

In the start's logic, with every FIFO empty and no jump room, ``oldest`` and ``oldest_plus_one``
hold. The patch changes only that case, so each of the 19 registers takes its old next state with
one bit flipped where the new step applies. Bit k of ``oldest`` flips where bits 0 to k - 1 are 1,
and bit k of ``oldest_plus_one`` (oldest + 1, which becomes oldest + 2) where bit 0 is 0 and bits
1 to k - 1 are 1. The step condition reads five nets of the start: the any-head-valid net, the
hit-register-free net, the no-reset-and-no-restart net, and the two room flags.
``flow/quadrant_eco/find_nets.py`` found the first three by simulating the start's netlist on
8,192 random words against each function, and each came out as one net and its inverse:

.. code-block:: text

    $ flow/quadrant_eco/find_nets.py build/quadrant/final.v .../sky130_fd_sc_hd__tt_025C_1v80.lib
    any FIFO head valid (1820 of 8192 words set): _03649_ ~_03662_ ~_03663_
    no reset and no restart (7642 of 8192 words set): _14695_ ~_14696_
    hit register free (2434 of 6001 words set): _03018_ ~_03019_

.. list-table:: Cells added
   :header-rows: 1

   * - Cells
     - Kind
     - Use
   * - 1, 1
     - ``and4bb_1``, ``and2_4``
     - step condition, the reset term last
   * - 14
     - ``and2_1``
     - carries of ``oldest`` (8) and of the number after it (6)
   * - 9, 1, 7
     - ``and2_1``, ``and2b_1``, ``and3b_1``
     - step AND carry, the bit that flips
   * - 19
     - ``xor2_1``
     - old next state XOR flip, one at each register's data pin
   * - 4
     - ``diode_2``
     - antenna repair after the first detailed route

No flip-flop is added, so no scan chain, clock-tree exception or chain length changes.

First attempts
--------------

The first patch selected each register's next value with a ``mux2_1`` whose select came from the
hit register's next state. That input follows the reset port (budget 6.0 ns) through the reset
tree, and the stage's own estimate read -0.86 ns at ss. The hit-register-free net (arrival
6.66 ns) replaced it, and the reset term moved to the last gate of the step condition: -0.26 ns,
still through the mux after the old next state. With the flip form, one ``xor2_1`` stands after
the old next state, and the estimate read +0.12 ns.

That version placed the 19 xor gates amid the arbiter. Sign-off failed on setup:

.. code-block:: text

    FAIL  slack        29 of 30 items passed, 114 s
            fail setup/func/ss_100C_1v60: -0.62248 ns (at least 0), rst_n to u_hit_arbiter.oldest[7]$_SDFF_PN0_/D; 5 of 15336 endpoints miss, by 0.8206 ns in all

The path showed the cause: the ``nor3_1`` that makes the old next state drove 23.6 fF of wire to
the gate (1.28 ns) and the xor 23.1 fF back to the register (1.00 ns). Each xor now sits at its
register's data pin, and the stage's estimate also loads the start nets that gained a pin. Every
other check of that sign-off passed, equivalence among them.

Stage log
---------

Lines from ``build/quadrant_eco/7_eco.log``:

.. code-block:: text

    eco: oldest registers around 593.7 255.7 um
    eco: 52 cells and 52 nets added
    eco: repair_design on 86 changed nets added 0 cells
    eco: least setup slack on the patched registers 0.116 ns at ss
    eco: least hold slack on the patched registers 0.423 ns at ff
    eco: 86 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 4 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    route violations: 0
    eco: 0 start cells moved, resized or removed
    eco: 56 cells added in all, antenna diodes included

Detailed placement ran with every start cell locked. Wires were destroyed on the 86 nets whose
pins changed. The first detailed route ended clean with one antenna violation, and one round of
antenna repair and detailed route cleared it. The stage took 663 s at six threads with a peak of
3.6 GB, fill, final database and GDS about two minutes, and the three views about four.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (start)
     - ECO
   * - quadrant setup at ss, hold at ff, sign-off (ns)
     - +0.081, +0.053
     - +0.038 (``rst_n`` into ``oldest[5]``), +0.052
   * - least setup at ss and hold at ff on the patched registers, flow SDC, extracted (ns)
     - +0.538, +0.363
     - +0.106, +0.401
   * - cell area, wire length (sign-off)
     - 361,564 um2, 1,696,080 um
     - 361,970 um2, 1,698,230 um
   * - power at the workload, tt (mW)
     - 23.32
     - 23.33
   * - clock pins of ``clk`` behind the pin at ss, earliest and latest (ns)
     - 1.8028, 2.3817
     - 1.8026, 2.3826
   * - cells added, removed, resized, moved, nets rerouted (sign-off's frozen check)
     - none
     - 52, 0, 0, 0, 127
   * - abstract LEF
     - 
     - the same file, byte for byte (``diff``)

The frozen check counts the 52 logic cells. The four antenna diodes are in the database and the
GDS, and the LVS and antenna checks read them.

Sign-off
--------

``make quadrant-eco-signoff RECORD=1`` on that build gave SIGNOFF PASS (29 passed; macros,
rebuilt, levels, faults and record not applicable, the record written as the first rows of
``quadrant_eco`` in ``runs/signoff.csv``). Lines from its log:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 156 s
    PASS  slack        30 of 30 items passed, 260 s
    PASS  equiv        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=23.327 period_ns=12.5 setup_slack_ns=0.038098 hold_slack_ns=0.051562 ...
    SIGNOFF PASS quadrant_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record

Equivalence proved all 7,370 registers' next states, clocks and resets and all 110 outputs against
the patched synthesis. The worst setup path of the block is now the patch's, from the reset port's
budget through the reset tree, the old next-state gate and the xor, 43 ps less than release 1.1's
worst. That sign-off ran with the design's twelve bench runs only. With the final extra bench of
seventeen runs (commit b7f2261, doc/verification.rst, section Release 1.3) it passed again on the
same build with the same figures (29 passed, 746 s at six threads, 7.2 GB), mutants 28 of 30 and 19
of 20 and coverage 100% of lines and branches.

The stage ran a second time at the same commit in another folder of the same build (552 s at six
threads, 3.5 GB). Its database came out the same, byte for byte (sha256 ``54927e08c882f032…``), with
the same stage lines. Not run yet: the whole release 1.3 ``make signoff`` from an empty folder.
