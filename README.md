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

The routed top of release 1.4: quadrants 0 to 3 along the top edge, the crossbar band under them,
banks 0 to 5 in a row, the control block at the left end, and the clock trunk, splits and taps in
red, laid on met4 and met5 (6,771.2 x 1,381.8 um).

## Status

Release 1.4 mends two defects of the laid-out design in the RTL and lays out both levels again:
a ring node could keep a latency that nobody wrote after the power-up resets, and after an
overload at a latency below 317 the matcher stopped deciding. Release 1.2's header number and
release 1.3's arbiter rule are now part of `rtl/`. The mended RTL passes every bench run, the
power-up sweep, the ring node's reset bench and the new ring node model. The new runs, the sweep,
the reset bench and the model each fail on the RTL before the mend.

On a development build of release 1.4, both levels give SIGNOFF PASS, flat timing across both
levels passes in both modes at ss and ff, and every own check passes: the tap report at ss, tt and
ff, the clock-path transition at both levels, the partition's tree, both scan flushes, the
four-state check, the hand-off views and the targets (runs/release_1_4.rst). The top needed three
changes to its flow on the way, each in the run record. One `make signoff THREADS=10 RECORD=1` from an
empty build folder at commit 161ade9 passed every level and check and repeated these figures to
the last digit, and `signoff run --release` passed at both levels on its build
(runs/make_signoff_clean.rst, section Release commit 161ade9). No item stands on
the pending list (`signoff/pending`).

Releases 1.1 and 1.2 are signed off, each on one `make signoff` from an empty build folder at its
release commit (8af52c6 and c58b133). Release 1.3 passes sign-off on a development build, and
release 1.4 replaces its layout. Their history, builds and tables are in doc/releases.rst.

## Targets

Figures of release 1.4 from the development build of runs/release_1_4.rst: the quadrant from the
working tree of c203dd8, the top from commit f1e7816, unless the row says otherwise.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, 1, 1, 1 and 2 hits per crossing, 1 MHz names | no hit lost | `lost_hits` 0 | 44c87a9, quadrant sign-off (bench `+test=workload +seed=1`) |
| Read loop | at most 7 cycles | 5 cycles | 0a23504, quadrant RTL |
| Quadrant sign-off | SIGNOFF PASS | PASS (28 passed), setup +0.241 ns, hold +0.048 ns, 23.8 mW; with the release bars PASS (29 passed) | 44c87a9, `make quadrant-signoff RECORD=1`; 25a0781, `signoff run --release` |
| Partition clock tree | at most 2.5 ns, 0.45 ns of spread | 2.420 ns, 0.383 ns at ss | c203dd8, `make quadrant-tree-check` in `make signoff` |
| Clock-path transition, partition | at most 0.55 ns | 0.539 ns at ss (11,361 pins, both modes) | c203dd8, `make clock-transition-quadrant` in `make signoff` |
| Scan flush and four-state check, partition | pass | pass | c203dd8, `make scan-flush-quadrant xcheck` in `make signoff` |
| Top sign-off | SIGNOFF PASS | PASS (29 passed), setup +0.076 ns, hold +0.022 ns, 191.6 mW | f1e7816, `make top-signoff RECORD=1` |
| Flat timing across both levels, extracted, both modes | no negative slack at ss and ff | func: setup +0.074 ns at ss, hold +0.022 ns at ff; shift: +6.578 ns, +0.022 ns | f1e7816, `make flat-timing` |
| Insertion, corner pin to any clock pin, at ss | at most 6.0 ns | 5.860 ns (3.226 ns at tt, 2.109 ns at ff) | f1e7816, `make top-tap-report-final` |
| Arrivals at the four partition taps, at ss | within 100 ps | 41 ps (23 ps at tt, 12 ps at ff) | same |
| Main-domain skew, at ss | at most 0.7 ns | 0.695 ns (0.397 ns at tt, 0.259 ns at ff) | same |
| Clock edge at register, memory and partition clock pins, at tt | at most 150 ps | 135 ps | same |
| Clock-path transition, top | at most 0.55 ns | 0.504 ns at ss (4,695 pins, both modes) | f1e7816, `make clock-transition` |
| Scan flush, top | every chain | 23 chains pass | f1e7816, `make scan-flush-top` |
| Hold buffers | under 8% of cell area | 0.56% assembled (quadrant 0.56%, top 0.60%) | f1e7816, `make targets` |
| Partition utilization | 48% | 47.38% with tap cells | same |
| Channels between partitions | at most 40 um | 39.56 um | same |
| Static IR drop, partition and top added | at most 3% per rail | VDD 1.91%, VSS 1.59% | same |
| Latency after both resets from a random start state | 500 at every node | 0 of 800 start states wrong (25 before the mend) | c203dd8, `make sim-power-up` |
| Ring around a main reset (interface specification, Register ring) | no write before the reset lands after it, no frame 5 `ring_clk` cycles after it lost | 0 of 12,480 and 0 of 17,268 (863 early writes landed before the mend) | c203dd8, `make sim-ring-reset` |
| Matcher at short latency (`short_latency` at 16, 250, 280) | C - D and every end marker within 830 crossings, every hit under its own crossing | C - D 763, 801, 804; pass (each passed 830 before the mend) | c203dd8, `make sim` |
| Matcher age, every edge of every run | at most 830 crossings | 36 runs pass with the probe; `greatest_age` reaches 806 | c203dd8, `make sim` |
| Mutants, quadrant and top | 85% of 30, 70% of 20 | 28 of 30, 19 of 20; 30 of 30, 18 of 20 | c203dd8, `make check-function` |
| Coverage, quadrant and top | 90% of lines and branches | 100% and 100% at both levels | same |
| Clean run at the release commit | one `make signoff`, status 0 | status 0 in 3 h 48 min, same figures; `--release` PASS, quadrant 29 and top 31 passed | 161ade9, `make signoff THREADS=10 RECORD=1`, `signoff run --release` |

