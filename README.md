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

## Status

| level | verdict | open classes | record |
|---|---|---|---|
| dm_lane | `SIGNOFF PASS` | none | thirteenth pass, rebuilt from synthesis, `runs/dm_lane/thirteenth_pass.txt` |
| dm_dematcher | `SIGNOFF OPEN` | slack, clocks, electrical | thirteenth pass, rebuilt from synthesis, router's database, `runs/dm_dematcher/thirteenth_pass.txt` |
| dm_top | `SIGNOFF OPEN` | ir (tool row), levels (dm_dematcher) | thirteenth pass, rebuilt from synthesis, `runs/dm_top/thirteenth_pass.txt` |
| dm_top_b1 | `SIGNOFF OPEN` | ir (tool row), levels (dm_dematcher) | thirteenth pass, on the rebuilt top, `runs/dm_top_b1/thirteenth_pass.rst` |

In the thirteenth pass four checks were made as strict as their targets
(`runs/sign_off_checks.rst`): each row of `signoff/pending` names one item,
so any other failing item fails the run; the shift mode times `scan_en`
and `test_mode` against their 40% budget instead of holding them by case
analysis; the SLVT check counts cells; and the crossing reason of the ring
request bus states what the RTL does. Each of the corrected checks fails
on a bad input there. The lane and the dematcher were rebuilt from
synthesis in an empty build folder, the top from synthesis on their views,
and B1 on that top, and every level ran through sign-off with the new
checks: the lane passes, and every miss of the dematcher, the top and B1
is a row of `signoff/pending`.

The lane is signed off, with the same figures as in the ninth to twelfth
passes (setup +14.8 ps, hold +4.2 ps at FF, clock skew 38.1 ps). Its shift
mode now times 8,090 endpoints (6,718 before), `scan_en` among them.

The dematcher routes clean. Its final database is its router's own
(`PARTITION_ECO` leaves it out), and its sign-off run gives the sixth
pass's figures again: setup -97.2 ps on 48 endpoints at func SS, hold
-9.3 ps on 13 at FF (three of them on the RX sample inputs `amp_data`),
83 pins over the slew limit at SS and 71.3 ps of clock slew at TT on 18
pins, each a row of `signoff/pending`; DRC, LVS, IR and the other classes
pass. Its shift mode now times 16,948 endpoints, `scan_en` among them. Its
repair rounds on the routed database stay in the tree outside the build:
they were the default up to commit aa6e4bb and run with
`PARTITION_ECO="dm_lane dm_dematcher"`. The eleventh pass's two rounds left
setup -126.4 ps, 46 slew pins and 94.2 ps of clock slew
(`runs/dm_dematcher/eleventh_pass_signoff.txt`). In the twelfth pass the
first round on a database rebuilt from synthesis was stopped after 14
router passes and 2 h 55 min with 389 markers left. In the fourteenth
pass, with the global router's corridors as its guides, the first two
rounds on the thirteenth pass's router database routed clean in 1 h 16
min and 1 h 25 min, but left setup at -219.8 ps and -172.9 ps on their
extracted wires (`runs/dm_dematcher/eco.rst`).

