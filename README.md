# Nueces-ANC

Nueces-ANC is a 512-variable digital annealing core for ASAP7 at 850 MHz. It
minimizes a quadratic energy with dense 4-bit couplings and 12-bit biases,
evaluating all 512 variables as flip candidates in every iteration and flipping
one, with one coupling-row read per accepted flip. A chip carries 16 cores on a
problem stream that passes through each core in exactly four cycles. The core
is a top level (`anc_core`) with four copies of one hardened partition
(`anc_partition`), 34 SRAM macros in all, and 32 scan chains shifted on
staggered clocks.

![The whole core: four partition copies (cells blue, SRAMs orange) around the spine (cells green, bias and schedule SRAMs violet), with the top's clock tree in red](runs/anc_core_whole.png)

*The whole core from the run of record (`make core-picture`): t8's final
top with its routed clock tree, and p8's final layout drawn into each
partition copy at its orientation.*

## Targets and results

The run of record is one `make signoff` from a fresh clone with an empty
build folder (runs/011). Its partition, run p8, is built and signed off:
routed to GDS with 0 router violations, its full `signoff run` on the final
layout ends in SIGNOFF PASS, 27 checks passed (its lock check was not applicable in the run's clone, see runs/011). Its top, run t8, is routed to its final GDS, but its
sign-off has not run, so the top's signed-off figures below are still those
of t7 with its ECO (commit b21f060, the earlier run, runs/010), marked as
such. Figures of t8 name the stage they come from.
Every run and its commit is listed in `runs/README.rst`; the partition's
flow stages ran at commit 7106833, its sign-off at 8933052.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| iteration cycles | 8 or fewer | 7 | p8 sign-off (8933052), bench `workload` | met |
| coverage | 90% of lines and branches | 100% of lines (167) and branches (54) | p8 sign-off (8933052) | met |
| clock, partition | 1.176 ns at SS with OCV | sign-off: setup +18.9 ps, hold +5.2 ps, met in func, shift and capture at SS, TT and FF (54 of 54 items); flow's final report +18.9 ps setup, +5.2 ps hold after its ECO (-4.1 ps setup before, 49 cells made SLVT) | p8 (7106833) | met |
| clock, top | 1.176 ns at SS | t8 routed, flow's extracted reading: setup +73.9 ps, hold +0.8 ps (sign-off not yet run). Earlier run t7: sign-off setup +176.8 ps, hold +7.6 ps in every mode and corner; flat timing +5.1 ps setup, +9.1 ps hold at SS, +1.4 ps hold at FF | t8 ECO stage (79f3df5); t7 with its ECO, b21f060 (earlier run) | open in the run of record |
| DRC, LVS, routing | clean | partition: 0 router violations after 8 passes, sign-off's DRC (on 73 of 364 windows, as it draws them), LVS and routing checks pass; top: t8 routed with 0 router violations in 5 passes, sign-off not yet run; t7: sign-off's DRC on 361 of 1,802 windows | p8 (7106833); t8 (79f3df5); t7 with its ECO, b21f060 (earlier run) | met at the partition, open at the top |
| die and outline | 1.6:1, channels at most 12 um; die at most 175,300 um2, partition at most 36,200 um2 (locked goals) | die 529.416 x 331.020 um (1.5993:1, 175,247 um2), column channel 11.988 um, spine 51.30 um; partition 258.714 x 139.860 um (36,184 um2) | t8 floorplan (8933052), p8 (7106833) | met |
| cells per partition | 54,000 synthesized, 62,000 placed (the specification's corrected size; the plan had 26,000) | 53,986 synthesized (sign-off's count), 62,291 final | p8 (7106833) | as corrected |
| cells in the top | 16,000 synthesized, 25,000 placed (corrected; the plan had 12,000) | t8: 16,752 placed; t7: 25,281 final | t8 placement (8933052); t7 with its ECO, b21f060 (earlier run) | as corrected |
| placed cells, whole core | 274,000 (corrected; the plan had 116,000) | 4 x 62,291 from p8 and 25,281 from t7: 274,445 | p8 (7106833) and t7 with its ECO, b21f060 (earlier run) | as corrected |
| partition utilization | 53% on the final layout | 51.8% | p8 (7106833), `make report-utilization` | 1.2 points under the plan |
| scan chains | 32, balanced within 5% | partition: 8 chains of 470 to 471 flops, shifted on the final netlist (SCAN PASS); core: t7's final netlists shift through all 32 chains of 568 to 570 flops | p8 (7106833); t7 with its ECO, b21f060 (earlier run) | met at the partition |
| insertion delay at stream flops | 350 ps at SS | t7: 305.1 ps | t7 with its ECO, b21f060 (earlier run) | open in the run of record |
| SLVT share | 32% of cells | partition 1.3%; top 15.3% at placement | p8 (7106833) final, t8 placement (8933052) | met at the partition |
| hold buffers | under 8% of cell area, func and shift | partition 3.15% (3,084 cells) | p8 (7106833), `make report-hold` | met at the partition |
| static IR, functional | 3% at 1.25 x power: 2.1% top, 0.3% partition | partition 0.249% VDD, 0.248% VSS at 60.3 mW (sign-off); top: t7 1.72% VDD, 1.75% VSS | p8 sign-off (8933052); t7 with its ECO, b21f060 (earlier run) | met at the partition |
| static IR, shift | as above | partition 0.144% VDD, 0.141% VSS at 1.25 x (45.7 mW), 0.116% and 0.113% at 1.0 x; top: t7 1.408% and 1.289% at 1.25 x | p8 (7106833), `make report-shift-ir-partition`; t7 with its ECO, b21f060 (earlier run) | met at the partition |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 27 checks passed (its lock check was not applicable in the run's clone, see runs/011); top: not yet run on t8 (t7 with its ECO: SIGNOFF PASS, 29 checks) | p8 (7106833); t7 with its ECO, b21f060 (earlier run) | met at the partition, open at the top |


## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, in one parallel make: model tests, bench, coverage and mutants on both levels, the partition's flow through detailed placement, its views from global placement and the top's synthesis from them, early sign-off on both levels, the placed-design and floorplan checks (the top's on a generated stand-in), the four-state reset simulation and the RTL freeze check |
| `make partition-place`, `make top-place` (and `-cts`, `-route`, `-final`) | a level's flow through that stage, under `build/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run --record` at both levels (the partition's beside the top's flow) and the project's own scripts; the run of record (runs/011) is under way |
| `make handoff` | the core's GDS, LEF, pin table, Liberty per corner, netlists, SPEF, and SDC per mode and corner that read without the sign-off command, with the two-copy chain timing, under `build/handoff/anc_core/`, once the top has its final layout |
| `make core-picture`, `make top-check` | the whole-core picture; the floorplan check on the placed top |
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

Signed off at the run of record: the partition (p8), which ends its full `signoff run --record` in SIGNOFF PASS with 27 checks passed.
Not yet signed off at the run of record: the top (t8), which was routed with
0 violations (setup +73.9 ps, hold +0.8 ps from its extracted parasitics, so
its ECO stage had nothing to do) and taken to its final database and GDS;
its sign-off has not run yet. The earlier top run t7 with its ECO (commit
b21f060) was signed off (SIGNOFF PASS, 29 checks), but not from one clean
checkout with its partition, so the design is not yet signed off as a whole.

- Done: specification, interface, design review, hand-off and integration
  documents; reference model and cases; full-size RTL of both levels,
  frozen (`signoff/rtl_freeze.sha256`); the self-checking testbench with
  directed cases on every lane's threshold; constraints by mode; both
  levels' flows to GDS with their ECO stages; the own checks (scan shift and
  balance, four-state reset simulation, floorplan at both levels and the
  placed design, utilization, SLVT and hold shares, insertion delay, flat
  timing, shift IR); the hand-off views and their checks; CI.
- The run of record (runs/011) started from a fresh clone at 6aec95d. It
  put the scan_clk hold budget on every top input into the flow's
  constraints (it was in t7's ECO only), a 20 ps setup margin into the
  partition's repair and 15 ps into its ECO. A hold margin of 20 ps stalled
  the partition's tree-stage repair, so it went back to 10 ps (7106833).
  The partition then closed at +18.9 ps setup and +5.2 ps hold (p7: +5.2
  and +2.9). The top's stage reports hung on its global route and are
  skipped from there on (79f3df5); its flow was taken up again from global
  routing.
- The outline is the frozen one: a die of 529.416 x 331.020 um with an
  11.988 um column channel (t2's die was one site wider, 12.042 um), within
  the locked die-area goals. The floorplan check holds both levels to it.
- The stream's port budgets count from the mean clock arrival of all the
  top's registers, as sign-off reads them, while the stream registers have
  their own branch about 390 ps earlier (`[[timing.offset]]` in
  `signoff/anc_core.toml`).
- CI: one parallel make. From a clean clone of 06cb51c with an empty HOME,
  `.ci/run` passed in 1,249 s (20.8 minutes) on the otherwise idle machine,
  just above the aim of about 20; the partition's synthesis and placement
  are the critical path.
- Mutants: directed tests put dE on, one above and one below the threshold
  in every lane (`tests/cases/boundary_*`, run by `test=forced`), read every
  SRAM wrapper's scan bypass register through the register port in capture
  mode (`test=scan`), and compare in the cycle that a forced flip moves the
  fields, so that a field register on the wrong edge counts a coupling
  twice. With sign-off's default draw (`--only ...,mutants`) the core kills
  30 of 30 and 19 of 20, the partition 28 of 30 and 20 of 20. Three
  survivors stand, each with its reason: the inverted reset value of
  u_part3's flip register (every run starts with a field load that rewrites
  each field before it is read, so no port sees it); a carry term of one
  lane that is 1 only for a field beyond +/-8191, which the specification's
  sizes never reach from the top; and group 6's accept-register clock gate
  with its clock inverted, which loads half a cycle early from inputs that
  are already stable, invisible in zero-delay RTL simulation.
- Size: the core places about 274,000 cells against the plan's 116,000,
  since `VARS_PER_PART` stays 128 (specification, section Size).
- Open: the top's sign-off and own checks in the run of record,
  then the hand-off from it and release 1.0; sign-off's DRC at the top ran
  on 361 of 1,802 windows (t7); the hand-off scripts have run on a stand-in
  and on p8 at the partition level only, where the generated SDC files time
  all 401 ports as their source within 0.05 ps on the layout, but the
  partition's Liberty view timed against them differs from the layout by up
  to 525.8 ps at a port (func at SS: setup -622.7 ps, hold -195.9 ps), which
  is not yet explained; the Liberty views carry scan_clk arcs in every
  mode (doc/handoff.rst); flat timing at FF rests on the partition's +5.2 ps
  of hold and has not been run on the run of record.
