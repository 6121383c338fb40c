=============================
Recombiner specification
=============================

The recombiner is the cross-band recombination filter of a frequency-interleaved
oscilloscope acquisition ASIC. The front end splits each input into four bands, mixes each
band down with a harmonic of a local oscillator and digitizes it into acquisition memory.
Each of the chip's eight recombiners reads one overlapping segment of a record, aligns the
four bands in time and applies a 4x4 matrix of 8-tap FIR filters that cancels the images
and the aliased overlap left by mixing. The four recombined bands go to the band
upconverter.

The block is built in the ASAP7 PDK for a 1.0 GHz core clock at SS, 0.63 V, 100 C. It takes
one 64-bit memory beat and delivers one 64-bit output beat per cycle. It holds eight
instances of one hardened tile, the top-level logic and seven SRAM macros, about 204,000
logic cells in all, counted under Sizes and margins. Ports, registers and protocols are
specified in the Recombiner Interface.


Function
========

For output band *o* and sample index *n* within a segment the block computes::

   y_o[n] = sat16( round4( sum over i = 0..3, k = 0..7 of  h[o][i][k] * x_i[n-k] ) )

   x_i[n] = s_i[n - D_i]

Here s_i[m] is sample *m* of band *i* in the segment, D_i is the delay of band *i* and *h*
is the active coefficient set. Samples before the first one of the segment are zero
(s_i[m] = 0 for m < 0), so the first outputs of a segment never see another segment's
samples or unknown values.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Format
     - Range
   * - Sample s, x
     - 10-bit two's complement integer
     - -512 to 511
   * - Coefficient h
     - 12-bit two's complement, 11 fraction bits
     - -1.0 to 1 - 2^-11
   * - Product h * x
     - 22 bits, 11 fraction bits, exact
     - up to 2^20 in magnitude
   * - Sum of 32 products
     - 27 bits, 11 fraction bits, exact
     - up to 2^25 in magnitude
   * - Output y
     - 16-bit two's complement, 4 fraction bits (Q12.4)
     - -2048.0 to 2047.9375

round4 adds 2^6 to the sum and shifts it right arithmetically by 7 bits, which rounds half
up to 4 fraction bits. A sum that lies exactly half-way between two outputs goes to the upper
one at either sign, and every other sum goes to the nearer output. sat16 then clamps the
rounded value to [-32768, 32767].

Ties are common with power-of-two taps, which calibration loads. With one tap of 0x040
(2^-5) on one band and all other taps zero, the sum is 64 x, which is x / 2 output LSBs, so
every odd sample lands half-way. Samples 1, 3, -1 and -3 then give 1, 2, 0 and -1.

Saturation follows the rounding. A sum half-way between 32,766 and 32,767 (4,194,112) gives
32,767, and one half-way between 32,767 and 32,768 (4,194,240) rounds to 32,768 and is
clamped to 32,767. At the negative limit a sum half-way between -32,768 and -32,767
(-4,194,240) gives -32,767, and one half-way between -32,769 and -32,768 (-4,194,368) rounds
to -32,768 and needs no clamp.

As a worked example, let output band 0 of the active set have h[0][0][0] = 0x266
(614/2048, about 0.2998) and h[0][1][2] = 0xE00 (-0.25), with all other taps zero. For
x_0[n] = 301 and x_1[n-2] = -3::

   614 * 301         = 184,814
   -512 * -3         =   1,536
   sum               = 186,350       (90.991 with 11 fraction bits)
   round4            = (186,350 + 64) >> 7 = 1,456
   y_0[n]            = 1,456 = 0x05B0, which is 91.0 in Q12.4

Saturation is reached easily at full scale. With all taps at -1.0 (0x800) and all samples
at -512 the sum is 32 * 2^20 = 2^25, round4 gives 262,144 and sat16 returns 32,767 (0x7FFF).


Segments
========

A segment is one contiguous run of samples from one record. It begins with the first beat
that is issued after the core's enable rises, and that beat is sample 0. The rising enable
clears the deskew pair registers, the fill counts and the sample index, and latches the four
delays, which then hold for the whole segment. A core reset ends any segment. When the
settings fetched after the reset have ENABLE set, the core's enable rises again and the next
beat issued starts a new segment.

Each issued sample gives one output beat, y[n] for sample n, so a segment of N
beats gives N output beats in order. When enable falls, issue stops at once. Samples already
issued complete and their beats drain to the upconverter. While enable is low the input FIFO
discards its beats and any that arrive, returning their credits, so no beat of one segment
can become part of the next.

Between two segments the core's enable stays low for at least one AHB-Lite write, which is
more than 16 ``clk`` cycles, because the fall and the rise each take a write of CTRL that
crosses into the core. The tiles and the set loader rely on this gap.


Top level
=========

The stages after issue run at a fixed latency and cannot stall. Issue control therefore
admits a beat only when the later stages are sure to have room for it.

