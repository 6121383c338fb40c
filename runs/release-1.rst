release-1: release 1.0, one make signoff from a clean checkout
================================================================

Commit ``aca1578`` was cloned into an empty folder, with build/ linked to
an empty folder of its own, and ``make signoff`` ran there with the thread
counts it pins (tile stages 8, top stages 8, views 4, sign-off ``-j 4``).
It built the tile, its views, the top, the hand-off views of both levels,
ran ``signoff`` whole on both levels with ``--record``, then every check of
the project's own and each one's bad case. ``signoff run --release`` then
ran on both levels in the same folder. The run took about three hours on
15 cores.

The first attempt at commit ``f780641`` was stopped in the tile's routing,
when the sign-off run of a development tile showed the scan-enable tree's
buffers off the supplies (fixed in ``9d87c64``). The clock-tree change of
``d342fa0`` and the feed points of ``aca1578`` touch only the top and were
taken into the clone before its top started, so every stage of this run
used commit ``aca1578``.

Sign-off
--------

::

   SIGNOFF PASS recombiner_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS recombiner: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   N/A   lock         there is no ../shared/lock, so nothing was compared

``lock`` is not applicable in the clone, which has no lock beside it; the
working copy passes ``signoff lock``. ``record`` was written by this run
(runs/signoff.csv). With the release bars the tile passed again, its
record compared, and so did the top::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS recombiner_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS recombiner: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Main figures:

======================================  ==================  ==================
figure                                  recombiner_tile     recombiner
======================================  ==================  ==================
setup WNS, func, SS (ps)                +22.3               +9.7
hold WNS, func, FF (ps)                 +11.8               +8.3
port registers from the mean, SS (ps)   20.8                9.9 clk, 13.6 hclk
clock pin slew, TT (ps)                 46.2                20.2
worst slew / capacitance                260.5 ps / 8.2 fF   288.5 ps / 7.4 fF
static drop, sign-off (of 0.70 V)       0.45%, 3.1 mV       1.92%, 13.4 mV
power, workload, TT (mW)                13.25               164.9
logic / placed cells                    24,277 / 30,185     9,811 / 17,490
utilization (%)                         61.8                69.6
die (um2)                               6,637.1             88,312.5
wire length (um)                        131,675             187,190
DRC judged markers / LVS                0 / clean           0 / clean
coverage, lines and branches            100%, 100%          100%, 100%
mutants, all / control                  30 of 30, 20 of 20  28 of 30, 19 of 20
planted faults caught                   \                   6 of 6
======================================  ==================  ==================

The ECO stage passed both levels on untouched. The top's reading before it,
one session per mode and corner, was::

   mode   corner    setup ps  hold ps  slew  cap  clock slew ps
   func   slow           9.7     40.7     0    0  -
   func   fast         168.6      8.3     0    0  -
   func   typical      115.1     23.8     0    0  46.4 (0 over)

Sign-off's figures for the same endpoints are the same: setup +9.7 ps at
SS (mem_data[34] into u_memory_port/port_samples[22]) and hold +8.3 ps at
FF. The ECO's own two-corner session, with scan_en free, read hold +6.9 ps
at FF on the same database; under the old rule that alone would have
started a repair and a reroute.

Project's own checks
--------------------

==========================  =======  ============================================
check                       result   figures
==========================  =======  ============================================
timing-check                PASS     the tables above, both levels
tile-region                 FAIL     region 23.4% (limit 30), farthest operand
                                     20.22 um (limit 25), 1 of 4,168 history
                                     cells outside the fence
slvt-share                  PASS     tile 0.2%, top 1.5% (limit 28%)
clock-report                PASS     worst tile +14.8 ps (SS), -6.5 ps (FF)
                                     from the spine registers' mean (limit 30)
ir-report                   FAIL     tile 3.1 mV (0.50%); top VDD 10.3 mV
                                     (1.63%), VSS 13.4 mV (2.13%, limit 2.0%)
flat-timing                 PASS     see below
scan-shift                  PASS     2 tile chains and 9 top chains, 0 bits wrong
fourstate                   PASS     2 of 2 runs
top-floorplan-check         PASS     15 of 15 at the top, scan chains included
==========================  =======  ============================================

Each bad case failed as it must (timing table, region, SLVT, clock, IR,
flat timing, floorplan, scan shift, four-state and hand-off SDC).

Flat timing, both netlists linked with their SPEF::

   func SS    setup +9.7    hold +28.5   tile-to-tile hold +28.5
   func FF    setup +168.6  hold +8.3    tile-to-tile hold +10.8
   shift SS   setup +777.6  hold +43.8   tile-to-tile hold +44.6
   shift FF   setup +894.2  hold +9.1    tile-to-tile hold +16.5

The two misses
--------------

The region report's miss is ``u_history/wire3963``, a BUFx24 that
repair_design put on a history net at global route. It joined no group,
so legalization pushed it 0.8 um out of the fence. From commit
``9dbe9c3`` the global-route hook joins such cells to the fence before
each legalization of that stage, and a development tile built with it
reads ``REGION PASS`` (1 history cell outside before, 0 after).

The IR report's miss is the VSS pin of the leaf buffer that clocks the
deskew SRAM gen_deskew[1], at (30.08, 204.66), in the spine's top row.
That buffer is a BUFx12 driving one pin. Sign-off passes it against its
own 0.70 V supply (1.92%); the project's report holds the drop to 2.0% of
0.63 V. From commit ``b95cd18`` the SRAM leaves are BUFx4f. A development
build of the top at that commit with the released tile (top-route-7) was
run through sign-off's ir, power, slack, clocks, electrical and grid
checks, all passing, and the project's IR report then reads::

   VDD       0.700   451574    10.23    1.62%      4.597  gen_deskew\[0\].u_lane/u_history/u_macro/VDD (26.32, 139.73) M1
   VSS       0.000   451574    11.77    1.87%      3.918  gen_deskew\[1\].u_lane_u_history_u_macro_clock/VSS (30.29, 204.66) M1
   IR PASS: every rail within 2.00% of 0.63 V

Both fixes still need one whole make signoff to close the rows.
