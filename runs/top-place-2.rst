top-place-2: top placement on tile views with a clock tree
==========================================================

top-floorplan-1 timed the paths out of the tiles on views written from the
tile's placement, whose clock pin had no tree behind it, so those paths read
as met by over 2 ns and meant nothing. This run rewrote the tile's slow, fast
and typical views from the tile's clock-tree database (tile-cts-2) and took
the top again from synthesis through detailed placement, with the same
floorplan.

With sound clock arcs the tiles' outputs now bind. The worst setup path at
the slow corner runs from tile 3's scan output to the top's ``scan_out[3]``,
whose budget in the functional mode is half the period::

   Startpoint: u_tile_3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[3] (output port clocked by clk)
     124.7  124.7 v u_tile_3/scan_out[1] (recombiner_tile)
               428.6   data arrival time
                41.4   slack (MET)

The result paths from the tiles into ``u_collect`` meet setup and show the
hold misses at the fast corner that the top's clock tree and hold repair must
take (-34.0 ps into ``u_collect/beat_data[55]``, ideal clocks).

==============================  ===============  ===============
figure                          top-floorplan-1  top-place-2
==============================  ===============  ===============
tile views from                 tile placement   tile clock tree
cells (macros in, taps out)     11,224           11,138
setup WNS / TNS, func, slow     +123.8 / 0 ps    +41.4 / 0 ps
setup WNS, shift, slow          +718.4 ps        +715.6 ps
hold WNS, func, fast (ideal)    -11.9 ps         -34.0 ps
LVT / RVT / SLVT (%)            45.2 / 54.7 / 0  44.8 / 55.1 / 0
==============================  ===============  ===============

Not run: the top's clock tree, routing, IR drop and DRC. The tile views
still come from an unrouted tile, so the figures across the tile pins move
again with the routed tile's views.
