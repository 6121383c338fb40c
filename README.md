# Recombiner

The recombiner is the cross-band recombination filter of a frequency-interleaved oscilloscope
acquisition ASIC. It reads one segment of a four-band record from acquisition memory, aligns the
bands in time, and applies a 4x4 matrix of 8-tap FIR filters that cancels the images and aliased
overlap left by mixing. It is built in the ASAP7 PDK for 1.0 GHz at SS, 0.63 V, 100 C: eight
instances of one hardened tile (sixteen 10x12 multiply-accumulate units each) around a spine of
top-level logic with seven SRAMs.

![Top of release-4 (release-3's layout): eight tiles around the spine with its seven SRAMs](runs/top-route.png)

## Status

The output rounds half up, as the requirements state (Recombiner specification, section
Function). The RTL is release 1.0's, so the signed-off layouts are release 1.0's, rebuilt from
commit `48d03eb` (flow/lib/release.mk). Run release-4 (runs/release-4.rst) signed both levels
off on them with the current testbenches, which hold ties at zero and next to both saturation
limits to round half up: `signoff` gives `SIGNOFF PASS` for `recombiner_tile` and `recombiner`,
and `signoff run --release` passes on both levels with this run's record compared. Every check of the project's own passes on that run, each bad case failing as it
must, and both final databases equal the release build's byte for byte. Every figure equals
release-3's, and one `make signoff` from a clean checkout of `9af19aa` repeated them (2 h 14
min on 15 cores, status 0). signoff/pending is empty.

Release 1.0 is signed off in full on release-3 (record in runs/release-3.rst). One `make signoff`
from a clean checkout of commit `48d03eb`, with build/ empty and the thread counts pinned, built the
tile, its views, the top and the hand-off views, and `signoff` gives `SIGNOFF PASS` at both levels,
`recombiner_tile` and `recombiner`. `signoff run --release` passes on both levels with the recorded
figures compared, and every check of the project's own passes on that run: timing table, history
region, SLVT share, clock, IR, flat timing, scan shift, four-state and floorplan, each with its bad
case failing as it must.

The top's `VSS` drop, open on release-1 and release-2, is closed by the SRAM grid's halo of
1.9 um (commit `0e0b544`): the row above two deskew SRAMs, whose rail had no via to the spine's
straps, reads 5.5 mV where it read 12.9 mV, and the worst `VSS` point is 10.8 mV (1.71% of
0.63 V). Release 1.0 (commit `aca1578`, run release-1) and release-2 also gave `SIGNOFF PASS`
at both levels, each with one or two of the project's own checks failing. The figures below are
from release-4, whose layouts are release-3's, unless the last column names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | tile setup +8.5 ps, hold +12.2 ps (FF); top setup +5.5 ps, hold +10.4 ps (FF) | sign-off `slack` |
| throughput | one beat per cycle at 16 units (99% or more) | 100.0% with 16 units; 50.0% in the 8-unit build | bench `workload` |
| multiply-accumulate units per tile | 16 planned, 8 accepted | 16 | |
| tile cells | about 26,000 (ceiling 52,000) | 24,277 logic cells, 30,185 placed with buffers | sign-off `size`, `placement` |
| top cells of its own | about 9,800 (first estimate 14,000; ceiling 28,000) | 9,811 logic cells, 17,436 placed with buffers | sign-off `size`, `placement` |
| all cells | about 222,000 in the first estimate | 204,027 logic cells, 258,916 placed with buffers | sign-off `levels` |
| outline | frozen: tile 6,640 um2, top 88,320 um2 at most | tile 60.102 x 110.43 um (6,637.1 um2), top 274.86 x 321.30 um (88,312.5 um2) | sign-off `goals` |
| tile utilization | 56% starting | 61.8% routed | sign-off `placement` |
| channels between tiles | 12 um at most | 10.03 to 10.07 um | top-floorplan-1 |
| SLVT share | 28% of cells per level at most | tile 0.2%, top 1.5% | `make slvt-share` |
| history region | 30% of the tile at most, operand registers within 25 um | 23.4%, farthest 20.2 um, every history cell inside the fence | `make tile-region` |
| registers on port paths | within 30 ps of the mean at SS (sign-off) | tile 19.2 ps, top 14.3 ps (`clk`), 13.9 ps (`hclk`) | sign-off `clocks` |
| clock pin slew | 60 ps at TT | tile 48.0 ps, top 18.8 ps | sign-off `clocks` |
| tile registers against the spine | each tile within 30 ps of the spine registers' mean | worst tile +17.1 ps at SS, +5.5 ps at FF | `make clock-report` |
| layers | tile M1 to M6, top M1 to M7, M8 and M9 power | held at both levels | sign-off `routing` |
| static IR drop | 3% per rail (top 2.0%, tile 1.0%) | tile 3.1 mV (0.50% of 0.63 V); top VDD 10.2 mV (1.62%), VSS 10.8 mV (1.71%) | sign-off `ir`, `make ir-report` |
| power, workload at TT | | tile 13.24 mW, top 164.6 mW (155.7 mW of it in the eight tiles and the SRAMs) | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers, LVS clean, both levels | sign-off `drc`, `lvs` |
| flat timing | met across the hierarchy, both modes, SS and FF | top setup +5.5, hold +10.4 ps (func, SS and FF); see runs/release-3.rst | `make flat-timing` |
| coverage | 90% lines and branches | 100% lines, 100% branches, both levels | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 19 of 20; tile 30 of 30, 20 of 20 | sign-off `mutants` |
| planted faults | each caught | top 7 of 7 (six design-review cases and round half to even), tile 1 of 1 | sign-off `faults` |

MAC_UNITS is 16, the planned value. The SRAMs have a typical timing view only, so every figure that
depends on them is an estimate. RTL freeze is declared at commit `f1fa2ad`, with the outlines above.

### Known weaknesses

- Setup margins at SS are thin: +5.5 ps at the top, on the memory port's input paths, and +8.5 ps
  in the tile, on a coefficient input with five hold buffers. Both are port paths whose budget
  counts from the registers' mean clock arrival with no common-path credit, and the hold buffers
  that FF needs on them take setup at SS. On the top's worst path the reference register's clock
  arrives 70 ps after the capturing register's at SS (45 ps of it is derate on the 0.4 ns of
  tree that both share), and seven hold buffers add 200 ps.
