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
| clock, partition | 1.176 ns at SS, placed WNS -59 ps or better | +48.1 ps worst slack, no failing endpoint | p4, 94e07bf | met at placement |
| clock, top | 1.176 ns at SS | 0 failing endpoints, +176 ps worst, with a stand-in partition | t1, f6155e6 | placement with the real partition open |
| cells per partition | about 26,000 (limit 52,000) | 53,994 synthesized, 58,076 placed | p4, 94e07bf | over the estimate, see runs/001 |
| cells in the top | about 12,000 (limit 24,000) | 16,400 synthesized | t1, f6155e6 | over the estimate |
| partition utilization | 53% on the final layout | 50.6% at placement, outline sized for 53% after 15% growth | p4, 94e07bf | open until routed |
| die | 1.6:1, channels at most 12 um | planned 531.6 x 332.2 um from the p4 partition, 12 um channel, 50 um spine | p4, 94e07bf | open until the top is placed |
| scan chains | 32, balanced within 5% | partition: 8 chains of 488 and 489 flops | p2 database, 12aebce | top segments open |
| insertion delay at stream flops | 350 ps at SS | not measured | | open |
| SLVT share | 32% of cells | 0% at synthesis | p4 | open until routed |
| hold buffers | under 8% of cell area, func and shift | not measured | | open |
| static IR | 3% at 1.25 x power, func and shift | not measured | | open |
| sign-off | SIGNOFF PASS at both levels | not run in full | | open |


## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants on both levels, partition flow through global placement, early sign-off on both levels, floorplan and scan check |
| `make partition-place`, `make top-place` | a level's flow through detailed placement, under `build/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own scripts |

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
- Open: clock tree, routing, GDS and full sign-off at both levels; the top's
  scan segments; the hand-off views; insertion delay, SLVT, hold-buffer, IR
  and flat-timing scripts; RTL freeze.
- The partition is about twice the planned cell count at 128 variables. We
  kept 128 variables per partition (runs/001-first-synthesis.rst), so the
  partition outline is 257.6 x 138.8 um instead of the first cut of 230 x 125.
- Mutants: 46 of 50 caught at the top level (one more proved equivalent) and
  the partition's draw also passes its bars, with four survivors each. None
  has a better test yet. The survivors are: single bits of one lane's
  threshold-compare carry logic (three), a bit of an SRAM wrapper's scan
  bypass register at each level, one lane clock gate's clock inverted, the
  reset value of one partition's flip register, and the load condition of the
  offset step in the run sequencer. Directed cases that put dE exactly on a
  threshold in every lane, and a check of the offset step within a schedule
  step, are the tests still to write.

