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
build folder, at the inputs of commit 7106833 for the partition (run p8)
and 79f3df5 for the top (run t8); runs/011 says which stage ran at which
commit and why the run was taken up again twice. Both levels end their full
`signoff run --record` in SIGNOFF PASS: the partition with 27 checks passed
(its lock check was not applicable in the run's clone, see runs/011), the
top with 29, its lock compared. Every figure below comes from that run;
`runs/README.rst` lists every run and its commit.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| iteration cycles | 8 or fewer | 7 | p8 sign-off (8933052), t8 sign-off (744f7da), bench `workload` | met |
| coverage | 90% of lines and branches | partition 100% of 167 lines and 54 branches; core 100% of 600 lines and 299 branches | p8 sign-off (8933052), t8 sign-off (744f7da) | met |
| clock, partition | 1.176 ns at SS with OCV | sign-off: setup +18.9 ps, hold +5.2 ps (FF), met in func, shift and capture at SS, TT and FF (54 of 54 items); the flow's ECO took setup from -4.1 to +18.9 ps with 49 SLVT cells | p8 (7106833), sign-off at 8933052 | met |
| clock, top | 1.176 ns at SS | sign-off: setup +143.4 ps, hold +0.8 ps (FF), met in every mode and corner (54 of 54 items); the ECO stage found nothing to mend | t8 (79f3df5), sign-off at 744f7da | met, hold thin |
| flat timing, both levels | met in every mode and corner | setup +18.9 ps (func, SS), hold +0.8 ps (FF); every mode at SS, TT and FF | p8 (7106833) + t8 (79f3df5), `make report-flat` at 721c367 | met |
| DRC, LVS, routing | clean | 0 router violations at both levels (8 and 5 passes); sign-off's DRC (on 73 of 364 windows at the partition and 361 of 1,802 at the top, as it draws them), LVS and routing checks pass | p8 (7106833), t8 (79f3df5) | met |
| die and outline | 1.6:1, channels at most 12 um; die at most 175,300 um2, partition at most 36,200 um2 (locked goals) | die 529.416 x 331.020 um (1.5993:1, 175,247 um2), column channel 11.988 um, spine 51.30 um; partition 258.714 x 139.860 um (36,184 um2); floorplan checks 11 of 11 and 7 of 7 | t8 (8933052), p8 (7106833) | met |
| cells per partition | 54,000 synthesized, 62,000 placed (the specification's corrected size; the plan had 26,000) | 53,986 synthesized, 62,291 final with taps (sign-off: 57,724 placed cells) | p8 (7106833) | as corrected |
| cells in the top | 16,000 synthesized, 25,000 placed (corrected; the plan had 12,000) | 15,888 synthesized, 25,055 final with taps (sign-off: 20,329 placed cells) | t8 (79f3df5) | as corrected |
| placed cells, whole core | 274,000 (corrected; the plan had 116,000) | 4 x 62,291 + 25,055 = 274,219 with taps; 251,225 without (sign-off's count) | p8 (7106833) and t8 (79f3df5) | as corrected |
| partition utilization | 53% on the final layout | 51.8% | p8 (7106833), `make report-utilization` at 744f7da | 1.2 points under the plan |
| scan chains | 32, balanced within 5% | 32 chains of 568 to 570 flops (partition chains of 470 to 471), shifted through on both final netlists (SCAN PASS) | p8 (7106833) + t8 (79f3df5), `make scan-checks` at 744f7da | met |
| insertion delay at stream flops | 350 ps at SS | 329.2 ps; stream register spread 4.2 ps | t8 (79f3df5), `make report-clock` at 744f7da | met |
| SLVT share | 32% of cells | partition 1.3%, top 12.9%, whole core 2.3% | p8 (7106833) + t8 (79f3df5), `make report-slvt` at 744f7da | met |
| hold buffers | under 8% of cell area, func and shift | partition 3.15% (3,084 cells), top 4.74% (1,432 cells) | p8 (7106833) + t8 (79f3df5), `make report-hold` at 744f7da | met |
| static IR, functional | 3% at 1.25 x power: 2.1% top, 0.3% partition (at 1.0 x) | partition 0.249% VDD, 0.248% VSS; top 1.725% VDD, 1.749% VSS; sum 1.97% and 2.00% at 1.0 x, 2.47% and 2.50% at 1.25 x | p8 sign-off (8933052), t8 sign-off (744f7da) | met |
| static IR, shift | as above | partition 0.144% VDD, 0.141% VSS at 1.25 x (45.7 mW); top 1.408% VDD, 1.289% VSS at 1.25 x (189.3 mW for the core); sum 1.55% and 1.43% at 1.25 x | p8 (7106833) + t8 (79f3df5), `make report-shift-ir-partition`, `-core` at 744f7da | met |
| power, workload | none stated | partition 60.3 mW, core 254.5 mW at SS | p8 sign-off (8933052), t8 sign-off (744f7da) | - |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 27 checks; top: SIGNOFF PASS, 29 checks, lock compared | p8 sign-off (8933052), t8 sign-off (744f7da) | met |
| release | `signoff run --release` at both levels | partition: SIGNOFF PASS, 29 checks; top: SIGNOFF PASS, 30 checks; lock and record compared at both | p8 (fd351df), t8 (9590a8c) | met, release 1.0 |
| release 1.1 (ECO on t8) | SIGNOFF PASS on `signoff/anc_core_eco.toml` with frozen, equiv and rtl; the ECO's goals, set before its first run | run e17: SIGNOFF PASS, 30 checks passed (`--record`), and SIGNOFF PASS with `--release`; 108 cells added, none removed or moved, 272 nets rerouted (at most 396); setup +144.75 ps, hold +0.814 ps (FF, stream crossing) in the worst mode; views sha256 05526347...0c9d from two equal builds. The views first issued for 1.1 (e7, c3cb1606...61f4) are superseded (runs/013) | e17 (b6567a5), `--release` at 062feba; release commit 2c3c31f | met, release 1.1 |
| release 1.2 partition (1.0 GHz grade) | clk 1.0 ns at SS with OCV; 7.0 ns an iteration; IR at most 0.3%; `--record` and `--release` SIGNOFF PASS | run g2: `--record` SIGNOFF PASS, 28 checks, and `--release` SIGNOFF PASS, 29 checks; setup +16.6 ps (func, SS), hold +4.3 ps (FF), met in every mode and corner; 7 cycles of 1.0 ns; IR 0.244%; 65.8 mW at the workload (1.0: 60.3 mW); 66,160 cells final (1.0: 62,291), utilization 52.9%, hold cells 3.21% | g2 (e397fd0), `--record` at 80da752 and `--release` at 8d945d1 | met |
| release 1.2 top (1.0 GHz grade) | as the partition, and LEF and pin table equal to release 1.0's | run g9 (g8's layout, 1.0's pins kept, memory write mend, and the scan-input hold swaps): `--record` SIGNOFF PASS, 30 checks, LEF and pin table equal to 1.0's; setup +37.4 ps at SS after 6 SLVT swaps, hold +4.7 ps (61 slower-twin hold swaps, and 2 at the partitions' scan inputs), met in every mode and corner; IR 1.911%; 278.6 mW at the workload; `--release` SIGNOFF PASS, 31 checks; views sha256 b4010e9d...f498 from two equal builds. Own checks pass, flat timing in every mode and corner among them (hold +4.3 ps at FF, the partition's own). g8's views (41688c54...85df4) are superseded; runs g6 and g7 too (runs/016) | g9 (final stage at e006fae), `--record` at e006fae, `--release` at d552775, runs/016 | met, release 1.2 |
| release 1.3 top (850 MHz, memory write mend) | SIGNOFF PASS on `signoff/anc_core_850m.toml`, LEF and pin table equal to release 1.0's | run t13c (t13b's layout with the scan-input hold swaps): `--record` SIGNOFF PASS, 30 checks; LEF and pin table equal to release 1.0's; setup +9.9 ps at SS, hold +8.2 ps at FF, met in every mode and corner; IR 1.749%; 254.6 mW at the workload; function checks pass (bench 13 of 13 with `+test=memory_write`, coverage 100%, mutants 30 of 30 and 19 of 20); `--release` SIGNOFF PASS, 31 checks; views sha256 e9e45932...6c46 from two equal builds. Own checks pass, flat timing in every mode and corner among them (hold +5.2 ps at FF, the partition's own). t13b's views (e81f5542...d4e5) are superseded (runs/017) | t13c (t13b's route, final stage at e006fae), `--record` at e006fae, `--release` at d552775, runs/017 | met, release 1.3 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, in one parallel make: model tests, bench, coverage and mutants on both levels, the partition's flow through detailed placement, its views from global placement and the top's synthesis from them, early sign-off on both levels, the placed-design and floorplan checks (the top's on a generated stand-in), the four-state reset simulation and the RTL freeze check |
| `make partition-place`, `make top-place` (and `-cts`, `-route`, `-final`) | a level's flow through that stage, under `build/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run --record` at both levels (the partition's beside the top's flow) and the project's own scripts; the run of record is runs/011 |
| `make handoff` | the core's GDS, LEF, pin table, func and test Liberty views per corner, netlists, SPEF, and SDC per mode and corner that read without the sign-off command, with their checks and the two-copy chain timing, under `build/handoff/anc_core/`; `make handoff-fail` runs each check on a bad input |
| `make core-picture`, `make top-check` | the whole-core picture; the floorplan check on the placed top |
| `make signoff-850m`, `make handoff-850m`, `make GRADE=850m TARGET` | release 1.3 from grades/850m: release 1.0's partition and its sign-off, then the patched top at 850 MHz (`build/anc_core_850m`) to its `--record` sign-off on `signoff/anc_core_850m.toml` and the own checks; its views; or any flow, report or check target of the top (runs/017) |
| `make eco-function`, `make eco-long-best-iteration`, `make eco-long-wrap` | the patched copy's bench, coverage and mutants (in CI), and the long BEST_ITER runs (runs/014, not in CI). Release 1.1's gate-level ECO on t8 (`flow/scripts/eco_*`, `eco/free_nets.txt`, `eco/hold_fixes.txt`, `eco/rounds`) is no longer built: `make eco` runs it at commit 3a2401b |
| `make signoff-1g`, `make handoff-1g`, `make GRADE=1g TARGET` | release 1.2, the 1.0 GHz grade, from grades/1g: both levels from a clean checkout to their `--record` sign-off (`signoff/anc_partition_1g.toml`, `signoff/anc_core_1g.toml`) and the own checks, the grade's views, or any flow, report or check target of the grade (runs/015, runs/016) |
| `make report`, `make report-flat`, `make report-shift-ir-partition`, `make scan-checks` | the project's own checks of what `signoff` does not measure (flat timing in every mode at SS, TT and FF, after `make handoff`, whose SDC files it reads; `FLAT_HOLD_THROUGH` prints named pins' worst hold paths); `make report-fail`, `make report-fail-flat`: the checks on bad inputs; `make report-view-derate`: the partition's fast view written with and without the derates |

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

