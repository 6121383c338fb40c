top-drc-1: sign-off DRC of the SRAM grid's stacks
==================================================

top-route-2 and top-route-3 failed sign-off DRC in the SRAM grid: 307 and
287 markers of M6.W.2 and V7.M7.EN.1. pdngen had stacked vias straight from
the M5 straps over each SRAM to the M8 mesh, and left M6 and M7 pads as
tall as the 1.6 um M8 strap is wide, over the deck's 640 nm for M6 and
short of the V7 enclosure on M7.

From commit ``e7f099a`` the SRAM grid steps through M6 and M7 straps laid
as in the spine (flow/recombiner/pdn.tcl), so every cut lands on a strap
of ordinary width. The top built on that grid (top-route-4) was run
through sign-off DRC alone::

   signoff run <top-route-4 configuration> --only drc -j 4
   FAIL  drc          3 of 4 items passed, 2542 s
           fail pending/*: nothing fails under the pending row recombiner:drc: remove the row
           note: the deck ran on 185 of the die's 924 windows; --seed draws others
           note: 126248 markers lie in 18 rules that stock blocks break too, and are not judged

The only failing item was the pending row itself: no judged marker is left
in the windows the deck ran on, so the row was removed.

==========================  =================  =================
figure                      top-route-3        top-route-4
==========================  =================  =================
SRAM grid stacks            M5 to M8 direct    through M6, M7
M6.W.2, V7.M7.EN.1 markers  287                0
==========================  =================  =================

The SRAM grid then missed the top's IR share (13.1 mV at the deskew SRAMs'
pins against 12.6 mV), and its M6 and M7 straps were doubled in density
(2.7 and 5.4 um), in the same geometry. That grid goes through DRC in the
release run, whose record gives the result.

IR drop of the denser grid
--------------------------

A development build on the denser grid (top-route-6, flow at ``ba740fb``
with the earlier tile views) was run through sign-off's ir, power, grid,
slack, electrical and clocks checks, all of which passed, and the
project's IR report read its voltages against 0.63 V. Its 36 scan-input
delay buffers were joined to the supplies on a copy of the database first,
as the flow has done itself since ``9d87c64``. The worst pins are
the deskew SRAMs' VDD pins. The second row feeds each bump's M9 straps
every 2 um along the pad rather than at three points, as the committed
feed points now do::

   rail   solver_V     pins  drop_mV drop_pct segment_mA  worst at
   VDD       0.700   451299    10.21    1.62%      4.595  gen_deskew\[0\].u_lane/u_history/u_macro/VDD (26.32, 139.73) M1

=================================  ===========  ===========  ===========
figure                             top-route-3  top-route-4  top-route-6
=================================  ===========  ===========  ===========
SRAM grid                          direct       M6 5.4,      M6 2.7,
                                   stacks       M7 10.8 um   M7 5.4 um
worst drop, 3 feed points a strap  10.65 mV     13.08 mV     11.96 mV
worst drop, every 2 um of a pad    \            \            10.21 mV
share of 0.63 V (limit 2.0%)       1.69%        2.08%        1.62%
=================================  ===========  ===========  ===========
