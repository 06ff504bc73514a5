# Nueces-ANC

Nueces-ANC is a 512-variable digital annealing core for ASAP7 at 850 MHz. It
minimizes a quadratic energy with dense 4-bit couplings and 12-bit biases,
evaluating all 512 variables as flip candidates in every iteration and flipping
one, with one coupling-row read per accepted flip. A chip carries 16 cores on a
problem stream that passes through each core in exactly four cycles. The core
is a top level (`anc_core`) with four copies of one hardened partition
(`anc_partition`), 34 SRAM macros in all, and 32 scan chains shifted on
staggered clocks.

![Routed partition: the SRAM band on the south side as four mirrored pairs with their lane channels, the strip on the north side, under the M5 and M6 grid](runs/anc_partition_final.png)

*The partition's final layout (run p6), M5 and M6 with the cells.*

## Targets and results

Nothing is signed off yet. The partition is routed to GDS and its full
`signoff run` fails only on slew at 8 pins and on static IR drop, both listed
in `signoff/pending`. The top is placed, and its clock-tree stage does not yet
finish. Figures name the run in `runs/README.rst` and its commit.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| iteration cycles | 8 or fewer | 7 | bench `workload` a200778; partition sign-off p6 4d0bfa8 | met on RTL and on the partition's final netlist |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | partition sign-off p6, 4d0bfa8; top `--only coverage` 84b1e65 | met |
| clock, partition | 1.176 ns at SS with OCV | sign-off: setup and hold met in func, shift and capture at SS, TT and FF, with the scan-input exception of `constraints/anc_partition.func_signoff.sdc`; flow's final report +6.7 ps setup, +0.7 ps hold | p6: flow of 84b1e65 rebuilt at 6943b6f, sign-off at 4d0bfa8; runs/006 | met at the partition |
| clock, top | 1.176 ns at SS | +177 ps worst at placement with the placed partition's views; the tree stage stops in hold repair | t2 84b1e65, t3b 807d8c7 | open, runs/005 |
| DRC, LVS, routing | clean | partition: DRC, LVS and routing checks pass, 0 router violations | p6, 4d0bfa8 | met at the partition |
| cells per partition | about 26,000 (limit 52,000) | 53,986 synthesized, 61,666 final | p6, 6943b6f | over the estimate, see runs/001 |
| cells in the top | about 12,000 (limit 24,000) | 16,400 synthesized, 21,271 placed | t1 f6155e6, t2 84b1e65 | over the estimate |
| partition utilization | 53% on the final layout | 51.6% (cells grew 5.7% from placement, not the 15% allowed) | p6 6943b6f, `make report-utilization` | 1.4 points under the plan |
| die | 1.6:1, channels at most 12 um | 529.47 x 331.02 um (1.5995:1), 12.04 um channel, 51.3 um spine | t2, 84b1e65 | met at placement |
| scan chains | 32, balanced within 5% | 32 chains of 568 to 570 flops (0.4%); the partition's final netlist shifts through all 8 of its chains | t2 84b1e65, `make scan-balance-core`; p6 4d0bfa8, `make scan-shift-partition` | met; whole core not yet on final netlists |
| insertion delay at stream flops | 350 ps at SS | 337.3 ps latest, 1.2 ps spread, on the stream branch before repair, placement parasitics | t3c, 430a59d, `make report-clock` | met at placement only |
| SLVT share | 32% of cells | partition 0.4% final, top 15.3% placed | p6 6943b6f, top t3b placement 807d8c7, `make report-slvt` | met so far |
| hold buffers | under 8% of cell area, func and shift | partition 2.71% final; top: hold repair of the tree stage stopped at 4,524 buffers, about 15% of its cell area | p6 6943b6f, `make report-hold`; t3b 807d8c7 | met at the partition, missed at the top |
| static IR, functional | 3% at 1.25 x power, shared 2.1% top, 0.3% partition | partition 0.420% VDD, 0.357% VSS at 60.2 mW (sign-off) | p6, 4d0bfa8 | missed at the partition |
| static IR, shift | as above | partition 0.190% VDD, 0.170% VSS on the final layout with its SPEF; top 1.117% VDD, 1.022% VSS on the placed top with the new grid | p6 4d0bfa8 and g1 733e200, `make report-shift-ir-*` | met at the partition, top at placement |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF FAIL, 25 checks pass, electrical (slew at 8 pins) and ir fail; top not run | p6 4d0bfa8, `runs/signoff.csv` | open |


## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants on both levels, partition flow through detailed placement and its views, the top's synthesis, early sign-off on both levels, the placed-design and floorplan checks, the four-state reset simulation and the RTL freeze check |
| `make partition-place`, `make top-place` (and `-cts`, `-route`, `-final`) | a level's flow through that stage, under `build/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own scripts; written but not yet run end to end |
| `make handoff` | the core's GDS, LEF, pin table, Liberty per corner, netlists, SPEF and SDC under `build/handoff/anc_core/`, once the top has its final layout |
| `make report`, `make report-shift-ir-partition`, `make scan-checks` | the project's own checks of what `signoff` does not measure |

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

- Done: specification, interface, design review and hand-off documents;
  reference model and cases; full-size RTL of both levels, frozen
  (`signoff/rtl_freeze.sha256`); the self-checking testbench; constraints by
  mode; the partition's flow to GDS with its views written one corner to a
  session; the top's flow through placement with the clock root at the
  spine's centre, the stream branch and the new top grid; the own checks
  (scan shift and balance, four-state reset simulation, floorplan and placed
  design, utilization, SLVT and hold shares, insertion delay, flat timing,
  shift IR) and CI.
- Open at the partition: 8 pins over the kit's slew limit by up to 7 ps and a
  functional IR drop of 0.42% against 0.3% (`signoff/pending`). The fixes are
  an ECO on the routed database for the first and a denser grid in the lane
  channels for the second.
- Open at the top: the clock-tree stage stops in hold repair at 4,524 buffers,
  mostly scan paths between gated branches of the top's tree that the tree
  builder's delay cells leave up to 140 ps apart (runs/005). Routing, GDS,
  sign-off, flat timing and the core's scan shift simulation on final
  netlists follow it, as does `make handoff`.
- The partition is about twice the planned cell count at 128 variables. We
  kept 128 variables per partition (runs/001-first-synthesis.rst), so the
  partition outline is 257.6 x 138.8 um instead of the first cut of 230 x 125.
- Mutants: the partition's full sign-off run passes its mutant bars. At the
  top level 47 of 50 were caught. Still surviving, with no better test yet:
  single bits of one lane's threshold-compare carry logic, a bit of an SRAM
  wrapper's scan bypass register at each level, one lane clock gate's clock
  inverted, and the reset value of one partition's flip register. Directed
  cases that put dE exactly on a threshold in every lane are the tests still
  to write.