.. list-table:: Top-level units in data-flow order
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - Memory port
     - Port registers at the west edge for ``mem_valid`` and ``mem_data``, a 16-entry input
       FIFO of flip-flops and the ``mem_credit``
       register. One credit pulse is returned for each entry that leaves the FIFO.
   * - Issue control
     - Pops one beat a cycle (16 units) or at most one every two cycles (8 units) when the
       core is out of reset with its settings fetched, enable is set, the FIFO holds a beat,
       the output space counter is below 512 and sample 0 is not held by the set loader.
   * - Deskew
     - Per band one 256x32 SRAM holding two samples a word, a pair register and a fill
       count. See below.
   * - Broadcast
     - A launch register at the west end of the spine, one register per tile column, then
       the tile input registers. All tiles see sample n in the same cycle,
       ``BROADCAST_LATENCY`` cycles after its issue. ``sample_first`` and ``sample_swap``
       travel with the sample.
   * - Coefficient store
     - One 256x128 SRAM holding 16 sets. See below.
   * - Set loader
     - Reads a selected set and sends each row word through a per-column register to the
       two tiles of its column, then marks the sample from which the new set applies.
   * - Result collect
     - Per column, merges the even and the odd tile into one result per cycle. The four
       bands of index n arrive in the same cycle and form one output beat.
   * - Output buffers
     - Two 256x64 SRAMs, a two-entry skid buffer and the ``up_`` registers at the east edge.
   * - AHB-Lite slave
     - Registers in ``hclk``, the coefficient staging register and the handshakes into
       ``clk``.
   * - Reset and clock
     - One synchronizer per reset, a pipelined reset tree to the tiles, clock gates.


Deskew
------

Each band has a delay line built from one 256x32 SRAM. Word *k* of the segment holds
samples 2k and 2k+1 and sits at address k mod 256. The line reads one word when an even
sample is issued and writes one word when the odd sample is issued, so the single-port SRAM
has at most one access per cycle. The even sample waits in the pair register until its
odd partner arrives.

Samples that are not yet in the SRAM are taken from the incoming sample or the pair
register. This covers D_b = 0 and the even sample at D_b = 1. A fill count returns zero
until the word read has been written in this segment, which gives x_b[n] = 0 for n < D_b.
With these bypasses x_b[n] leaves the line a fixed number of cycles after beat n is issued,
whatever pauses the input stream has. The range of D_b is derived under Sizes and margins.


Coefficient store
-----------------

The 256x128 SRAM holds 16 sets of 16 row words. The word address is
{set[3:0], out band[1:0], in band[1:0]}. Tap k of h[o][i] is in bits 12k+11 to 12k, and bits
127 to 96 are written as zero and ignored. The macro has no write mask, so a word is always
written whole. AHB writes gather the 96 tap bits in a staging register in ``hclk``, and the
write that completes the word commits it through a one-entry buffer in the core. The
buffer takes the word in the ``clk`` cycle in which the commit arrives and writes it in the
next cycle, unless the loader reads the SRAM then. The loader's reads have priority over that
buffer. Coefficients in the SRAM survive both resets.


Set loader
----------

A set switch is requested by a write of SET_SELECT or, after a core reset, by the settings
fetch when SELECTED is set. The loader then reads the 16 words of the set and sends word
{set, o, i} to column *o* with ``coef_index`` = *i*. The tiles keep the new set in shadow
registers until a sample marked with ``sample_swap`` makes it active. Nothing is loaded
until software has selected a set, and until then the coefficient registers stay zero and
all outputs are zero.

.. list-table:: Set loader states
   :header-rows: 1
   :widths: 14 40 46

   * - State
     - Meaning
     - Next state
   * - IDLE
     - No load in progress.
     - A request starts LOADING.
   * - LOADING
     - Reads the 16 words and sends them to the shadow registers.
     - After the last word, ARMED, or LOADING again for a pending request.
   * - ARMED
     - The shadow registers hold a complete set and the mark is waiting.
     - The next even sample issued takes the mark and the loader goes to WAIT. A request
       withdraws the mark and starts LOADING.
   * - WAIT
     - The mark was taken at sample m. The shadow registers must stay unchanged until the
       odd tiles have copied them.
     - When sample m+1 has been issued and the odd tiles have copied the set
       (``BROADCAST_LATENCY`` + 2 cycles after its issue), or when the core's enable is low and
       no sample is in flight to the tiles: IDLE, or LOADING for a pending request.

The rules that go with the states are these.

- A request that arrives in IDLE or ARMED starts LOADING at once. One that arrives in
  LOADING or WAIT is kept as one pending request, and the newest set wins.
- Sample 0 of every segment carries ``sample_swap`` once a load has completed after the
  last core reset. The shadow registers then hold the newest complete set. A core reset
  clears this, and the reload that the settings fetch requests when SELECTED is 1 sets it
  again before sample 0 is issued.
- Any sample that carries ``sample_swap``, sample 0 included, puts the loader in WAIT with
  m set to that sample. Without this, a load started just after sample 0 could write the
  shadow registers before the odd tiles copy them at sample 1.
- Issue holds sample 0 of a segment while a request is pending or LOADING runs. In the
  middle of a segment issue never waits for the loader.
- The marked sample is always even. The even tile switches before y[m] and the odd tile
  before y[m+1], so each output uses one complete set.

The second way out of WAIT is needed for a segment that ends on the marked sample, because
sample m+1 then never comes. It is a level test, and it cannot be missed. The last sample
reaches the tiles ``BROADCAST_LATENCY`` = 5 cycles after its issue, while the enable stays
low between segments for more than 16 cycles (see Segments). The loader therefore always
sees enable low with the broadcast empty before the next segment starts.


