tile-synth-1: threshold voltages in synthesis
=============================================

The first synthesis of ``recombiner_tile`` ran with all three ASAP7 threshold
voltages open to ABC (``ASAP7_USE_VT = LVT RVT SLVT``), at the slow corner,
with the empty adder map and ``SYNTH_ARGS = -noabc``. ABC picked SLVT for
more than a third of the cells::

   26191 3.38E+03 cells
   Chip area for top module '\recombiner_tile': 3383.930520

The specification allows SLVT on at most 28% of the cells of a level, and
synthesis does not yet know which paths need it. We now keep SLVT out of
synthesis (``*_ASAP7_75t_SL`` joins the synthesis stage's dont-use list) and
leave it to timing repair in the later stages, where it goes only to paths
that miss. The second run, with LVT and RVT only, gave the same cell count
and 0.7% less area. Its area sized the floorplan.

========================  ===============  ==================
figure                    all three Vt      LVT and RVT only
========================  ===============  ==================
cells                     26,191           26,191
cell area (um2)           3,383.9          3,358.6
LVT / RVT / SLVT (%)      24.5 / 37.8 /    50.2 / 49.8 / 0
                          37.8
========================  ===============  ==================

Timing was not read at this stage. The SDFH swap adds 0.0729 um2 to each of
the 3,157 flip-flops (230 um2), which the floorplan includes.
