====================
Recombiner interface
====================

The recombiner reads acquisition memory on its west edge, delivers output beats to the band
upconverter on its east edge and is configured over an AHB-Lite slave on its south edge.
Both data streams run on ``clk`` at 1.0 GHz and the slave runs on ``hclk`` at up to
250 MHz, asynchronous to ``clk``. This document states what is seen at the ports and
registers of the top level and of the tile.


Top-level ports
===============

Budgets are the external delay that the specification allows each way. A budget in percent
is of the period of the clock in that mode.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 9 7 20 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - Core clock, 1.0 GHz (100 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - asynchronous assert
     - Core reset, active low
   * - ``mem_valid``
     - in
     - 1
     - ``clk``
     - west
     - 650 ps input
     - Beat valid
   * - ``mem_data``
     - in
     - 64
     - ``clk``
     - west
     - 650 ps input
     - Four sample words of one index
   * - ``mem_credit``
     - out
     - 1
     - ``clk``
     - west
     - 650 ps output
     - One-cycle pulse returns one credit
   * - ``up_valid``
     - out
     - 1
     - ``clk``
     - east
     - 450 ps output
     - Output beat valid
   * - ``up_data``
     - out
     - 64
     - ``clk``
     - east
     - 450 ps output
     - Four output words of one index
   * - ``up_ready``
     - in
     - 1
     - ``clk``
     - east
     - 450 ps input
     - Upconverter takes the beat
   * - ``hclk``
     - in
     - 1
     -
     - south
     -
     - AHB-Lite clock, up to 250 MHz, asynchronous to ``clk`` (100 MHz in shift)
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - asynchronous assert
     - AHB-Lite reset, active low
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - south
     - 2.0 ns input
     - Slave select
   * - ``haddr``
     - in
     - 13
     - ``hclk``
     - south
     - 2.0 ns input
     - Byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - south
     - 2.0 ns input
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - south
     - 2.0 ns input
     - Write when high
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - south
     - 2.0 ns input
     - Transfer size, only word (2) is accepted
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - south
     - 2.0 ns input
     - Write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - south
     - 2.0 ns input
     - Bus ready from the interconnect
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - south
     - 2.0 ns output
     - Slave ready, low for wait states
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - south
     - 2.0 ns output
     - Read data
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - south
     - 2.0 ns output
     - ERROR when high
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 50% func, 40% shift
     - Scan shift enable, low in ``func``
   * - ``scan_in``
     - in
     - 9
     - see use
     - south
     - 40% shift
     - Chains 0 to 7 on ``clk``, chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     - see use
     - south
     - 40% shift
     - Chain outputs, as ``scan_in``

There are no ``hburst`` and ``hprot`` ports because the slave needs neither. The supply pins
``VDD`` and ``VSS`` are on the M9 mesh.

.. list-table:: Beat formats
   :header-rows: 1
   :widths: 25 75

   * - Beat
     - Layout
   * - ``mem_data``
     - Sample of band b in bits 16b+9 to 16b (10-bit two's complement). Bits 16b+15 to
       16b+10 are ignored.
   * - ``up_data``
     - y_o of the same index in bits 16o+15 to 16o (Q12.4).


Memory read port
================

The controller may send one beat for each credit it holds, at most one a cycle, by raising
``mem_valid`` for one cycle with the beat on ``mem_data``. ``mem_data`` is ignored while
``mem_valid`` is low. Each one-cycle pulse on ``mem_credit`` returns one credit, and pulses
can come on consecutive cycles. The controller must never send a beat without a credit, and
the port does not detect it if it does.

The port returns one credit for each beat that leaves its 16-entry FIFO, whether the beat
was issued or discarded. While the core's enable is low, the FIFO discards one entry a
cycle and beats that arrive are discarded the same way, each returning its credit.

After a core reset the port holds no credit out. It discards every beat that arrives
before its first credit pulse, without returning a credit for it, because such beats can be
answers to reads made before the reset. The first of its 16 credit pulses leaves 32 ``clk``
cycles after the synchronized release of the reset, which is 34 cycles after ``rst_n``
rises at the pin (the reset passes a two-flip-flop synchronizer). The other 15 follow one
a cycle.

The read latency L is counted from the cycle in which ``mem_credit`` is high to the cycle in
which the beat it asked for is at ``mem_valid``, so a beat in the next cycle has L = 1. The
port keeps full rate up to L = 13 and gives 16 / (L + 3) of full rate above that, for example
84% at L = 16. A slower controller lowers the rate but loses nothing.


Upconverter stream
==================

A beat transfers at a rising ``clk`` edge at which ``up_valid`` and ``up_ready`` are both
high. Once ``up_valid`` is high it stays high, with ``up_data`` unchanged, until the beat
transfers. The only exception is a core reset, which takes ``up_valid`` low at most two
cycles after ``rst_n`` falls and abandons the beat. The upconverter may change ``up_ready``
in any cycle, whatever ``up_valid`` is, and the block does not wait for ``up_ready`` before it
raises ``up_valid``. ``up_data`` has no meaning while ``up_valid`` is low.

Beats leave in sample order, each once. Output beat n of a segment carries y[n] of
every band. With ``up_ready`` held low the block keeps taking input until its 512-beat output
buffer is reserved, then stops issue, and the credits stop shortly after.

Each output word is the exact filter sum (Recombiner specification, section Function), which
has 11 fraction bits, rounded half up to 4 fraction bits and then saturated to 16 bits. The
rounding adds 2^6 to the sum before an arithmetic shift right by 7 bits, so a tie goes to the
upper output at either sign, any other sum goes to the nearer output, and saturation applies
to the rounded value. The examples below give sums in units of 2^-11. The first four are the
outputs of a set with one tap of 0x040 (2^-5) on one band and all other taps zero, for
samples 1, 3, -1 and -3.

.. list-table:: Output rounding
   :header-rows: 1
   :widths: 22 22 18 38

   * - Sum
     - Half-way between
     - Output
     - Note
   * - 64
     - 0 and 1
     - 1
     -
   * - 192
     - 1 and 2
     - 2
     -
   * - -64
     - -1 and 0
     - 0
     -
   * - -192
     - -2 and -1
     - -1
     -
   * - 65
     - not a tie
     - 1
     - Nearer output
   * - 4,194,112
     - 32,766 and 32,767
     - 32,767
     -
   * - 4,194,240
     - 32,767 and 32,768
     - 32,767
     - Rounds to 32,768, then saturates
   * - -4,194,240
     - -32,768 and -32,767
     - -32,767
     -
   * - -4,194,368
     - -32,769 and -32,768
     - -32,768
     - Rounds to -32,768, no saturation


AHB-Lite slave
==============

Transfers and responses
-----------------------

The slave takes a transfer at a rising ``hclk`` edge at which ``hsel``, ``hready`` and
``htrans[1]`` are high. SEQ is handled like NONSEQ. IDLE and BUSY transfers, and cycles with
``hsel`` low, get a zero-wait OKAY and have no effect.

Reads of registers always answer OKAY with no wait state, except while the slave refills
after ``hresetn``. Writes that need the core wait with ``hreadyout`` low and ``hresp`` low
until the core acknowledges, typically 4 to 6 ``hclk`` cycles, longer when a coefficient
commit waits behind a set load. ERROR is the usual two-cycle response: ``hreadyout`` low with
``hresp`` high, then both high. An access answered ERROR has no effect unless the table
below says otherwise. ``hrdata`` has meaning only in the last cycle of a read answered OKAY.

Register map
------------

All registers are 32-bit words, little-endian, at byte offsets within the slave. Reserved
bits read as zero and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 13 8 15 7 7 38

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - CTRL
     - 0
     - ENABLE
     - RW
     - 0
     - 1 runs the stream. A rise starts a segment at the next beat issued. A fall stops issue.
   * - 0x004
     - SET_SELECT
     - 3:0
     - SET
     - RW
     - 0
     - Coefficient set to use. Every accepted write requests a load of SET, also of the
       number already selected. Reads give the last selected set.
   * -
     -
     - 8
     - SELECTED
     - RO
     - 0
     - 1 after the first accepted write of SET_SELECT. It survives a core reset, after
       which the set is loaded again.
   * - 0x008
     - STATUS
     - 0
     - ENABLE_ACTIVE
     - RO
     - core
     - The core's enable, synchronized into ``hclk``.
   * -
     -
     - 1
     - LOAD_BUSY
     - RO
     - core
     - A set load is requested or running, or a loaded set's swap mark waits for an even
       sample. With no input the bit stays 1 after the load, even with ENABLE set, and the
       set is not in use until the mark is taken.
   * -
     -
     - 2
     - CORE_RESET
     - RO
     - core
     - The core reset is asserted, synchronized into ``hclk``.
   * -
     -
     - 3
     - READY
     - RO
     - core
     - The core has fetched its settings after its reset.
   * - 0x010 + 4b
     - DELAY0 to DELAY3
     - 8:0
     - D
     - RW
     - 0
     - Delay D_b of band b in samples, 0 to 511. Latched by the core when enable rises.
   * - 0x1000 + 16w + 4p
     - COEF
     - 31:0
     - TAPS
     - WO
     -
     - Part p (0 to 2) of the 96-bit tap word w, bits 32p+31 to 32p.

STATUS fields marked "core" follow the core, so after ``hresetn`` alone they show the
running core. ``STATUS`` lags the core by the synchronizer, two or three ``hclk`` cycles.

In the coefficient window, w = {set[3:0], out band[1:0], in band[1:0]} and tap k of
h[o][i] is in bits 12k+11 to 12k of the word. For example, taps of input band 1 into output
band 0 of set 2 have w = 2 x 16 + 0 x 4 + 1 = 33, and their parts are written at 0x1210,
0x1214 and 0x1218. Part 0 holds taps 0 and 1 and the low 8 bits of tap 2.

Access rules
------------

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Access
     - Response
     - Effect
   * - Read of CTRL, SET_SELECT, STATUS, DELAYn
     - OKAY, no wait
     - None
   * - Write of CTRL, SET_SELECT or DELAYn, core running
     - OKAY after the core acknowledges
     - Register and the core's copy take the value. A SET_SELECT write requests a load.
   * - Same write, core in reset
     - ERROR after the acknowledge
     - None. The register keeps its old value and no load is requested.
   * - COEF write that does not complete its word
     - OKAY, no wait
     - Part staged (see below), whatever state the core is in
   * - COEF write that completes its word, core running
     - OKAY after the SRAM write
     - Word written to the coefficient store, staging cleared
   * - Same write, core in reset
     - ERROR after the acknowledge
     - Nothing written, the store keeps its old word, staging cleared
   * - ``hsize`` other than word, or ``haddr[1:0]`` not zero
     - ERROR
     - None
   * - Unmapped offset, read of COEF, write of STATUS, COEF part 3 (offset 0x1000 + 16w + 12)
     - ERROR
     - None, staging unchanged

Coefficient staging
-------------------

The slave keeps one 96-bit staging word with its word address w and three part-valid bits.
A write to part p of word w first checks the address. If w differs from the staged address,
the valid bits clear and the staged address becomes w. Part p is then stored and marked
valid, replacing any earlier value of that part. When all three parts are valid, the write
that completed the word commits it to the coefficient store, whatever the order of the
parts, and the valid bits clear. A word left incomplete when another word is started is
dropped silently. Bits 127 to 96 of the SRAM word are written as zero.

For example, writes to 0x1218, 0x1210, 0x1218 and 0x1214 commit word 33 on the fourth
write, with part 2 from the third write. Writes to 0x1210 and 0x1224 followed by 0x1214 and
0x1218 commit nothing, because the write to word 34 dropped the staged part of word 33.


Resets
======

.. list-table:: What is seen at the ports
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``mem_credit`` and ``up_valid`` are low at most two cycles after ``rst_n`` falls. Beats
       at ``mem_valid`` are discarded and ``up_ready`` is ignored. Beats in the block are
       lost. AHB reads answer as usual with STATUS.CORE_RESET = 1. From the second ``clk``
       edge after ``rst_n`` falls, settings writes and a COEF write that completes its word
       answer ERROR with no effect, and they do so until the second edge after release. A
       COEF write that only stages a part answers OKAY.
     - Beats are discarded until the first credit pulse, at the time given under Memory read
       port. READY rises when the core has fetched its settings. If SELECTED is 1 the set is
       reloaded, and the first segment's sample 0 uses it.
   * - ``hresetn``
     - No transfer is taken. With the master idle, as AHB-Lite requires during reset,
       ``hreadyout`` is high and ``hresp`` OKAY. Both data streams run on with the current
       settings and coefficients.
     - The slave refills CTRL, SET_SELECT with SELECTED, and DELAY0 to DELAY3 from the
       core's copy. A transfer can start in the first ``hclk`` cycle after ``hresetn``
       rises. The first transfer is held with ``hreadyout`` low until the refill is done and
       then answered as usual. The staging word is empty.

If the core is in reset when the slave refills, the registers take their reset values. If
``hresetn`` is low when the core fetches its settings, the fetch waits for the refill, so
both sides start from zero settings. If ``hresetn`` falls while the fetch runs, the core takes
the fetched word whole or, after the refill, zero settings. Which one is free.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - COEF commit while a set load reads the coefficient store
     - The load has priority and the commit waits until the load has read all 16 words,
       then the AHB write answers OKAY. A load uses every word whose commit answered OKAY
       before the SET_SELECT write that requested it. Whether a load that is still pending
       uses a word committed after that write is free. The next load of the set always does.
   * - SET_SELECT write while a swap mark waits (loader ARMED)
     - The mark is withdrawn before the shadow registers are touched and the new set loads.
       No output uses the withdrawn set. The first output to use the new set is the even
       sample that takes the new mark.
   * - SET_SELECT write while a load runs (LOADING), or after a mark was taken but before
       the odd tiles copied it (WAIT)
     - The request is kept pending and starts when the running state ends. Of several
       pending requests the newest wins and the others are never applied. A set whose load
       completes with a request pending is never applied either. A set whose mark was
       already taken applies from that sample as usual.
   * - Two SET_SELECT writes with no samples flowing
     - Only the second set is applied, from the next even sample issued.
   * - SET_SELECT and CTRL.ENABLE written back to back
     - Sample 0 is held until the load is complete and uses the new set. Software need not
       wait for LOAD_BUSY.
   * - Read and write meeting on one output bank
     - The write wins and the read waits one cycle. Nothing changes at the ports beyond
       latency. A beat can be read from the cycle after its write.
   * - Enable falls during traffic
     - Issue stops in the cycle the core sees the fall. Every sample issued before it gives
       its output beat, in order. Beats queued or arriving are discarded with their
       credits. How many samples were issued before the fall is free.
   * - Enable rises during traffic
     - Beats that arrive while the core's enable is low are discarded. The first beat
       issued after the rise is sample 0, and which beat that is depends on the crossing.
       The controller must follow the segment rule in Integration rules.
   * - DELAYn written during a segment
     - The register reads the new value at once. The core uses it from the next rise of
       enable.
   * - Core reset during a settings write
     - The write answers OKAY or ERROR depending on where the reset falls. OKAY means the
       value is in the register and, once the core has fetched its settings, in effect.
       ERROR means the old value stays. Either way the register and the core agree after the
       fetch.
   * - Core reset during a COEF commit
     - OKAY means the word is in the coefficient store. ERROR means nothing was written and
       the staging is empty.
   * - ``hresetn`` during a write that needs the core
     - The transfer is abandoned. Whether a settings write took effect is free, and after
       the refill the registers show what is in effect. Whether a commit reached the store
       is free, so the word must be written again.
   * - Access in the first cycle after ``rst_n`` rises
     - A read answers as usual. A write can still find the core in reset, because the reset
       and the request cross separate synchronizers. It then answers ERROR with no effect,
       otherwise OKAY with effect. A settings write that reaches the core before its
       settings fetch is done is applied with the fetch or after it, so the write wins.
       With ENABLE set, whether the segment that the fetch starts uses a delay written this
       way is free. A beat at ``mem_valid`` is discarded.
   * - Access in the first ``hclk`` cycle after ``hresetn`` rises
     - The transfer is taken, although the slave's internal reset is still held by its
       synchronizer for two more edges. It is held with ``hreadyout`` low until the refill
       from the core's copy is done and then answered normally, with refilled values for
       reads.


Tile ports
==========

All tile ports are on the tile edge that faces the spine. Each input goes straight into a
register at the pin and each output comes straight from a register. The top floorplan
starts each tile port at 600 ps (60% of the period) outside the tile, each way. The supply
pins ``VDD`` and ``VSS`` are on M6.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 9 15 43

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock from the top's tree
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 600 ps input
     - Synchronous reset, active low, from the top's pipelined reset tree
   * - ``sample_valid``
     - in
     - 1
     - ``clk``
     - 600 ps input
     - Broadcast sample valid
   * - ``sample_data``
     - in
     - 40
     - ``clk``
     - 600 ps input
     - x_i[n] of band i in bits 10i+9 to 10i
   * - ``sample_first``
     - in
     - 1
     - ``clk``
     - 600 ps input
     - Marks sample 0 of a segment. Earlier history reads as zero and the index parity
       restarts.
   * - ``sample_swap``
     - in
     - 1
     - ``clk``
     - 600 ps input
     - Marks the sample from which the shadow coefficients apply
   * - ``coef_valid``
     - in
     - 1
     - ``clk``
     - 600 ps input
     - Row word valid
   * - ``coef_index``
     - in
     - 2
     - ``clk``
     - 600 ps input
     - Input band i of the row word
   * - ``coef_data``
     - in
     - 96
     - ``clk``
     - 600 ps input
     - Tap k of h[o][i] in bits 12k+11 to 12k
   * - ``tile_parity``
     - in
     - 1
     - static
     -
     - 0 computes even n, 1 computes odd n
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - 600 ps output
     - One-cycle pulse per output
   * - ``result_data``
     - out
     - 16
     - ``clk``
     - 600 ps output
     - y_o[n] in Q12.4, rounded and saturated as on ``up_data``
   * - ``scan_en``
     - in
     - 1
     -
     - as top
     - Scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 2
     - ``clk``
     - as top
     - Two chains
   * - ``scan_out``
     - out
     - 2
     - ``clk``
     - as top
     - Two chains

.. list-table:: Tile timing, counted from a sample at the input pins in cycle t
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Timing
   * - Sample rate
     - At most one valid sample a cycle at 16 units, one every two cycles at 8 units.
   * - Trigger spacing
     - Two trigger samples at least 32 / MAC_UNITS cycles apart (2 at 16 units, 4 at 8
       units). ``sample_first`` restarts the index parity, so a sample with
       ``sample_first`` is a trigger of the even tile and must keep this distance from the
       last trigger before it.
   * - ``coef_*`` at the pins in cycle t
     - Shadow row ``coef_index`` written at the end of cycle t+1.
   * - Trigger sample (index parity equals ``tile_parity``) at or after a ``sample_swap``
     - Active registers take the shadow registers at the end of cycle t+1, and y[n] uses
       them.
   * - Trigger sample n
     - ``result_valid`` high for one cycle at cycle t + TILE_LATENCY with y[n] on
       ``result_data``. TILE_LATENCY = 7 + 32 / MAC_UNITS, which is 9 at 16 units and 11 at
       8 units.

The top must not write the shadow registers between a marked sample m and the copy by the
odd tile at sample m+1, that is until ``BROADCAST_LATENCY`` + 2 cycles after m+1 is issued,
or until the segment has ended and drained.

The tile reads ``sample_first``, ``sample_swap`` and ``sample_data`` only in a cycle in which
``sample_valid`` is high, and ``coef_index`` and ``coef_data`` only with ``coef_valid``. In
any other cycle they can take any value. A ``sample_swap`` without ``sample_valid`` therefore
marks no sample and leaves no swap pending.

``result_data`` changes only in a cycle in which ``result_valid`` is high, and it holds that
result until the next one. A reset can change it, so from the first cycle of a reset until
the first result after it ``result_data`` has no defined value.

The pin register delays ``rst_n`` by one cycle, so the tile takes no sample and no row word
while ``rst_n`` is low or in the first cycle after it rises. ``result_valid`` is low from
the second cycle after ``rst_n`` falls, and results still in the pipeline are lost. A reset
of at least two cycles empties the history, clears the shadow and active coefficient
registers and drops a pending swap.


Integration rules
=================

The block relies on the following and does not check them.

1. ``clk`` runs while ``rst_n`` is low, and ``hclk`` runs while ``hresetn`` is low.
2. ``rst_n`` stays low for at least 16 ``clk`` cycles. ``hresetn`` has no minimum length.
3. The memory controller resets its credit count for this port to zero on the same
   ``rst_n``, and it leaves reset within 8 cycles of the port.
4. For full rate, the controller answers each credit with a beat at ``mem_valid`` at a read
   latency L of at most 12 cycles, one cycle inside the port's own limit (see Memory read
   port).
5. The controller never sends a beat without a credit.
6. A segment starts only after every beat of the previous segment has been issued or
   discarded, so that the controller holds all 16 credits again, and after
   STATUS.ENABLE_ACTIVE shows the new enable.
7. The upconverter accepts that ``up_valid`` can fall without a transfer when ``rst_n`` is
   asserted.
8. ``scan_en`` is low in ``func``.

``hclk`` may stop while ``hresetn`` is high. Both streams run on with the settings in effect,
and after a core reset the settings fetch, and with it sample 0, waits until ``hclk`` runs
again.

Rule 2 gives the reset time to pass the synchronizer and the pipelined reset tree to all
tiles, and lets the controller see it. A read made before the controller entered reset
arrives at most 12 cycles later, and the controller leaves reset at most 8 cycles after the
port. Any such beat therefore arrives within 20 cycles of the port's release, before its
first credit pulse (see Memory read port), and that pulse finds the controller out of
reset.
