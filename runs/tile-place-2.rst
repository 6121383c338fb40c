tile-place-2: history column and chains stitched before placement
==================================================================

This run took ``recombiner_tile`` from RTL through detailed placement at both
corners (slow SS 0.63 V 100 C, fast FF) with the fixes of tile-place-1: the
history fence as a column, and the chains stitched on a quick placement
ahead of the timing-driven one, so that port buffering saw them.

The region rule now holds, with room to spare::

   region: history, 17.01 x 88.29 um at (21.55, 9.99)
   region_pct 23.4 (limit 30)
   history_cells 4160, outside the region 0, unplaced 0
   operand_registers 352, beyond 25 um 0
   operand_distance_max_um 19.12 (band\[1\].lane\[0\].u_mac/coefficient_operand\[8\]$_DFF_P_)
   REGION PASS

All 147 inputs and 19 outputs got port buffers. The chains, however, came out
long. Timing-driven placement starts again from the centre of the core, so
the order taken from the quick placement no longer matched the final one::

   chain links   quick placement   detailed placement
   total (um)    4,889             15,816
   mean (um)     1.55              5.01

About 11 mm of scan wire was added for nothing, some 17% of the tile's
wire length. The chains are now stitched right after the timing-driven
placement, on its positions, and the four scan ports get their buffers from
the stitch script, since port buffering has passed by then (tile-place-3).

==================================  ============
figure (ideal clocks)               tile-place-2
==================================  ============
setup WNS / TNS, func, slow (ps)    +60.9 / 0
setup WNS / TNS, func, fast (ps)    +180.1 / 0
hold WNS, func, fast (ps)           -0.5
cells                               25,148
cell area (um2)                     3,488.4
SLVT share (%)                      0.0
==================================  ============
