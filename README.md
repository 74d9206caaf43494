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

The lane is signed off (`SIGNOFF PASS`, `runs/dm_lane/signoff.txt`); the
dematcher and the top are not. In the fourth pass the dematcher was
redesigned after its engine channel proved unroutable
(`runs/dm_dematcher/route_cause.rst`): each lane's six ranking engines now
have a row register and a group region of their own, and the row address is
registered beside each table copy, which puts RX latency at 9 of 10 clocks.
The regrouped dematcher's detailed route ends with no marker after 16
router passes (`runs/dm_dematcher/regroup.rst`). The repair on a routed
partition now runs in two rounds, the second on the first round's extracted
wires, and puts repeaters on long port nets. That brought the lane's hold
from -2.5 ps to +4.7 ps. On the dematcher the first round's ECO route was
still running when this pass ended, at 86 markers after pass 12
(`runs/dm_dematcher/eco.rst`), so the dematcher has no final database and no
sign-off run of this RTL, and the top has not been rebuilt on its views.
The top's fixes (payload input register at the pins, reset timing in shift,
the channel grid, the fixed register clock target, abstracts blocked up to
M6) were tried on the third pass's partition views
(`runs/dm_top/closure.rst`). The top's clock trunk was rebuilt in fewer,
longer stages on M6 and M7, and the dematcher's tap now hangs ahead of the
centre buffers, because its own tree is the longest; a partition pin that
lands early gets delay buffers after the tree (`runs/dm_top/clock_trunk.rst`).
The top's IR drop at the dematcher is set by where the sign-off draws a
hardened block's current, and is open as a tool row
(`runs/dm_top/ir_cause.rst`).
Revision B1, the RX amplitude bus moved to the north edge, is a script on
the routed base top (`make b1`, `eco/`). It was tried on the third pass's
routed top only, where its amplitude ports met their budgets with 61 of the
top's cells changed (0.67%) and the clock trees unchanged
(`runs/dm_top_b1/trial.rst`). `make handoff` and `make handoff-b1` collect
the views that chip integration needs, and `doc/integration.rst` describes
the block's pins, budgets, clocks, power, scan and resets for it.
Timing figures are at SS (setup) and FF (hold) with the 5% derates and
30 / 8 ps of uncertainty, and the memories have typical-only views, so every
figure that rests on them is an estimate. The runs are in
`runs/README.rst`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| TX labels per clock | 12 | 12.00 | bench workload, `make bench` |
| RX labels per clock | 12 | 12.00 | bench workload, `make bench` |
| TX latency | at most 9 clocks | 8 | bench workload and short words; model, `runs/latency` |
| RX latency | at most 10 clocks | 9 (the row address registered beside each table copy) | bench workload and short words; model, `runs/latency` |
| bench runs | all pass | top 16 of 16 items, lane 6 of 6, dematcher 5 of 5 (its own bench, two runs) | `make bench`; `signoff run signoff/NAME.toml --only bench` |
| line and branch coverage | 90% | lines 100%, branches 99.1% | `make bench` |
| mutants, all modules | 26 of 30 | top 29, lane 27, dematcher 26 of 30 (by its own bench, `--out build/signoff/dem_mut_own`) | `make bench`; `signoff run signoff/NAME.toml -j 2 --only lock,design,bench,coverage,mutants` |
| mutants, control logic | 14 of 20 | top 15, lane 20, dematcher 17 of 20 | same |
| four-state reset simulation | no control output unknown after reset | passes; fails on an RTL copy without the run reset | `make reset-xcheck reset-xcheck-bad` |
| scan chains | one per partition, four at the top | lane 1,350 flops, dematcher 4,114, top chain 2 990 and chain 3 145 of its own | `flow/scripts/scan_insert.tcl`, `scan_chains.txt` beside each database |
| scan shift simulation | every chain, final netlist | lane (1,350 flops, final netlist after the second repair round) passes; dematcher and top only on the third pass's netlists (4,114 flops; four chains) | `make scan-shift-NAME`, `make scan-shift-bad` |
| lane setup slack after the tree (SS) | no worse than -50 ps | +72.0 ps | `make dm_lane-cts`, `runs/README.rst` |
| lane hold slack after the tree (FF) | no worse than 0 | +8.4 ps (1,722 hold buffers, memories in the registers' window) | same |
| lane slack, routed (sign-off) | 0 | setup +14.8 ps, hold +4.7 ps at FF; clock slew 41.9 ps at TT against 60; clock skew 81.3 ps; `SIGNOFF PASS` | `make signoff-verdict-dm_lane THREADS=4`, fifth pass, `runs/dm_lane/signoff.txt` |
| dematcher setup / hold after the tree | as above | -29.9 ps (one endpoint) / +1.4 ps (2,190 hold buffers), regrouped | `make dm_dematcher-cts`, `runs/dm_dematcher/regroup.rst` |
| top setup slack, routed (SS) | no worse than -50 ps | third pass, flow: -57.0 ps (TNS -4,765.5 ps; `tx_pl_valid` into the unpacker), hold +4.3 ps; sign-off: -58.6 ps on 149 endpoints at func SS, removal from `rst_n` in shift mode -77.3 ps (6 endpoints), hold in shift at FF -11.1 ps (1 endpoint) | `make top-final`, `runs/dm_top/signoff.txt` |
| flat clock insertion | at most 595 ps | third pass: 719.6 ps at SS (all clk sinks), 477.8 ps at FF | `make clock-skew`, `runs/flat_timing` |
| top's own registers | within 40 ps | 39.5 ps at SS, 40.0 ps at FF (flat); flat skew over all clk sinks 282.6 ps at SS, 186.7 ps at FF against 100 | same |
| global route overflow | 0 | top 0 (third pass), lane 0, dematcher 40 after 15 extra passes (regrouped; 408 in the third pass), cleared by the detailed route | `runs/dm_dematcher/regroup.rst` |
| detailed route violations | 0 | lane 0 (and 0 after both repair rounds), top 0 (third pass), regrouped dematcher 0 after 16 passes (22,677 at pass 0, 699 at pass 3); the dematcher's first repair round's ECO route at 86 after pass 12 when the pass ended (`runs/dm_dematcher/eco.rst`) | `make dm_lane-final`, `make top-route`, `make dm_dematcher-final` |
| static IR drop | partitions 2%, top 1% | lane 0.58% (fifth pass); dematcher VDD 0.42%, VSS 0.42% (third pass); top VDD 0.68%, VSS 18.3% (third pass, at the trunk tap `clk_tap_u_lane_xi`); fourth-pass trial 0.77% on the top's own cells, 1.77% with the partitions' power drawn at their centres (tool row, `runs/dm_top/ir_cause.rst`) | `signoff run signoff/NAME.toml`, `runs/NAME/signoff.txt` |
| outline | 2:1 | 429.84 x 214.92 um, 2.000 | `make top-floorplan-check` |
| partition utilization | 46% | lane 46.8% (routed, sign-off); dematcher 47% placed, regrouped (1,020 more row flops) | sign-off placement; `make top-floorplan-check` |
| channels | at most 12 um | 11.664, 11.232, 10.8 um | `make top-floorplan-check` |
| SLVT share | at most 35% | lane 23.4% (fourth pass); dematcher 24.9%, top 0.0% (routed, third pass) | `make vt-check` |
| cells (first synthesis) | about 114,000 | 115,290 at LANE_PAIRS = 3 | `runs/cell_counts.rst` |

Each failing check is a row in `signoff/pending`. The third pass's
sign-off run of the dematcher is kept in `runs/dm_dematcher/signoff.txt`,
the fourth pass's trial sign-off of the top in `runs/dm_top/signoff.txt`,
and the third pass's flat timing over the hierarchy, which missed setup by
109.8 ps and hold by 57.0 ps at func SS, in `runs/flat_timing`.

## Known weaknesses

These are open after the fifth pass through the flow:

* The regrouped dematcher routes with no marker, but its repair on the
  routed database had not finished when the pass ended, so it has no final
  database, abstracts or sign-off run. The first round's repair took setup
  from -360.4 ps to +0.1 ps and hold from -19.2 ps to +10.0 ps on its own
  estimate, with 320 hold buffers and five repeaters on `scan_out`, whose
  chain ends 395 um from its port. Its ECO route takes about 35 minutes a
  pass, and its incremental global route about 50 minutes, because the
  router takes the non-default rule off one clock net at a time and repeats
  its extra passes after each (four nets, two of them spine taps).
* The dematcher's tree misses its budget: its register groups lie at 384 to
  403 ps from its pin at SS against 325 +- 20 ps, and bringing its memories
  into the registers' window cost 2,190 hold buffers on their inputs (1,245
  in the third pass, on their outputs). Its utilization is 47% placed against
  the 46% sizing, with the 1,020 added row flops.
