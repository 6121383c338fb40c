tile-cts-1: first clock tree, gated branches late
=================================================

A first pass through the clock tree stage checked the CTS hook (the SDC read
again with the tree built, then timing repair and legalization). The hook
ran, but the tree it built is not yet good enough, and this run decided
nothing beyond that.

The tree builder put the 37 clock gates on a tree of their own, apart from
the 1,381 ungated flip-flops::

   [INFO CTS-0011]  Clock net "clk" for macros has 37 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1381 sinks.

So the 1,776 gated flip-flops (history entries, coefficient rows and
accumulators) are clocked late. At the slow corner a history entry sees its
clock at 324.9 ps against a mean of 236.3 ps, and ``scan_en``, which has a
minimum input delay of 0 against the mean, then misses hold at its scan
enable. Hold repair in the step added 2,272 buffers (4.6% of the area),
mostly on scan links between gated and ungated flip-flops. The step ended
at +8.8 ps of hold in its own session, but a fresh session on the written
database reads -11.0 ps (slow, ``scan_en`` into
``u_history/entry[2].samples[6]``) and -2.7 ps (fast, ``sample_data[33]``
into its pin register). We have not found the cause of that difference.

===================================  ==============  ==============
figure                               tile-place-3    tile-cts-1
===================================  ==============  ==============
setup WNS, func, slow (ps)           +62.6           +30.3
hold WNS, func, slow / fast (ps)     +7.2 / -0.6     -11.0 / -2.7
cells                                25,059          27,957
cell area (um2)                      3,481.0         3,762.9
SLVT share (%)                       0.0             0.3
===================================  ==============  ==============

Signoff holds every register on a port path to 30 ps of the mean arrival.
Through ``scan_en`` that is every scan flip-flop, so the gated branches must
be balanced with the rest of the tree before routing. Still unchecked:
routing and everything after it.
