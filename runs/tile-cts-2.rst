tile-cts-2: gated branches balanced, constraints read after the parasitics
==========================================================================

This run rebuilt the clock tree of ``recombiner_tile`` from the same placed
database as tile-cts-1 and closed the two faults that run left open.

The tree builder counts every clock gate as a sink of a separate tree (the
one it also uses for macros) and builds a subtree under each gate. Its
latency balancer then matches that tree to the register tree only by the
average arrival, estimated before legalization. Measured per gate on the
tile-cts-1 database at the slow corner, each gate's flops arrive as a block
with little spread inside it, but the blocks sit far apart::

   mean slow 278.6
   (none)                                  n=1381  mean 284.3 min 274.7 max 291.6
   u_coefficients/row\[1\].u_shadow_gate   n=  96  mean 252.8 min 248.5 max 256.9
   u_history/entry\[15\].u_write_gate      n=  40  mean 311.2 min 305.1 max 318.8

So the fix works per branch. ``flow/recombiner_tile/clock_balance.tcl`` runs
first in the CTS hook. It finds the branches (each clock gate, and the
highest buffer above the ungated flops that leads to no gate), measures each
branch's mean arrival, and puts a chain of one to three buffers at the root
of every branch that arrives before the latest one. Four branches get one
buffer of a different master first, which measures the buffers' delays on
this layout, and the other chains are chosen from those delays::

   [INFO FLW-0921] clock branch delaybuf_11_clk: 1381 flops, 284.3 ps to 311.2 ps
   [INFO FLW-0921] clock branch u_history/entry\[8\].u_write_gate/u_icg: 40 flops, 274.3 ps to 305.4 ps
   [INFO FLW-0922] clock branches: 38, 53 delay buffers, target 311.1 ps at the slow corner, worst branch -9.8 ps

Every flop now lies within 11 ps of the mean at the slow corner and within
9 ps at the fast one, against sign-off's 30 ps. The insertion delay grew by
about 27 ps at the slow corner, because the ungated tree is delayed to meet
the latest gate instead of the gates being moved up the tree.

The -11 ps of hold that a fresh session read was a fault of the report, not
of the database. ``stage_report.tcl`` read the SDC before any parasitics
existed, so ``at_mean_arrival`` ranked the registers on wireless delays and
took a reference register some 24 ps off the real mean. The same database
read both ways::

   SDC first:         reference band[1].lane[0].u_mac/accumulator[13]  hold slow -11.0, fast -2.7
   parasitics first:  reference band[0].lane[0].u_mac/product_carry[8] hold slow +13.3, fast +8.8

The stage report and the view script now estimate (or read) the parasitics,
then read the SDC, then load the parasitics once more for the port loads.
The CTS hook estimates before it reads the SDC as well.

Balancing did not cut the hold repair, which is still about 2,200 buffers,
because the gated branches were not its cause. Before repair the misses are
the 147 input ports into their pin registers (worst -46.1 ps slow, -31.4 ps
fast) and 630 scan links at the fast corner (worst -13.9 ps). An input delay
with a reference pin launches on that pin's early clock and is captured on
the pin register's late clock, and the 5% derates on about 310 ps of
insertion leave some 31 ps with no reconvergence credit::

   286.6  286.6   clock network delay (propagated)     (launch, reference register)
   339.8  339.8   clock network delay (propagated)     (capture, coef_data_q[22])
   -46.1          slack (VIOLATED)

That is set by the port budget and the derates, so the buffers stay.

===========================================  ==============  ==============
figure (fresh session, estimated wires)      tile-cts-1      tile-cts-2
===========================================  ==============  ==============
flop arrival from the mean, slow (ps)        -30.1 / +40.2   -10.9 / +11.2
flop arrival from the mean, fast (ps)        -17.5 / +25.1   -7.7 / +8.4
delay buffers added after the tree           0               53
hold buffers                                 2,272           2,242
setup WNS, func, slow (ps)                   +10.1           +8.9
hold WNS, func, slow / fast (ps)             +13.3 / +8.8    +14.2 / +8.6
cells                                        27,957          27,980
cell area (um2)                              3,762.9         3,764.8
utilization (%)                              58.6            58.6
===========================================  ==============  ==============

The tile-cts-1 column is read with the parasitics first, so both columns are
read alike. The worst setup path is now ``scan_en`` into the test enable of
a clock gate (+8.9 ps), since a gate takes its clock about 100 ps before its
flops do. Routing and extraction have not been checked here.