Signed off at the run of record: both levels. The partition p8 and the top
t8 each end their full `signoff run --record` in SIGNOFF PASS (27 and 29
checks), and every own script passes on their final databases: floorplan at
both levels, four-state reset simulation, scan balance and shift of all 32
chains, utilization, SLVT and hold-cell shares, insertion delay and port
register spread, flat timing in every mode at SS, TT and FF, and shift IR
at both levels (runs/011). `signoff run --release` passes at both levels on
the same databases. Release 1.0 is commit 9319ce9. Release 1.1 (below) is
commit 2c3c31f, signed off on run e17. Release 1.2, the 1.0 GHz grade
(runs g2 and g9), and release 1.3, the memory write mend at 850 MHz (run
t13c), are signed off at both runs, and every own check passes on them
(below).

- Release 1.0 is commit 9319ce9. It is built by `make signoff` from a
  clean checkout of that commit (or of any later one, since the flow
  inputs of 1.0 are kept unchanged): the run of record, p8 and t8
  (runs/011), from the flow inputs of 7106833 (partition) and 79f3df5
  (top). A second `make partition-final partition-views top-final` from a
  fresh clone of e0e3ddf on a new machine gave the same figures (partition
  +18.9 ps setup and +5.2 ps hold, top ECO stage reading +73.9 ps and
  +0.8 ps). `signoff run --release` ends in SIGNOFF PASS at both levels on
  the final databases: the partition with 29 checks (at fd351df), the top
  with 30 (at 9590a8c), each with the lock compared and every recorded
  figure within 2% of `runs/signoff.csv`. The hand-off as released carried
  build times in its GDS and SPEF, so its manifest (sha256 0ac10349...ee15)
  changes with every build. Since 8692e37 the views carry none, and two
  hand-off builds from the run of record's databases gave the same
  `manifest.sha256`, sha256
  231dd25644353873c1c63f69ee8242782b635877d7ca20fc375b893c39bd5dd6. Open
  or listed at the release: the items under "Open or weak" below, and the
  three mutant survivors.
