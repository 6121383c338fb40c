tile-place-1: scan stitch order and a compact history region
============================================================

The first placement of the tile reached detailed placement with setup met at
the slow corner on ideal clocks, but failed the region rule and left the scan
ports without port buffers.

The chain stitch ran after the timing-driven global placement instead of
before it, because the hook was given to the wrong ORFS variable. Port
buffering had already run by then, found the scan inputs unloaded and the
scan outputs tied, and skipped them::

   [INFO RSZ-0027] Inserted 145 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 17 BUFx2_ASAP7_75t_L output buffers.

So ``scan_in[1]`` drove the first scan flip-flop directly, which gave the
worst hold figure (-9.9 ps before the clock tree). The stitch now runs in the
hook after the placement without pins, on a quick placement of its own, so
the 147 inputs and 19 outputs all get buffers in the timing-driven placement.

The history fence was a compact rectangle, 24.52 x 45.09 um (17.2% of the
core) at 40% of the core height. The region report on the placed database::

   history_cells 4154, outside the region 90, unplaced 0
   operand_registers 352, beyond 25 um 11
   operand_distance_max_um 34.70 (band\[2\].lane\[3\].u_mac/sample_operand\[0\]$_DFF_P_)
   REGION FAIL

The tile is 110 um tall, and the MAC units near its top and bottom edges sit
more than 25 um from any compact fence that fits in 30% of the core. The
fence is now a column down the middle, 17.01 x 88.29 um, whose ends stop as
far from the core edges as keeps every core corner within 24 um. That holds
every operand register within reach wherever the placer puts it. The 90
cells outside were buffers that global placement added under ``u_history``.
They, and any buffer whose connections all lie inside the fence, now join
the history group before detailed placement.

=====================================  ==================  ==================
figure (slow corner, ideal clocks)     tile-place-1        tile-place-2
=====================================  ==================  ==================
setup WNS, func (ps)                   +30.4               +60.9
setup TNS, func (ps)                   0                   0
hold WNS, func, worst corner (ps)      -9.9                -0.5
region share of the core (%)           17.2                23.4
farthest operand register (um)         34.70               19.12
history cells outside the fence        90                  0
=====================================  ==================  ==================

Hold was not repaired in either run; it is repaired after the clock tree.
