Sign-off checks made as strict as their targets (thirteenth pass)
===================================================================

Four of the project's checks measured less than the target that they stand
for. Each was changed, and each changed check was run once on a bad input.
The runs below are on the thirteenth pass's lane and dematcher, rebuilt from
synthesis in an empty build folder (``runs/dm_lane/thirteenth_pass.txt``,
``runs/dm_dematcher/thirteenth_pass.txt``), on the top rebuilt from
synthesis on their views (``runs/dm_top/thirteenth_pass.txt``) and on B1
made on that top (``runs/dm_top_b1/thirteenth_pass.rst``).

Pending rows keyed by item
--------------------------

Before: every row of ``signoff/pending`` was keyed NAME:CHECK, so a row for
one known miss waived every item of its check. In the tenth pass's run of the
top, the levels check failed its ``dm_lane`` item (the lane's GDS had been
written again after the lane's own run), the row for the dematcher absorbed
it, and the run ended OPEN with exit 0.

After: each row names its item (``dm_top:levels:dm_dematcher``,
``dm_top:ir:drop/VDD``, ``dm_dematcher:slack:setup/func/SS`` and so on), so
any other failing item fails the run.

Bad input: the top's levels check alone, on the lane's views with its GDS
read and written again by KLayout (same shapes, different bytes), from a
scratch copy of the top's configuration whose ``files.odb`` names the top's
floorplan database, since no routed top exists in this pass. The dematcher's
item fails in every case below, because its own run was under way; the
dematcher's row covers it.

=========================================== ============================= ==========================
case                                        levels items                  verdict
=========================================== ============================= ==========================
judged lane views, item-keyed rows          dm_dematcher fails (its row)  PARTIAL, exit 0
rewritten lane GDS, item-keyed rows         dm_lane and dm_dematcher fail FAIL, exit 1
rewritten lane GDS, the old NAME:CHECK row  both fail, both under the row PARTIAL, exit 0
=========================================== ============================= ==========================

Commands (the last from a scratch clone holding the old ``signoff/pending``)::

  signoff run build/scratch/dm_top.toml --only levels --out build/signoff/top_levels_judged
  signoff run build/scratch/dm_top.toml --only levels -D lane_views=build/scratch/lane_views_rewritten \
    --out build/signoff/top_levels_rewritten

The rewritten case with the item-keyed rows::

  FAIL  levels       0 of 2 items passed, 2 s
          fail dm_lane: no run of its own has judged this GDS; see 'signoff help levels'
          fail dm_dematcher: no run of its own has judged this GDS; see 'signoff help levels' [open: ...]
  SIGNOFF FAIL dm_top (not signed off): 0 passed; failed: levels; not run: ...

On the routed top, with the lane's GDS as its own run judged it, the full
sign-off run (``signoff run signoff/dm_top.toml -j 6 --record``) passed the
levels check's ``dm_lane`` item and failed its ``dm_dematcher`` item under
that item's row, and the power check counted each lane at its own run's
18.03 mW and the dematcher at 41.19 mW (116.52 mW in all; the tenth pass's
run had read 44.4 mW). B1's run, on the same lane views, is in its record.

scan_en and test_mode timed in shift
------------------------------------

Before: the shift SDCs of all three levels held scan_en (and at the top
test_mode) at 1 by case analysis, and the functional SDCs hold them at 0, so
no path from either pin was timed in any sign-off mode.

After: the shift SDCs leave both pins free and give them the 40% shift budget
of every other port. At the top, setup is timed against both clocks'
windows and hold against the window of each register's own clock: the
first sign-off run of the rebuilt top, with hold against both windows,
failed hold/shift by -313.2 ps at SS (``scan_en`` to the top's clk
registers, against a change 0 ps after ring_clk's mean register arrival),
and the SDC was corrected (``runs/dm_top/thirteenth_pass.txt``). The lane's shift mode
now times 8,090 endpoints (6,718 before) and passes. Slack of scan_en in the
lane's shift mode, in an OpenSTA session (``runs/tools/port_slack.sh``) on the sign-off run's own
layout, parasitics, libraries and SDC: setup +5,426.0 ps at SS (to
``u_rows/g_field[8].u_gate/u_icg/SE``), hold +35.6 ps at FF (to an engine's
``x[8]`` SE pin). The dematcher's figures are in its record.

The top's sign-off run passes slack in shift: hold +1.7 ps at FF
(``scan_en`` to ``u_registers/tbl_wdata[3]``'s SE), +10.1 ps at SS;
``test_mode`` sets the output setup figure (+1,259.4 ps at SS to
``tx_amp_data[18]``).

The project's flat timing now writes the slack of both pins in shift and
fails when either has no timed path or misses. On the thirteenth pass's
netlists (``make flat-timing TIMING_SESSIONS=4``,
``runs/flat_timing/thirteenth_run``), from the top's pins to every
register of all three levels:

============== ============ ============ ============ ============
pin            setup SS     hold SS      setup FF     hold FF
============== ============ ============ ============ ============
``scan_en``    +4,846.0 ps  +10.1 ps     +5,267.2 ps  +1.7 ps
``test_mode``  +1,259.4 ps  +103.8 ps    +1,582.7 ps  +37.7 ps
============== ============ ============ ============ ============

Its bad input (``checks/timing/bad/scan_controls_held.sdc``, the pins held
high again) is a case of ``make flat-timing-bad``, which passed: that case
failed the check with ``shift.SS: scan_en_setup has no timed path``, and
the three older cases failed for their own reasons.

SLVT share by cell count
------------------------

Before: ``scripts/check_vt.py`` summed width times height per threshold
flavour, while the target counts cells.

After: it counts cells and prints the area share beside them. On the routed
databases of this pass (``make vt-check`` with ``LEVEL_DEFS`` naming the
lane's and the dematcher's ``6_final.def``; the top's row from ``make
vt-check`` with its default list of all three, after the top was routed):

============ ====== ====== ====== =========== ==========
level        LVT    RVT    SLVT   SLVT cells  SLVT area
============ ====== ====== ====== =========== ==========
dm_lane      5,248  9,450  5,237  26.3%       23.7%
dm_dematcher 13,986 19,799 14,149 29.5%       23.5%
dm_top       3,456  5,315  0      0.0%        0.0%
============ ====== ====== ====== =========== ==========

Bad inputs (``make vt-check-bad`` on the lane's routed DEF):
the lane with every cell SLVT gives 100.0% and fails; the lane whose
smallest cells are made SLVT gives 40.0% of cells and 23.9% of area, and
fails, where the area check passed it.

Crossing reason of the ring request bus
---------------------------------------

Before: the reason said the bus is "held stable from before the request
toggle flips", but the low data half is loaded on the ring_clk edge that
flips the toggle.

After: the reason in the top's and B1's configurations, and the comment in
the top's functional SDC, say that the low data half changes on the edge
that flips the toggle, that the core takes the bus on the clk edge after the
toggle leaves its third flop, and that the one-clk bound on toggle and bus
leaves it two clk periods to settle. No constraint value changed. The
crossings check passed on the new text in the top's run (10 of 10 items)
and in B1's.