The top passes every class but two in its thirteenth-pass run (setup
+44.2 ps at func SS, hold +7.1 ps in func and +1.7 ps in shift, both at
FF). Its IR check draws the dematcher's whole current at one column at
the dematcher's centre, which is a tool row (`runs/dm_top/ir_cause.rst`),
and its levels check fails its `dm_dematcher` item, since the
dematcher's own run is open; the `dm_lane` item passes, and the power
check counts each lane at its own run's 18.03 mW. Flat timing across the
hierarchy misses only on the dematcher's own paths (setup -97.2 ps, hold
-9.3 ps), and `scan_en` and `test_mode` meet their shift budget from the
top's pins to every register (hold +1.7 ps at FF the least). The flat
clock meets its insertion limit (562.5 ps at SS, limit 595) and the top's
own registers lie within 28.2 ps (limit 40), but the skew over all clk
sinks is 109.2 ps at SS, over the 100 ps limit, set by one late memory
clock pin of the dematcher that only its second repair round, outside the
build, levels (96.3 ps on the eleventh pass's dematcher after that round)
(`runs/flat_timing/thirteenth_run`).

Revision B1, the RX amplitude bus moved to the north edge, is a script on
the routed base top (`make b1`, `eco/`). On the thirteenth pass's top its
amplitude ports meet their budgets (RX setup +101.4 ps, TX +177.4 ps at SS)
with 27 of the top's cells changed (0.31%), none in the partitions, and the
clock trees unchanged. Its sign-off run is open on the same two checks as
the base (`runs/dm_top_b1/thirteenth_pass.rst`). `make handoff` and `make
handoff-b1` collect the views that chip integration needs, and
`doc/integration.rst` describes the block's pins, budgets, clocks, power,
scan and resets.

No `make signoff` run from a clean checkout has completed, so release 1.0 is
not made. One such run takes longer than a working session on this machine.
In the thirteenth pass's rebuild, with both partitions side by side, the
lane took 4 h 6 min on 4 threads to its views, and the dematcher 54 min to
global route, 3 h 22 min of detailed routing (15 passes) on 11 threads
and 4 h 32 min to its views. The top then took about 1 h 20 min on 3
threads (56 min of it in detailed routing), B1 1 h 20 min, and the
sign-off runs of the top and B1 1 to 2 hours each. The build folder keeps
every stage, and a stage is redone only when the content of its inputs
changes, so a run that is cut off resumes from its last finished stage
where the folder is kept.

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
| scan chains | one per partition, four at the top | lane 1,350 flops, dematcher 5,173 (regrouped), top 903 of its own on chain 2 and 145 on chain 3 | `flow/scripts/scan_insert.tcl`, `scan_chains.txt` beside each database |
| scan shift simulation | every chain, final netlist | lane (1,350 flops), dematcher (5,173 flops) and top (four chains of 2,700, 2,700, 6,076 and 145 flops) pass on the thirteenth pass's final netlists | `make scan-shift-NAME`, `make scan-shift-bad` |
| lane setup slack after the tree (SS) | no worse than -50 ps | +72.0 ps | `make dm_lane-cts`, `runs/README.rst` |
| lane hold slack after the tree (FF) | no worse than 0 | +8.4 ps (1,722 hold buffers, memories in the registers' window) | same |
| lane slack, routed (sign-off) | 0 | setup +14.8 ps, hold +4.2 ps at FF; clock slew 41.7 ps at TT against 60; clock skew 38.1 ps (81.3 ps before the levelling on routed wires); `SIGNOFF PASS`; the release run passed in the ninth pass | rebuilt from synthesis in an empty build folder, `make dm_lane-final dm_lane-abstract` and `signoff run signoff/dm_lane.toml -j 4 --record`, thirteenth pass, `runs/dm_lane/thirteenth_pass.txt`; the same figures in the ninth to twelfth passes, with the release run (`signoff run signoff/dm_lane.toml --release -j 3`) in the ninth, `runs/dm_lane/signoff.txt`, `runs/dm_lane/clock_level.rst` |
| dematcher slack, routed (sign-off) | 0 | setup -97.2 ps (48 endpoints, func SS), hold -9.3 ps at FF (13 endpoints, three on the RX sample inputs); clock slew 71.3 ps at TT on 18 pins; 83 pins over the slew limit at SS; the router's database, without repair on its routed wires | rebuilt from synthesis in an empty build folder, `make dm_dematcher-final dm_dematcher-abstract` (router's database), `signoff run signoff/dm_dematcher.toml -j 8 --record`, thirteenth pass, `runs/dm_dematcher/thirteenth_pass.txt` |
| dematcher setup / hold after the tree | as above | -29.9 ps (one endpoint) / +1.4 ps (2,190 hold buffers), regrouped | `make dm_dematcher-cts`, `runs/dm_dematcher/regroup.rst` |
| top slack, routed (sign-off) | 0 | setup +44.2 ps at func SS; hold +7.1 ps in func and +1.7 ps in shift at FF (`scan_en` to `u_registers/tbl_wdata[3]`); clock slew, DRC and LVS pass; open on IR (tool row) and levels (dm_dematcher) | rebuilt from synthesis, `make top-final THREADS=3`, `signoff run signoff/dm_top.toml -j 6 --record`, thirteenth pass, `runs/dm_top/thirteenth_pass.txt` |
| scan_en and test_mode in shift | 40% of the 10 ns shift period outside | flat, from the top's pins to every register: `scan_en` setup +4,846.0 ps at SS, hold +1.7 ps at FF; `test_mode` setup +1,259.4 ps, hold +37.7 ps; inside the partitions alone: lane `scan_en` setup +5,426.0 ps, hold +35.6 ps, dematcher setup +5,278.9 ps, hold +19.6 ps | `make flat-timing`, thirteenth pass, `runs/flat_timing/thirteenth_run`; partitions by `runs/tools/port_slack.sh` on each sign-off run's own layout, parasitics and shift SDC, `runs/sign_off_checks.rst` |
| flat clock insertion | at most 595 ps | 562.5 ps at SS (all clk sinks), 360.6 ps at FF; 530.2 ps at SS on the eleventh pass's dematcher after two repair rounds | `make clock-skew TIMING_SESSIONS=2`, thirteenth pass, `runs/flat_timing/thirteenth_run`; eleventh pass, `runs/flat_timing/eleventh_run` |
| top's own registers | within 40 ps | 28.2 ps at SS, 22.2 ps at FF; flat skew over all clk sinks 109.2 ps at SS (fails the 100 ps limit) and 67.3 ps at FF; 96.3 ps and 64.4 ps on the eleventh pass's dematcher after two repair rounds, whose second round levels the late memory clock pin | same |
| flat timing | setup and hold met in func and shift at SS and FF | setup -97.2 ps at func SS (40 endpoints), hold -9.3 ps at FF (10 endpoints, both modes), all inside the dematcher, on the paths of its own sign-off run; the rest passes | `make flat-timing TIMING_SESSIONS=4`, thirteenth pass, `runs/flat_timing/thirteenth_run`; its failing cases by `make flat-timing-bad` |
| global route overflow | 0 | top 0, lane 0, dematcher 24 after 15 extra passes (the same in the sixth, twelfth and thirteenth passes), cleared by the detailed route | `make top-final`, `make dm_dematcher-final`, thirteenth pass, `runs/dm_dematcher/eco.rst` |
| detailed route violations | 0 | lane 0 (and 0 after both repair rounds), top 0 after 5 passes (2,921 at pass 0), dematcher 0 after 15 passes (23,342 at pass 0 and 973 at pass 3), all in the thirteenth pass; dematcher 0 after each of the eleventh pass's two repair rounds | `make dm_lane-final`, `make dm_dematcher-final`, `make top-final`, `runs/dm_dematcher/eco.rst` |
| static IR drop | partitions 2%, top 1% | lane 0.55%; dematcher 0.79% (VSS 0.62%); top 2.02% VDD, 1.92% VSS with the dematcher's current drawn at its centre (tool row, `runs/dm_top/ir_cause.rst`), all in the thirteenth pass's sign-off runs; 0.77% on the top's own cells in the fourth-pass trial | `signoff run signoff/NAME.toml`, `runs/NAME/thirteenth_pass.txt` |
| outline | 2:1 | 429.84 x 214.92 um, 2.000 | `make top-floorplan-check` |
| partition utilization | 46% | lane 46.8% (routed, sign-off); dematcher 51.7% (routed, sign-off; 47% placed, with the 1,020 added row flops) | sign-off placement; `make top-floorplan-check` |
| channels | at most 12 um | 11.664, 11.232, 10.8 um | `make top-floorplan-check` |
| SLVT share | at most 35% of cells | lane 26.3% of cells (23.7% of area), dematcher 29.5% (23.5%), top 0.0%, routed, thirteenth pass | `make vt-check`, `runs/sign_off_checks.rst` |
| cells (first synthesis) | about 114,000 | 115,290 at LANE_PAIRS = 3 | `runs/cell_counts.rst` |
| B1 amplitude ports (SS setup, FF hold) | RX input delay 528 ps, TX output delay 508 ps | RX +101.4 / +48.1 ps, TX +177.4 / +74.9 ps (base under the B1 budgets: RX +187.4 / +7.0 ps, TX +177.9 / +76.3 ps) | `make b1 b1-ports b1-check b1-check-bad THREADS=3`, thirteenth pass, `runs/dm_top_b1/thirteenth_pass.rst` |
| B1 changed instances | top 4%, each partition 1% | top 27 of 8,776 (0.31%), lanes and dematcher 0 | `make b1-check`, same |
| B1 sign-off | SIGNOFF PASS | setup +44.2 ps; hold +8.4 ps in func and +0.1 ps in shift at FF (`scan_en`); frozen, crossings, clocks, DRC and LVS pass (28 checks); the power check counts every partition (116.53 mW); open on IR (tool row) and levels (dm_dematcher) | `signoff run signoff/dm_top_b1.toml -j 6 --record`, thirteenth pass, `runs/dm_top_b1/thirteenth_pass.rst` |

Each failing item of a sign-off check is a row of its own in
`signoff/pending`, keyed by level, check and item, and the project's own
misses have rows of their own there too. The dematcher's sign-off runs
are kept in `runs/dm_dematcher` (the thirteenth pass's in
`thirteenth_pass.txt`, the eleventh pass's, after two repair rounds, in
`eleventh_pass_signoff.txt`), the thirteenth pass's runs of the top and of B1 in
`runs/dm_top/thirteenth_pass.txt` and `runs/dm_top_b1/thirteenth_pass.rst`, and the
flat timing and flat clock figures in `runs/flat_timing`. The figures come
from the stage targets named in the table, on one build each pass, since
no `make signoff` run has completed.

## Known weaknesses

These are open after the thirteenth pass through the flow:

* The dematcher's final database is its router's own, which misses setup
  by 97.2 ps, hold by 9.3 ps (three RX sample input paths among the 13
  endpoints), the slew limit on 83 pins and the clock slew limit on 18.
  Its repair rounds on the routed database, outside the build, are slow
  and leave misses that each round's estimate judged wrongly. The eleventh pass's two
  rounds routed clean (the second in 9 router passes, with every guide cut
  into pieces of seven gcells so that the router's guide-tile passes no
  longer merge a whole corner into one worker) and left setup -126.4 ps,
  hold -1.2 ps, 46 slew pins and 94.2 ps of clock slew. Inside their own
  pins' box, the first round's 500 touched nets routed in 1 h 35 min in
  the eighth pass, but in the twelfth that route was stopped after 14
  router passes and 2 h 55 min with 389 markers left, each late pass
  waiting on one worker's maze search. The first round now guides them by
  the global router's corridors. In the fourteenth pass they routed clean
  in 8 passes and 1 h 16 min, and the second round's 195 in 10 passes and
  1 h 25 min. But the extracted wires read setup -219.8 ps after the first
  round and -172.9 ps after the second (144 slew pins), worse than the
  router's own database. The global router sent some touched nets the
  long way round (`u_table/_0519_`, 168.7 um of wire for a pins' box of
  4.6 um), each round sized its new repeaters on wire load models, and the
  table's read-data registers are clocked 64 to 80 ps before its entry
  controls (`runs/dm_dematcher/eco.rst`). No round database of that pass
  was finished, and the third round was stopped.
* The dematcher's tree misses its budget: its register groups lie at 384 to
  403 ps from its pin at SS against 325 +- 20 ps. A third trial, with gate
  taps beside their gates, leaf buffers below them and a line without
  repeaters, put them at 324 to 343 ps at the clock tree stage, but on
  global-route wires its root read 216 ps of slew, and the clock repair
  left 103 ps at the worst sink after 36 edits, so the line needs its
  repeaters or upper-layer wires first (`runs/dm_dematcher/clock_tree.rst`).
  The dematcher's utilization is 51.7% routed against the 46% sizing.
* The scan chains are stitched by nearest neighbour from `scan_in`, so a
  chain can end far from `scan_out` (395 um in the dematcher). The repair's
  port repeaters mend the timing of such a net, but the stitch does not yet
  aim its end at the port.
* The flat clock skew over all clk sinks misses its 100 ps limit on the
  final dematcher database: 109.2 ps at SS on the thirteenth pass's
  netlists, set by one late memory clock pin of the dematcher that only
  its second repair round, outside the build, levels (96.3 ps on the
  eleventh pass's database) (`runs/flat_timing/thirteenth_run`).
* The top's IR check draws each hardened partition's whole current at one
  column at its centre, on each of its M6 supply pins, so nearly all of the
  drop at the dematcher falls in 2.7 um of its own pin (2.02% VDD and
  1.92% VSS, the same with signoff 1.6d in the thirteenth pass's run,
  where every partition counts at its own run's power, and again in the
  fourteenth pass's run of that check alone). The row is a tool row,
  and the dematcher's own IR check and the top's on its own cells stand in
  for it.
* The second round's clock slew repair runs after its levelling, so a leaf
  net that it splits is not levelled again (the lane's round split
  `clknet_0_g_pair[2].pair_clk`); the lane's skew of 38.1 ps includes it.
* The functional reset assertion path from `rst_n` to the TX amplitude
  outputs, through the east synchronizer flop's clear-to-output arc, is
  timed neither by the flow nor by sign-off, because the timer leaves
  preset and clear arcs off. The flow times the test-mode bypass instead,
  which sign-off's modes hold off. A session with those arcs on read
  +56.3 ps on a scratch rebuild with the same settings
  (`runs/dm_top/resistance_aware.rst`).
* `scan_en`'s hold margin in shift is thin at the top: +1.7 ps at FF from
  its pin to `u_registers/tbl_wdata[3]` on the base and +0.1 ps on B1,
  since (on the base) that register's clock arrives 44.6 ps after the
  register from which the budget counts. The flow bounds `scan_en` by a maximum delay
  and does not repair its hold against the shift window.
* One `make signoff` run from a clean checkout takes longer than a working
  session on this machine (about ten hours at the twelfth pass's
  figures), so it completes only where the build folder is kept between
  sessions.
* The second round's search for nets over a memory judges a memory's whole
  outline, so it also names M4 wires over the register files that sign-off
  accepts (`u_table/net6741` in the sixth pass's router database).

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
`signoff` counts as signed off. Known misses are listed in `signoff/pending`.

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
