flat-timing-1: port budgets counted from the top's own registers
=================================================================

The project's flat check (``make flat-timing``) times the top with every
tile instance linked from the tile's own netlist and SPEF, in one session
per mode and corner. On top-route-3 it failed one scan input's hold by
0.2 ps at FF, where the top timed alone passed. The check read the top's
constraints, whose port budgets count from the register nearest the mean
clock arrival, with every register of the hierarchy in view, so the
reference was a tile register, about 10 ps earlier than the spine
registers' mean that the top's own timing and sign-off use::

   reference, func SS, before   u_tile_3/band[0].lane[1].u_mac/accumulator[18]   483.7 ps
   reference, func SS, after    u_output_buffer/skid_entry[0][42]                493.6 ps

During the constraints' read the register list is now the top's own
(scripts/flat_timing.tcl), and a reference outside the top fails the check.
A new bad case in ``make flat-timing-bad`` links a small tile whose clock
comes 95 ps late and whose registers outnumber the top's: a late output
port must fail there when its budget counts from the top's registers
(-29.3 ps), where the old reference gave it +70.8 ps.

On the top-route-4 databases the change alone gives:

=============  ===================  ====================  =================
session        setup WNS (ps)       hold WNS (ps)         hold endpoints
               before -> after      before -> after       failing, after
=============  ===================  ====================  =================
func SS        17.1 -> 13.2         -18.3 -> -8.5         2
func FF        178.7 -> 170.5       -13.0 -> -2.7         2
shift SS       774.7 -> 774.7       -16.0 -> -1.8         1
shift FF       893.3 -> 893.3       -10.7 -> +0.6         0
=============  ===================  ====================  =================

These are the same endpoints and figures as the top timed alone, so what
remained was in the top's database: the scan inputs' port paths, which
top-hold-1 answers by design. Tile-to-tile, top-to-tile and tile-to-top
hold are the same before and after. The release run's flat figures are in
its own record.
