round-eco-1: release 1.1 in the working build, round half to even as a functional ECO
======================================================================================

This is the development run of release 1.1. The working build was empty at the start,
and the make targets of ``make signoff`` ran one after another by hand from commits
``00189fe`` (RTL, specification, model, vectors, benches) and ``2a6f4ad`` (flow), with the
ECO reading and fill fixes made during the run (listed below). It is not the release run:
that is one ``make signoff`` from a clean checkout followed by ``signoff run --release``,
and it has not been made.

Release 1.0 rebuilt
-------------------

``make base-tile`` and ``make base-top`` took the sources of ``48d03eb`` out of git and
built them with that commit's flow and thread counts (tile 8, views 4, top 8). Both layouts
are release-3's, figure for figure::

   tile  wire 127,991 um, setup +8.5 ps (SS), hold +12.2 ps (FF), ECO: nothing to repair
   top   wire 187,455 um, before its ECO setup +0.2 ps, hold +3.2 ps, after it +5.5, +10.4

The tile took 97 minutes (detailed routing 63), the top 125 minutes, on 15 cores with other
work beside them.

The tile's ECO
--------------

The new RTL synthesizes to 24,355 logic cells (26,272 with buffers and ties, 3,158
registers), 78 logic cells and one register more than release 1.0. ``scripts/eco_cone.py``
copied the fan-in cone of the new register ``total_sticky`` from that netlist, 65 gates fed by
the low six bits of the four band sums, and ``flow/recombiner_tile/round_eco.tcl`` applied
it to the routed tile of release 1.0::

   [INFO FLW-0943] round ECO: 59007 fillers taken out
   [INFO FLW-0946] round ECO: 3 adder inputs take the increment in place of the half bit
   [INFO FLW-0948] round ECO: 67 cells placed, farthest 16.1 um from the half bit's register
   [INFO FLW-0940] ECO fill: 58849 fillers kept, 158 under changed cells, 52 new beside them
   [INFO FLW-0930] ECO: wires of 27 nets removed, 94 nets to route
   [INFO DRT-0199]   Number of violations = 0.

The stage took 16 minutes at six threads, most of it in detailed routing. The increment gate
(an AO21 of the three QN outputs) drives the three adder inputs that the half bit drove. The
new register joins the clock leaf and the scan enable of the half bit's register and follows
it on its scan chain. runs/tile-round-eco.png shows the new cells, highlighted, around the
round stage (``make pictures`` at commit ``e1217a8``, whose flow still holds the ECO). The first attempt used filler_placement to fill the gaps again, which filled
every gap anew and renamed the released fill, so the fill is now put back by name and only
the sites beside the new cells get new fillers.

Sign-off's frozen figures for the tile::

   cells_added=67 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=189

The router rewired 95 nets besides the 94 it was given, neighbours of the new wires.
Ports, pins, pin order, outline and placement are unchanged, and the clock tree is
unchanged but for its one new sink, which is listed under ``except``.

Timing as sign-off reads it (ps, each mode at each corner in a session of its own)::

   mode   corner    setup before  after   hold before  after
   func   slow           8.5       6.5        32.9     32.9
   func   fast         198.6     198.4        12.2     12.2
   func   typical      131.7     130.7        22.0     22.1
   shift  slow        5613.4    5613.4        44.7     44.7
   shift  fast        5799.5    5799.6        16.7     16.7
   shift  typical     5733.7    5733.6        26.9     26.9

The 2 ps of setup lost at SS are not on the new logic. The worst endpoint is the
coefficient input ``coef_data_q[3]`` before and after, and its budget counts from the register
nearest the mean clock arrival. The new sink moved the mean, and with it the choice: the
reference register was ``band[2].lane[2].u_mac/sample_operand[6]`` (arrival 299.9 ps at SS)
and is ``u_coefficients/row[1].taps[86]`` (301.9 ps). The round stage's own paths keep
more than 150 ps. Slack stayed above the ECO's margins (setup 0, hold 8 ps), so its repair
stage passed the database on untouched.

ECO timing as sign-off times it
-------------------------------

The timing check sessions now write the port budgets' reference registers and the worst
endpoints of each corner. The ECO reads its constraints with the reference registers of the
corner it times, prints its own reading beside sign-off's and stops if they differ. On the
ECO'd tile::

   ECO reading slow  setup     6.5 ps coef_data_q[3]$_DFF_P_/D | sign-off     6.5 ps coef_data_q[3]$_DFF_P_/D
   ECO reading slow  hold     32.9 ps u_coefficients/row[2].taps[29]$_DFF_P_/SI | sign-off    32.9 ps (same)
   ECO reading fast  setup   198.4 ps coef_data_q[3]$_DFF_P_/D | sign-off   198.4 ps (same)
   ECO reading fast  hold     12.2 ps u_coefficients/row[2].taps[29]$_DFF_P_/SI | sign-off    12.2 ps (same)

