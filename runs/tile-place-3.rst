tile-place-3: chains stitched on the timing-driven placement
============================================================

This is the current state of the tile flow, and the run that ``make
tile-ci`` repeats up to global placement (8.5 minutes from a clean build
folder, both checks passing). The chains are stitched right after the
timing-driven global placement, on its positions, and the stitch script gives
each scan port a ``BUFx2_ASAP7_75t_L`` of its own. Every one of the 167
signal ports now drives or is driven by exactly one buffer.

The scan wire fell by 45%::

   chain links   tile-place-2   tile-place-3
   total (um)    15,816         8,721
   mean (um)     5.01           2.76

The tile holds 25,059 cells (taps excluded) in 3,481 um2, 54.2% of the
6,422 um2 core. All 3,157 flip-flops are SDFH, in chains of 1,578 and 1,579.
Timing repair needed no SLVT cell, so the share is 0% against the 28% limit.

Setup is met at placement with ideal clocks, at both corners and in both
modes. The worst functional path is the history read of stage E2, from a
read address register through the read multiplexers of ``u_history`` into a
sample operand register::

   Startpoint: u_control/port[1].address[0]$_DFFE_PP_
   Endpoint: band[1].lane[3].u_mac/sample_operand[1]$_DFF_P_
   ...
       99  102.2  126.3  112.0  349.4 ^ u_history/place1184/Y (BUFx10_ASAP7_75t_L)
        1    3.8  138.4  263.4  612.8 v u_history/_5218_/Y (NAND2x1_ASAP7_75t_R)
   ...
                                62.6   slack (MET)

Each read address bit selects among the 16 entries for all 40 bits of its
port, so it reaches some 300 multiplexer inputs through three buffer levels,
and the long column of the fence stretches that net. Next in line are the
first adder tree stage (+70.0 ps) and ``scan_en`` into the scan enables
(+77.2 ps). The Booth multiplier stage keeps +261.0 ps.

======================================  =========================
figure                                  tile-place-3
======================================  =========================
cells                                   25,059
cell area (um2)                         3,481.0
utilization (%)                         54.2
setup WNS / TNS, func, slow (ps)        +62.6 / 0
setup WNS / TNS, func, fast (ps)        +205.1 / 0
setup WNS, shift, slow (ps)             +5,779.7
hold WNS, func, slow / fast (ps)        +7.2 / -0.6
LVT / RVT / SLVT (%)                    48.5 / 51.5 / 0.0
routing overflow, placer estimate       0.0252 (1 tile)
history region (% of core)              23.4 (limit 30)
farthest operand register (um)          20.22 (limit 25)
======================================  =========================

The early sign-off run on ``3_place.odb`` passed its lock, placement (taps),
exceptions, constrained and sdc checks in both modes (``SIGNOFF PARTIAL``,
as an early run always ends).

Not checked here: the clock tree and everything after it. Hold, skew at the
port registers and the port budgets from the mean clock arrival are still
open, and the CTS hook and the settings for routing have not run yet. In the
shift mode 2,260 endpoints read as unconstrained, all on registers behind
clock gates or fed only by them, because OpenSTA passes no clock through a
clock gate whose test enable is held high. If the read path loses its margin
to clock skew, copying the read address registers per band would cut that
fanout by four.