Output buffers
--------------

Beat n is written into bank n mod 2 in the cycle it arrives from result collect, at address
(n div 2) mod 256. Because beats alternate banks, a bank sees at most one write in two
cycles. Reads go in beat order. A read that meets a write on its bank waits one cycle, and a
beat can be read from the cycle after its write. After a read has waited, the read and
write streams fall into opposite phases and stay there until the next input bubble.

Issue control keeps a space counter. It reserves one place when a sample is issued and
frees one when a beat is read out of the SRAMs, and issue stops at 512. After the SRAMs come
a two-entry skid buffer and the ``up_`` registers at the east edge. ``up_ready`` drives the
``up_`` register enable and the skid select directly. Only the ready towards the SRAM side is
registered, and the skid buffer holds the beats that were already read from the SRAMs when
the upconverter stalls.


Tile
====

A tile computes every second output of one band. The even tile (``tile_parity`` = 0)
computes y_o[n] for even n and the odd tile for odd n. Each output needs 32 products. With
16 multiply-accumulate units each unit takes two taps on consecutive cycles, so a tile gives
one output every two cycles and a column of two tiles gives one output per cycle. The
accepted 8-unit build takes four taps per unit and runs at half that rate, and issue then
admits one beat every two cycles.

We split the tile the same way as the processing elements of the SliM-II array processor in
"A Linear Array SliM-II Image Processor Chip" (Chang and Sunwoo), Section II.1. There each
element holds a small multi-port register file beside its multiplier and ALU, and loads it
from an SRAM that four elements share, so memory data does not feed the arithmetic directly
(the prefetch by parallel move is described in Section II.3). In our tile the history
register file and the coefficient registers are loaded from the top's shared SRAMs through
the broadcast and the set loader, and the multipliers read only these local registers.

History. Four banks, one per input band, each hold 16 entries of 10 bits with one write and
four read ports. Each valid sample is written, whatever its parity. A fill count of 0 to 8,
cleared by ``sample_first``, makes entries older than sample 0 read as zero. Before the
first ``sample_first`` after reset the history reads as empty.

Multiply-accumulate units. With 16 units, unit (i, j) for i = 0 to 3 and j = 0 to 3 takes
x_i[n-j] times h[o][i][j] and then x_i[n-j-4] times h[o][i][j+4]. With 8 units, unit (i, j)
for j = 0 to 1 takes taps j, j+2, j+4 and j+6 on four cycles. The product is a signed
Booth product that ends in a carry-save register pair, and the carry-propagate add happens
in the accumulate stage.

.. list-table:: Tile pipeline at 16 units (edges counted from the capture of a trigger sample)
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - E0
     - Input registers capture ``sample_*`` (and ``coef_*``).
   * - E1
     - History write. If the sample is a trigger (index parity equals ``tile_parity``) and a
       swap is pending, the active registers take the shadow registers at this edge.
   * - E2
     - Operand registers take x_i[n-j] and its coefficient (phase 0).
   * - E3
     - Operand registers take x_i[n-j-4] and its coefficient (phase 1). The carry-save pair
       takes the phase 0 product.
   * - E4
     - The carry-save pair takes the phase 1 product. The accumulator takes sum plus carry
       (cleared at the first tap).
   * - E5
     - The accumulator adds the second sum and carry and is complete.
   * - E6, E7
     - Adder tree over the 16 accumulators, two register stages.
   * - E8
     - Round and saturate into ``result_valid`` and ``result_data``.

Both operands of each multiplier are registered, the coefficient as well as the sample. The
active registers of the odd tile can change at the same edge as the last operand capture of
its previous output, and a coefficient taken straight from the active registers in the
multiply stage would mix two sets in one output.

A trigger sample at the input pins in cycle t gives ``result_valid`` at the output pins in
cycle t + ``TILE_LATENCY``, where TILE_LATENCY = 7 + 32 / MAC_UNITS, which is 9 for 16 units
and 11 for 8 units. The tile gives it as a localparam and the top computes the same value
from the ``RECOMBINER_MAC_UNITS`` define.

Each output keeps the multiply-accumulate units busy for 32 / MAC_UNITS cycles, so two
trigger samples of one tile must be at least that far apart. Within a segment the index
parity alternates and issue keeps to its rate, which guarantees it. ``sample_first``
restarts the parity, however, so sample 0 is a trigger of the even tiles even when the
previous segment ended on an even sample. The top keeps the two apart because a segment
boundary takes a change of enable through an AHB-Lite write, which leaves more than 16
cycles between the last sample of one segment and sample 0 of the next (see Segments). A
core reset that ends a segment resets the tiles as well.

Coefficients. The shadow and active registers each hold 4 input bands x 8 taps x 12 bits,
reset to zero and clock-gated through ``recombiner_clock_gate`` with test enable tied to
``scan_en``. A word with ``coef_valid`` is written into shadow row ``coef_index`` at E1 of
the word. ``sample_swap`` sets a swap-pending flag in the tile, and the copy happens at E1 of
the first trigger sample at or after the marked sample. ``sample_first`` does not clear the
flag.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 24 18 10 12 14

   * - Use
     - Kit macro
     - Size (um)
     - Count
     - Power
     - Wrapper
   * - Deskew lines
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 4
     - 3 mW
     - ``recombiner_sram_256x32``
   * - Coefficient store
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1
     - 8 mW
     - ``recombiner_sram_256x128``
   * - Output buffers
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - 5 mW
     - ``recombiner_sram_256x64``

