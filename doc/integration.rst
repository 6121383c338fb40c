=================
Integration notes
=================

The recombiner is delivered as one hardened block, ``recombiner``, which contains eight
instances of one hardened tile, ``recombiner_tile``, and seven SRAMs. The chip places eight
recombiners. Each reads one segment of a record from its port of the acquisition memory
controller and sends its output beats to the band upconverter. The block routes signals on
M1 to M7 and keeps M8 and M9 for its power mesh. It is instantiated with no parameters, and
the accepted 8-unit build is selected only at synthesis, by defining ``RECOMBINER_MAC_UNITS``
as 8.

Every figure below comes from release-1, the run that built Release 1.0 from a clean checkout
of commit ``aca1578`` and gave ``SIGNOFF PASS`` at both levels. Two of the project's own checks
missed on that run, the top's ``VSS`` drop (see Power) and one repair buffer just outside the
tile's history fence, so the design is not signed off in full. Most figures are the run's own
reports and hand-off views. Top pin positions, tile placements, the clock arrivals at TT and at
the SRAM clock pins, and the hold of the scan inputs were read afterwards from its routed
databases, the timing in one session per corner set up as sign-off sets it. A later full run,
release-2, built the same outlines and pins with two changes to the flow: repair cells of
history nets join the history fence, and the leaf buffer at each SRAM clock pin is a BUFx4f,
where release-1 built a BUFx12. Release-3 added one more, the SRAM grid's halo of 1.9 um, and
passed sign-off and every check of the project's own. Their figures are in their own records,
and the power section gives their drops. Positions are in um from the lower-left corner of
the level named, as drawn (R0).


Outline and pins
================

.. list-table:: Outlines
   :header-rows: 1
   :widths: 18 18 30 12 12 10

   * - Level
     - Die (um)
     - Core (um)
     - Signals
     - Supply pins
     - Run
   * - ``recombiner``
     - 274.86 x 321.30
     - 2.16 to 272.70 by 2.16 to 319.14
     - M1 to M7
     - M9
     - release-1
   * - ``recombiner_tile``
     - 60.102 x 110.43
     - 0.54 to 59.562 by 1.08 to 109.89
     - M1 to M6
     - M6
     - release-1

Top level
---------

The memory port is on the west edge, the upconverter on the east edge and everything else
on the south edge. The south pins enter through the three channels between the south tiles:
scan in the west channel, clocks, resets and AHB-Lite control in the middle one, AHB-Lite
data in the east one. The pin script keeps the side pins on the spine, 4 um clear of the
tile corners (y 116.59 to 204.71), each south group 0.5 um inside its channel (x 62.76 to
71.84, 132.94 to 141.96 and 203.07 to 212.14), and ``clk`` within 0.2 um of the middle of
the south edge. The pin placer
chooses the order within a group, so the position of each bit is taken from the block's
DEF. Side pins are on M4 (0.084 x 0.024 um), south pins on M5 (0.024 x 0.084 um), at
least two tracks apart.