- Release 1.1 (BEST_ITER register at 0x02C, ID 0x414E4302) is commit
  2c3c31f and run e17,
  built by `make eco` from the flow inputs of b6567a5 on release 1.0's t8,
  and signed off: `signoff run signoff/anc_core_eco.toml --record` ends in
  SIGNOFF PASS with 30 checks passed (routing, DRC and LVS clean, frozen,
  equiv, rtl and levels passing), and `--release` in SIGNOFF PASS; its
  figures are anc_core_eco's in `runs/signoff.csv`, and `signoff/pending`
  holds no row. The patch is routed in a scratch session in which every
  other wire is held as a special wire and only its wires are spliced in.
  The 1.0 nets that sign-off's routing check named against it are listed in
  `eco/free_nets.txt`, one hold cell (`eco/hold_fixes.txt`) mends a 1.4 ps
  flat hold miss, and one local round (`eco/rounds/01.txt`) routed again
  only the seven nets of the last four corner-spacing errors (runs/013).
  108 cells added, none removed, resized or moved, 272 nets rerouted (goal
  at most 396); slack met in every mode and corner (setup +144.75 ps, hold
  +0.814 ps at FF on the stream crossing); own checks pass to their end
  (floorplan, four-state reset with ID 0x414E4302, 32 chains of 568 to 574
  flops shifted through, SLVT, hold cells 4.72%, insertion delay 329.5 ps,
  flat timing in every mode at SS, TT and FF, shift IR 1.408% at 1.25 x).
  Its views (`make eco-handoff`) have a LEF and pin table equal to 1.0's
  and `manifest.sha256` sha256
  05526347327fdab889db11eb8ea931629fbb5504570e8eaaa4e591e3970b0c9d, the
  same from two builds. They supersede the views first issued for 1.1 from
  run e7 (4a7408f, runs/012, sha256 c3cb1606...61f4), whose database
  reroutes 536 nets against the bound of 396 and was never signed off: a
  chip team should take e17's views. Open for 1.1: the 2^24 wrap of
  ITER_COUNT and BEST_ITER runs on the patched RTL only in a long case outside
  CI (`make eco-long-wrap`, 98 minutes, runs/014), and FLIP_COUNT's wrap in the
  model only; the capture-cycle test shows BEST_ITER and BEST_ENERGY
  switching together, not an absolute cycle; best_iteration[21] stuck at 0
  survives sign-off's mutant check, and a long directed run outside CI
  (`make eco-long-best-iteration`, runs/014) catches it. Runs past 2^22 and
  2^23 (`make eco-long-best-iteration-high`) catch the same fault on bits 22
  and 23.