Each macro sits behind its wrapper. Read data is valid only in the cycle after an enabled
read, so it is registered in that cycle. The macros have their pins on one edge on M4 and
come with a typical timing view only. Their timing therefore carries a 10% derate, and each
timing, power and IR-drop figure that depends on them is an estimate.


Floorplan
=========

The die is an east-west spine between two rows of four tiles. Tiles stand in four columns,
one per output band. Column b holds band b's even tile in the north row and its odd tile in
the south row. The channels between columns carry only wires, and the tile rows abut the
spine. North tiles are placed R0 and south tiles MX, so all tiles have their pins on the
edge that faces the spine. The sizes of the tile, the channels, the spine and the die are
derived under Sizes and margins.

.. list-table:: Tile instances
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - Instance
     - Column (band)
     - ``tile_parity``
     - Row
     - Orientation
   * - ``u_tile_0`` to ``u_tile_3``
     - 0 to 3
     - 0 (even)
     - north
     - R0
   * - ``u_tile_4`` to ``u_tile_7``
     - 0 to 3
     - 1 (odd)
     - south
     - MX

From west to east the spine holds the memory port registers at the west edge, the input
FIFO, the four deskew SRAMs in a two by two block, the launch register, the coefficient
SRAM and the AHB-Lite slave near the middle, the column registers and result collect under
each column, the two output buffer SRAMs stacked near the east end, and the ``up_``
registers in a strip at the east edge.

Each SRAM has its pins on its left edge on M4 and an M1 to M4 blockage over the whole
macro. In the deskew block the west pair is placed MY and the east pair R0, so both pin
edges face a 5.03 um pin channel between them. The output stack is placed R0, facing the
collect and skid logic west of it, and the 65 ``up_`` signals cross it on M6. East-west
buses run on M6, or on M4 where no macro blocks it, because M7 is vertical in the kit. M7
carries north-south runs over the tiles.

A column register drives the same input of the column's north and south tiles, about 100 um
apart across the spine. After global placement every net that reaches two or more tile
inputs gets a BUFx4f beside each tile pin, so the register drives two buffer inputs and each
tile pin is driven from a few um away (572 nets in release-1). The tiles' clock and tied
inputs are left out.

Memory port pins are on the west edge, upconverter pins on the east edge, and AHB-Lite,
clocks, resets and scan on the south edge, entering through the channels between the south
tiles.

Inside a tile the history banks and their read multiplexers sit in one fenced region of at
most 30% of the tile area, and every multiply operand register must lie within 25 um of the
region on the routed tile. A compact fence of that size would leave the multiply-accumulate
units at the ends of a 110 um tile too far away, so the region is a column down the middle,
17.0 x 88.3 um (23.4% of the core), with the units on both sides. It is 21 um in from each
side, and its ends stop short of the core edges by as much as keeps every core corner
within 24 um of it. The column sits 10 rows (2.7 um) nearer the pin edge, where the samples
come in. Every operand register then lies within 25 um wherever the placer puts it.


Clocking
========

``clk`` runs at 1.0 GHz. It enters at the middle of the south edge and runs up a channel to
the centre of the spine. The top-level tree feeds the eight tile ``clk`` pins, the spine
registers and the SRAM clock pins. It is balanced so that each tile's internal insertion delay
plus the top's insertion to that tile's pin equals the mean arrival at the spine registers.

The tree is built in three steps. The tree builder first takes the registers and the tile
pins, with the SRAM clock pins held back, and balances each tile pin with the longest clock
path of the tile's timing view. Then every register more than 12 um from its leaf buffer moves
to the nearest leaf of the same clock, and each SRAM gets a leaf buffer of its own beside its
clock pin, fed from one level above the nearest register leaf (a BUFx4f, where release-1 was
built with a BUFx12). Every leaf, the SRAM leaves among them, is then delayed at its input
until its mean arrival meets that of the latest register leaf, so that an SRAM is clocked with
the registers around it. Fed from one level above, an SRAM leaf starts early enough for this
delay to bring it in. Last, each tile pin is trimmed against the tile's mean register
insertion, which the tile's views give as a figure of its own (270.4 ps at SS in release-1): a
late pin moves above a delay buffer of its branch, and an early one gets the buffer in front
of it that brings it nearest. Inside the tile, each gated branch is delayed at its root until
its mean arrival meets that of the latest branch, which holds the tile's registers between
15.6 ps before and 20.8 ps after their mean at SS (release-1).

``hclk`` runs at up to 250 MHz, asynchronous to ``clk``, and has a small tree of its own in
the AHB-Lite slave. Each crossing between the two is a request and acknowledge handshake on
toggles, through two-flip-flop synchronizers (``recombiner_sync``), with the data held stable
while the request is in flight.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 30 55

   * - Mode
     - Clocks
     - Conditions
   * - ``func``
     - ``clk`` 1.0 GHz, ``hclk`` 250 MHz
     - ``scan_en`` = 0, clocks asynchronous.
   * - ``shift``
     - both at 100 MHz
     - ``scan_en`` = 1, all clock gate test enables on.