Clock figures are late arrivals with 5% OCV on extracted wires. The SRAM has only a typical
Liberty view, so figures that rest on it are estimates.

## Commands

`make test` is the test command, which CI runs from a clean checkout: the function group of both
levels with the extra bench, every bench run with the age probe, the power-up sweep, the ring
node's reset bench, the quadrant's flow through placement with its stage checks, early sign-off of
both levels, the floorplan and scan checks and the four-state check. On a clean clone of f1e7816
with an empty HOME it passed in 31 min 29 s, beside layout runs on the same machine, which is over
the aim of 20 minutes.

| Command | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, both sign-offs and every own check; `build/signoff/logs/memory.txt` keeps each step's time and peak memory |
| `make views` | the hand-off views into `build/views` (doc/integration.rst, section Hand-off views) |
| `make sim` | every bench run on the RTL with the probe of C, D, O and the end markers |
| `make sim-power-up` | 200 random start states in each of four reset orders, every node's latency read back |
| `make sim-ring-reset` | the ring node alone around a main reset, held to the interface specification's times |
| `make model` | the protocol models (rumur, outside CI) |

Flow runs use `THREADS=10` for the top and eight threads for the quadrant, so that they repeat
exactly. Sign-off targets write `runs/signoff.csv` only with `RECORD=1`. `build/` can be a link to
a cache folder.

The ECO stages of releases 1.2 and 1.3 (`eco/`, `eco/mk`, `flow/eco`, `flow/quadrant_eco` and the
`*_eco*` sign-off configurations) are kept in the tree outside the build and CI. They run at commit
7608623, where their make fragments are still in `mk/`.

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
- `doc/releases.rst`: releases 1.0 to 1.4, their builds, tables and open items.
- `runs/`: the table of runs and a record of each run that decided something.
