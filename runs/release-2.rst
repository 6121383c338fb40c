release-2: one make signoff from a clean checkout, with the region and IR fixes
=================================================================================

Commit ``c87e6cc`` was cloned into an empty folder, with build/ linked to an
empty folder of its own, and ``make signoff`` ran there with the thread
counts it pins (tile stages 8, top stages 8, views 4, sign-off ``-j 4``).
While the top was being built, the clone moved to ``0071602``, which changes
only the top's testbench, its run list and the documents, so every flow stage
had the same inputs at both commits and both sign-off runs read the testbench
of ``0071602``. ``signoff run --release`` then ran on both levels in the same
folder. The run took 3 h 15 min on 15 cores.

It takes in the two fixes made after release-1: repair cells of history
nets join the history fence at global route (``9dbe9c3``), and each SRAM's
clock leaf is a BUFx4f (``b95cd18``).

Sign-off
--------

::

   SIGNOFF PASS recombiner_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS recombiner: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``lock`` is not applicable in the clone, which has no lock beside it. The
``record`` rows (runs/signoff.csv) were written by this run. With the release
bars both levels passed again, their records compared::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS recombiner_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS recombiner: 30 passed; not applicable: lock, frozen, antenna, rebuilt

======================================  ==================  ==================
figure                                  recombiner_tile     recombiner
======================================  ==================  ==================
setup WNS, func, SS (ps)                +8.5                +5.5
hold WNS, func, FF (ps)                 +12.2               +10.4
port registers from the mean, SS (ps)   19.2                13.8 clk, 14.0 hclk
clock pin slew, TT (ps)                 48.0                19.0
static drop, sign-off (of 0.70 V)       0.45%, 3.1 mV       1.84%, 12.9 mV
power, workload, TT (mW)                13.24               164.6
logic / placed cells                    24,277 / 30,185     9,811 / 17,436
utilization (%)                         61.8                69.5
die (um2)                               6,637.1             88,312.5
wire length (um)                        127,991             187,441
DRC judged markers / LVS                0 / clean           0 / clean
coverage, lines and branches            100%, 100%          100%, 100%
mutants, all / control                  30 of 30, 20 of 20  30 of 30, 19 of 20
planted faults caught                   \                   6 of 6
======================================  ==================  ==================

Against release-1, the tile's setup fell from +22.3 to +8.5 ps and the
top's from +9.7 to +5.5 ps. Both worst paths are the same as before. In the
tile it is ``coef_data[3]`` through its five hold buffers into
``coef_data_q[3]``, with the same cells, arriving 12 ps later (1193.6 against
1181.6 ps) after the fence join changed the legalization around them. At the
top it is a memory-port input (``mem_data[19]`` into
``u_memory_port/port_samples[13]``), which the ECO took from +3.0 to +5.5 ps
by two threshold swaps before it added six hold buffers at FF. The ECO's
tables after the stage equal sign-off's at both levels (timing-check below).

The six-thread development tile of the last record also read +8.5 ps. This
run, at eight threads, gives the same figure, so that spread came from the
fence join and not from the thread count.

Project's own checks
--------------------

==========================  =======  ============================================
check                       result   figures
==========================  =======  ============================================
timing-check                PASS     tile setup +8.5, hold +12.2; top setup +5.5,
                                     hold +10.4 (ps, each mode and corner alone)
tile-region                 PASS     region 23.4% (limit 30), farthest operand
                                     20.22 um (limit 25), 0 of 4,168 history
                                     cells outside the fence
slvt-share                  PASS     tile 0.2%, top 1.5% (limit 28%)
clock-report                PASS     worst tile +17.2 ps (SS), +5.5 ps (FF)
                                     from the spine registers' mean (limit 30)
ir-report                   FAIL     tile 3.1 mV (0.50%); top VDD 10.2 mV
                                     (1.62%), VSS 12.9 mV (2.04%, limit 2.0%)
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
   shift SS   setup +796.1  hold +30.6   tile-to-tile hold +44.7
   shift FF   setup +900.9  hold +12.0   tile-to-tile hold +16.7

The IR miss
-----------

The project's report holds each rail to 2.0% of 0.63 V (12.6 mV)::

   VDD       0.700   450827    10.22    1.62%      4.590  gen_deskew\[0\].u_lane/u_history/u_macro/VDD (26.32, 139.73) M1
   VSS       0.000   450827    12.87    2.04%      3.917  gen_deskew\[1\].u_lane_u_history_u_macro_clock/VSS (30.29, 204.66) M1
   IR FAIL: VSS drops 12.9 mV (2.04%), limit 2.00%

The BUFx4f leaf took the point from 13.4 to 12.9 mV, not to the 11.8 mV of
the development top, which was built with release-1's tile views. Sign-off's
own check passes (1.84% of 0.70 V). The worst cells all sit in one row, at
y = 204.66 um between x = 29.4 and 35.7 um: the two deskew SRAMs' clock
leaves and four delay buffers of the leaf balancing, above the tops of
gen_deskew[1] and gen_deskew[3] (202.656 um). Every filler of that row
reads 12.7 mV as well, so the rail itself is poorly fed.

The cause is in the grid. Rows are cut 2.0 um from each SRAM, and the
SRAMs' macro grid also had a 2.0 um halo, in which pdngen removes the spine's
straps and their vias. The lower edge of the row's VSS rail (204.651 um) lies
5 nm inside that halo, so across both SRAM columns the rail had no via to
the M5 straps, which begin at 205.177 um, and it was fed from beyond the
SRAMs along M1 and M2. pdngen on this run's floorplan database with the
grid's halo at 1.9 um puts 12 vias on that rail over the two SRAMs, where
there were none (commit after this record). A development top with that
grid is the next measurement.

What was not run
----------------

The layout pictures were made from this run's databases. No check was
skipped.