Resets
======

Both resets are active low and asynchronous at their pins. Each is asserted asynchronously
at its synchronizer (``recombiner_reset_sync``) and used synchronously everywhere else,
because the kit's scan flip-flops have no asynchronous reset. The core reset reaches the
tiles through a pipelined reset tree. No port accepts a transfer while the logic behind it
is in reset. What each reset does at the ports, cycle by cycle, is given in the Recombiner
Interface, section Resets.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - While asserted
     - After release
   * - ``rst_n`` (core)
     - Everything in ``clk`` resets except the core-side ends of the ``hclk`` to ``clk``
       handshakes. The input FIFO, output buffers, deskew state and tiles are emptied, the
       core's copy of the settings is zero (enable 0, no set selected, delays 0) and the
       coefficient registers are zero. ``mem_credit`` and ``up_valid`` are low and arriving
       beats are discarded. Settings writes, and a COEF write that completes its word, are
       answered ERROR and change nothing. A COEF write that only stages a part answers OKAY.
       The ``hclk`` registers, SELECTED among them, and the coefficient SRAM contents are
       kept.
     - The core fetches the whole settings word from the ``hclk`` registers and, if SELECTED
       is 1, loads the selected set again. No sample is issued until both are done, so sample
       0 carries ``sample_swap``. The memory port discards beats until it starts to return
       its 16 credits, at the time given in the Recombiner Interface.
   * - ``hresetn`` (AHB)
     - The ``hclk`` registers, the staging register and the slave reset. The core keeps
       running with its current settings and coefficients, and both streams continue.
     - The slave refills CTRL, SET_SELECT (with SELECTED) and DELAY0 to DELAY3 from the
       core's copy, so the registers read what is in effect. An access in the first ``hclk``
       cycle after ``hresetn`` rises is taken and held with ``hreadyout`` low until the
       refill is done.

The core-side ends of the handshakes reset only from ``hresetn`` synchronized into ``clk``,
never from ``rst_n``. A core reset in the middle of a request therefore cannot lose or
repeat it. Because these ends keep their state through a core reset, they must not take the
core's internal reset as data, since it asserts asynchronously to ``clk``. They read it
through a two-flip-flop synchronizer of their own (``recombiner_sync`` in ``clk``), which
resets with them and reads the core as in reset until it has sampled. While this
synchronized state shows the core in reset, the ends acknowledge each request at once with
an error flag, and the slave answers ERROR. A commit chooses between the SRAM write and the
error on this one signal, so it is written exactly once or refused.

The synchronizer puts the window of ERROR answers two ``clk`` cycles behind the core's
internal reset. The window opens at the second ``clk`` edge after the reset asserts (the
third if it asserts just before an edge) and closes at the second edge after the internal
reset is released. A request answered in the first two cycles of a core reset is still
served. A commit is then written, because the SRAM keeps its contents, and a settings write
answers OKAY and comes into effect with the settings fetch after the reset. A request
answered in the two cycles after the release is refused. Because a commit is answered from
the buffer one cycle after it arrives, one that arrives in the cycle before the window opens
is refused as well, and a core reset of L cycles refuses commits that arrive in L + 3
consecutive cycles. STATUS.CORE_RESET is taken from the same synchronized state.

The refill is answered two ``clk`` cycles after it arrives. A core reset that asserts just
before a ``clk`` edge can leave the core's copy half cleared for one cycle, before the
synchronized state shows the reset. The refill therefore takes the copy when it arrives and
answers with zero settings if the core has gone into reset by the time of the answer.

When both resets are low, the core's settings fetch waits until the slave has left reset and
refilled. The refill then takes the core's reset values, so both sides start from zero
settings.


Scan
====

Scan flip-flops are swapped in and stitched by the project's own script, because the flow's
scan insertion does not work on this kit. Each chain holds flip-flops of one clock only.
Every flip-flop becomes an SDFH scan flip-flop except the six of the three reset
synchronizers, which keep their asynchronous clear and stay out of the chains. In shift
mode ``scan_en`` is 1, and every clock gate has its test enable on, so all chains shift.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 15 65

   * - Chain
     - Clock
     - Contents
   * - 0 to 7
     - ``clk``
     - Chain k runs from ``scan_in[k]`` through the top's share (one eighth) of its own
       ``clk`` flip-flops, then tile k's chain 0 and chain 1, to ``scan_out[k]``.
   * - 8
     - ``hclk``
     - All ``hclk`` flip-flops, in the AHB-Lite slave.

Each tile has two chains, of 1,578 and 1,579 flip-flops (release-1). Chain lengths at the
top are given in the Integration Notes.

A path from a scan input to the first flip-flop of its chain starts at a port, so its hold
check gets no common-path credit. Each scan input of the top therefore reaches that
flip-flop through four BUFx2 delay buffers (RVT) placed beside it and kept from the resizer,
about 55 ps at FF and 100 ps at SS.

Inside a tile ``scan_en`` reaches 3,194 scan-enable and clock gate test-enable pins, which the
tile's functional constraints time at the full clock rate. It drives them through a placed
tree of three levels below its port buffer: 160 BUFx4f leaves of about 20 loads, 20 BUFx6f
and 4 BUFx12f. Each level cuts its loads across the longer side into parts of nearly equal
size, and each buffer stands at the centre of its loads. Leaves whose loads lie in the
history region join its fence, and the tree is kept from the resizer.


