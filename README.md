# Curassow-HB

Curassow-HB is the trigger-latency hit buffer of a hybrid pixel readout chip, in sky130hd at
80 MHz. It sits under the pixel matrix as a strip about five times as wide as it is tall. Four
copies of one quadrant partition along the top edge take hits from 32 column groups, tag each with
its 9-bit bunch crossing and write it into a ring of SRAM banks lent by the shared top. Each
quadrant's matcher walks its ring in time order and sends the hits of the crossings that the
trigger names, up to 500 crossings (12.5 us) later. The top merges the four match streams into
events on a 32-bit valid/ready output, and an 8-bit register ring on its own 10 MHz clock passes
through all five blocks.

![routed top](runs/hit_buffer_routed.png)

The routed top: quadrants 0 to 3 along the top edge, the crossbar band under them, banks 0 to 5 in
a row, the control block at the left end, and the clock trunk, splits and taps in red, laid on met4
and met5 (6,728.9 x 1,379.0 um).

## Status

Release 1.3 fixes the arbiter's oldest crossing after an overload, as a functional ECO on release
1.1's routed quadrant (52 cells added, none moved), in the top of release 1.2. On a build made
from a copy of the release 1.2 clean build, the patched quadrant (`quadrant_eco`, commit 8c8324e)
and the top (`hit_buffer_eco2`, commit 0c1faf8) each give SIGNOFF PASS, and every own script passes
on their databases. `signoff run --release` passes at both on that build (30 and 32 passed).
Release 1.3 is not yet signed off as a release: its `make signoff` from an empty
build folder at a release commit and its `signoff run --release` runs have not been made.

Releases 1.1 and 1.2 are signed off, each on one `make signoff` from an empty build folder at its
release commit (8af52c6 and c58b133, the second with one sign-off run repeated). Their history,
builds and tables are in doc/releases.rst.

Open:

- the clean `make signoff` of release 1.3 (estimated at about five hours) and `--release` at the five
  configurations;
- at latencies below 317 an overload can take the matcher more than 511 crossings behind its
  decision age, where it stops deciding (doc/plan.rst, section Release 1.3). Releases 1.1 to 1.3
  all have it, and the bench run `short_latency` shows it as a listed miss.

## Targets