* The scan chains are stitched by nearest neighbour from `scan_in`, so a
  chain can end far from `scan_out` (395 um in the dematcher). The repair's
  port repeaters mend the timing of such a net, but the stitch does not yet
  aim its end at the port.
* The top's IR check draws each hardened partition's whole current at one
  column at its centre, on each of its M6 supply pins, so 11.5 of the
  12.4 mV at the dematcher fall in 2.7 um of its own pin. The row is a tool
  row, and the dematcher's own IR check and the top's on its own cells
  stand in for it.
* The top has not been rebuilt on the final views of this pass, because the
  dematcher has none, so its third-pass figures stand (setup -58.6 ps, VSS
  drop 18.3%, removal in shift -77.3 ps, and the macros check against the
  partitions' LEF). Its fixes were tried on views regenerated from the third
  pass's partitions, where the routed trial met setup (+22.0 ps in the
  flow's final report) and hold (+4.2 ps) with no router marker; its
  sign-off run did not finish in the pass (`runs/dm_top/closure.rst`).
* With the lane's slow view (305.8 ps from its pin) and the trunk's 287 ps
  after the tree, the lanes' registers land about 55 ps after the 540 ps
  target, and the dematcher's tree (384 to 403 ps against 325 ps) puts its
  registers later still. The trunk's wire and the partitions' own trees are
  what is left to change (`runs/dm_top/clock_trunk.rst`).
* Flat clock insertion and skew were last measured in the third pass
  (719.6 ps and 282.6 ps at SS, `runs/flat_timing`). The budget is now in the
  specification's floorplan section, and the top's registers are balanced to
  the fixed target of 540 ps, but the flat figures await the rebuilt top.

The bench kills 29 of 30 mutants over all modules and 15 of 20 in control
logic (`signoff run signoff/dm_top.toml -j 2 --only
lock,design,bench,coverage,mutants --out build/signoff/top_bench`, line
coverage 100%, branch coverage 99.1%). These figures are on the RTL with two
row registers per dematcher copy, whose draw differs from the one that gave
30 and 16 before. Drawn inside one lane it kills 27 of 30 and 20 of 20
(the same command on `signoff/dm_lane.toml`), with `test=tables` (spare
table rows 32 to 63, the row register, and traffic after each kind of table
access) added to both partitions' runs.

The dematcher has a testbench of its own as well (`tb/dm_dem_tb.sv`, runs
`seed=1` and `seed=2`). It drives the partition's ports and checks every
record through a model of the top's packer, the error pulses, busy and the
table port. The table bus moves in every cycle without the partition's
strobe, as the lanes' accesses move it in the top, and the two table copies
are also loaded with different random rows, which the engines must add as
they are. With both benches the dematcher's own draw gives 26 of 30 and 17
of 20 (`signoff run signoff/dm_dematcher.toml -j 2 --only
lock,design,bench,coverage,mutants --out build/signoff/dem_mut`). Before the
RTL change the same benches gave 26 of 30 and 18 of 20, where the top-level
bench alone gave 25 and 18. The request registers that always load are now
caught, because a table read returns the wrong field when they follow the
bus. The dematcher's four remaining survivors change no output under the
specified inputs by our reading of the RTL, and neither bench's random
traffic reached one, but no proof has confirmed that:

* A holding register whose gate is always open loads in every clock, but
  the drain reads it only in the clock after its frame's last accumulation,
  which is also the clock after the gated load.
* The item registers are read only from their load until the record's last
  buffer write, six clocks later. The holding registers do not change in
  that time, because the next frame ends at least 32 clocks later, so an
  always-open item gate reloads the same items.
* With word buffer 1's write clock inverted, every write lands half a clock
  early with the same address and data. The drain reads each entry one clock
  after its write and never in the same clock, so the early write cannot be
  seen.
* Bit 45 of the pre-shifted item for buffer 0 is used only for S of 15 or
  less (S = 5, 12, 13 and 15), where the shifted item ends by bit 29.

Its three control survivors are of the same kind, by our reading:

* The first block of a record always leaves in the clock after its items
  are packed, because the latency is the same for every composition with
  frames back to back, so a pending first block that is dropped when it has
  to wait is never seen.
* The entry decode forced to known matters only for entries 17 to 30, which
  the top refuses and the interface leaves undefined at the partition.
* Copy B's first row register refusing writes of entry 12: that entry lies
  in the high memory, which is stored from the second register, and a read
  reloads the first register before it returns a field.

The lane's three survivors also change no output under the specified inputs
by our reading (for example, the lane's start delay differs only in a reset
one clock long, which the top never gives). The top's one survivor over all
modules is the dematcher's `stage_valid` term in its final-step enable,
which is redundant because `stage_last` is only ever set together with
`stage_valid`. Of the top's five control survivors, one is a gap in the
bench: TX_LATE with its clearing write ignored in favour of a count differs
only when the write meets a late frame start in the same cycle, where the
counter must read 1, and no run lines the two up. The other four are not
visible at the ports, as argued here and checked with hand-made mutants and
an instrumented copy of the RTL that never entered the state where a mutant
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
* An always-open table request gate in the dematcher: the captured copy,
  row, entry and data are used only during the dematcher's own access, and
  the top holds the table bus stable then. Only the partition bench, where
  the bus moves, catches it.

The interface does not say what a row register holds after `rst_n`. In the
RTL a core reset loads every field with the last value on the table bus, so
a row must be written again after a core reset before it is stored.

## RTL freeze

The RTL was frozen at commit cbd9dfc. Two changes followed in the fourth
pass, each from a report. The dematcher's engine channel could not be routed
(`runs/dm_dematcher/route_cause.rst`), so each lane's engines got a row
register of their own, and its `amp_sof` path missed setup by 115.8 ps
(`runs/dm_dematcher/signoff.txt`), so the row address is registered beside
each table copy (RX latency 9 of 10). The top's `tx_pl_valid` capture missed
setup by 58.6 ps (`runs/dm_top/signoff.txt`), so the payload is registered
at its pins and the ready register sits beside it (`runs/dm_top/closure.rst`).
The specification, the model, the latency table and the bench follow both,
and the design review table holds the review of the first (DR-22 to DR-33).
The outline is unchanged, for the limits:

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
the lane through global placement with early sign-off and the checks of
its placed database, and early sign-off of the dematcher and the top. `make layout` builds every level from synthesis to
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
| `make NAME-grt` | a partition's global route, to judge it before the detailed route |
| `make dm_lane-place-check`, `dm_lane-floorplan-check` | legal macros, connected supplies, and the floorplan and scan targets on the lane's placed database (in CI) |
| `make place-check-bad`, `partition-floorplan-check-bad` | the two checks above on broken copies, which must fail |
| `make b1`, `b1-ports`, `b1-check`, `b1-check-bad`, `b1-signoff` | revision B1 on the routed base top, its amplitude port slack, the changed-instance count per level (and its failing case), and its sign-off |
| `make handoff`, `make handoff-b1` | every level built, then the hand-off views of the base or of B1 (merged GDS, netlists, partition LEF and Liberty per corner, SPEF, mode SDC) in `build/handoff/` |
| `make signoff` | every level rebuilt to GDS, `signoff run` on each, and the project's own checks, with a summary in `build/signoff/summary.txt` |

Build outputs go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes.