- The run of record started from a fresh clone at 6aec95d. It put the
  scan_clk hold budget on every top input into the flow's constraints (it
  was in t7's ECO only), a 20 ps setup margin into the partition's repair
  and 15 ps into its ECO. A hold margin of 20 ps stalled the partition's
  tree-stage repair, so it went back to 10 ps (7106833). The partition then
  closed at +18.9 ps setup and +5.2 ps hold (p7: +5.2 and +2.9). The top's
  stage reports hung on its global route and are skipped from there on
  (79f3df5); its flow was taken up again from global routing. A stop fell
  between the top's GDS and its sign-off, which the next session ran on the
  saved stages with nothing rebuilt.
- The outline is the frozen one: a die of 529.416 x 331.020 um with an
  11.988 um column channel, within the locked die-area goals. The floorplan
  check holds both levels to it.
- The stream's port budgets count from the mean clock arrival of all the
  top's registers, as sign-off reads them, while the stream registers have
  their own branch, 271 ps earlier at SS in t8 (`[[timing.offset]]` in
  `signoff/anc_core.common.toml`).
- Hand-off: `make handoff` built the core's 22 views from t8's and p8's
  final databases (runs/011; sha256 of `manifest.sha256`
  0ac10349...ee15 as built then; 231dd256...5dd6 without build times): the
  merged GDS, LEF, pin table, a func and a test Liberty view at SS, TT and
  FF, both netlists and SPEF, and the SDC of each mode and corner, which
  read without the sign-off command. Each SDC file times all 432 ports as
  its source within 0.05 ps on the layout, and against the views every
  port lies within 67 ps of the layout (the views are not OCV-aware: hold
  reads up to 66.7 ps better at SS and 34.0 ps at FF). Two copies on the
  chain at a 550 um pitch: setup +549.9 ps at SS, hold +153.9 ps at FF.
  Every bad input of `make handoff-fail` fails. The figures per mode,
  corner and level (timing, IR, hold cells, power) are in doc/handoff.rst;
  the bump grid, copy offsets, orientations and chain timing in
  doc/integration.rst.