- The build is repeatable at a fixed thread count: release-3 rebuilt release-2's tile at eight
  threads with every recorded figure the same. The earlier reading of a thread-count spread
  (+8.5 against +22.3 ps in the tile) came from the history-fence change. Builds at other thread
  counts have not been compared since.
- In release-3 the ECO's setup repair ran in a session with the slow and fast corners
  loaded together, which read the routed top at +2.9 ps where sign-off's one-corner reading
  was +0.2 ps, because sign-off's SDC helper picks the port budgets' reference register
  against every loaded corner at once (runs/release-3.rst). The ECO stage now reads its
  constraints with the registers that sign-off's session of each corner picks, and stops
  unless its reading equals sign-off's on the same endpoints (release-4 reads them equal at
  both levels). This holds for the worst endpoints only: the repair itself still times the
  slow corner with the fast corner's registers while it repairs hold.
- Neither level has spare cells, so any functional change after tape-out needs new base layers.
- The port budgets count from the register nearest the mean clock arrival, so any change to
  the clock tree's sinks can move them. In round-eco-1 one added flip-flop moved the tile's
  reference register to one whose clock arrives 2.0 ps later at SS, and the coefficient input
  `coef_data_q[3]` lost 2.0 ps of setup with no change on its path.
- One mutant survivor of the top (control draw, 19 of 20): the even tile's pending-swap flag is
  never set at the top, because the set loader marks only even samples, which are that tile's own
  trigger, so no legal input reaches it. The tile-alone bench, which marks odd samples, catches the
  same change.
- The `reset_edges` run takes the commit buffer's write as one `clk` cycle after the commit
  arrives, as the specification now states, and reads the refill's two-cycle answer as the
  acknowledge changing at the end of the second cycle.
- The metastable case of RTL-1 (a core reset at a `clk` edge during a commit) cannot be simulated;
  the crossing check covers the synchronizer's structure only.

## Releases

Each release rebuilds from its own commit with `make signoff` in a clean checkout (build/
empty). From main, that make first takes the sources of `48d03eb` out of git
(flow/lib/release.mk) and rebuilds release 1.0's layouts with them, so its checkout needs the
repository's history.

