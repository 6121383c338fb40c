# Recombiner

The recombiner is the cross-band recombination filter of a frequency-interleaved oscilloscope
acquisition ASIC. It reads one segment of a four-band record from acquisition memory, aligns the
bands in time, and applies a 4x4 matrix of 8-tap FIR filters that cancels the images and aliased
overlap left by mixing. It is built in the ASAP7 PDK for 1.0 GHz at SS, 0.63 V, 100 C: eight
instances of one hardened tile (sixteen 10x12 multiply-accumulate units each) around a spine of
top-level logic with seven SRAMs.

![Top level after placement: eight tiles around the spine with its seven SRAMs](runs/top-place.png)

## Status

Not signed off. Both levels are synthesized at full size and placed at 1.0 GHz at SS. The tile has a
balanced clock tree and a global route with no overflow; its detailed routing, GDS and the whole
sign-off runs of both levels are still open. The testbench passes on the RTL at both levels. The
figures below come from commit `dbcf75f` and the runs named in the last column (records in runs/).

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | tile +62.6 ps after placement, +4.5 ps after its clock tree (before routing); top +41.4 ps after placement, ideal clocks | tile-place-3, tile-place-4, top-place-2 |
| throughput | one beat per cycle at 16 units (99% or more) | 100.0% with 16 units; 50.0% in the 8-unit build | bench `workload` |
| multiply-accumulate units per tile | 16 planned, 8 accepted | 16 | tile-place-3 |
| tile cells | about 26,000 (ceiling 52,000) | 25,059 placed | tile-place-3 |
| top cells of its own | about 14,000 (ceiling 28,000) | 11,123 placed | top-place-2 |
| all placed cells | about 222,000 | 211,595 | tile-place-3, top-place-2 |
| tile utilization | 56% starting | 55.9% starting, 54.2% placed | tile-place-3 |
| channels between tiles | 12 um at most | 10.03 to 10.07 um | top-floorplan-1 |
| SLVT share | 28% of cells per level at most | tile 0.0%, top 0.0% | tile-place-3, top-place-2 |
| history region | 30% of the tile at most, operand registers within 25 um | 23.4%, farthest 20.2 um after placement; the routed figure is open | tile-place-3 |
| clock skew at the tile's registers | 30 ps of the mean (sign-off) | within 11 ps at SS, 9 ps at FF, estimated wires | tile-cts-2 |
| layers | tile M1 to M6, top M1 to M7, M8 and M9 power | set in the flow and held by the CI check; routed check open | flow settings |
| static IR drop | 3% per rail (top 2.0%, tile 1.0%) | open | |
| coverage | 90% lines and branches | 100% lines, 100% branches, both levels | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 26 to 27 of 30, 19 of 20; tile 30 of 30, 17 of 20 | signoff `mutants` |
| sign-off | SIGNOFF PASS at both levels | whole runs not made yet | |

MAC_UNITS is 16, the planned value: the tile comes to 25,059 placed cells against 26,000 estimated,
where 8 units would give about 10,000. The SRAMs have a typical timing view only, so every figure
that depends on them is an estimate.

### Open items and known weaknesses

- Routing, GDS, hand-off views from the routed tile, and the whole `signoff run` of both levels.
- The top's clock tree: its fast-corner hold misses by 34 ps into result collect with ideal clocks,
  which hold repair after the tree has to take. A first trial stopped on views without a clock tree.
- IR drop at both levels, and the DRC of the M6 to M9 via stacks.
- Flat timing across the hierarchy, the SLVT-share and clock-skew reports of the project's own. The
  scan shift simulation passes on the placed databases (2 tile and 9 top chains, 3,446 to 3,447
  flops each on chains 0 to 7); it has not yet run on routed netlists.
- Mutant survivors that no port-level check can tell from the design (arguments in the commit that
  added the latest checks): a one-cycle longer commit buffer in the coefficient store, one hclk edge
  less of the slave's internal reset, the even tile's pending-swap flag, and in the tile the parity
  strap inverted in every tile, `sample_swap` without `sample_valid`, and `result_data` changing
  while `result_valid` is low. Mutant proofs can time out on a loaded machine, which moves the top's
  "all" figure between 26 and 28 of 30 against a bar of 26.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog RTL, one module per file; `recombiner` is the top, `recombiner_tile` the hardened tile |
| tb/ | self-checking top-level testbench (eleven runs) |
| model/ | bit-exact reference model in Python and the generator of the vectors in tests/cases/ |
| tests/ | vectors, the four-state power-up bench, and bad inputs for the project's own checks |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Tcl flow on OpenROAD-flow-scripts: setup, floorplan, pins, power grid, clock and placement hooks per level |
| scripts/ | scan swap and stitch, the floorplan and scan check, the history-region report, the four-state check |
| signoff/, designs/ | sign-off configuration per level, with the specification's locked limits |
| doc/ | specification, interface, integration notes and design review (reStructuredText) |
| runs/ | run table (runs.csv), run records and layout pictures |

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and `signoff`, the project's sign-off command. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Test

    make ci

This is what continuous integration runs (.ci/run installs the packages first); it takes about 22
minutes on 15 cores. It runs `signoff` with the lock, design, testbench, coverage and mutant checks
on both levels, takes the tile through synthesis, floorplan and global placement and writes its
views, takes the top through global placement, runs `signoff --early` on both placed databases,
holds the placed designs and the flow settings to the floorplan and scan targets with
scripts/check_floorplan.py (and sees it fail on a tile with a pin on the wrong edge), and builds the
documents.

Other targets: `make tile-place`, `make tile-cts`, `make top-place`, `make fourstate` (the four-state
power-up check in Icarus), `make scan-shift` (a pattern through all two tile and nine top chains), `make pictures`, `make help`. `make signoff`, which would rebuild every
level to GDS and run the whole sign-off, does not exist yet.
