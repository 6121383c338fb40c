=================
Integration notes
=================

The recombiner is delivered as one hardened block, ``recombiner``, of 274.86 x 321.30 um.
Its tile, ``recombiner_tile``, 60.10 x 110.43 um, is hardened once and placed eight times
inside it. The chip places eight recombiners, each reading one segment of a record. The
block routes signals on M1 to M7 and uses M8 and M9 for its power mesh.

Connection
==========

The block is instantiated with no parameters. The 8-unit build is selected only at
synthesis, by defining ``RECOMBINER_MAC_UNITS`` as 8.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Ports
     - Edge
     - Connect to
   * - ``mem_valid``, ``mem_data``, ``mem_credit``
     - west
     - This recombiner's read port of the acquisition memory controller
   * - ``up_valid``, ``up_data``, ``up_ready``
     - east
     - The band upconverter input
   * - ``hsel`` to ``hresp``
     - south
     - An AHB-Lite slave port of the fabric, 8 KB of address space
   * - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - south
     - Clock and reset distribution
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - The chip's scan controller

The port budgets, formats and protocols are given in the Recombiner Interface, sections
Top-level ports, Memory read port and Upconverter stream.

Clocks and resets
=================

``clk`` is 1.0 GHz and ``hclk`` 250 MHz, asynchronous to each other. In scan shift both run
at 100 MHz. Each clock has a separate tree inside the block, and no clock leaves it.

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously. Each is
synchronized inside the block, and either may be asserted alone. What each does is given in
the Recombiner Interface, section Resets.

Integration rules
=================

The rules that the memory controller, software and the upconverter must keep are
listed in the Recombiner Interface, section Integration rules. They cover the controller's
credit count at reset, its release skew and read latency, the shortest ``rst_n`` pulse and
the start of a segment.

A segment is started as follows.

1. Clear CTRL.ENABLE and wait until the controller holds all 16 credits.
2. Write DELAY0 to DELAY3, and SET_SELECT if the set changes.
3. Set CTRL.ENABLE and wait until STATUS.ENABLE_ACTIVE reads 1.
4. Start sending the segment's beats.

There is no need to wait for STATUS.LOAD_BUSY, because the block holds sample 0 until the
selected set is loaded.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 30

   * - Chain
     - Clock
     - Contents
     - Length (flip-flops)
   * - 0 to 7
     - ``clk``
     - 289 or 290 of the top's ``clk`` flip-flops, then chain 0 and chain 1 of tile k
     - 3,446 or 3,447
   * - 8
     - ``hclk``
     - The AHB-Lite slave
     - 232

The lengths are those stitched on the placed top. A full load of the longest chain takes
about 34.5 us at 100 MHz. ``scan_en`` also turns on every clock gate. Only the six
flip-flops of the three reset synchronizers are left out of the chains, and ``rst_n`` and
``hresetn`` should be held high during shift.

Power
=====

The supply pins ``VDD`` and ``VSS`` are on the M9 mesh over the whole block. The feed points
are 56 package bumps over the block, 16 um pads on a 40 um checkerboard, entered in the top
level's sign-off as power sources. The block's IR-drop analysis assumes this pattern and
has not been run yet, so the chip's bump map must be checked against it.
The 3% static drop per rail is counted from those feed points, 2.0% in the top level and
1.0% inside each tile, so the chip's drop up to the bumps is outside the block's budget.
The SRAMs are taken as 3 mW per 256x32, 5 mW per 256x64 and 8 mW for the 256x128. Their
views are typical only, so the drop figures near them are estimates.

Hand-off views
==============

The build produces the block's GDS, LEF, Liberty, netlist, SPEF and SDC by mode (``func``
and ``shift``).
