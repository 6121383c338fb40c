tile-route-3: the tile with a placed scan-enable tree
=====================================================

tile-route-2 closed setup at SS with +4.9 ps. Its twenty worst paths all
started at ``scan_en``, which the tile's functional constraints time at the
full clock rate with half the period outside the tile, and ended on SE pins
of MAC registers and clock gates. The record of that run blamed the 96 hold
buffers on the scan inputs; reading the paths showed otherwise. The resizer
had buffered the enable's 3,194 loads at placement with weak buffers behind
long wires, so the enable took 345 ps from the pin to the farthest SE pin::

   scan_en (in)                           805.4
   input242/Y (BUFx12)     fanout 18      858.0   slew at the next pin 174.9
   place1589/Y (BUFx6f)    fanout 10      970.6
   place1574/Y (BUFx3)     fanout 21     1043.2
   place1573/Y (BUFx6f)    fanout 46     1107.6
   band[3].lane[3].u_mac/product_sum[12]/SE    1149.8   slack +4.9

The fix is at the cause. After global placement, flow/lib/enable_tree.tcl
removes the buffers that earlier steps put on the enable and builds a
three-level tree below the port buffer. Each level cuts its loads across the
longer side into parts of nearly equal size, 160 BUFx4f leaves of 20 loads,
20 BUFx6f and 4 BUFx12f, each placed at the centre of its loads. Leaves of
the history region join its group, and the tree is kept from the resizer::

   [INFO FLW-0940] scan_en_tree: 160 leaf buffers for 3194 loads
   [INFO FLW-0941] scan_en_tree: 20 buffers at level 1
   [INFO FLW-0941] scan_en_tree: 4 buffers at level 2

The enable now reaches its farthest SE pin 195 ps after the pin, and the
worst setup path of the tile is a coefficient input port through its hold
buffers, followed by the adder tree::

   coef_data_q[3]/D                           22.34
   coef_valid_q/D                             23.42
   u_coefficients/u_active_gate/u_icg/SE      32.25
   u_adder_tree/band[1].band_sum[19]/D        33.12

The ECO stage read the routed tile in one session per mode and corner
(flow/lib/timing_check.tcl) and passed it on untouched::

   mode   corner    setup ps  hold ps  slew  cap  clock slew ps
   func   slow          22.3     31.6     0    0  -
   func   fast         198.6     11.8     0    0  -
   func   typical      136.8     21.2     0    0  46.2 (0 over)
   shift  slow        5628.3     44.6     0    0  -
   shift  fast        5800.4     16.5     0    0  -
   shift  typical     5739.6     27.9     0    0  46.2 (0 over)

=====================================  ===============  ===============
figure                                 tile-route-2     tile-route-3
=====================================  ===============  ===============
setup WNS, func, SS (ps)               +4.9             +22.3
hold WNS, func, FF (ps)                +13.5            +11.8
scan_en pin to farthest SE, SS (ps)    345              195
clock pin slew, TT (ps)                46.2             46.2
=====================================  ===============  ===============

The first build of this tree named each new net after its driving buffer.
SPEF then read the net's nodes as pins of that cell (STA-1652, 1,000
warnings in the view sessions), and the same name for a cell and a net
would stop a Verilog reader; new nets now carry a suffix. Its sign-off run
on the dev build failed the grid check: global_connect passes over cells
marked dont_touch, so the 184 tree buffers had no supply. The script now
joins them before it marks them. Both fixes leave placement and routing as
they were, and the setup and hold figures above are those of the rebuilt
tile. The release run's figures are in its own record.