| release | commit | run | content |
|---|---|---|---|
| 1.0 | `aca1578` | release-1 | first signed-off build |
| 1.0, rebuilt | `0071602` | release-2 | repair cells of history nets in the fence, BUFx4f at the SRAM clock pins |
| 1.0, rebuilt | `48d03eb` | release-3 | SRAM grid halo of 1.9 um; signed off in full, every own check passing |
| 1.0, rebuilt | layouts of `48d03eb`, sign-off from `b15e845` | release-4 | same layouts, signed off with the tie tests of round half up |

An earlier release builds with `git worktree add ../recombiner-1.0 aca1578`, then `make signoff`
in that folder with its own empty build/. Run round-eco-1 (runs/round-eco-1.rst) was a
development run of an output rounding that the requirements do not allow, and no release
holds it.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog RTL, one module per file; `recombiner` is the top, `recombiner_tile` the hardened tile |
| tb/ | self-checking top-level testbench (twelve runs) and the tile-alone testbench |
| model/ | bit-exact reference model in Python and the generator of the vectors in tests/cases/ |
| tests/ | vectors, the four-state power-up bench, planted design-review faults (tests/faults/), and bad inputs for the project's own checks |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Tcl flow on OpenROAD-flow-scripts: setup, floorplan, pins, power grid, clock, placement, routing and ECO hooks per level |
| scripts/ | scan swap and stitch, the floorplan and scan check, the history-region, SLVT, clock and IR reports, the timing table, flat timing, the scan shift and four-state checks |
| signoff/, designs/ | sign-off configuration per level, with the specification's locked limits |
| doc/ | specification, interface, integration notes and design review (reStructuredText) |
| runs/ | run table (runs.csv), run records and layout pictures |

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and `signoff`, the project's sign-off command. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Test

    make ci

This is what continuous integration runs (.ci/run installs the packages first); it takes about 12
minutes on 15 cores. It runs `signoff` with the lock, design, testbench, coverage and mutant checks
on both levels, takes the tile through synthesis, floorplan and global placement and writes its
views, takes the top through global placement, runs `signoff --early` on both placed databases,
holds the placed designs and the flow settings to the floorplan and scan targets with
scripts/check_floorplan.py (and sees it fail on a tile with a pin on the wrong edge), sees the SLVT,
IR, flat timing and timing table checks fail on their bad cases, and builds the documents.

`make signoff` builds the design from a clean checkout to GDS and signs it off. It first
rebuilds release 1.0's tile and top from the sources of `48d03eb` (flow/lib/release.mk), takes
the released tile through the repair and finishing stages and writes its views, synthesizes
the current RTL for the equivalence check, times the released top with the tile's views and
merges the tile's GDS, writes the hand-off views, runs `signoff` whole on both levels with
`--record` (commit runs/signoff.csv after a passing run), and then every check of the
project's own with its bad case: the timing of each mode at each corner as sign-off reads it,
the history-region report (build/reports/tile_region.rpt), SLVT share, clock arrival per level
and per tile, IR drop per rail and beside each SRAM, flat timing across the hierarchy, the scan
shift simulation, the four-state check, the ECO's reading, and both final databases kept byte
for byte as the release built them (`make release-kept`). Independent steps run side by side:
the released top's rebuild (8 threads) beside the tile's stages (6 threads) and the tile's
sign-off (`-j 6`), and the own checks beside the top's sign-off (`-j 10`). The make goes on
past a failed step, so one pass lists every miss, and prints its duration and the machine's
core count at the end. In release-4, on 15 cores, the released tile took 45 minutes, the
released top 50, and the rest of the make 44 (the top's sign-off with its DRC and the own
checks beside it most of that), 2 h 20 min in all.

`make views` writes the hand-off views of both levels from their final databases into build/views/:
GDS, LEF, Liberty at SS, TT and FF (each written with that corner alone), netlist, SPEF and a
stand-alone SDC per mode. The Integration Notes describe them.

Other targets: `make tile-route`, `make tile-final`, `make top-final`, `make tile-views`,
`make tile-timing`, `make top-timing`, `make tile-region`, `make flat-timing`, `make clock-report`,
`make fourstate`, `make scan-shift`, `make pictures`, `make help`.