.. list-table:: Top-level pin groups (release-1)
   :header-rows: 1
   :widths: 30 12 20 38

   * - Ports
     - Edge
     - Position (um)
     - Connect to
   * - ``mem_valid``, ``mem_data[63:0]``, ``mem_credit``
     - west
     - y 141.52 to 204.68
     - This recombiner's read port of the memory controller
   * - ``up_valid``, ``up_data[63:0]``, ``up_ready``
     - east
     - y 148.24 to 174.25
     - The band upconverter input
   * - ``scan_en``, ``scan_in[8:0]``
     - south
     - x 62.80 to 63.76
     - The chip's scan controller
   * - ``scan_out[8:0]``
     - south
     - x 71.05 to 71.82
     - The chip's scan controller
   * - ``hclk``, ``hresetn``, ``rst_n``, ``hsel``, ``haddr[12:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hready``, ``hreadyout``, ``hresp``
     - south
     - x 132.97 to 137.10
     - Clock and reset distribution, and an AHB-Lite slave port of the fabric with 8 KB
       of address space
   * - ``clk``
     - south
     - x 137.29
     - The chip's core clock tree
   * - ``hwdata[31:0]``, ``hrdata[31:0]``
     - south
     - x 203.15 to 209.20
     - The AHB-Lite slave port

The port budgets, formats and protocols are given in the Recombiner Interface, sections
Top-level ports, Memory read port and Upconverter stream.

.. list-table:: Tile instances (release-1)
   :header-rows: 1
   :widths: 20 20 20 25 15

   * - Instance
     - Column (band)
     - ``tile_parity``
     - Lower-left corner (um)
     - Orientation
   * - ``u_tile_0`` to ``u_tile_3``
     - 0 to 3
     - 0
     - x 2.160, 72.336, 142.464, 212.640; y 208.71
     - R0
   * - ``u_tile_4`` to ``u_tile_7``
     - 0 to 3
     - 1
     - x as above; y 2.16
     - MX

The spine lies between y 112.59 and 208.71. The channels are 10.07, 10.03 and 10.07 um wide,
west to east.

Tile
----

Every tile pin is on the pin edge (y = 0 as drawn), on M5, 0.024 x 0.2 um. The north tiles
stand as drawn, so that edge faces the spine, and the south tiles are mirrored about the x
axis so that it faces the spine too.
Bits are in ascending order from west to east, about 0.27 um apart in the west half and
0.46 um apart in the east half.

.. list-table:: Tile pin groups (release-1, from its LEF)
   :header-rows: 1
   :widths: 55 20 25

   * - Ports
     - x (um)
     - Half
   * - ``coef_valid``, ``coef_index[1:0]``, ``coef_data[95:0]``
     - 1.12 to 27.56
     - west
   * - ``rst_n``, ``tile_parity``, ``scan_en``, ``scan_in[1:0]``
     - 27.85 to 28.91
     - west
   * - ``clk``
     - 30.06
     - middle
   * - ``sample_valid``, ``sample_first``, ``sample_swap``, ``sample_data[39:0]``
     - 31.26 to 50.27
     - east
   * - ``result_valid``, ``result_data[15:0]``
     - 50.75 to 57.95
     - east
   * - ``scan_out[1:0]``
     - 58.43 to 58.86
     - east

The tile's ``VDD`` and ``VSS`` pins are its M6 straps (20 of ``VDD`` and 21 of ``VSS``,
0.288 um wide at a 5.4 um pitch) across the core width. Its data ports have 600 ps outside
the tile each way, as given in the Recombiner Interface, section Tile ports.


Clocks
======

``clk`` enters at x = 137.29 on the south edge and runs up the middle channel to the root of
its tree at the centre of the spine. The tree feeds the top's registers, the SRAM clock
pins and the eight tile ``clk`` pins. Each SRAM clock pin has a leaf buffer of its own beside
it, fed from one level above the nearest register leaf and delayed like a register leaf, so
that the SRAM is clocked with the registers around it. Each tile pin is trimmed so that the
tile's own insertion plus the top's insertion to the pin meets the mean arrival at the top's
registers. ``hclk`` enters at x = 133.26 and has a small tree of its own in the AHB-Lite
slave. The two clocks are asynchronous, and no clock leaves the block.

Every port budget counts from the register nearest the mean clock arrival at the block's
registers. The chip's clock tree should therefore take each clock pin as a sink with the
insertion delay below, so that the chip's registers on the block's ports are clocked with
the block's registers.

.. list-table:: Clock insertion delay in ps, propagated clocks with extracted parasitics
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - From the pin to
     - SS
     - TT
     - FF
     - Run
   * - the top's ``clk`` registers, mean
     - 531.4
     - 397.8
     - 322.8
     - release-1
   * - the top's ``clk`` registers, earliest and latest
     - 506.6, 548.1
     - 376.7, 411.7
     - 303.6, 335.3
     - release-1
   * - the tile ``clk`` pins
     - 254.2 to 264.5
     - 188.8 to 199.0
     - 151.5 to 161.4
     - release-1
   * - inside a tile, from its ``clk`` pin to its registers, mean
     - 270.4
     - 200.1
     - 160.5
     - release-1
   * - the SRAM clock pins (estimates)
     - 525.4 to 550.7
     - 392.2 to 408.7
     - 317.2 to 328.5
     - release-1
   * - the ``hclk`` registers, mean
     - 192.7
     - 144.8
     - 118.5
     - release-1

