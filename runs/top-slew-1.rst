top-slew-1: the coefficient broadcast and the clock leaves
==========================================================

Two slew misses were open at the top::

   top-route-3  u_broadcast/_0634_/Y   322.6 ps at SS (limit 320)
   top-route-4  u_collect/beat_data[53]$_DFFE_PP_/CLK   72.76 ps at TT (limit 60)

Broadcast
---------

``u_broadcast/_0634_`` is the output inverter of column register
``column_coef_data[70]``. Like every column register it drives the same
input of its column's two tiles, north and south of the spine, so its net
runs about 100 um across the spine from an INVx2. After global placement
every net that reaches two or more tile inputs now gets a BUFx4f at each
tile pin (flow/recombiner/place.tcl), which splits 572 nets::

   [INFO FLW-0963] tile inputs: 572 nets buffered at each tile pin

The register then drives two buffer inputs in place of two tile pins, and
each tile pin sees a strong driver a few um away. On the development build
top-route-5 the ECO's reading before repair still had two of these nets
over the limit at SS, where the global-route estimate had been under it,
and the ECO buffered them::

   tile_input3349/A   320.00  331.03  -11.03 (VIOLATED)
   tile_input3359/A   320.00  321.78   -1.78 (VIOLATED)
   [INFO RSZ-0038] Inserted 12 buffers in 6 nets.

Clock leaves
------------

The leaf ``clkbuf_leaf_97_clk_regs`` of top-route-4 drove twelve registers
within 9 um, one register 20 um away (beat_data[53]) and the clock pin of
an output buffer SRAM 45 um away, which the flow had hung on the nearest
leaf. After the tree is built (flow/recombiner/clock_finish.tcl) a
register more than 12 um from its leaf buffer now moves to the nearest
leaf of the same clock, and each SRAM gets a leaf buffer of its own::

   [INFO FLW-0952] clock tree: 20 registers moved to a nearer leaf

Where that SRAM buffer sits and what feeds it took three builds:

=================================================  =========  ============  =============
SRAM leaf buffer                                   worst pin  SRAM pins,    register
                                                   TT (ps)    SS (ps)       arrivals, SS
=================================================  =========  ============  =============
on the nearest register leaf (top-route-4)         72.8       with leaf     555.8-578.0 *
at the SRAM, fed beside the leaf (top-route-5)     45.9       up to 595.8   571.2-600.3 *
beside the leaf, fed from its input (top-route-6)  67.0       563.7-599.1   566.0-582.9
at the SRAM, fed one level above (release)         see below  580.6-588.8   571.3-600.4
=================================================  =========  ============  =============

Fed beside the register leaf, the SRAM leaves came up to 26 ps after the
latest register leaf, which is beyond what a delay buffer can take back;
with the buffer beside the register leaf the long wire moved to the SRAM
pin and took the coefficient SRAM to 67.0 ps. Fed from one level above,
each SRAM leaf starts early and the leaf balance delays it to the register
leaves; the SRAM leaves never set the balance's target. Arrivals are
placement estimates after the tree; those marked * are the leaf balance's
own figures (FLW-0950, means of each leaf, SRAM leaves among them), the
others the registers' own arrivals. The release
run's figures are in its own record.