Power, IR drop and threshold voltages
=====================================

Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only. Tiles have M1
and M2 rails and M5 and M6 straps, with their supply pins on M6. The top has the same lower
grid in the spine, a macro grid on M5 over each SRAM, and an M8 and M9 mesh over the whole
die, with 1.6 um straps every 8.64 um on both layers. Narrow M7 straps (0.544 um every
10.8 um) join the mesh to the spine's M6 straps and to the tiles' M6 supply pins, and leave
nine tenths of M7 to signals. Over each SRAM the vias from M8 down to the M5 grid step
through M7 straps every 5.4 um and M6 straps every 2.7 um, twice the spine's density.

The feed points are 56 package bumps, 16 um pads on a 40 um checkerboard (seven columns by
eight rows, VDD and VSS alternating). Each bump feeds the M9 straps of its own net that it
covers, at points 2 um apart along the 16 um of the pad, which gives 416 feed points per
net. These points are given to sign-off as power sources. The drop measured with this
pattern is given in the Integration Notes, section Power.

LVT is the primary threshold voltage for flip-flops and clock buffers. SLVT is used only
where timing needs it and stays at or under 28% of the cells of each level, for the leakage
budget. RVT is free for paths with slack.


Sizes and margins
=================

Stage timing
------------

.. list-table:: One pipeline stage at SS, 0.63 V, 100 C
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1000
   * - Setup uncertainty
     - -30
   * - Flip-flop clock to output (SDFHx1, 73 to 90 ps)
     - about -85
   * - Flip-flop setup
     - about -25
   * - Derate on the clock paths
     - about -15
   * - Left for logic and wire before the 5% data derate
     - about 845
   * - Left for logic and wire (845 / 1.05)
     - about 805

A 10x12 multiply with its carry-propagate add takes 680 to 800 ps in this kit, which leaves
nothing for wire. The multiply stage therefore ends in a carry-save pair and the accumulate
stage does the add, at a cost of about 350 more flip-flops per tile. The broadcast is the
longest top-level hop. The farthest column register is about 250 um from the launch
register, about 160 ps with three repeaters.

Port budgets
------------

.. list-table:: Port budgets (external delay each way)
   :header-rows: 1
   :widths: 22 14 64

   * - Ports
     - External
     - What is left inside
   * - ``mem_valid``, ``mem_data``
     - 650 ps
     - 350 ps, about 280 ps after uncertainty, setup and clock derate. Only the wire and
       buffer to a port register at the west edge fit.
   * - ``mem_credit``
     - 650 ps
     - 350 ps, about 220 ps after uncertainty, clock to output and derate, so it comes
       straight from a register at the west edge.
   * - ``up_ready``
     - 450 ps
     - 550 ps, about 470 ps after uncertainty, setup and derate. Enough to drive the enable
       of the 65 ``up_`` registers and the skid select directly.
   * - ``up_valid``, ``up_data``
     - 450 ps
     - 550 ps, about 410 ps after uncertainty and clock to output, from registers at the
       east edge.
   * - AHB-Lite
     - 2.0 ns
     - 2.0 ns of the 4.0 ns ``hclk`` period, ample for the address decode. ``hreadyout``,
       ``hrdata`` and ``hresp`` are decoded from registers only, with no path from an input.
   * - Tile ports
     - 600 ps
     - The top floorplan starts each tile port at 60% of the period outside the tile. The
       400 ps inside cover the wire to the input register at the pin, or from the output
       register to the pin.

Deskew delay range
------------------

When even sample n is issued, the line reads the word that holds s[n-D] for even D, or
s[n+1-D] for odd D. The sample that odd D needs at n comes from the word read at n-2 and
held. In both cases the word read lies floor(D/2) words behind the word that sample n+1 is
about to write. The ring has 256 words, so that distance must lie between 0 and 255, which
gives::

   floor(D / 2) <= 255   so   D <= 2 * 255 + 1 = 511

At D = 512 the distance would be 256, which the 8-bit address cannot tell from distance 0.
Distance 0 itself (D = 0 and D = 1) names a word that is not yet written, which is why those
samples come from the bypass. The 9-bit DELAY field holds the range 0 to 511. For
example, at D = 5 and n = 100 the line reads the word of samples 96 and 97, two words behind
the word of samples 100 and 101.

Input FIFO and credit loop
--------------------------

To keep one beat a cycle, each credit must come back as a beat that can be issued within 16
cycles, because only 16 credits exist. The controller's read latency L is counted from the
cycle in which ``mem_credit`` is high to the cycle in which the beat is at ``mem_valid``, so
a beat in the next cycle has L = 1. The table follows one credit from the cycle in which an
entry is issued to the cycle in which the beat it brings back is issued.

.. list-table:: Credit round trip
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - An entry is issued, and the ``mem_credit`` register is set at the end of that cycle
     - 1
   * - Credit pulse at ``mem_credit`` to beat at ``mem_valid`` (controller)
     - L
   * - Beat at ``mem_valid`` into the port register
     - 1
   * - Port register into the FIFO and its registered not-empty flag (``beat_available``).
       Issue can take the entry in the next cycle.
     - 1
   * - Round trip
     - L + 3