- Release 1.3 (release 1.1's function with the bias and schedule macros
  given their own write data, so that a register-port commit to one of them
  during a frame that writes the other stores STAGE0) is run t13c, built by
  `make signoff-850m` from grades/850m with release 1.0's partition p8,
  outline and pins (runs/017): run t13b's layout, whose final stage also
  gives the top cells of two partition scan entries their slower twins
  (grades/850m/flat_hold_swaps.txt). Its sources are the patched copy
  (eco/memory_write.patch, and its bench run `+test=memory_write`, which
  fails on the unmended copy and passes on the mended one). `signoff run
  signoff/anc_core_850m.toml` ends SIGNOFF PASS with `--record` (30 checks)
  and `--release` (31): setup +9.9 ps at SS, hold +8.2 ps at FF, IR
  1.749%, 254.6 mW at the workload, LEF and pin table equal to release
  1.0's. Its views, by `make handoff-850m`, gave one manifest (sha256
  e9e45932...6c46) from two builds; t13b's (e81f5542...d4e5) are
  superseded. Every own check passes on t13c, flat timing in every mode
  and corner among them; on t13b flat hold at FF missed by 7.0 ps on the
  scan path from the top into u_part2's scan_in[0], which the swaps
  mend (runs/017).
- Release 1.2 (the 1.0 GHz grade: release 1.1's function with release
  1.3's memory write mend, the same ID, pins and outline, clk 1.0 ns,
  seven cycles an iteration) is built with
  `make GRADE=1g` from grades/1g, beside releases 1.0 and 1.1, whose flow
  inputs are unchanged. The partition needed one RTL change, per-lane-group
  copies of five control registers in a kept module (g1 to g2, runs/015),
  and is signed off: `--record` and `--release` SIGNOFF PASS on
  `signoff/anc_partition_1g.toml` (run g2). Its drop with the 1.0 GHz
  workload read 0.221% and 0.233% on its clock tree (the project's own
  estimate), so the grid stayed as released, and sign-off reads 0.244% on
  the routed partition. The top is run g9 (runs/016): release 1.0's pins
  kept, the memory write mend, a routed ECO of threshold-voltage swaps
  only (6 to SLVT for setup, 61 to a slower twin for hold, and the top
  flops of two partition scan entries to their RVT twin from
  grades/1g/flat_hold_swaps.txt). `signoff run
  signoff/anc_core_1g.toml` ends SIGNOFF PASS with `--record` (30 checks)
  and `--release` (31): setup +37.4 ps at SS, hold +4.7 ps, IR 1.911%,
  278.6 mW at the workload against 1.0's 254.5 mW, LEF and pin table equal
  to release 1.0's; its views gave one manifest (sha256 b4010e9d...f498)
  from two builds, and g8's (41688c54...85df4) are superseded. Every own
  check passes on g2 and g9, flat timing in every mode and corner among
  them; on g8 flat hold at FF missed by 5.7 ps on the scan path into
  u_part2's scan_in[0], which the swaps mend.