On the top with the new tile's views::

   ECO reading slow  setup     5.5 ps u_memory_port/port_samples[13]$_DFF_P_/D | sign-off     5.5 ps (same)
   ECO reading slow  hold     30.5 ps gen_deskew[1].u_lane/previous_sample[4]$_DFFE_PP_/SI | sign-off    30.5 ps (same)
   ECO reading fast  setup   167.8 ps u_memory_port/port_samples[20]$_DFF_P_/D | sign-off   167.8 ps (same)
   ECO reading fast  hold     10.4 ps u_control/u_coef_store/u_sram/u_macro/addr_in[4] | sign-off    10.4 ps (same)

On release-3's top the two-corner session had read +2.9 ps where sign-off read +0.2 ps on
the memory-port paths. The first run of the new comparison stopped on the tile, because the
check sessions had written the worst slacks scaled by 10^12 (the property is already in ps),
and ``make eco-reading-bad`` now feeds it a sign-off reading 1 ps off, on which it stops::

   ECO reading slow  setup     6.5 ps coef_data_q[3]$_DFF_P_/D | sign-off     7.5 ps coef_data_q[3]$_DFF_P_/D | ECO at sign-off's endpoint     6.5 ps  DIFFERS

The top
-------

The top's own layout is release 1.0's. Its ECO stage, timed with the new tile's views, found
nothing to repair, and the finishing stage merged the new tile's GDS. The tile's LEF and its
clock insertion (269.2 ps at SS) are those of release 1.0, and the top's timing table equals
the one with release 1.0's tile views to 0.1 ps in every mode at every corner: setup +5.5 ps
at SS and hold +10.4 ps at FF in ``func``, on the same endpoints.

Sign-off
--------

The tile's first whole run failed only ``frozen``, on the clock tree's one new sink, which
was not yet listed under ``except``. With it listed the whole run passes
(runs/signoff/round-eco-1-tile.txt, runs/signoff/round-eco-1-tile-frozen.txt)::

   SIGNOFF PASS recombiner_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels
   PASS  frozen       7 of 7 items passed, 87 s
   figures: cells_added=67 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=189

``equiv`` proved the ECO'd netlist equal to the new synthesis (5 of 5 items), and ``rtl``,
``gatesim``, ``faults`` (the restored round half up is caught by ``run/test=saturation``) and
``record`` (18 of 18 within 2% of release-3's rows) pass. The top's whole run passes every
check but two (runs/signoff/round-eco-1-top.txt)::

   ERROR frozen       0 of 1 items passed, 27 s
           error run: frozen.start is the final layout itself
   FAIL  levels       0 of 1 items passed, 0 s
           fail recombiner_tile: /var/cache/dev/so-tile/report.json says FAIL

``levels`` read the tile's first run, and passes on the second. ``frozen`` refuses a start
database equal to the final one, and the top's final database is the released one byte for
byte, since the repair stage passed it on and the finishing stage rewrote it unchanged. Its
start is therefore the released top's DEF, against which the check reads (runs/signoff/round-eco-1-top-frozen.txt)::

   OPEN  frozen       7 of 8 items passed, 116 s
           fail outline: 1 changes: core (was 2.16 114.75 272.7 206.55, is 2.16 2.16 272.7 319.14) [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s

Ports, netlist, placement, base layers, clock tree, pins and pin order show 0 changes. The
DEF carries no core area, so the check takes the rows' extent, which at the top covers only the
spine's rows. This stays open under a ``tool:`` row in signoff/pending, and
``make top-release-kept``, which holds the final database equal to the released one, stands
in. The top's figures equal release-3's but for power (164.9 mW against 164.6 mW, the eight
tiles' new cells) and the cell count of all levels (204,651 against 204,027).

Project's own checks
--------------------

==========================  =======  ============================================
check                       result   figures
==========================  =======  ============================================
timing-check                PASS     tile setup +6.5, hold +12.2; top setup +5.5,
                                     hold +10.4 (ps, each mode and corner alone)
tile-region                 PASS     every history cell inside the fence
slvt-share                  PASS     tile 0.2% of 30,252 cells, top 1.5%
clock-report                PASS     worst tile +17.1 ps (SS), +5.5 ps (FF)
ir-report                   PASS     tile VSS 3.13 mV (0.50%); top VDD 10.22 mV
                                     (1.62%), VSS 10.80 mV (1.71%)
flat-timing                 PASS     func SS setup +5.5, hold +29.9; func FF
                                     setup +167.8, hold +10.4; shift SS hold
                                     +30.5, FF hold +12.5
scan-shift                  PASS     tile chains 1,578 and 1,580; top chains
                                     3,448 and 3,449, 0 bits wrong
fourstate                   PASS     2 of 2 runs
top-floorplan-check         PASS     the ECO'd tile against the released
                                     floorplan, the released top
top-release-kept            PASS     final top equal to the released one
==========================  =======  ============================================

Each bad case failed as it must, the new ones among them: ``eco-reading-bad`` (a sign-off
reading 1 ps off) and ``top-release-kept-bad`` (the released top before its ECO stage).
The IR reports read this run's sign-off outputs from their own output folders.

What was not run
----------------

This was not a clean-checkout run: the targets ran by hand in the working build, and the
checks' output folders lie outside build/signoff. ``signoff run --release`` was not run on
either level, and runs/signoff.csv was not recorded from this run. The release run of 1.1 is
still to be made, and with it the measured duration of the whole ``make signoff``.
