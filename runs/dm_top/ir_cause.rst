dm_top: static IR drop at the dematcher
=======================================

With each partition counted at its own run's power (18.0 mW a lane, 36.1 mW
for the dematcher of the third pass), the top's power and IR check read
1.77% on VDD and 1.69% on VSS against the top's 1%. The worst node is the
dematcher's, 12.4 mV below the supply. This record reads the sign-off's own
output of that run (``ir/VDD.current.csv`` and ``VSS.voltage.csv`` of the
power and IR run on the fourth-pass trial top, with a configuration of our
own that was not committed).

Cause
-----

The check hands a hardened block's power to the grid analysis as one
instance power, and the analysis draws it at a single column, the block's
centre (x = 215.136 um for the dematcher), on each of the block's eight M6
supply pins. Each pin is a 0.288 um stripe across the whole block, and the
top's M7 straps cross it every 5.4 um, with the nearest vias at x = 212.472
and 217.872 um. Nearly all of the 51.6 mA then runs along 2.7 um of the
dematcher's own M6 pin on either side of the centre:

::

  M6 212.472,36.524 -> M6 215.136,36.524   3.265e-03 A
  M6 215.136,36.524 -> M6 217.872,36.524   3.185e-03 A
  M6 217.872,36.524 -> M6 223.272,36.524   1.211e-04 A
  u_dematcher,VSS,M1,215.1360,31.8200,0.011813

At 0.38 ohm a square, 2.7 um of a 0.288 um stripe is about 3.5 ohm, and
3.2 mA through it drops 11.5 mV, which is 11.5 of the 12.4 mV. The top's
grid itself, from its M7 straps to the vias beside the dematcher, drops
under 1 mV, and the top's own cells read 0.77% in the same run.

In the dematcher itself the current enters its M6 stripes from every row of
cells along their whole length, so the 51.6 mA spread over a few hundred
M7 vias rather than the two beside the centre. The figure is therefore set
by where the check draws the block's current, not by the top's grid.

What stays open
---------------

The top's IR row stays open with a reason that starts with ``tool:``. A
strap placed over the block's centre, or a denser M7 pitch, would lower the
figure without any gain in the silicon, so neither was made. The own checks
that stand in are the dematcher's own IR check, which draws its cells'
current where the cells are, and the top's IR check on its own cells.

Tried again in the seventh pass
-------------------------------

The check was run again, alone, on the sixth pass's routed top with the
sixth pass's dematcher views (``signoff run signoff/dm_top.toml --only ir
-D dematcher_views=...``, 152 s). It reads the same picture, with the
worst node again at the dematcher's centre column:

::

  fail drop/VDD: 2.0206 % (at most 1), 14.1 mV at u_dematcher (215.136, 32.204)
  fail drop/VSS: 1.9246 % (at most 1), 13.5 mV at u_dematcher (215.136, 31.82)

The row stays open with its ``tool:`` reason, and no strap was added over
the centre for the reason given above.

Tried again in the fourteenth pass
----------------------------------

The check was run again, alone, on the thirteenth pass's routed top and
views with the installed signoff, still 1.6d (``signoff run
signoff/dm_top.toml --only ir -j 1 --out build/signoff/top_ir_fourteenth``,
303 s):

::

  fail drop/VDD: 2.0206 % (at most 1), 14.1 mV at u_dematcher (215.136, 32.204)
  fail drop/VSS: 1.9246 % (at most 1), 13.5 mV at u_dematcher (215.136, 31.82)
  note: static, with ideal supplies: VDD over its 80 pin shapes on M7; VSS over its 80 pin shapes on M7

The figures and the worst node are those of the seventh and thirteenth
passes, so the row stays open with its ``tool:`` reason.
