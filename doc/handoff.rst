Nueces-ANC hand-off
===================

The annealing chip carries 16 copies of ``anc_core``. Each copy is one
hardened block that holds four copies of the hardened partition
``anc_partition`` and 34 SRAM macros in all. The chip team places and
connects the copies from the views below without opening the block, as the
integration notes (*Nueces-ANC integration notes*) describe. ``make
handoff`` collects the views from the final results of both levels into
``build/handoff/anc_core/``.

This document is the plan of the views and of the figures that go with
them. The run of record builds both levels from a clean checkout to their
final databases and runs sign-off on them. Its figures go into the tables
below, where every cell marked "to come" is filled from that run.

Views
-----

================================  ======================================================================
file                              contents
================================  ======================================================================
``gds/anc_core.gds``              the top's final layout, with the partition's layout merged into the
                                  ``anc_partition`` cell of its four instances
``lef/anc_core.lef``              the abstract: outline, signal and supply pins, and every layer that
                                  the core uses blocked over its whole area
``lib/anc_core_slow.lib``         timing model at SS, 0.63 V, 100 C
``lib/anc_core_fast.lib``         timing model at FF, 0.77 V, 0 C
``lib/anc_core_typ.lib``          timing model at TT, 0.70 V, 25 C
``netlist/anc_core.v``            the top's final netlist, with the partitions as instances of
                                  ``anc_partition``
``netlist/anc_partition.v``       the partition's final netlist
``spef/anc_core.spef``            the top's extracted parasitics
``spef/anc_partition.spef``       the partition's extracted parasitics, for each of its four instances
``sdc/anc_core_CORNER.MODE.sdc``  the constraints of func, shift and capture at slow, fast and typ, nine
                                  files that read without the sign-off command
``anc_core.pins.rst``             the pin order
``manifest.sha256``               the sha256 of every other file, for ``sha256sum -c``
================================  ======================================================================

The Liberty views carry timing only, with no power or leakage tables.

Building the views
------------------

``make handoff`` reads the final results of both levels, so it runs after
``make partition-final partition-abstract top-final`` (``make signoff`` runs
them too). From the top it takes ``6_final.odb``, ``.gds``, ``.v`` and
``.spef``, and from the partition ``6_final.v``, ``6_final.spef`` and the
abstract's Liberty views ``anc_partition_slow.lib``, ``_fast.lib`` and
``_typ.lib``. The folder is emptied first and ``manifest.sha256`` is written
last, so a folder without a manifest is incomplete. Every step stops on a
missing input.

- GDS: ORFS merges the partition's ``6_final.gds`` into the top's, but only
  when it is named to the merge. Without it the partition stays an empty cell
  of the same name. ``scripts/handoff/check_gds.py`` therefore fails unless
  ``anc_partition`` is placed in ``anc_core`` and holds shapes of its own.
- LEF and pin order: ``flow/scripts/handoff_physical.tcl`` writes the
  abstract with ``write_abstract_lef -bloat_occupied_layers``, as the
  partition's abstract is written, and the pin table from the same database.
- SPEF: the SPEF that ORFS writes at the end of each level's flow. Where a
  level has none, ``flow/scripts/handoff_extract.tcl`` extracts it with the
  kit's rules from the final database and stops if that database has no
  detailed routing. The kit's rules hold one process corner, so one SPEF per
  level serves all three corners.
- Liberty: ``flow/scripts/handoff_timing.tcl`` runs ``write_timing_model``
  in one openroad session per corner. With several corners loaded in one
  session the fast view takes the slow corner's clock to output. Each
  session loads the kit's libraries of its corner, the partition's view of
  the same corner and the SRAM view, and reads the final SPEF and a copy of
  the func constraints without ``set_driving_cell``, because the timing
  model would count the clock port's driving cell into every arc. The arcs
  carry no derate (``write_timing_model`` gave the same arcs with and
  without the 5% derates on a scratch design), so a chip session that reads
  the hand-off SDC applies its derates to them once.
