release-4: release 1.0's layouts signed off again with round half up tie tests
==============================================================================

The output rounding is round half up again, as the requirements state, and the tile's RTL is
release 1.0's (``48d03eb``) once more. Its released layout already rounds half up, so no ECO
was made. This run rebuilt release 1.0's tile and top from their commit and signed both
levels off on them with the current testbenches, model, vectors and faults, which hold ties
at zero and next to both saturation limits to round half up.

The working build was empty at the start, on a new machine of 15 cores. The release build
ran first by hand from commit ``368c3b0``, ``make base-tile`` and then ``make base-top``
(flow/lib/release.mk takes the sources of ``48d03eb`` out of git, so the working tree does not
enter it). While the top rebuilt, the tile's finishing stages, views and a sign-off of the
tile ran from ``bf221d5`` in development folders. ``make signoff`` then ran from ``b15e845``,
found the release build up to date, and did the rest. Finally ``signoff run --release`` ran on
both levels, after the make had ended (tile ``-j 5``, 11 minutes, and top ``-j 10``,
20 minutes, side by side).

======================================  ==============================
step                                    time on 15 cores
======================================  ==============================
release tile, 8 threads                 45 min (00:31 to 01:16)
release top, 8 threads                  50 min (01:16 to 02:06)
``make signoff``, status 0              44 min (02:06 to 02:51)
whole chain                             2 h 20 min
======================================  ==============================

Inside the make, the tile's finishing stages and views took 3 minutes and its sign-off 13, the
top's repair and finishing stages 5 and the hand-off views 8. The top's sign-off (``-j 10``,
DRC 19 minutes of it) and the own checks ran side by side for the remaining half hour.

Sign-off
--------

::

   SIGNOFF PASS recombiner_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS recombiner: 30 passed; not applicable: frozen, antenna, rebuilt, record

Neither configuration has ``[frozen]``, because neither layout changes. The ``record`` rows
were written by this run and equal release-3's, so runs/signoff.csv did not change. With the
release bars, after the make::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS recombiner_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS recombiner: 31 passed; not applicable: frozen, antenna, rebuilt

Both final databases equal the release build's byte for byte (``make release-kept``)::

   KEPT PASS: build/tile/results/6_final.odb equals the released build/base/build/tile/results/6_final.odb
   KEPT PASS: build/top/results/6_final.odb equals the released build/base/build/top/results/6_final.odb

The tile's synthesis from the current RTL equals the release build's, except for the source
paths in its attributes, and ``equiv`` proves the released tile against it. The tile's LEF
and its three Liberty views are identical to the release build's.

======================================  ==================  ==================
figure                                  recombiner_tile     recombiner
======================================  ==================  ==================
setup WNS, func, SS (ps)                +8.5                +5.5
hold WNS, func, FF (ps)                 +12.2               +10.4
clock pin slew, TT (ps)                 48.0                18.8
static drop, sign-off (of 0.70 V)       0.45%, 3.1 mV       1.54%, 10.8 mV
power, workload, TT (mW)                13.24               164.6
logic / placed cells                    24,277 / 30,185     9,811 / 17,436
utilization (%)                         61.8                69.5
die (um2)                               6,637.1             88,312.5
wire length (um)                        127,991             187,455
DRC judged markers / LVS                0 / clean           0 / clean
coverage, lines and branches            100%, 100%          100%, 100%
mutants, all / control                  30 of 30, 20 of 20  30 of 30, 19 of 20
planted faults caught                   1 of 1              7 of 7
======================================  ==================  ==================

Every figure equals release-3's (runs/release-3.rst). The only new rows are the faults: the
planted tie rule (tests/faults/round_half_even.patch, round half to even) is caught by
``bench:run/test=saturation`` at both levels, beside the six design-review faults of the top.

Tie tests
---------

The top bench's saturation run starts with a directed segment of the vectors (one tap of
0x040 on band 0, so y = x / 2, and ties next to both limits on band 2), and checks its own
rounding function against fifteen sums at and beside half-way points. The tile bench sends a
directed segment of 44 samples after power-up and checks 22 of its results against a table
(samples 1, 3, -1 and -3 through the 0x040 tap give 1, 2, 0 and -1, and ties next to 32,767
and -32,768 give 32,767 and -32,767). Run on the half-to-even RTL, the tile bench stops at its
first directed tie::

   BENCH FAIL tile_parity=0: y[2] is 0000, expected 0001 (cycle 23)

and the planted fault shows the same at both levels in sign-off's ``faults``. On the
current RTL both parities pass, each with 22 directed results.

Own checks
----------

Every check of the project's own passed on this run, and every bad case failed as it must
(timing table, history region, SLVT share, clock, IR, flat timing, scan shift, four-state,
floorplan, ECO reading, kept databases). The timing table at the top::

   func   slow           5.5     30.5     0    0  -
   func   fast         167.8     10.4     0    0  -
   shift  slow         795.0     30.5     0    0  -
   shift  fast         900.5     12.5     0    0  -

The ECO's reading equals sign-off's on the same endpoints at both corners and both levels
(top setup +5.5 ps at ``u_memory_port/port_samples[13]`` and hold +10.4 ps at the coefficient
SRAM's ``addr_in[4]``; tile setup +8.5 ps at ``coef_data_q[3]`` and hold +12.2 ps at
``u_coefficients/row[2].taps[29]``). The tile's reading was taken in the development
tile stages before the make, whose database the make then found up to date. The scan shift simulation measured tile chains of 1,578 and 1,579 stages and
top chains of 3,447 (0, 2 to 5, inverting) and 3,448 (1, 6, 7, non-inverting) and 232
(``hclk``), as in release-1.

Clean checkout
--------------

Afterwards commit ``9af19aa`` (the same sources, with this record) was cloned into an empty
folder with build/ linked to an empty folder of its own, and one ``make signoff`` ran there
alone. It took 2 h 14 min on 15 cores (release tile 41 min) and exited with status 0::

   SIGNOFF PASS recombiner_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS recombiner: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``lock`` is not applicable in the clone, which has no lock beside it. Every figure of both
reports equals this run's except the simulation time, both kept checks pass, and the recorded
rows did not change. No ``--release`` run was made in the clone.

Not checked
-----------

The first make did not start from a clean checkout: the release build was made by two
earlier makes in the same build folder, and the tile's sign-off ran once before the make.
The clean checkout above covers that. Nothing of ``frozen`` was run. The layout pictures are
those of ``make pictures`` on this run's databases.
