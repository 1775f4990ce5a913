# Curassow-HB

Curassow-HB is the trigger-latency hit buffer of a hybrid pixel readout chip, in sky130hd at
80 MHz. It sits under the pixel matrix as a strip about five times as wide as it is tall. Four
copies of one quadrant partition along the top edge take hits from 32 column groups, tag each with
its 9-bit bunch crossing and write it into a ring of SRAM banks lent by the shared top. Each
quadrant's matcher walks its ring in time order and sends the hits of the crossings that the
trigger names, up to 500 crossings (12.5 us) later. The top merges the four match streams into
events on a 32-bit valid/ready output, and an 8-bit register ring on its own 10 MHz clock passes
through all five blocks.

![placed top](runs/hit_buffer_placed.png)

The placed top: quadrants 0 to 3 along the top edge, the crossbar band under them, banks 0 to 5
in a row, the control block at the left end (6,042.6 x 1,379.0 um).

## Status

The design is not signed off. The quadrant is taken to GDS by the flow and gives SIGNOFF PASS on
its own (run quadrant_signoff, fifth run, on the flow of d6cd8c1), with every check of the command
in both modes at the slow, typical and fast corners. The top has been routed to GDS once, as a
development database from an earlier tree stage (run hit_buffer_routing): it routes with no
violation and passes LVS, routing, grid, placement, macros and levels, and its misses (antennas,
setup in the bank allocator, a tie net across the banks, the `ring_clk` root, tree net names) have
fixes in the flow that have not yet been routed. The committed flow's top has no GDS, so there is
no full `signoff run` of the top, no DRC of the top and no flat timing. RTL freeze has not been
declared. What is open besides the table stands in `signoff/pending`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Throughput, 1, 1, 1 and 2 hits per crossing, 1 MHz names | no hit lost | `lost_hits` 0 | d6cd8c1, quadrant_signoff, fifth run (bench `+test=workload +seed=1`) | met |
| Read loop | at most 7 cycles | 5 cycles | 0a23504, quadrant RTL | met by design |
| Quadrant sign-off, both modes, ss/tt/ff, extracted | SIGNOFF PASS | PASS, setup +0.078 ns, hold +0.049 ns | d6cd8c1, quadrant_signoff, fifth run | met |
| Top sign-off, both modes | SIGNOFF PASS | development top: setup -0.926 ns, hold -0.005 ns, 3 antenna nets, slew and clock misses; LVS and routing pass | cdf8f5f scripts on a 6da2e35 tree, hit_buffer_routing | open |
| Partition utilization | 48% | 52.4% routed with taps (50.7% without) in the committed flow; 46.86% with every design check passing on branch quadrant-wider-core | d6cd8c1 and b537465, quadrant_signoff, fifth and seventh runs | open until the flow takes that core |
| Channels between partitions | at most 40 um | 39.56 um each | 5fef234, top placement, `make targets` | met |
| Quadrant size | about 15,000 cells planned | 26,632 cells synthesized (limit's bar 45,000) | c3efbbb, quadrant synthesis | over the plan |
| Top size | about 12,000 cells as placed | 7,658 synthesized | 5fef234, top synthesis | not yet placed count |
| Mutants caught, quadrant | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | d6cd8c1, quadrant_signoff, fifth run | met |
| Mutants caught, top | 85% of 30, 70% of 20 | at least 26 of 30, 16 of 20 | 8b07862, function group | met |
| Coverage, quadrant | 90% of lines and branches | 99.4% and 98.7% | d6cd8c1, quadrant_signoff, fifth run | met |
| Insertion, corner pin to any clock pin | at most 6.0 ns | 5.15 ns at ss, 1.90 ns at ff (estimate, before routing) | 0a877fb, hit_buffer_routing, third attempt (`make top-tap-report`) | met before routing |
| Arrivals at the four partition taps | within 100 ps | 38 ps at ss, 13 ps at ff (estimate, before routing) | 0a877fb, hit_buffer_routing, third attempt | met before routing |
| Main-domain skew | at most 0.7 ns | 0.83 ns at ss, 0.30 ns at ff (estimate, before routing); top flip-flops from 4.39 to 5.15 ns | 0a877fb, hit_buffer_routing, third attempt | open |
| Hold buffers | under 8% of cell area | quadrant 0.80%; assembled 0.72% with the unrouted top | be7055f, quadrant_signoff, `make targets` | open until the top is routed |
| Static IR drop | 1% partition, 2% top, 3% per rail together | quadrant 0.013% (VDD), 0.008% (VSS); top not run | d6cd8c1, quadrant_signoff, fifth run | open |
| DRC, LVS, antennas, routing | none | quadrant clean; development top: LVS and routing clean, 3 antenna nets, DRC not run | d6cd8c1, quadrant_signoff; hit_buffer_routing | open at the top |

The top's clock figures come from the tree stage with placement parasitics and the routed
quadrant's views, so they are estimates until the tap report runs on the extracted top
(`make top-tap-report-final`).

The figures of every run are in `runs/`, with a record of each run that decided something.

## Building and testing

`make test` is the test command, and CI runs it from a clean checkout. It runs the sign-off
command's function group (design, bench, coverage and mutants) at both levels, the quadrant's flow
through placement with its stage checks (which fail on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), early sign-off of both levels, the
floorplan and scan checks of both placed levels, and the four-state check.

| Command | What it does |
|---|---|
| `make test` | everything CI runs |
| `make sim` | every bench run on the RTL, outside sign-off |
| `make model` | the two protocol models (rumur, about five minutes, outside CI) |
| `make quadrant-place`, `make top-place` | each level through placement |
| `make quadrant-final`, `make quadrant-views`, `make quadrant-signoff` | the quadrant to GDS, its LEF, Liberty and SPEF, and its full sign-off |
| `make top-cts`, `make top-tap-report`, `make top-tap-report-final` | the top's H-tree and its tap report, on placement estimates and on the extracted top |
| `make top-final`, `make top-spef`, `make top-signoff` | the top's route, repair, fill, GDS and parasitics, and its full sign-off |
| `make signoff` | every level from a clean checkout to GDS, sign-off of both levels and every own check; fails after all have run if any failed |
| `make targets`, `make flat-timing` | the project's own target scripts and flat timing across both levels (need the routed top) |
| `make xcheck`, `make scan-flush-quadrant`, `make scan-flush-top` | the project's own checks |

Flow runs use `THREADS=4` unless told otherwise (the quadrant six), so that they repeat exactly. Sign-off targets write their figures to `runs/signoff.csv` only with `RECORD=1`. Build results go to
`build/`, which can be a link to a cache folder.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. It also needs OpenROAD and OpenROAD-flow-scripts (sky130hd),
Yosys with the slang front end, Verilator, Icarus Verilog 13, KLayout and the sky130A PDK with its
SRAM macros. `make model` needs Debian's rumur.

## Documents

- `doc/plan.rst`: the specification with its floorplan and clocking, and the derivation of the
  main sizes and margins.
- `doc/interface.rst`: what is seen at the ports and in the ring's registers.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/verification.rst`: bench runs, mutant and coverage figures, surviving mutants.
- `doc/models.rst`: the protocol models.
- `doc/integration.rst`: notes for chip integration.
