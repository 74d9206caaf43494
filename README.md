# Dunoon-DM

Dunoon-DM is the probabilistic-shaping distribution matcher and dematcher for
one slice of a 118 GBd PCS-64QAM coherent DSP, in ASAP7 at 985 MHz. It
unpacks 32-bit TX payload words into index words, turns them into 2-bit
amplitude labels with 24 constant-composition matcher engines (12 labels per
clock), and ranks the received labels back into payload words. Four hardened
lane partitions, one dematcher partition and the top hold 18 SRAM macros. The
design, its pipelines and its floorplan are described in `doc/spec.rst`, and
what is seen at its ports and registers in `doc/interface.rst`.

![Top level, placed](runs/dm_top/placement.png)

The design is not signed off. Every level has full scan, its own clock tree
scripts and a clock tree. The lane routes clean (0 detailed-route markers)
and has a GDS and a full sign-off run; the top's route is from the first
pass, on the partitions' tree-stage views; the dematcher's global route
still overflows, so it has no routed database or GDS, and the top has no
complete GDS either. Timing figures are at SS (setup) and FF (hold) with
the 5% derates and 30 / 8 ps of uncertainty, and the memories have
typical-only views, so every figure that rests on them is an estimate. The
runs are in `runs/README.rst`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| TX labels per clock | 12 | 12.00 | bench workload, `make bench` |
| RX labels per clock | 12 | 12.00 | bench workload, `make bench` |
| TX latency | at most 9 clocks | 8 | bench workload and short words; model, `runs/latency` |
| RX latency | at most 10 clocks | 8 | bench workload and short words; model, `runs/latency` |
| bench runs | all pass | 12 of 12 | `make bench` |
| line and branch coverage | 90% | lines 100%, branches 99.1% | `make bench` |
| mutants, all modules | 26 of 30 | 30 of 30 | `make bench` |
| mutants, control logic | 14 of 20 | 16 of 20 | `make bench` |
| four-state reset simulation | no control output unknown after reset | passes; fails on an RTL copy without the run reset | `make reset-xcheck reset-xcheck-bad` |
| scan chains | one per partition, four at the top | lane 1,350 flops, dematcher 4,114, top chain 2 990 and chain 3 145 of its own | `flow/scripts/scan_insert.tcl`, `scan_chains.txt` beside each database |
| scan shift simulation | every chain, final netlist | lane final netlist passes (1,350 flops); top passes on its first-pass netlist; dematcher has no final netlist | `make scan-shift-NAME`, `make scan-shift-bad` |
| lane setup slack after the tree (SS) | no worse than -50 ps | +72.0 ps | `make dm_lane-cts`, `runs/dm_lane/route.rst` |
| lane hold slack after the tree (FF) | no worse than 0 | +10.4 ps (665 hold buffers) | same |
| lane slack, routed (sign-off) | 0 | setup met at every corner; hold -23.3 ps at FF on 5 of 3,321 endpoints (scan paths) | `signoff run signoff/dm_lane.toml`, `runs/dm_lane/signoff.txt` |
| dematcher setup / hold after the tree | as above | +9.6 ps / +8.2 ps (936 hold buffers), memories flipped | `runs/dm_dematcher/route.rst` |
| top setup slack after the tree (SS) | no worse than -50 ps | -47.1 ps (TNS -3,122.6 ps) on the partitions' tree views | `runs/dm_top/clock_tree.rst` |
| flat clock insertion | at most 595 ps | about 660 ps at the top's registers, 637 to 710 ps at the partitions' (estimate at the tree stage) | `runs/dm_top/clock_tree.rst` |
| top's own registers | within 40 ps | group means 658 to 664 ps | same |
| global route overflow | 0 | top 0, lane 0, dematcher 841 at the 10th extra pass (trial), 1,893 in the last full run | `runs/dm_dematcher/route.rst` |
| detailed route violations | 0 | lane 0, top 0 (first pass); dematcher not routed | `make dm_lane-final`, `make top-final` |
| static IR drop | partitions 2%, top 1% | lane VDD 0.67%, VSS 0.87%; dematcher and top not run | `signoff run signoff/dm_lane.toml` |
| outline | 2:1 | 429.84 x 214.92 um, 2.000 | `make top-floorplan-check` |
| partition utilization | 46% | lane 45.7% routed (2,341.3 um2 of cells and 3,346.3 um2 of macros over 12,453.2 um2), dematcher 45.4% (placed, first pass) | sign-off placement; `make top-floorplan-check` |
| channels | at most 12 um | 11.664, 11.232, 10.8 um | `make top-floorplan-check` |
| SLVT share | at most 35% | lane 24.6% (routed), top 0.0%, dematcher 30.4% (placed, first pass) | `make vt-check`; `make NAME-report` |
| cells (first synthesis) | about 114,000 | 115,290 at LANE_PAIRS = 3 | `runs/cell_counts.rst` |

IR drop, DRC, LVS and the full sign-off of every level have not passed;
what ran is listed in the closing section of `runs/README.rst`.

## Known weaknesses

These are open after the second pass through the flow:

* The dematcher does not route. With the engines fenced to their table
  copies, the sparser grid and the global-route reserve, a trial global
  route came down from 2,362 to about 900 overflows, which sit where the
  memories' read data enters copy A's channel (`runs/dm_dematcher/route.rst`).
  The committed combination has not been run in full. The dematcher has no
  GDS and no sign-off run, and so the top has no complete GDS either.
* The lane misses hold by up to 23.3 ps at FF on 5 scan paths in sign-off.
  The repair on the routed database (`make dm_lane-eco`) fixed them in its
  repair step, but its detailed route reported 411,635 markers at 30% of
  the first pass and is off in the flow (`PARTITION_ECO = 0`).