- SDC: the block's constraints count each port budget from the mean clock
  arrival at the top's registers, which sign-off's ``at_mean_arrival``
  finds on the layout as a reference register. ``flow/scripts/handoff_sdc.tcl``
  reads each mode's constraints on the final database with its SPEF, as
  sign-off reads them, and writes them again with that arrival as a number:
  an input delay adds it and an output delay subtracts it, against the
  clock's edge at the core's clock port. Timed as one Liberty cell, the core
  has that port as its clock pin and its internal latency inside the arcs,
  so these delays time the same paths. A -max delay counts from the
  reference register's late arrival and a -min delay from its early
  arrival, as sign-off times the reference pin. Each mode is generated from
  every file that sign-off reads for it, in its order: for the partition's
  func that is ``anc_partition.func.sdc`` and then
  ``anc_partition.func_signoff.sdc``, whose false path from scan_in holds
  for the flip-flops' scan inputs once scan_en is held low. The file ends
  with ``set_propagated_clock [all_clocks]``: the view's arcs hold the
  core's own clock latency, and on an ideal clock OpenSTA takes the view's
  clock tree delay off every arc, so the delays above would count the
  latency twice. The branches that only the flow reads are left out, and
  the SRAM derates apply only where the SRAM cells are loaded. The arrival differs at every corner, so each mode and
  corner has a session and a file of its own. The session stops if the SPEF
  names a net or instance that the database lacks.
  ``flow/scripts/handoff_sdc_compare.tcl`` then reads each generated file on
  the same database, without the sign-off command, and fails unless every
  port's setup and hold slack is that of the source within 0.05 ps.
- SDC check: ``make handoff-sdc-check`` reads each mode's generated file in
  sta against the Liberty view of its corner, slow and fast, as the one cell
  of a netlist, with the kit's cells and nothing else
  (``flow/scripts/handoff_sdc_check.tcl``). It
  fails on any warning or error while reading, such as an unknown command or
  an object that matches nothing, on an input that has no input delay, no
  case value and no timed path, on an output that is an unconstrained
  endpoint, and on a port that the constraints time on the layout, as the
  comparison's slack table records, but not against the view. It also prints,
  for inputs and outputs and for setup and hold apart, the range of each
  port's slack against the view less its slack on the layout; the clock
  ports are left out of that range, since their slack on the layout is that
  of the core's inner paths. These ranges are the view's error (see Limits
  of the views), and the check does not judge them.
- Chain check: ``make handoff-chain`` times two copies on the problem chain
  (``flow/scripts/handoff_chain.tcl``), the stream links drawn from the pin
  table at the pitch of the integration notes, setup with the slow view and
  hold with the fast view, each with the func SDC of its corner. It fails on
  negative slack.

``make handoff-fail`` runs the checks on bad inputs, on which each must fail
(``tests/cases/handoff/``):

=================================  ===========================================================
bad input                          must fail in
=================================  ===========================================================
merged GDS with the partition's    ``scripts/handoff/check_gds.py``
cell emptied
the partition's placed database    extraction: no detailed routing
the top's placed database with     ``handoff_sdc.tcl``: SPEF names that the database lacks
the final SPEF
func SDC with a stream input       ``handoff_sdc_compare.tcl``: slack differs from the source
delay 10 ps late
func SDC with the source's         SDC check: reading stops on an unknown command
``at_mean_arrival`` call
func SDC with the SRAM derate      SDC check: warning, the cell matches nothing
unguarded
func SDC without the stream        SDC check: unconstrained endpoints
output delays
a copy pitch of 1,550 um           chain check: setup at SS
=================================  ===========================================================

The settings at the head of ``flow/handoff.mk`` name the level, so the same
steps can run on another level or database.

Figures of the run of record
----------------------------

Each table gives the make target that produces its figures. Sign-off's
figures are also recorded in ``runs/signoff.csv``.

Timing
~~~~~~

Worst slack in ps, with extracted parasitics and 5% OCV. The partition and
the top come from sign-off, which times every mode at every corner on each
level's flat layout (``make signoff-partition``, ``make signoff-core``; both
run in ``make signoff``). Flat timing across both levels comes from ``make
report-flat``, which reads both final netlists and SPEF files with the func
constraints at SS and FF only, so its shift, capture and TT cells have no
target yet.

=========  =======  ========  ========  ========  ========  =======  =======  =======
level      mode     target    setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=========  =======  ========  ========  ========  ========  =======  =======  =======
partition  func     sign-off  to come   to come   to come   to come  to come  to come
partition  shift    sign-off  to come   to come   to come   to come  to come  to come
partition  capture  sign-off  to come   to come   to come   to come  to come  to come
top        func     sign-off  to come   to come   to come   to come  to come  to come
top        shift    sign-off  to come   to come   to come   to come  to come  to come
top        capture  sign-off  to come   to come   to come   to come  to come  to come
flat       func     report    to come   none      to come   to come  none     to come
flat       shift    none      none      none      none      none     none     none
flat       capture  none      none      none      none      none     none     none
=========  =======  ========  ========  ========  ========  =======  =======  =======

The chip-level figures come from the hand-off's own checks:

