release-3: one make signoff from a clean checkout, with the SRAM grid fix
==========================================================================

Commit ``48d03eb`` was cloned into an empty folder, with build/ linked to an
empty folder of its own, and ``make signoff`` ran there with the thread
counts it pins (tile stages 8, top stages 8, views 4, sign-off ``-j 4``).
The clone did not move during the run. As soon as the tile's sign-off had
passed, ``signoff run --release`` started on both levels in the same folder,
each with its own output folder, beside the top's sign-off. The make took
3 h 16 min on 15 cores and exited with status 0.

It takes in the one flow change made after release-2: the SRAMs' macro grid
halo is 1.9 um, 0.1 um inside the rows' 2.0 um cut (``0e0b544``), so that
the rail of the row above each SRAM gets its vias to the spine's straps.

Sign-off
--------

::

   SIGNOFF PASS recombiner_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS recombiner: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``lock`` is not applicable in the clone, which has no lock beside it. The
``record`` rows (runs/signoff.csv) were written by this run. With the release
bars both levels passed, their records compared::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS recombiner_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS recombiner: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The top's release run ended three minutes after the top's sign-off in the
make, so the logs do not show whether its record compared against this run's
top rows or release-2's. Both sets are within the record's tolerance of each
other (the rows that changed are listed below).

======================================  ==================  ==================
figure                                  recombiner_tile     recombiner
======================================  ==================  ==================
setup WNS, func, SS (ps)                +8.5                +5.5
hold WNS, func, FF (ps)                 +12.2               +10.4
port registers from the mean, SS (ps)   19.2                14.3 clk, 13.9 hclk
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
planted faults caught                   \                   6 of 6
======================================  ==================  ==================

The tile repeats release-2 exactly: every one of its recorded figures is the
same, and its ECO table is the same line for line. The tile's flow did not
change between the two runs, so this is a second build at eight threads
giving the same tile.

The top's grid changed, so its routing did too, by little: wire length
187,455 um against 187,441, setup +5.483 against +5.487 ps, hold +10.39
against +10.37 ps. The worst setup path is the same memory-port input,
``mem_data[19]`` into ``u_memory_port/port_samples[13]``. The ECO's tables
after the stage equal sign-off's at both levels (timing-check below). These
are also the figures of the development top top-ir-1, which was built with
the same grid on release-2's tile.

The ECO's two readings of the routed top differed before repair, where they
agreed within 0.1 ps in release-2::

   sign-off's reading (func, slow corner alone, SPEF)   setup +0.2 ps, hold at FF +3.2 ps
   ECO session (slow and fast loaded, scan_en free)     setup +2.9 ps, hold at FF +3.2 ps

Both name the same endpoint, ``u_memory_port/port_samples[11]``. The setup
repair runs in the ECO's own session; its two threshold swaps took that
session from +2.9 to +5.4 ps, and sign-off's reading after the stage is
+5.5 ps, which sign-off itself gives. A session of sign-off's kind on the
routed database with ``scan_en`` left free gives the same +0.2 ps, so the
free scan enable is not the cause. The launch clock of these paths is a
reference register that sign-off's SDC helper (``at_mean_arrival``) picks as
the one nearest the mean arrival at every loaded corner at once, so a
session with both corners loaded can pick another register than a session
with the slow corner alone. Two sessions on the routed database, one loaded
as the ECO loads it and one as sign-off loads it, printed the registers
chosen for ``clk`` and the path into ``port_samples[11]`` at SS::

   ECO session        u_broadcast/column_coef_data[381]   launch clock 542.8 ps   slack +2.9 ps
   slow corner alone  u_memory_port/entry[2][13]          launch clock 545.4 ps   slack +0.2 ps

The capture clock is 471.6 ps in both, so the whole difference is the
reference register's arrival. The ECO's setup repair therefore aims at a
figure 2.7 ps better than sign-off's on the top's port paths. It is listed
as a weakness; the flow was not changed after this run.

Project's own checks
--------------------

==========================  =======  ============================================
check                       result   figures
==========================  =======  ============================================
timing-check                PASS     tile setup +8.5, hold +12.2; top setup +5.5,
                                     hold +10.4 (ps, each mode and corner alone)
tile-region                 PASS     region 23.4% (limit 30), 0 of 4,168 history
                                     cells outside the fence
slvt-share                  PASS     tile 0.2%, top 1.5% (limit 28%)
clock-report                PASS     worst tile +17.1 ps (SS), +5.5 ps (FF)
                                     from the spine registers' mean (limit 30)
ir-report                   PASS     tile 3.1 mV (0.50%); top VDD 10.2 mV
                                     (1.62%), VSS 10.8 mV (1.71%, limit 2.0%)
flat-timing                 PASS     see below
scan-shift                  PASS     2 tile chains and 9 top chains, 0 bits wrong
fourstate                   PASS     2 of 2 runs
top-floorplan-check         PASS     6 of 6 in the tile, 15 of 15 at the top
==========================  =======  ============================================

Each bad case failed as it must (timing table, region, SLVT, clock, IR, flat
timing, floorplan, scan shift, four-state and hand-off SDC).

Flat timing, both netlists linked with their SPEF::

   func SS    setup +5.5    hold +29.8   tile-to-tile setup +32.5, hold +29.8
   func FF    setup +167.8  hold +10.4   tile-to-tile hold +11.1
   shift SS   setup +795.0  hold +30.5   tile-to-tile hold +44.7
   shift FF   setup +900.5  hold +12.5   tile-to-tile hold +16.7

The IR drop
-----------

The project's report holds each rail to 2.0% of 0.63 V (12.6 mV) at the top
and 1.0% in the tile::

   VDD       0.700   450827    10.22    1.62%      4.590  gen_deskew\[0\].u_lane/u_history/u_macro/VDD (26.32, 139.73) M1
   VSS       0.000   450827    10.80    1.71%      3.916  clkbuf_4_7_0_clk_regs/VSS (46.33, 140.94) M1
   IR PASS: every rail within 2.00% of 0.63 V

========================================  ===============  ===============
point                                     release-2        release-3
========================================  ===============  ===============
top ``VSS``, worst                        12.87 mV         10.80 mV
row y = 204.66 um, x = 29 to 36, ``VSS``  12.87 mV         5.49 mV
``gen_deskew[1]``, within 10 um, ``VSS``  12.87 mV         8.82 mV
top ``VDD``, worst                        10.22 mV         10.22 mV
========================================  ===============  ===============

The row above the deskew SRAMs ``gen_deskew[1]`` and ``gen_deskew[3]``,
which had no via to the spine's straps in release-2, now reads 5.49 mV (the
largest of its 21 ``VSS`` pins, read from sign-off's voltage file). The
worst ``VSS`` point moved to a clock tree buffer between the deskew SRAMs,
as in top-ir-1. Sign-off's own IR check gives 1.46% on ``VDD`` and 1.54% on
``VSS`` of its 0.70 V. The whole report is in runs/signoff/release-3-ir-report.txt.

What was not run
----------------

The layout pictures were made from this run's databases. No check was
skipped.