Each arrival is midway between its early and late value, measured on the routed database of
release-1 with the block's functional constraints (a BUFx4_ASAP7_75t_L driving each input)
and the tile's timing views of the same run. The means are sign-off's own clock figures, and
the SS and FF ranges are the project's clock report. The TT ranges and the SRAM clock pins
were measured in a timing session per corner, which gives sign-off's setup and hold figures
exactly at each corner. The tile figure is the one its timing views carry, measured with the
tile's ``clk`` pin driven by a BUFx12_ASAP7_75t_L, as the top's tree drives it. At SS a tile
pin plus the tile's insertion gives 524.6 to 534.9 ps, within 6.8 ps of the top registers'
mean. The project's clock report takes the tile's insertion from the tile's own clock report
instead (281.7 ps at SS, with the pin driven as the tile's constraints drive it), which puts
the latest tile 14.8 ps after the mean, inside its 30 ps limit.


Port budgets
============

The table gives the delay outside the block that the chip must keep, counted from the
block's reference clock edge. A minimum of 0 means that an input must not change before
that edge, and that an output may change right after it, so any hold margin that the
chip's capturing register needs comes from the chip's side of the path.

.. list-table:: External delay allowed at each port (ps, maximum and minimum)
   :header-rows: 1
   :widths: 36 12 14 14 24

   * - Ports
     - Clock
     - Input
     - Output
     - Mode
   * - ``mem_valid``, ``mem_data``
     - ``clk``
     - 650, 0
     -
     - ``func``
   * - ``mem_credit``
     - ``clk``
     -
     - 650, 0
     - ``func``
   * - ``up_ready``
     - ``clk``
     - 450, 0
     -
     - ``func``
   * - ``up_valid``, ``up_data``
     - ``clk``
     -
     - 450, 0
     - ``func``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - 2000, 0
     -
     - ``func``
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     -
     - 2000, 0
     - ``func``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``
     - ``clk``
     - 500, 0
     - 500, 0
     - ``func`` (50% of the period)
   * - ``scan_in[8]``, ``scan_out[8]``, ``scan_en``
     - ``hclk``
     - 2000, 0
     - 2000, 0
     - ``func`` (50% of the period)
   * - every port
     - ``clk`` or ``hclk``
     - 4000, 0
     - 4000, 0
     - ``shift`` (40% of 10 ns)
   * - ``rst_n``, ``hresetn``
     - none
     - 1000 to the synchronizers, no hold check
     -
     - both

Every input is taken as driven by a BUFx4_ASAP7_75t_L, and every output drives 4 fF. Both
clocks carry 30 ps of setup and 8 ps of hold uncertainty, with 5% on-chip variation. The
SDC of each mode (``recombiner.func.sdc`` and ``recombiner.shift.sdc``) reads the sign-off
command's ``sdc.tcl``, which picks the reference register nearest the mean arrival. The
specification derives what these budgets leave inside the block, in its section Port
budgets.

A scan input's hold check gets no common-path credit, because its budget counts from the
reference register rather than from the clock pin of the flip-flop it reaches. Each scan
input therefore reaches its first flip-flop through four delay buffers placed beside that
flip-flop, about 55 ps at FF and 100 ps at SS. In release-1 the nine scan inputs meet hold in
``func`` by 55.0 to 127.3 ps at SS and by 22.0 to 66.3 ps at FF. Every port budget was met in
sign-off, and flat timing across the hierarchy met both modes at SS and FF. Its least hold
margin, +8.3 ps at FF, lies inside the block, at an address pin of the coefficient SRAM.


Memory controller
=================

The port works on credits. The block relies on the following and does not check them.

.. list-table:: What the memory controller must do
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Credits
     - The controller holds at most 16 credits for this port and sends one beat at
       ``mem_valid`` for each, at most one a cycle. It never sends a beat without a credit.
   * - Read latency
     - The read latency L counts from the cycle in which ``mem_credit`` is high to the cycle
       in which the beat is at ``mem_valid`` (a beat in the next cycle is L = 1). For full
       rate L is at most 12. The port itself keeps full rate up to L = 13 and gives
       16 / (L + 3) of full rate above that, for example 84% at L = 16.
   * - Reset
     - The controller resets its credit count for this port to zero on the same ``rst_n`` and
       leaves reset at most 8 cycles after the port. ``rst_n`` stays low for at least 16
       ``clk`` cycles, with ``clk`` running.
   * - Beats in flight at a reset
     - The port discards every beat until its first credit pulse, which leaves 34 cycles
       after ``rst_n`` rises at the pin. The other 15 pulses follow one a cycle. A beat that
       answers a read made before the reset arrives within 12 + 8 = 20 cycles of the port's
       release, so it is discarded and never returns a credit.
   * - Start of a segment
     - Only after every beat of the previous segment has been issued or discarded, so that
       the controller holds all 16 credits again, and after STATUS.ENABLE_ACTIVE shows the
       new enable.
   * - Enable gap
     - CTRL.ENABLE stays low for at least one AHB-Lite write between two segments, which
       is more than 16 ``clk`` cycles. The tiles and the set loader rely on this gap. The
       procedure below always gives it.

A segment is started as follows.

1. Clear CTRL.ENABLE and wait until the controller holds all 16 credits.
2. Write DELAY0 to DELAY3, and SET_SELECT if the set changes.
3. Set CTRL.ENABLE and wait until STATUS.ENABLE_ACTIVE reads 1.
4. Start sending the segment's beats.

There is no need to wait for STATUS.LOAD_BUSY, because the block holds sample 0 until the
selected set is loaded. The other rules for the upconverter and software are listed in the
Recombiner Interface, section Integration rules.


Resets
======

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously. Each is
released through a synchronizer inside the block, and either may be asserted alone. The
clock of each domain must run while its reset is low. ``hresetn`` has no minimum length.
During scan shift both resets are held high. The six flip-flops of the three reset
synchronizers keep their asynchronous clear and stay off the scan chains.

.. list-table:: A reset of one domain alone, as the chip sees it
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``mem_credit`` and ``up_valid`` fall within two cycles, and a beat offered to the
       upconverter is abandoned. Beats at ``mem_valid`` are discarded. AHB-Lite reads answer
       as usual with STATUS.CORE_RESET = 1, while settings writes and completing COEF writes
       answer ERROR and change nothing.
     - Beats are discarded until the first credit pulse. The core fetches its settings and,
       if a set is selected, loads it again before it issues sample 0.
   * - ``hresetn``
     - The slave takes no transfer. Both streams run on with the current settings and
       coefficients.
     - The slave refills its registers from the core. An access in the first ``hclk`` cycle
       is held with ``hreadyout`` low until the refill is done.

The cycle-by-cycle behaviour is given in the Recombiner Interface, section Resets.


Scan
====

There are nine chains. Chain k (0 to 7) runs from ``scan_in[k]`` through a share of the top's
``clk`` flip-flops, then through chain 0 and chain 1 of tile k, to ``scan_out[k]``. Chain 8
holds the ``hclk`` flip-flops of the AHB-Lite slave.

.. list-table:: Chain lengths in flip-flops
   :header-rows: 1
   :widths: 16 12 18 26 14 14

   * - Chains
     - Clock
     - Top flip-flops
     - Tile flip-flops
     - Length
     - Output
   * - 0, 2, 3, 4, 5
     - ``clk``
     - 290
     - 1,578 + 1,579
     - 3,447
     - inverted
   * - 1, 6, 7
     - ``clk``
     - 291
     - 1,578 + 1,579
     - 3,448
     - true
   * - 8
     - ``hclk``
     - 232
     -
     - 232
     - true

The top's shares and the tile chains are those of release-1, as its scan script stitched them
and as its scan shift simulation counted them on the final netlists. Each stage is an SDFH
flip-flop, whose only output QN drives the next scan input, so a bit is inverted once per
flip-flop. A bit that passes an odd number of flip-flops leaves inverted, as the last
column shows. No inverter lies between the stages.

In shift ``scan_en`` is 1, both clocks run at 100 MHz and every clock gate is held open by
its test enable. A full load of the longest chain takes 3,448 cycles, about 34.5 us. In
``func``, ``scan_en`` must be low.


Power
=====

``VDD`` and ``VSS`` are the straps of the M8 and M9 mesh, which covers the whole block. On
both layers each net has a 1.6 um strap every 8.64 um. ``VDD`` straps are centred on
multiples of 8.64 um from the die origin, and ``VSS`` straps lie halfway between them. M8 runs
east to west and M9 north to south. Narrow M7 straps (0.544 um every 10.8 um) take the
current down to the spine's M6 straps and to the tiles' M6 supply pins. Over each SRAM the
current steps down from M8 through M7 straps every 5.4 um and M6 straps every 2.7 um, twice
the spine's density, to an M5 grid on the macro's M4 supply pins.

The feed points lie under 56 bumps over the block, 16 um pads on a 40 um checkerboard of
seven columns and eight rows. The bump of column i and row j (both from 0) is centred at
x = 17.43 + 40i, y = 20.65 + 40j, and it is ``VDD`` when i + j is even, so the south-west
bump is ``VDD``. Each bump feeds the M9 straps of its own net that lie under it, at points
2 um apart along the pad, from 7 um below its centre to 7 um above (eight points on each
strap). That gives 416 feed points per net (release-1), which the top's sign-off takes as
power sources. The block's IR drop holds only for this pattern, so a different bump map of
the chip needs a new IR-drop run.

The 3% static drop per rail is shared out between the levels, because the drop through the
top's grid to a tile's pins adds to the drop inside the tile. The chip's drop up to the
bumps is outside the block's budget.

.. list-table:: Static IR drop, as a share of the 0.63 V supply
   :header-rows: 1
   :widths: 30 10 14 34 12

   * - Part
     - Share
     - Limit
     - Worst drop
     - Run
   * - Tile, from its M6 pins to its cells
     - 1.0%
     - 6.3 mV
     - ``VDD`` 2.74 mV (0.43%), ``VSS`` 3.13 mV (0.50%)
     - release-1
   * - Top, from the feed points to the tile pins, spine cells and SRAM pins
     - 2.0%
     - 12.6 mV
     - ``VDD`` 10.29 mV (1.63%), ``VSS`` 13.43 mV (2.13%), over the share
     - release-1
   * - Top, as above
     - 2.0%
     - 12.6 mV
     - ``VDD`` 10.22 mV (1.62%), ``VSS`` 12.87 mV (2.04%), over the share
     - release-2
   * - Top, as above
     - 2.0%
     - 12.6 mV
     - ``VDD`` 10.22 mV (1.62%), ``VSS`` 10.80 mV (1.71%)
     - release-3

The drops come from sign-off's static analysis with the workload's power at TT, read by the
project's IR report. Sign-off solves at 0.70 V and judges the drop against that, so it passed
both levels of release-1 (at the top 1.47% on ``VDD`` and 1.92% on ``VSS`` of 0.70 V, in the
tile 0.45%). Against the specification's 0.63 V the top's ``VSS`` is over its share by 0.8 mV,
an open item of Release 1.0. That drop lies at the ``VSS`` pin of the leaf buffer that clocks
the deskew SRAM ``gen_deskew[1]``, at (30.08, 204.66) in the top row of the spine, where
release-1 had a BUFx12 driving the one clock pin. With a BUFx4f there, release-2 read 12.87 mV
at the same place. The whole row at y = 204.66 reads about 12.7 mV, fillers included, because its
``VSS`` rail had no via to the spine's straps over the two SRAM columns: the rows are cut 2.0 um
from each SRAM, and the SRAM grid's halo of 2.0 um, inside which pdngen drops the spine's straps,
covered the rail's lower edge by 5 nm. The grid's halo is now 1.9 um, which puts the vias on
that rail. A development top with it and release-2's tile (top-ir-1) read 10.80 mV (1.71%) on
``VSS``, at a clock tree buffer between the deskew SRAMs, and 5.49 mV in that row, and
release-3, the full run with it, reads the same (sign-off's own check: 1.46% on ``VDD`` and
1.54% on ``VSS`` of 0.70 V). In release-1 the worst ``VDD`` drop was at a clock tree buffer
at (46.71, 181.17), beside the deskew SRAMs, whose own ``VDD`` pins dropped 10.24 mV. In
release-2 and release-3 it is at the ``VDD`` pin of the deskew SRAM ``gen_deskew[0]``, at
(26.32, 139.73), 10.22 mV.

With the workload the block draws 164.9 mW at TT (release-1), of which each tile takes
13.25 mW and the SRAMs are taken at 30 mW.


SRAMs
=====

The kit gives its SRAMs as abstract views only: a LEF with the pins on one edge on M4 and an
M1 to M4 blockage over the macro, and one typical timing view. The block's GDS therefore
holds each SRAM as an empty cell named after its macro (``fakeram7_256x32``,
``fakeram_256x64`` and ``fakeram_256x128``) at its placed position, and the chip must merge
the SRAM layouts in. The block's DRC sees nothing inside them.

These figures rest on the typical view and are estimates:

- the timing of every path to and from an SRAM pin at every corner, because the same
  typical delays are used at SS and FF, with 10% derate in place of the 5% of the cells
  (deskew reads and writes, coefficient commits and set loader reads, output buffer writes
  and reads),
- the clock arrival at the SRAM clock pins in the table under Clocks,
- the power taken for the macros (3 mW per 256x32, 5 mW per 256x64, 8 mW for the
  256x128), and with it the IR drop beside them and the number of stacked vias in their
  grid.

When the chip's SRAMs come with views of their own, the top is timed again with them at
every corner and the IR drop beside the SRAMs is run again.


Hand-off views
==============

``make views`` writes the views of both levels from their final databases into build/views,
one folder per level. None of them is kept in the repository, and make rebuilds them.

.. list-table:: Hand-off views of each level
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``LEVEL.gds``
     - The layout. The top's holds the tile's layout merged in. The SRAMs are the kit's
       abstract views, so their cells in the GDS are empty and the chip merges the SRAM
       layouts in.
   * - ``LEVEL.lef``
     - The abstract: outline, pins and obstructions.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models, each written in a session with that corner's libraries alone, so
       that the fast model never carries the slow corner's delays.
   * - ``LEVEL.v``
     - The gate-level netlist.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - The extraction of the final database. The kit has one set of extraction rules, so
       the three files are the same extraction.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The constraints of each mode, written by the timing tool from the final database.

The hand-off SDC stands alone. The project's SDC counts its port budgets from the register
nearest the mean clock arrival, which a helper resolves while the SDC is read. The written
SDC names that register's clock pin with ``-reference_pin`` on each port delay, so the
budgets follow that register's latency at whatever corner the chip times. A register pin is
used rather than a latency figure because the mean arrival differs by corner (at the top
531.4 ps at SS against 322.8 ps at FF in release-1). Each written SDC is read back on the
final database in a fresh session and must give every slack figure of the project's SDC.
The comments of the project's SDC, with the reasons for its exceptions, are not carried
over, so each written SDC names its source.


Engineering changes
===================

Neither level contains spare cells. No unused gates or flip-flops were placed in the tile or
at the top, and the fill is plain filler cells with no logic, so a functional change after
tape-out needs new base layers (every mask), not a metal-only revision.


Release notes
=============

Release 1.0 is the current release. Its layouts are those of release-3, rebuilt from commit
``48d03eb``, and the hand-off views are written from them. The output rounding is round half up
(Recombiner specification, section Function), and both testbenches hold ties at zero and next
to both saturation limits to it. Run release-4 signed both levels off again on these layouts
with those tests, and every figure above stayed the same.