==============================================  =======  ========================
figure                                          value    target
==============================================  =======  ========================
copy-to-copy setup at SS, 550 um pitch          to come  ``make handoff-chain``
copy-to-copy hold at FF, 550 um pitch           to come  ``make handoff-chain``
length of the copy-to-copy links                to come  ``make handoff-chain``
insertion delay at the stream registers, SS     to come  ``make report-clock``
mean arrival of clk at the top's registers,     to come  ``make handoff-sdc``
SS, FF and TT
==============================================  =======  ========================

Static IR drop
~~~~~~~~~~~~~~

Worst static drop as a share of 0.63 V at SS, 100 C. The specification's
limit is 3% per rail at 1.25 times the workload power, shared as 2.1% for
the top and 0.3% for each partition at 1.0 times, and the drops of the two
levels add.

========  ====  ======  =========  =======  =======  =======
workload  rail  factor  partition  top      sum      limit
========  ====  ======  =========  =======  =======  =======
anneal    VDD   1.0     to come    to come  to come  2.4%
anneal    VDD   1.25    to come    to come  to come  3.0%
anneal    VSS   1.0     to come    to come  to come  2.4%
anneal    VSS   1.25    to come    to come  to come  3.0%
shift     VDD   1.0     to come    to come  to come  2.4%
shift     VDD   1.25    to come    to come  to come  3.0%
shift     VSS   1.0     to come    to come  to come  2.4%
shift     VSS   1.25    to come    to come  to come  3.0%
========  ====  ======  =========  =======  =======  =======

- Anneal: the activity of the bench's ``workload`` test, a high-temperature
  anneal that accepts a flip in every iteration, between its
  ``anneal_start_ns`` and ``anneal_end_ns`` marks, with 4 mW for every
  256x128 SRAM and 1.5 mW for every 256x32. Sign-off's IR check measures it
  at 1.0 times on each level (``make signoff-partition``, ``make
  signoff-core``). The 1.25 times row is 1.25 times that figure, since a
  static drop scales with the currents.
- Shift: the activity of the staggered shift simulation on the final
  netlists, in the window after the longest chain has filled, so that every
  flop shifts random data. ``make report-shift-ir-partition`` and ``make
  report-shift-ir-core`` give both factors.

Hold cells
~~~~~~~~~~

Hold cells as a share of standard-cell area, limit under 8% in func and in
shift (``make report-hold``). One flow constraint file repairs hold for both
modes together and the database does not record the mode that a buffer was
added for, so the total stands for both, and the split by the pins that the
cells drive is a guide.

=========  =========  ==========================  ==========================
level      total      leading to functional pins  leading to scan inputs
=========  =========  ==========================  ==========================
partition  to come    to come                     to come
top        to come    to come                     to come
=========  =========  ==========================  ==========================

Power
~~~~~

Power in mW at SS with the SRAM figures above.

========  =========  ==================  =========================
workload  partition  core, from bumps    target
========  =========  ==================  =========================
anneal    to come    to come             ``make signoff-partition``, ``make signoff-core``
shift     to come    to come             ``make report-shift-ir-partition``, ``make report-shift-ir-core``
========  =========  ==================  =========================

Limits of the views
-------------------

- The kit has no layout for its fakeram macros, so the GDS holds them as
  empty cells named after the macros.
- Every view uses the SRAMs' typical model, so timing through the bias and
  schedule SRAMs and through the partitions' coupling SRAMs is an estimate
  at every corner.
- The Liberty views are written from the func constraints as the flow reads
  them, with test_mode free, so they hold arcs against clk, reg_clk and
  scan_clk alike, and no arc depends on a mode. A chip-level timing of one
  mode reads that mode's SDC, whose case analysis holds the test pins but
  cannot reach the clock muxes inside the cell. In func the SDC still
  declares scan_clk, so a chip session must keep scan_clk apart from clk and
  reg_clk at the core's pins, as the flow's logically exclusive clock groups
  do. On the scratch design below the func check read the setup slack of
  reg_addr[31] 2.5 ns lower against the view than on the layout, through an
  arc against scan_clk. ``make handoff-chain`` therefore judges only paths
  that clk launches and captures.
- Flat timing across both levels has a target for func at SS and FF only.
- The constraint generator, its comparison, both chip-level checks and
  ``make handoff-fail-sdc`` have been run on a small routed design of our
  own with the core's ports (a 110 x 70 um stand-in, kept outside the
  repository), where every generated file timed all 432 ports as its source
  at every corner and each bad input failed as listed. They have not run on
  the core, which has no final database until the run of record ends.