* Clock insertion is over budget everywhere: the trunk reaches the lane pins
  at 312 ps (budget 300), the partitions add 335 to 445 ps (budget 250), and
  flat insertion reached 705 ps against 595 in the first pass
  (`runs/flat_timing`). Flat timing has not run on the new lane.
* The top was routed on the partitions' tree-stage views of the first pass,
  and has not been built again on the new lane.
* The top's `tx_pl_valid` capture path missed setup by about 29 ps in the
  first pass's flat timing.
* The top's and the dematcher's full sign-off runs have not been made.

The bench kills 30 of 30 mutants over all modules and 16 of 20 in control
logic (`signoff run signoff/dm_top.toml --only lock,design,bench,coverage,mutants`,
line coverage 100%, branch coverage 99.1%). Drawn inside one lane it kills
27 of 30 and 20 of 20, and inside the dematcher 25 of 30 and 18 of 20
(`signoff run signoff/dm_lane.toml --only bench,coverage,mutants` and the
same for dm_dematcher), with `test=tables` (spare table rows 32 to 63, the
row register, and traffic after each kind of table access) added to both
partitions' runs. The dematcher misses its bar of 26 by one and is listed in
`signoff/pending`. Its five survivors, and the lane's three, change no
output under the specified inputs by our reading of the RTL (for example,
the lane's start delay differs only in a reset one clock long, which the
top never gives), but no proof has confirmed that. The inverted row register bit of
the dematcher's copy B, which survived before, is now caught by the row
copies in `test=ring`. Four control survivors remain, none of them visible at
the ports, as argued below and checked with hand-made mutants and an
instrumented copy of the RTL that never entered the state where a mutant
differs.

* A lane's index-buffer full flag matters only if a later frame's entries
  were in the buffer before the frame boundary takes the loaded set. The
  next record's first word is accepted at s + 25 - W at the earliest (s is
  the cycle of the waiting frame's first label) and written 3 cycles later,
  while the boundary is at s - 2, which leaves 8 cycles at the largest W
  of 22. Clearing and raising run cannot get round it, because run stays low
  for at least 102 cycles with the fastest legal ring master.
* The unpacker's capture valid: a lane whose valid is low gets zero run
  lengths and no commit, so capturing such a word changes no fill and only
  clears held bits above the fill, which are masked wherever they are read.
  The mutant is equivalent.
* The packer's busy term: the dematcher keeps an exact copy of the packer's
  fill one cycle ahead, and its busy output already covers it, so dropping
  the packer's own term changes neither STATUS busy nor a refusal.
* An always-open table request gate: the captured copy, row, entry and data
  are used only during the dematcher's own access, while the top holds the
  table bus stable, and during a core reset the gate is forced open anyway.

The interface does not say what a row register holds after `rst_n`. In the
RTL a core reset loads every field with the last value on the table bus, so
a row must be written again after a core reset before it is stored.

## RTL freeze

The RTL is frozen at commit cbd9dfc. Since then the reports have asked only
for bench, constraint and layout changes: the gate-level reset failure was
the bench's (both resets now fall just after time 0), and the open timing
and routing items are layout work. The outline that the floorplan and 46%
partition utilization give, for the limits:

| level | die | core |
|---|---|---|
| dm_top | 429.84 x 214.92 um = 92,381.2 um2 (2:1) | the die |
| dm_lane | 93.312 x 138.78 um = 12,949.8 um2 | 91.152 x 136.62 um = 12,453.2 um2 |
| dm_dematcher | 406.944 x 65.34 um = 26,589.7 um2 | 404.784 x 63.18 um = 25,574.3 um2 |

## Tools

The project needs the `signoff` command installed on this machine, which is
its sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3. Only `SIGNOFF PASS` from
`signoff` counts as signed off. Known misses are listed in `signoff/pending`
and `tb/pending`.

## Building and testing

The test command, which `.ci/run` calls, is

    make test

It runs the reference model's self-test, the four-state reset simulation
(and its failing case), the bench with coverage and mutants
(`signoff run signoff/dm_top.toml --only lock,design,bench,coverage,mutants`),
the lane through global placement with early sign-off, and early sign-off of
the dematcher and the top. `make layout` builds every level from synthesis to
GDS (partitions, their views, then the top), and `make signoff-NAME` runs the
full sign-off of one level. Each stage of the flow has its own target:

| target | what it does |
|---|---|
| `make cases` | test inputs in `tests/cases` from the reference model |
| `make NAME-synth`, `-floorplan`, `-gpl`, `-place`, `-cts`, `-route`, `-final` | partition stages (NAME is `dm_lane` or `dm_dematcher`) |
| `make NAME-record`, `make top-record` | take down the stage guard's digests after its lists were rearranged, keeping the results |
| `make NAME-report` | slack, area, worst paths and a picture of a partition |
| `make NAME-congestion` | global route of a placed partition, its overflow and congestion map |
| `make NAME-abstract` | a partition's LEF and Liberty views, one corner per session |
| `make top-synth`, `top-floorplan`, `top-place`, `top-groute`, `top-cts`, `top-route`, `top-final` | top stages on the partitions' views |
| `make scan-shift-NAME`, `scan-shift-bad` | scan shift simulation of a level's final netlist, and its failing case |
| `make reset-xcheck`, `reset-xcheck-bad` | four-state reset simulation of the RTL, and its failing case |
| `make vt-check`, `vt-check-bad` | SLVT share of every routed level, and its failing case |
| `make top-floorplan-check` | outline ratio, partition utilization and channel widths |
| `make early` | early sign-off of every level |

Build outputs go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes.