The port's part of the loop is three cycles, so the round trip fits in 16 cycles up to
L = 13 and the port keeps full rate that far. A slower controller still works but limits the
rate to 16 / (L + 3) of full rate, for example 84% at L = 16. The controller rule of at most
12 cycles (Recombiner Interface, section Integration rules) leaves one cycle of margin. The
FIFO has as many entries as there are credits, so it cannot overflow.

Output buffer capacity
----------------------

The two 256x64 banks hold 512 beats. Because nothing after issue can stall, issue must know
that each sample it admits will find a place in the output SRAMs. The space counter
reserves a place at issue and frees it when the beat is read out, and issue stops at 512.
From issue to the output write is about 20 cycles (deskew, broadcast, TILE_LATENCY and
collect). With ``up_ready`` high the counter stays near that figure and does not limit issue.
With ``up_ready`` low, issue goes on until 512 places are reserved, so the upconverter can
stall for about 490 cycles before the input stops. The FIFO then fills in 16 more cycles and
the credits stop.

Cell counts
-----------

.. list-table:: Planned and built size at MAC_UNITS = 16
   :header-rows: 1
   :widths: 24 24 14 14 24

   * - Level
     - Planned
     - Logic cells
     - Placed cells
     - Run
   * - Tile, each of eight
     - about 26,000
     - 24,277
     - 30,185
     - release-1
   * - Top, its own logic
     - about 9,800 (first estimate 14,000)
     - 9,811
     - 17,490
     - release-1
   * - Whole block
     - about 222,000 in the first estimate
     - 204,027
     - 258,970
     - release-1

Placed cells add the buffers of the clock trees and of timing and hold repair to the logic
cells. Tap and fill cells are counted in neither. The first estimate of the top's own logic,
about 14,000 cells, was high. Built at MAC_UNITS = 16 the top needs about 9,800, and that is
now its planned size. The design was neither padded towards the first estimate nor cut to
fit a figure. Of the 18,000 cells between the first estimate of the whole block and the
built one, about 13,800 come from the eight tiles (each about 1,700 under its estimate) and
4,200 from the top. The cell ceilings of the sign-off limits, twice the first estimates,
stay as they are.

Tile outline
------------

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Value
   * - Cell area after synthesis, 26,191 cells in LVT and RVT (release-1, as in tile-synth-1)
     - 3,358.6 um2
   * - SDFH swap, 3,157 flip-flops at 0.0729 um2 each
     - 230.2 um2
   * - Cell area with scan
     - 3,588.8 um2
   * - Core at 56% starting utilization, 3,588.8 / 0.56
     - 6,408.6 um2
   * - Core width, 1,093 sites of 0.054 um
     - 59.022 um
   * - Core height, 6,408.6 / 59.022 = 108.58 um rounded up to 403 rows of 0.27 um
     - 108.81 um
   * - Core as built, 59.022 x 108.81 um
     - 6,422.2 um2, 55.9% at the start
   * - Outline, with 0.54 um at the sides and top and 1.08 um at the pin edge
     - 60.102 x 110.43 um, 6,637 um2
   * - Routed (release-1)
     - 30,185 cells, 61.8%
   * - History region
     - 17.0 x 88.3 um, 23.4% of the core

The first estimate, about 2,730 um2 of cells and a tile of 60 x 81 um, was low. We kept
the 60 um width that the top floorplan was drawn for and let the height follow the
synthesized area with scan. Both tile sides are whole sites and rows, so the rows of the
mirrored south tiles stay on the top's row grid.

Channels
--------

A channel carries only the wires of the south pins, and no cells. The widest group, the 64
AHB-Lite data wires, needs about 64 x 0.048 = 3.1 um of M5 tracks, so we take 10 um, which
leaves room to spare and stays under the 12 um limit. Rounded up to whole sites it is 186
sites, 10.044 um. Each tile is then moved by less than a track so that its pins land on
their tracks, which leaves channels of 10.03 to 10.07 um (release-1).

Spine height
------------

The spine must hold the tallest SRAM column. The 256x128 is 84.0 um tall, and the deskew
block and the output stack each stack two 42.0 um macros on whole rows, 84.1 um. Above and
below that we keep 6 um for the column registers of the broadcast and for the wires from
them into the tile pins. The coefficient SRAM, for example, stands under column 2, between
the coefficient pins of tile 2 above it and those of tile 6 below it, so the wires into
those pins run along these strips. That gives 84.0 + 2 x 6.0 = 96.0 um, rounded up to 356
rows of 0.27 um, 96.12 um, which also holds the 84.1 um stacks with 6 um to spare.

Die size
--------

The core is four tiles and three channels wide and two tiles and the spine high::

   width   4 x 60.102 + 3 x 10.044 = 270.540 um
   height  2 x 110.43 + 96.12      = 316.98 um

A margin of 2.16 um (40 sites, 8 rows) on each side holds the pins and the ends of the M8
and M9 mesh, which gives a die of 274.86 x 321.30 um, 88,313 um2. The plan's first estimate
of about 280 x 282 um assumed the 81 um tile. The spine is 270.54 x 96.12 um, 26,004 um2. Its
seven macros take 4,213 um2 and the top's own cells 2,251 um2 (release-1), so the spine
has room for the repeaters and wide buses of the broadcast and the output path.

