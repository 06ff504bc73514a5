# Nueces-ANC

Nueces-ANC is a 512-variable digital annealing core for ASAP7 at 850 MHz. It
minimizes a quadratic energy with dense 4-bit couplings and 12-bit biases,
evaluating all 512 variables as flip candidates in every iteration and flipping
one, with one coupling-row read per accepted flip. A chip carries 16 cores on a
problem stream that passes through each core in exactly four cycles. The core
is a top level (`anc_core`) with four copies of one hardened partition
(`anc_partition`), 34 SRAM macros in all, and 32 scan chains shifted on
staggered clocks.

![Placed partition: the SRAM band on the south side as four mirrored pairs with their lane channels, the strip on the north side](runs/anc_partition_placed.png)

*The partition after detailed placement (run p4, commit 94e07bf).*

## Targets and results

Nothing is signed off yet: `signoff run` has not been run in full at either
level. Figures name the run in `runs/README.rst` and its commit.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| iteration cycles | 8 or fewer | 7 | bench `workload`, a200778 | met on RTL |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | `signoff run --only coverage`, 84b1e65 | met on RTL |
| clock, partition | 1.176 ns at SS, placed WNS -59 ps or better | +48.1 ps worst slack at placement; +1.9 ps setup and +10.0 ps hold at global route after the tree, no overflow | p4 94e07bf, p5 84b1e65 | met at global route; detailed route running |
| clock, top | 1.176 ns at SS | 0 failing endpoints, +177 ps worst, with the placed partition's views | t2, 84b1e65 | met at placement |
| cells per partition | about 26,000 (limit 52,000) | 53,994 synthesized, 58,076 placed | p4, 94e07bf | over the estimate, see runs/001 |
| cells in the top | about 12,000 (limit 24,000) | 16,400 synthesized, 21,271 placed | t1 f6155e6, t2 84b1e65 | over the estimate |
| partition utilization | 53% on the final layout | 51.6% at global route (cells grew 5.7% from placement, not the 15% allowed) | p5, 84b1e65 | open until routed |
| die | 1.6:1, channels at most 12 um | 529.47 x 331.02 um (1.5995:1), 12.04 um channel, 51.3 um spine | t2, 84b1e65 | met at placement |
| scan chains | 32, balanced within 5% | 32 chains of 568 to 570 flops (0.4%), each 99 top flops and 469 to 471 in a partition | t2 and the partition rerun, `make scan-balance-core` | met at placement; shift simulation of the whole core not rerun |
| insertion delay at stream flops | 350 ps at SS | 905 ps latest, 835 ps mean, 12.6 ps spread, on the top's clock tree with placement parasitics | top 4_cts of 018c0bc, `make report-clock` | missed, see runs/003 |
| SLVT share | 32% of cells | partition 0.2%, top 15.5%, core 1.2% after the partition's tree | `make report-slvt`, 84b1e65 | met so far |
| hold buffers | under 8% of cell area, func and shift | partition 2.59% after its tree (not split by mode) | `make report-hold`, 84b1e65 | met so far at the partition |
| static IR | 3% at 1.25 x power, func and shift | not measured | | open |
| sign-off | SIGNOFF PASS at both levels | not run in full | | open |


## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants on both levels, partition flow through detailed placement and its views, the top's synthesis, early sign-off on both levels, the placed-design and floorplan checks and the four-state reset simulation |
| `make partition-place`, `make top-place` (and `-cts`, `-route`, `-final`) | a level's flow through that stage, under `build/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own scripts; written but not yet run end to end |

The sign-off command `signoff` (installed on the machine) is a tool this
project needs; only its `SIGNOFF PASS` counts as signed off. It is configured
in `signoff/`, with the locked limits in `signoff/*.limits.toml`. Other tools
used where they are installed: OpenROAD-flow-scripts (`$FLOW_HOME`, platform
asap7), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest.

Documents: `doc/specification.rst` (algorithm, pipeline, memories, clocks,
scan, floorplan and power plan), `doc/interface.rst` (ports, registers and
collision outcomes), `doc/design_review.rst` (review findings and the runs that
cover them). Run records are in `runs/`.

## Status

Issue-level state of the work, as landed:

- Done: specification, interface and design review documents; reference model
  with its tests and nine generated cases; full-size RTL of both levels; the
  self-checking testbench (seven runs, passing on the RTL of both levels, with
  mutants); constraints by mode for both levels; the partition's flow through
  detailed placement on a designed floorplan; the top's flow through
  placement; the scan, reset, floorplan and placed-design checks; CI.
- Open: routing, GDS and full sign-off at both levels (the partition was in
  detailed routing when this landed); the top's clock tree, whose stream
  registers need a branch not balanced with the partitions; the hand-off
  views of the core; static IR in shift; RTL freeze.
- The partition is about twice the planned cell count at 128 variables. We
  kept 128 variables per partition (runs/001-first-synthesis.rst), so the
  partition outline is 257.6 x 138.8 um instead of the first cut of 230 x 125.
- Mutants: at the top level 47 of 50 are now caught (one more proved
  equivalent), and the partition's draw also passes its bars. The case
  `offset_steps` (a stalled greedy run with a different offset step in every
  schedule step) catches the survivor that took the offset step too early.
  Still surviving, with no better test yet: single bits of one lane's
  threshold-compare carry logic (three, across the two draws), a bit of an
  SRAM wrapper's scan bypass register at each level, one lane clock gate's
  clock inverted, and the reset value of one partition's flip register.
  Directed cases that put dE exactly on a threshold in every lane are the
  tests still to write.