- CI: one parallel make, which also runs release 1.1's bench, coverage
  and mutants on the patched copy. From a clean clone with an empty HOME,
  `.ci/run` passed at 6162375 in 698 s (11.6 minutes) on this machine, and at
  0a01448 in 775 s beside two own-check runs (later commits change only
  documents); the partition's synthesis and placement are the critical path.
- Mutants: directed tests put dE on, one above and one below the threshold
  in every lane (`tests/cases/boundary_*`, run by `test=forced`), read every
  SRAM wrapper's scan bypass register through the register port in capture
  mode (`test=scan`), and compare in the cycle that a forced flip moves the
  fields, so that a field register on the wrong edge counts a coupling
  twice. In the run of record's sign-off the core kills 30 of 30 and 19 of
  20, the partition 28 of 30 and 20 of 20. Three survivors stand, each with
  its reason: the inverted reset value of u_part3's flip register (every run
  starts with a field load that rewrites each field before it is read, so no
  port sees it); a carry term of one lane that is 1 only for a field beyond
  +/-8191, which the specification's sizes never reach from the top; and
  group 6's accept-register clock gate with its clock inverted, which loads
  half a cycle early from inputs that are already stable, invisible in
  zero-delay RTL simulation.
- Size: the core places about 274,000 cells against the plan's 116,000,
  since `VARS_PER_PART` stays 128 (specification, section Size).
- Open or weak: hold at the top is +0.8 ps at FF, met but thin, and flat
  timing reads the same; sign-off's DRC samples windows (73 of 364 at the
  partition, 361 of 1,802 at the top); the Liberty views carry scan_clk
  arcs in every mode, and read port slack tens of ps away from the layout
  (doc/handoff.rst, section Limits of the views); the bench's runs
  took 38 to 39 s together under load (sign-off's figure
  rtl_simulation_s), close to the 40 s that sign-off's guide asks for; the
  partition's lock check was not applicable in the run's clone (the same
  files give LOCK PASS in main, and the top's sign-off compared them).
  Release 1.1: best_iteration[21] stuck at 0 survives sign-off's mutant
  check (caught only by the long run of runs/014, which covers bits 22 and
  23 as well), and the 2^24 wrap runs in RTL only in that long run
  (ITER_COUNT and BEST_ITER; FLIP_COUNT's wrap in the model only).
  Releases 1.2 and 1.3: the partitions' timing views hold no OCV derate
  (write_timing_model leaves them out; `make report-view-derate`), so the
  top's sign-off and repair read hold at every partition input about 5%
  of the partition's clock latency and data delay better than flat timing
  does, about 15 ps at FF; the top's repair has no margin for it, and the
  two scan entries it left short were mended by hand-listed swaps, checked
  by flat timing (t13c's chain 16 entry +6.0 ps flat, +20.4 ps in
  sign-off). The flat check reads the hand-off
  SDC since its port reference moved into a partition in a flat session
  (runs/017); the flat figures of releases 1.0 and 1.1 above came from the
  check before that change, and were not run again, since their databases
  are not on this machine. 1.3's setup is +9.9 ps against 1.0's
  +143.4 ps: its worst path carries four RVT hold cells (473.6 ps at SS)
  from the tree stage's hold repair, whose hold paths keep +58.9 ps or
  more at FF on the final layout; a same-footprint swap to faster twins
  was not run (runs/017); ID reads 0x414E4302
  in releases 1.1, 1.2 and 1.3 alike, so software cannot tell whether
  the memory write mend is in; with `+test=memory_write` (about 12 s
  alone) the bench's runs together exceed the 40 s of the guide above.