Figures of release 1.3 from the build above, unless the row says otherwise.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, 1, 1, 1 and 2 hits per crossing, 1 MHz names | no hit lost | `lost_hits` 0 | 0c1faf8, top sign-off (bench `+test=workload +seed=1`) |
| Read loop | at most 7 cycles | 5 cycles | 0a23504, quadrant RTL |
| Quadrant sign-off | SIGNOFF PASS | PASS (29 passed), setup +0.038 ns, hold +0.052 ns, 23.3 mW | 8c8324e, `make quadrant-eco-signoff RECORD=1` |
| Top sign-off, both modes | SIGNOFF PASS | PASS (31 passed), setup +0.572 ns, hold +0.051 ns, 188.0 mW; unchanged from release 1.2 (frozen 9 of 9) | 0c1faf8, `make eco2-signoff RECORD=1` |
| ECO size | at most 150 cells added, none moved | 52 added, 0 moved, 127 nets rerouted; LEF unchanged | 8c8324e, quadrant sign-off (frozen), `make quadrant-eco-lef-check` |
| Flat timing, extracted, both modes and corners | no negative slack | setup +0.091 ns at ss, hold +0.052 ns at ff; least hold of a pair or leg +0.125 ns | 0c1faf8, `make eco2-flat-timing` |
| Insertion, corner pin to any clock pin | at most 6.0 ns | 5.806 ns at ss | 0c1faf8, `make eco2-tap-report-final` |
| Arrivals at the four partition taps | within 100 ps | 44 ps at ss | same |
| Main-domain skew | at most 0.7 ns | 0.646 ns at ss | same |
| Clock edge at every clock pin | at most 150 ps at tt | 138 ps over 1,949 pins | same |
| Clock-path transition | at most 0.55 ns | top 0.486 ns (4,446 pins), partition 0.517 ns (11,213 pins) at ss | 0c1faf8, `make eco2-clock-transition quadrant-eco-clock-transition` |
| Partition clock tree | at most 2.5 ns, 0.45 ns of spread | 2.414 ns, 0.389 ns at ss | 0c1faf8, `make quadrant-eco-tree-report` |
| Partition utilization | 48% | 47.02% with taps | 0c1faf8, `make eco2-targets` |
| Channels between partitions | at most 40 um | 39.56 um | same |
| Static IR drop | 1% partition, 2% top, 3% together | VDD 1.869% (0.015% and 1.854%), VSS 1.460% | same |
| Hold buffers | under 8% of cell area | 0.54% | same |
| DRC, LVS | none | clean at both levels | 8c8324e and 0c1faf8, sign-off |
| Hits after an overload (`held_back`, `long_gaps`, `quiet_quadrant`) | each hit under its own crossing, each marker by the age bound | pass; six runs fail on release 1.1's arbiter | 887a6b1, `make eco2-sim` |
| Matcher age, every edge of every run | at most the plan's bound, 830 crossings | all 29 listed runs pass with the probe; `greatest_age` reaches 806 | 887a6b1, `make eco2-sim` |
| Mutants, quadrant and top | 85% of 30, 70% of 20 | 28 of 30, 19 of 20; 30 of 30, 17 of 20 | 887a6b1, `make eco2-function` |
| Coverage, quadrant and top | 90% of lines and branches | 100% and 100% at both levels | same |
| Scan flush, four-state check | pass | pass (partition chains 1,818, 1,817, 1,817, 1,817 and 101) | 0c1faf8, `make quadrant-eco-scan-flush eco2-scan-flush eco2-xcheck` |
| Clean run at the release commit | one `make signoff`, status 0 | not run | open |

Clock figures are late arrivals with 5% OCV on extracted wires. The SRAM has only a typical
Liberty view, so figures that rest on it are estimates.

## Commands

`make test` is the test command, which CI runs from a clean checkout in about 25 minutes: the
function group of release 1.1's levels, the lock, design and bench checks of releases 1.2 and 1.3
with their extra bench runs, the quadrant's flow through placement with its stage checks, early
sign-off of both levels, the floorplan and scan checks and the four-state check.

| Command | What it does |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, releases 1.1, 1.2 and 1.3, every sign-off and own check; the three top sign-offs run one at a time, and `build/signoff/logs/memory.txt` keeps each step's time and peak memory |
| `make views` | the hand-off views of release 1.3 into `build/views` (doc/integration.rst, section Hand-off views) |
| `make sim`, `make eco-sim`, `make eco2-sim` | the bench runs of releases 1.1, 1.2 and 1.3 on the RTL |
| `make model` | the protocol models and release 1.3's oldest-crossing model (rumur, outside CI) |
| `make quadrant-eco-final`, `make quadrant-eco-signoff` | release 1.3's quadrant ECO to GDS and views, and its sign-off |
| `make eco2-final`, `make eco2-signoff` | release 1.3's top and its sign-off |

Flow runs use `THREADS=4` (the quadrant six), so that they repeat exactly. Sign-off targets write
`runs/signoff.csv` only with `RECORD=1`. `build/` can be a link to a cache folder.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. It also needs OpenROAD and OpenROAD-flow-scripts (sky130hd),
Yosys with the slang front end, Verilator, Icarus Verilog, KLayout, the sky130A PDK with its SRAM
macros, and Debian's rumur for `make model`.

## Documents

- `doc/plan.rst`: the specification with its floorplan and clocking, sizes and margins.
- `doc/interface.rst`: what is seen at the ports and in the ring's registers.
- `doc/design_review.rst`: review findings, fixes and the runs that cover them.
- `doc/verification.rst`: bench runs, mutants, coverage and open misses.
- `doc/models.rst`: the protocol models.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/releases.rst`: releases 1.0 to 1.3, their builds, tables and open items.
- `runs/`: the table of runs and a record of each run that decided something.
