Design review
=============

Faults were found in the plan before design work, each with a failing case
worked through the requirements and the plan. R13 to R15 came from a second
reading. Each fix is in the specification, and each finding
names the testbench run or flow check that covers it. Bench runs are named by
their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A written initial state applied as plain flips leaves E unchanged, since
       the top takes dE only from the tree's pick. With h(3) = 40 and x(3)
       forced to 1, every later E is 40 low and a worse state is kept as best.
     - A forced evaluation accepts only the target in its partition, cand_delta
       carries its dE, and the top applies it as any flip. Offset held. Best is
       set after the last forced flip.
     - bench ``forced`` (cases forced and forced_only: E, state and best against the model)
   * - R2
     - high
     - A coupling or bias write during a run leaves fields stale. J(0,1) moved
       from 0 to 3 with x(1) = 1 leaves f(0) 3 low, and a later flip of x(1)
       subtracts the new value.
     - Memories are written only while idle. A stream word for this core
       during a run is dropped and a register-port commit is acknowledged with
       no effect, each with a sticky status bit.
     - bench ``control``
   * - R3
     - medium
     - The 256x128 macros have no bit mask, so a 32-bit write of one coupling
       word would also write the other 96 bits.
     - The register port fills a 128-bit staging register with four writes and
       commits it as one word through the load path.
     - bench ``control``, ``stream``
   * - R4
     - medium
     - A second run starts from the previous run's x, while the field load
       sets f = h, so every field misses the rows of the variables left at 1.
     - The field load clears x in every partition, and E, the mirror and the
       offset at the top. A written state follows as forced evaluations.
     - bench ``control``, ``anneal``
   * - R5
     - medium
     - A stream write to the schedule memory in the cycle a run moves to a new
       step loses the write or gives the step a wrong temperature. The bias
       memory meets the same case at run start.
     - Covered by R2: no memory is written during a run.
     - bench ``control``
   * - R6
     - high
     - rst_n after the clk side raised its acknowledge lets reg_ack rise during
       the reset with cleared read data. With reg_rst_n alone, a request still
       reaches the clk side and a write is taken while the port is in reset.
     - reg_rst_n is also synchronized into clk and no request is taken while
       either reset is asserted. The clk half of the handshake is reset only by
       reg_rst_n, and the read data hold register has no reset. The interface
       document gives each outcome.
     - bench ``control``
   * - R7
     - high
     - A rotation counter inside a chain loads shift data and opens the group
       gates at random. Outside the chains but counting on every edge, one
       capture pulse moves it on, and chains 0 to 7 unload one bit short.
     - The counter and the gate enables stay out of the chains. The counter
       holds the partition 0 state whenever scan_en is low and counts only in
       shift.
     - bench ``scan``; the scan shift simulation on the final netlist
   * - R8
     - high
     - rst_n held for 8 cycles in the middle of a frame for core 7 makes the
       load engine decode the next coupling word as a header and write core 7's
       data here.
     - A header is only the first valid word after a word with last, tracked by
       a flag with no reset. The core number comes out of reset matching no
       core. The loader starts with a word with last.
     - bench ``control``, ``stream``
   * - R9
     - high
     - Static IR left at the typical corner reads about 2.8% where SS gives
       more, against a requirement set at SS.
     - The power corner is SS at both levels. The shift IR script uses SS too.
     - sign-off ``ir`` at both levels; ``make report-shift-ir-partition``
       and ``-core`` (run of record, p8 and t8, in runs/011)
   * - R10
     - medium
     - With alternating bumps at 50 um each rail has one bump per 5,185 um2,
       and the top's drop over a macro band is about 2.8% with pad-wide
       sources.
     - The IR share is 2.1% for the top and 0.3% for each partition. Each bump
       is modelled as source points on the M9 straps under its pad, and the M8
       and M9 straps are sized from this case.
     - sign-off ``ir`` at both levels (p8 and t8 in runs/011: 0.249% and
       1.749% at worst); the top grid's derivation in the specification
       (section Power grid)
   * - R11
     - medium
     - The cell limits (52,000 and 24,000) are twice the estimates, so the size
       check alone allows three times the requirement.
     - Not changed. The size is held by VARS_PER_PART at the first synthesis,
       by 53% utilization and by the die area that joins the limits at RTL
       freeze.
     - cell counts in the run records and the specification's corrected
       size (section Size); p8 and t8 in runs/011
   * - R12
     - medium
     - The macro band fixes the partition width, so with a fixed spine the
       first cut leaves 2% of area margin and a smaller cell area misses 1.6:1.
     - The measured cell area at 53% sets the partition height, the die is held
       at 1.6:1 and the spine takes what is left.
     - floorplan check script at both levels (``make partition-check`` on
       p8, ``make top-check`` on t8's placed top, runs/011)
   * - R13
     - high
     - Run A ends with best energy -5000. A new problem is loaded and run B has
       no forced flip. Best was set only after the last forced flip, so run B,
       reaching -3000, reports run A's best energy and state.
     - Every field load sets the best energy to 0 and the best state to all
       zeros, and the last forced flip sets them again.
     - bench ``anneal`` (case best_reset after anneal_a)
   * - R14
     - medium
     - A coupling frame arrives during a run and the run ends in its middle.
       The rest of the frame is then taken or not, and at which address,
       depending on how dropped words were counted. Staging writes dropped in a
       run would mix old and new data at the next commit.
     - Once a word of a frame is dropped, the rest of the frame through its last
       word is dropped too. Staging writes are always taken and only the commit
       is dropped during a run, so a commit writes the four words last written.
     - bench ``control``
   * - R15
     - medium
     - The partition width is fixed at 230 um and the die at 1.6:1, so the
       first cut leaves a 45.6 um spine, below the 46 um minimum, and 2% more
       cell area leaves 40.6 um, too little for the 42 um SRAMs, after the
       outline is locked.
     - The lane-channel width is a floorplan variable, and the outline is sized
       for the final cell area with margin before it is locked.
     - floorplan check script at both levels (runs/011); the outline
       recorded at RTL freeze (specification, section RTL freeze), now held
       by the locked die-area goals

Release 1.1
-----------

Four faults were found in the plan of release 1.1 (the BEST_ITER register and
ID revision, as a functional ECO on release 1.0's routed top) before the ECO
was written. The fix of each is in the plan and in this project's ECO; the
last column names the test or run that covers it. Rows whose run has not been
made say so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The flow's timing ECO stage (flow/scripts/top_eco.tcl) repairs the
       whole top with margins whenever anything fails. The patch's cones carry
       none of 1.0's repair buffers, so a decode net that broke a slew limit
       would start it; it would then put hold cells on the stream crossing at
       +0.8 ps and resize and move 1.0 cells, and [frozen] placement and the
       ECO's goals would fail.
     - The ECO's place stage (flow/scripts/eco_best_iteration.tcl, make
       eco-place) does not run top_eco.tcl. Every 1.0 cell and net is
       dont_touch during its repair and every 1.0 cell is locked during
       legalization, so repair can only size the patch's cells and buffer its
       nets; the script stops if a 1.0 cell changed or moved. The patch is
       routed in a scratch session with every other 1.0 wire held, and only
       its wires are spliced in (make eco-route, eco-layout); local rounds
       then route again only the nets that the routing check names.
     - ECO sign-off: frozen (placement) and the goals on cells_added,
       cells_removed, cells_moved and nets_rerouted, on run e7 (runs/012,
       536 nets rerouted, failed) and run e17 (runs/013, Release 1.1: the
       patch routed with 1.0's wires held; SIGNOFF PASS, 272 nets
       rerouted)
   * - E2
     - high
     - The read mux has no register of its own, so its first registers are
       read_hold. Copying their fan-in cones copies the whole mux (about 62
       inputs a bit) and strips the wires of 384 of the 512 state nets.
     - Gates at read_hold's D inputs only: a NOR2 and an OR2 a bit, the decodes
       of words 11 and 0. The plan's change of ID's constant bits cannot be
       made, since synthesis folded them into the mux: the word-0 decode masks
       bit 0 and sets bit 1 (specification, Register port).
     - ECO sign-off: equiv against the resynthesized patched RTL and rtl
       against the patched RTL (runs/012); BEST_ITER and ID checks in the
       patched bench's existing runs, ID read in the four-state reset simulation on the ECO
       netlist
   * - E3
     - medium
     - STEPS is 9 bits, so 257 steps of 65,535 iterations make 16,842,495
       evaluations, and a best at evaluation 16,777,300 reads 84 in BEST_ITER.
     - BEST_ITER counts modulo 2^24 as ITER_COUNT does, and the interface
       states the wrap for both.
     - model tests test_best_iteration_wraps_with_iter_count and
       test_counters_wrap_at_24_bits; the long case wrap24 on the patched RTL
       (make eco-long-wrap, 16.8 M evaluations in 98 minutes, runs/014), on
       which a saturating iteration counter fails; not in the bench, and
       FLIP_COUNT's wrap only in the model
   * - E4
     - medium
     - One new flop a segment beside placed neighbours would put 15 or more of
       the 24 new flops between flops of other clock branches, adding 15 to 30
       shift paths across branches.
     - The new flops join the segments that carry best_state flops, ahead of
       a best_state flop whose predecessor is a best_state flop on the same
       clock leaf net, so every new shift path stays on the best-capture
       branch. t8 has six such segments, not eight, so each takes four.
     - scan balance and shift simulation of all 32 chains on the ECO netlist
       (make eco-scan, runs/012); ECO sign-off timing in shift mode

Release 1.2
-----------

Five faults were found in the plan of release 1.2, the 1.0 GHz grade of
release 1.1 with the same function, pins and outline, before any grade run.
The fix of each is in the plan and in this project's grade.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - A grade parameter in rtl/ fails the RTL freeze check on every landing,
       and a grade patch in eco/ lands in release 1.1's build, whose bench
       then runs at 1.176 ns against a 1.0 ns constraint.
     - Grade patches live in grades/1g and apply after release 1.1's to a
       copy under build/1g. rtl/, eco/ and the freeze table are untouched.
       The grade's design files set clk to 1.0 ns at both levels.
     - make rtl-freeze-check (in CI); the grade's bench at 1.0 ns
       (signoff/anc_partition_1g.toml, bench, runs/015); the 1.0 and 1.1
       stamps unchanged by the grade's commits
   * - F2
     - medium
     - Flat synthesis merges registers with the same inputs, so copies of
       odd_phase per lane group fold back into one flop and the worst path
       gains nothing.
     - The copies are a kept instance of anc_lane_control in each lane group
       (SYNTH_KEEP_MODULES), and the synthesized netlist is counted before
       placement.
     - scripts/count_copies.py after the grade's synthesis (8 instances of 5
       flops, fails on any other count); runs/015, g1 against g2
   * - F3
     - medium
     - A [frozen] table against release 1.0's pins needs t8's routed
       database, so the grade from a clean checkout would first rebuild
       release 1.0.
     - Release 1.0's core LEF and pin table are committed under
       designs/release-1.0 by make handoff-release-views, and the grade's
       views are held to them with [[rebuilt]].
     - sign-off rebuilt check of signoff/anc_core_1g.toml: g6 fails it, its
       pins placed by the pin placer (runs/016); g7 keeps release 1.0's pins
       and has not been signed off
   * - F4
     - medium
     - The partition's worst supply node sits beside an SRAM clock buffer,
       whose current scales with the clock (0.249% x 1.176 = 0.293% against
       0.3%), and the drop is read only after routing.
     - The drop is read on the clock-tree database with the 1.0 GHz
       workload's activity, and the grid is strengthened before routing above
       0.28%.
     - make GRADE=1g report-anneal-ir-partition on g2's clock tree: 0.221%
       and 0.233% (runs/015), so the grid stayed; sign-off's ir check on the
       routed partition: 0.244% (g2, SIGNOFF PASS)
   * - F5
     - medium
     - The stream input window left out 35 ps of uncertainty and the 5% early
       derate on the stream branch, and took t8's 271 ps offset as fixed.
     - The offset of the mean clock arrival from the stream branch is checked
       at the top's clock-tree stage, at most 300 ps at SS.
     - make report-clock (branch offset; t8 reads 271.4 ps, and the check
       fails with a 100 ps limit); the grade's top: 305.6 ps on the tree
       stage's estimates (g4, over the limit) and 287.8 ps routed (g6), with
       the stream inputs at +95.9 ps at the tree (runs/016); g7 not yet read