IR drop
-------

The static drop of a cell in a tile is the drop through the top's grid to the tile's supply
pins plus the drop inside the tile, so the 3% per rail is shared out between the levels.

.. list-table:: Static IR-drop budget at 0.63 V
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Share
     - Drop
   * - Total per rail
     - 3.0%
     - 18.9 mV
   * - Top: feed points on M9 to tile pins, spine cells and SRAM pins
     - 2.0%
     - 12.6 mV
   * - Tile: M6 pins to cells
     - 1.0%
     - 6.3 mV

The top takes the larger share because it carries the current of all eight tiles and the
SRAMs through the M8 and M9 mesh and its via stacks, while a tile's grid is short and
carries only the current of one tile.

SRAM macro grid
---------------

Each SRAM takes its current from its M4 supply stripes through the M5 macro grid, which is
fed from M8 through vias that step down through M7 and M6 straps. We size the vias at the SS
supply of 0.63 V, which gives the larger current, and allow them 7 mV of the top's 12.6 mV,
leaving the rest for the mesh. One single-cut stack from M8 to M5 (V7, V6 and V5) is about
8.2 + 8.2 + 11.8 = 28.2 ohms with the kit's via resistances, so a macro drawing I needs at
least I x 28.2 / 7 mV such stacks on each supply net, or as many cuts at each via level.

.. list-table:: Vias per supply net (needs estimated from the specification's macro power)
   :header-rows: 1
   :widths: 18 12 18 20 32

   * - Macro
     - Power
     - Current at 0.63 V
     - Single-cut stacks needed
     - V5 / V6 / V7 vias built, fewer net (release-1)
   * - 256x128
     - 8 mW
     - 12.7 mA
     - 52
     - 372 / 93 / 27
   * - 256x64
     - 5 mW
     - 7.9 mA
     - 32
     - 180 / 45 / 12
   * - 256x32
     - 3 mW
     - 4.8 mA
     - 20
     - 90 / 15 / 5

The power grid script lays one pitch of M5 strap pairs over every SRAM, set by the densest
need. Above it the vias do not stack straight up to M8, because such a stack left M6 and M7
pads that break the kit's width and via enclosure rules. They land on M6 straps every 2.7 um
and M7 straps every 5.4 um laid over the macro as in the spine, at twice its density. A V5
via there has 2 cuts, a V6 via 28 and a V7 via 147, so every level has far more cuts than
the stacks that the table asks for. Over a deskew SRAM, for example, the net with fewer vias
has 180 V5 cuts, 420 V6 cuts and 735 V7 cuts against the 20 needed. The last column counts,
over each macro, the vias at each level of whichever supply net has fewer. The macros have a
typical-only view, so their currents and the drop near them remain estimates.


Verification
============

A bit-exact reference model is written from this specification first. The top-level
testbench is self-checking and is written from this specification apart from the RTL. It
plays the memory controller with 16 credits, a credit count reset on ``rst_n`` and a read
latency of at most 12 cycles.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Purpose
   * - ``workload``
     - Sustained stream, measures ``throughput_pct`` (output beats per cycle over a steady
       window) and ``mac_units``, and gives the activity for power. The throughput scaled
       by 16 / MAC_UNITS must be at least 99%.
   * - ``powerup``
     - Register and STATUS values after power-up, a segment with no set selected (all
       outputs zero), and a first load requested after sample 0.
   * - ``stalls``
     - Random ``up_ready`` and memory gaps at read latencies of 1, 6 and 12 cycles, a backlog
       drained with ``up_ready`` alternating, and a full output buffer.
   * - ``bubbles``
     - Single-cycle input bubbles under ``up_ready`` stalls.
   * - ``switch``
     - Set switches in mid-stream, with the input idle, while a mark waits and while a load
       runs.
   * - ``deskew``
     - D_b from 0 to 511, odd and even, with pauses after even beats and odd-length
       segments.
   * - ``segments``
     - Back-to-back segments, odd lengths, enable cleared with beats queued, and a mark
       taken by the last sample of a segment.
   * - ``saturation``
     - Full-scale samples and coefficients at both limits.
   * - ``ahb``
     - Register accesses, error responses, coefficient parts in any order and with waits,
       and a commit that waits behind a set load.
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, during a set load and during AHB writes, controller
       released 0 and 8 cycles apart, an access in the first cycle after, and commits
       racing the end of the reset.
   * - ``ahb_reset``
     - ``hresetn`` alone in mid-traffic and during a write, readback after the refill, an
       access in the first cycle after, and each order of release with the core reset.
   * - ``reset_edges``
     - Commits at a fixed ``hclk`` edge against core resets of 16 and 21 cycles moved one
       ``clk`` cycle per trial (exactly L + 3 consecutive trials refused, the rest written),
       and the first read and staging write after a mid-traffic ``hresetn``, answered no
       sooner than the refill's shortest path allows.

The sign-off testbench check also builds the bench with ``RECOMBINER_MAC_UNITS`` defined as
8 and runs ``workload`` and ``bubbles`` in that build. A four-state simulation in Icarus,
once for each order of reset release, checks that no control output is unknown after
reset. A scan shift simulation shifts a pattern through every chain of both levels, and the
floorplan and scan check in continuous integration traces every chain from its scan input to
its scan output.
