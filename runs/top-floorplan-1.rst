top-floorplan-1: first top floorplan, power grid and global placement
======================================================================

This is the first run of ``recombiner`` through synthesis, floorplan, power
grid and placement, with the tiles as hardened blocks. The tile views are
those of the tile's first clock tree (tile-cts-1), so every figure below that
crosses a tile pin is an estimate, and the SRAMs have a typical view only.
An earlier pass with views of the tile's placement gave the same worst path,
at +115.4 ps.

Floorplan
---------

The floorplan script reads the tile and SRAM sizes from their LEF views and
derives the die from them::

   Top die 0 0 274.860 321.300, core 2.160 2.160 272.700 319.140
   Tile 60.102 x 110.430 um, channel 10.044 um, spine 96.120 um

``place_macro`` then moves each macro by less than a track so that its pins
sit on their routing tracks, which leaves the three channels of each row at
10.026, 10.026 and 10.074 um. The deskew pin channel is 5.03 um.

Power grid
----------

The first grid joined the spine's M6 straps to the M9 mesh with stacked vias
through M7 and M8, with no M7 straps of its own. pdngen took the whole spine
and every channel for unrepaired channels and stopped::

   [WARNING PDN-0178] Remaining channel (2.1600, 78.1290) - (272.4840, 181.0170) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

pdngen joins a layer only to the next strap layer of its grid, so the M6
straps had nowhere to go. The grid now has M7 straps of 0.544 um every
10.8 um over the whole core, M6 to M7 and M7 to M8 connections in the spine,
and the tiles' M6 supply pins join the M7 straps that cross them. With that
the grid builds in 35 s.

The SRAM grids stack vias from their M5 straps to M8. The script derives the
count from the power that the specification allows each macro, 0.7 V and
28.2 ohm a stack, for 7 mV at most, and picks one M5 pitch (1.44 um) for
all of them. The stacks that pdngen built, counted over each macro, fewest
of either net:

=================  ========  ==============  ===============
SRAM               current   stacks needed   stacks built
=================  ========  ==============  ===============
fakeram7_256x32    4.3 mA    18              24
fakeram_256x64     7.1 mA    29              48
fakeram_256x128    11.4 mA   47              120
=================  ========  ==============  ===============

Placement
---------

The global placer does not see that the channels between tiles have no
rows, so the channels and the deskew pin channel carry hard placement
blockages. Legalization still moves a few cells by up to 113.3 um: the
buffers and tie cells that the flow puts at the south pins, whose channel
has no rows, land at the spine's south edge. That wire from pin to spine is
there in any case.

Results
-------

Synthesis gave 10,644 cells, the eight tiles and seven SRAMs among them, with
2,557 flip-flops. All but the six flip-flops of the three reset
synchronizers became SDFH and went on the nine chains: 289 or 290 ``clk``
flops ahead of each tile's two chains on chains 0 to 7, and 232 ``hclk``
flops on chain 8. The floorplan check
(``make top-floorplan-check``) passes all 15 of its items on the placed
database, keep-outs included once the cells were legalized.

A trial global route of the detailed placement, with the clock still an
ordinary net, found no overflow::

   Total          4943821        305971            6.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 196562 um

Timing at the slow corner with ideal clocks, placement parasitics and the
SDC's derates. The thinnest path runs from the core's copy of SELECTED
(``copy[5]``) through ``select_request``, the set loader's ``load_hold`` and
issue control's ``issue_fire`` and ``pop`` into the FIFO read pointer of the
memory port, 15 cells and some 120 um from the middle of the spine to its
west end::

   Startpoint: u_control/u_settings/copy[5]$_SDFF_PN0_
   Endpoint: u_memory_port/read_pointer[2]$_SDFFE_PN0P_
   ...
       23   24.9  155.7   88.5  447.3 ^ u_issue/_314_/Y (INVx2_ASAP7_75t_L)
        9   10.5  164.0  119.3  566.6 ^ u_issue/_591_/Y (AO21x1_ASAP7_75t_R)
   ...
                               123.8   slack (MET)

The memory port's output ``mem_credit`` keeps 142.9 ps against its 650 ps
budget, ``up_ready`` into the ``up_`` registers 180.0 ps against 450 ps, and
the broadcast into the tile pins 655.4 ps. Fast-corner hold misses by up to
11.9 ps into the coefficient SRAM's write data, which hold repair after the
clock tree covers.

===============================  ==================  ==================
figure                           global placement    detailed placement
===============================  ==================  ==================
cells (macros in, taps out)      11,222              11,224
cell area with tiles (um2)       58,972.9            58,978.6
setup WNS / TNS, func, slow      +118.0 / 0 ps       +123.8 / 0 ps
setup WNS, shift, slow           +714.4 ps           +718.4 ps
hold WNS, func, fast             -11.9 ps            -11.9 ps
LVT / RVT / SLVT (%)             45.4 / 54.5 / 0     45.2 / 54.7 / 0
global route overflow            not run             0
===============================  ==================  ==================

The global placement column is from the pass with the tile's placement
views. Paths out of the tiles read as met by over 2 ns in both passes. The
tile's slow view gives its clock pin a ``max_clock_tree_path`` of 1,929.6 ps
against a ``min_clock_tree_path`` of 38.9 ps, and its outputs then arrive at
about -1.43 ns. Those paths mean nothing until the views are right.

Not checked
-----------

No routing, IR drop or DRC was run on this floorplan, and the clock tree step
did not finish. The via cut pitches of the M6 to M9 stacks follow the kit
notes and are not yet checked against the DRC deck. The bump feed points
(``power_sources.toml`` in the results folder) assume 16 um pads on a 40 um
checkerboard, which the IR-drop run must confirm. A first clock tree run,
with the placement views, stopped in hold repair on the same paths out of
the tiles (-4.4 ns), so top hold waits for views with sound clock arcs.
