top-ir-1: SRAM grid halo inside the rows' halo
===============================================

Development top of commit ``0e0b544`` (flow), built from the floorplan with
``make top-final TOP_CORES=8`` on release-2's tile and its views (copied
with their stamps, so the tile was not rebuilt). Synthesis was taken from
release-2 as well; its inputs do not include the grid script.

Cause
-----

Release-2's IR report missed by 0.3 mV on ``VSS`` (12.87 mV, 2.04% of
0.63 V) in one spine row, at y = 204.66 um between x = 29.4 and 35.7 um,
just above the deskew SRAMs gen_deskew[1] and gen_deskew[3]. Every filler
of that row read 12.7 mV as well. The rows are cut 2.0 um from each SRAM,
and the SRAMs' macro grid had a halo of 2.0 um too. pdngen drops the spine's
straps and their vias inside that halo, and the lower edge of the row's
``VSS`` rail (204.651 um) lay 5 nm inside it, so across both SRAM columns
the rail had no via to the M5 straps (which started at 205.177 um) and was
fed from beyond the SRAMs along M1 and M2.

Fix
---

The SRAM grid's halo is 1.9 um, 0.1 um inside the rows' halo. pdngen on
release-2's floorplan database puts 12 vias on that rail over the two SRAMs
with the new halo, and none with the old one.

Result
------

Sign-off ran whole on the development top (runs/signoff/top-ir-1.txt).
All checks passed except ``levels`` and ``record``, because this build
folder held no sign-off report of the tile: the tile's power was missing
(58.8 mW against 164.6 mW), which also leaves the tiles' current out of
that run's IR analysis. With release-2's tile report put in place, power,
ir, levels and record were run again and passed, and the project's IR
report was run on that second run.

==========================================  ==============  ==============
figure                                      release-2       top-ir-1
==========================================  ==============  ==============
``VSS`` worst, project's report (of 0.63 V)  12.87 mV, 2.04%  10.80 mV, 1.71%
``VDD`` worst, project's report              10.22 mV, 1.62%  10.22 mV, 1.62%
row y = 204.66, x = 29 to 36, ``VSS``        12.87 mV         5.49 mV
sign-off ir, ``VSS`` (of 0.70 V)             1.84%            1.54%
setup WNS, func, SS (ps)                     +5.5             +5.5
hold WNS, func, FF (ps)                      +10.4            +10.4
DRC judged markers / LVS                     0 / clean        0 / clean
power, workload, TT (mW)                     164.6            164.6
==========================================  ==============  ==============

Every top-ir-1 drop above is from the second run, with the tiles' current.
The worst ``VSS`` point is now a clock tree buffer at
(46.33, 140.94), between the deskew SRAMs, the same place that was second
worst in release-2 (10.80 mV there as well)::

   VSS       0.000   450827    10.80    1.71%      3.916  clkbuf_4_7_0_clk_regs/VSS (46.33, 140.94) M1
   IR PASS: every rail within 2.00% of 0.63 V

What is not done
----------------

This is a development build. The fix closes nothing until one
``make signoff`` from a clean checkout has run with it.
