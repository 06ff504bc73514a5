Nueces-ANC hand-off
===================

The annealing chip carries 16 copies of ``anc_core``. Each copy is one
hardened block that holds four copies of the hardened partition
``anc_partition`` and 34 SRAM macros in all. The chip team places and
connects the copies from the views below without opening the block, as the
integration notes (*Nueces-ANC integration notes*) describe. ``make
handoff`` collects the views from the final results of both levels into
``build/handoff/anc_core/``.

This document describes the views, how they are built and checked, and
the figures that go with them. Every figure comes from the run of record
(runs/011), which built both levels from a clean checkout to their final
databases, signed both off, and built the views from those databases.

Views
-----

================================  ======================================================================
file                              contents
================================  ======================================================================
``gds/anc_core.gds``              the top's final layout, with the partition's layout merged into the
                                  ``anc_partition`` cell of its four instances
``lef/anc_core.lef``              the abstract: outline, signal and supply pins, and every layer that
                                  the core uses blocked over its whole area
``lib/anc_core_slow.func.lib``    timing model of func at SS, 0.63 V, 100 C, arcs against clk and
                                  reg_clk
``lib/anc_core_slow.test.lib``    timing model of shift and capture at SS, arcs against scan_clk
``lib/anc_core_fast.func.lib``,   the same at FF, 0.77 V, 0 C
``lib/anc_core_fast.test.lib``
``lib/anc_core_typ.func.lib``,    the same at TT, 0.70 V, 25 C
``lib/anc_core_typ.test.lib``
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
- Build times: the GDS writer stamps every BGNLIB and BGNSTR record with the
  time of writing, and the SPEF writer its ``*DATE`` line, so two builds from
  the same databases would give different files.
  ``scripts/handoff/build_time.py`` copies the GDS with every date field
  zero, as KLayout writes a GDS with its time stamps turned off, and each
  SPEF with ``*DATE ""``. No other byte changes. After every other step,
  ``make handoff-build-time`` reads every view and fails on a GDS date that
  is not zero, a ``*DATE`` that is not empty, or a date or time of day
  anywhere in a text view.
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
  without the 5% derates on a scratch design and again on p8's slow view),
  so a chip session that reads the hand-off SDC applies its derates to
  them once. That view holds every mode's arcs, since the test pins are
  free in the flow's constraints. Held by case analysis in the writer's
  session instead, they made it leave out nearly every arc (t8 at FF: 10
  timing groups of about 1,200). ``scripts/handoff/mode_view.py`` therefore
  writes each mode's view from the view of all modes: the func view keeps
  the timing groups against clk and reg_clk, and the test view, read in
  shift and capture, those against scan_clk. Each fails unless it removes
  groups and keeps some of its own clocks.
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
  comparison's slack table records, but not against the view, and on a
  port whose slack against the view lies more than 100 ps from its slack on
  the layout (``HANDOFF_AGREEMENT``). The views read within 70 ps of the
  layout in the run of record, while a view or SDC with the wrong clocks is
  hundreds of ps away. rst_n and reg_rst_n are compared for being timed
  only, in every mode: in func they carry a maximum delay to their first synchronizer
  stage that ignores the clock latency, which the view's check arcs hold,
  so the view reads them 282 to 623 ps better than the layout. A port
  that reaches no instance pin, such as an address bit that the core does
  not decode, is untimed in the slack table. It also prints,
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
func SDC without                   SDC check: port slack more than 100 ps from the layout's
``set_propagated_clock``
the func view, split again         ``scripts/handoff/mode_view.py``: no arc against scan_clk
the top's GDS and SPEF as ORFS     build time check: BGNLIB and ``*DATE`` carry the time of
wrote them                         writing
a copy pitch of 1,550 um           chain check: setup at SS
=================================  ===========================================================

The settings at the head of ``flow/handoff.mk`` name the level, so the same
steps can run on another level or database. Another top database with the
same partition, such as that of release 1.1, is built into a folder of its
own, with its work files under ``build/handoff/work/`` and the folder's name::

    make handoff HANDOFF_TOP_RESULTS=build/anc_core_eco/results/asap7/anc_core/base \
        HANDOFF_OUT=build/handoff/anc_core_eco

``make handoff-compare HANDOFF_OUT=build/handoff/anc_core_eco`` then compares
that folder with ``HANDOFF_BASE`` (``build/handoff/anc_core`` by default).
It prints the differences of the LEF and the pin table and fails on any,
since the chip's floorplan is drawn from them. It also lists, for every
Liberty view, the timing groups before and after, those removed and added,
the timing tables whose values changed, and the largest change with its arc.
Timing changes are expected in a new release, so they do not fail it.

Figures of the run of record
----------------------------

Every figure below comes from the run of record (runs/011): the partition
p8 and the top t8, with the hand-off built from their final databases.
Each table gives the make target that produces its figures. Sign-off's
figures are also recorded in ``runs/signoff.csv``.

Timing
~~~~~~

Worst slack in ps, with extracted parasitics and 5% OCV. The partition and
the top come from sign-off, which times every mode at every corner on each
level's layout, one corner at a time (``make signoff-partition``, ``make
signoff-core``; both run in ``make signoff``). Flat timing across both
levels comes from ``make report-flat``, which reads both final netlists,
the top's SPEF and the partition's SPEF for each of its four copies, with
the hand-off SDC of each mode and corner, one mode and corner to an sta
session. The hand-off SDC gives the core's mean clock arrival as a number,
so the ports count from the core's own registers, as in sign-off. The
figures below came from the check as it was before: it read the top's
constraints, whose at_mean_arrival then took the mean over the partitions'
registers too.

=========  =======  ==========  ========  ========  ========  =======  =======  =======
level      mode     source      setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=========  =======  ==========  ========  ========  ========  =======  =======  =======
partition  func     sign-off    +18.9     +225.2    +251.5    +20.0    +10.9    +5.2
partition  shift    sign-off    +771.5    +891.2    +961.6    +20.0    +10.9    +5.2
partition  capture  sign-off    +771.5    +891.2    +961.6    +20.0    +10.9    +5.2
top        func     sign-off    +143.4    +400.9    +467.1    +0.9     +1.3     +0.8
top        shift    sign-off    +483.6    +637.9    +728.2    +0.9     +1.3     +0.8
top        capture  sign-off    +483.6    +637.9    +728.2    +0.9     +1.3     +0.8
flat       func     report      +18.9     +287.2    +426.0    +0.9     +1.3     +0.8
flat       shift    report      +505.3    +638.6    +720.8    +0.9     +1.3     +0.8
flat       capture  report      +505.3    +638.6    +720.8    +0.9     +1.3     +0.8
=========  =======  ==========  ========  ========  ========  =======  =======  =======

The worst hold path is the top's own at every corner, in every mode and
flat alike: the flat sessions read the same +0.9, +1.3 and +0.8 ps as the
top's sign-off, so no path across the partition boundary is worse than the
top's own. Flat setup at SS is the partition's +18.9 ps.

The chip-level figures come from the hand-off's own checks:

==============================================  ===============  ==========================
figure                                          value            source
==============================================  ===============  ==========================
copy-to-copy setup at SS, 550 um pitch          +549.9 ps        ``make handoff-chain``
copy-to-copy hold at FF, 550 um pitch           +153.9 ps        ``make handoff-chain``
length of the 130 copy-to-copy links            20.7 to 22.6 um  ``make handoff-chain``
insertion delay at the stream registers, SS     329.2 ps at the  ``make report-clock``
                                                latest, mean
                                                303.0 ps
mean arrival of clk at the top's registers      574.3 ps SS,     ``make handoff-sdc``
                                                419.7 ps TT,
                                                335.5 ps FF
==============================================  ===============  ==========================

Both chain figures come from the func views, whose hold reads at most
34.0 ps better than the layout at an output and 20.8 ps at an input at FF
(see Limits of the views), so the copy-to-copy hold on the layout is at
least +99 ps.

Static IR drop
~~~~~~~~~~~~~~

Worst static drop as a share of 0.63 V at SS, 100 C, with the supplies
entering at the bumps (the top, 270 source points under its 60 bumps) or at
the partition's M6 pins (the partition). The specification's limit is 3%
per rail at 1.25 times the workload power, shared as 2.1% for the top and
0.3% for each partition at 1.0 times, and the drops of the two levels add.
The 1.25 times rows of the anneal workload are 1.25 times sign-off's figure,
since a static drop scales with the currents; the shift script computes
both factors.

========  ====  ======  =========  =======  =======  =======
workload  rail  factor  partition  top      sum      limit
========  ====  ======  =========  =======  =======  =======
anneal    VDD   1.0     0.249%     1.725%   1.974%   2.4%
anneal    VDD   1.25    0.311%     2.156%   2.467%   3.0%
anneal    VSS   1.0     0.248%     1.749%   1.997%   2.4%
anneal    VSS   1.25    0.310%     2.186%   2.496%   3.0%
shift     VDD   1.0     0.116%     1.127%   1.243%   2.4%
shift     VDD   1.25    0.144%     1.408%   1.552%   3.0%
shift     VSS   1.0     0.113%     1.030%   1.143%   2.4%
shift     VSS   1.25    0.141%     1.289%   1.430%   3.0%
========  ====  ======  =========  =======  =======  =======

Activity sources:

- Anneal: sign-off's power and IR checks on the bench's ``workload`` test,
  a high-temperature anneal that accepts a flip in every iteration, from
  12,451 to 21,012 ns of its 22,492 ns run, with activity on 100% of the
  pins (204,485 at the partition, 66,907 at the top, each partition copy
  counted with its own run's 60.27 mW). The SRAMs take 4 mW for each
  256x128 and 1.5 mW for each 256x32. The activity comes from a simulation
  without cell delays, so glitch power is left out.
- Shift: the staggered shift simulation of the final netlists (``make
  report-shift-ir-partition``, ``make report-shift-ir-core``), 900 random
  steps of five scan_clk cycles, of which the steps after the longest chain
  has filled are kept: at the partition 421 steps from 18,367.5 to
  23,630.0 ns with activity on 100% of 205,191 pins, at the core 322 steps
  from 22,080.0 to 26,105.0 ns with activity on 99.5% of the top's 67,533
  pins (360 unannotated) and 100% of each partition copy's, each copy's
  power worked out in a session of its own. The SRAMs take the same fixed
  power as in the anneal workload.

Hold cells
~~~~~~~~~~

Hold cells as a share of standard-cell area, limit under 8% in func and in
shift (``make report-hold``). One flow constraint file repairs hold for both
modes together and the database does not record the mode that a buffer was
added for, so the total stands for both, and the split by the pins that the
cells drive is a guide (a cell that leads to both counts in both).

=========  ==============================  ==========================  ==========================
level      total                           leading to functional pins  leading to scan inputs
=========  ==============================  ==========================  ==========================
partition  3.15% (3,084 cells, 224.8 um2)  1.57%                       1.58%
top        4.74% (1,432 cells, 141.3 um2)  3.57%                       1.22%
=========  ==============================  ==========================  ==========================

Power
~~~~~

Power in mW at SS with the SRAM figures above.

========  =========  ==================  =========================
workload  partition  core, from bumps    source
========  =========  ==================  =========================
anneal    60.27      254.5               sign-off's power check, both levels
shift     36.5       151.4               ``make report-shift-ir-partition``, ``make report-shift-ir-core``
========  =========  ==================  =========================

Limits of the views
-------------------

- The kit has no layout for its fakeram macros, so the GDS holds them as
  empty cells named after the macros.
- Every view uses the SRAMs' typical model, so timing through the bias and
  schedule SRAMs and through the partitions' coupling SRAMs is an estimate
  at every corner.
- The func view holds no arc against scan_clk and the test view none
  against clk or reg_clk, but neither depends on scan_en: the test view
  serves shift and capture alike, with the worse of the scan and the
  functional path into each flop. Case analysis in a chip session cannot
  reach the clock muxes inside the cell.
- The views are not OCV-aware. ``write_timing_model`` writes one table per
  arc without derates, and the chip's SDC derates the cell's output arcs
  like any cell. Against the layout, port slack read from the views
  differs as below (``make handoff-sdc-check``, the run of record's t8;
  above zero the view reads more slack than the layout):

  ======  =========  ================  ================  ================  ================
  corner  view       output setup ps   output hold ps    input setup ps    input hold ps
  ======  =========  ================  ================  ================  ================
  SS      func       -39.5 to -3.4      +34.0 to +66.7    +22.0 to +48.8    +7.0 to +36.7
  SS      test       -32.8 to -1.5      +27.3 to +65.6    +18.5 to +61.8    +16.5 to +54.7
  FF      func       -19.4 to -4.0      +18.9 to +34.0    +15.2 to +27.5    +4.0 to +20.8
  FF      test       -15.8 to -3.0      +15.5 to +33.7    +13.5 to +39.9    +9.3 to +32.8
  ======  =========  ================  ================  ================  ================

  Hold read from the views is optimistic by up to the largest figure of
  its column, so a chip-level timing from the views needs that much hold
  margin at the core's pins, or the netlists and SPEF of the hand-off,
  which time the core as sign-off does. The chain check below keeps its
  margin far above it. rst_n and reg_rst_n are left out of the table (see
  SDC check); the test view's figures hold for shift and capture alike.
- The constraint generator, its comparison and both chip-level checks ran
  on the run of record's final databases (runs/011), and each bad input of
  ``make handoff-fail`` failed as listed. Before that they ran on p8 alone
  as a level of its own, and on a small routed stand-in of the core's
  ports kept outside the repository.

Release 1.1
-----------

Release 1.1's views come from the ECO's signed-off final top (run e17,
runs/013) and p8's final partition, by ``make eco-handoff``, which builds
them into ``build/handoff/anc_core_eco`` and compares them with 1.0's
(``make handoff-compare``). They supersede the views first issued for 1.1
from run e7 (manifest c3cb1606...61f4), whose database rerouted 536 nets
against the ECO's bound of 396 and was never signed off. On e17:

- LEF and pin table: equal to 1.0's, 0 lines differ in either.
- Unchanged files: the partition's netlist and SPEF, the LEF and the pin
  table. Changed: the GDS, the top's netlist and SPEF, every Liberty view
  and every SDC file, whose mean clock arrival moved with the 24 new
  registers (clk at SS: 574.3 to 574.5 ps), and with it the port budgets
  written from it.
- Liberty views: the same timing groups as 1.0's in each (617 in the func
  views, 613 in the test views; none removed or added), with changed table
  values:

  ======================  ==============  ==================  ============================================
  view                    tables changed  largest change, ps  at
  ======================  ==============  ==================  ============================================
  anc_core_fast.func.lib  1,273           12.136              reg_wdata[17] setup_rising reg_clk fall_constraint
  anc_core_fast.test.lib  1,265           11.889              reg_wdata[17] setup_rising scan_clk fall_constraint
  anc_core_slow.func.lib  1,288           22.814              reg_wdata[17] setup_rising reg_clk fall_constraint
  anc_core_slow.test.lib  1,280           22.397              reg_wdata[17] setup_rising scan_clk fall_constraint
  anc_core_typ.func.lib   1,280           15.962              reg_wdata[17] setup_rising reg_clk fall_constraint
  anc_core_typ.test.lib   1,272           15.643              reg_wdata[17] setup_rising scan_clk fall_constraint
  ======================  ==============  ==================  ============================================

  The largest changes are on reg_wdata[17]'s setup arcs. The ECO puts one
  hold cell (HB1xp67) ahead of u_register_port/request_wdata[17]'s D pin,
  so the pin's setup budget at the chip grows by up to 22.8 ps at SS.
- Two copies on the chain at a 550 um pitch: setup +549.7 ps at SS, hold
  +154.1 ps at FF (1.0: +549.9 and +153.9).
- Every SDC file times all 432 ports as its source within 0.05 ps on the
  ECO's layout; no view carries a build time.
- ``manifest.sha256``: sha256 05526347327fdab889db11eb8ea931629fbb5504570e8eaaa4e591e3970b0c9d,
  the same from two builds (``build/handoff/anc_core_eco`` and
  ``build/handoff/anc_core_eco_again``, three threads each).

Release 1.3
-----------

Release 1.3's views come from its signed-off top (run t13c, runs/017: t13b's
layout with the scan-input hold swaps) and p8's final partition, by ``make
handoff-850m``, into ``build/handoff/anc_core_850m``. They supersede t13b's
(manifest e81f5542...d4e5).

- LEF and pin table: equal to designs/release-1.0's, as sign-off's rebuilt
  check also reads.
- Every SDC file times all 432 ports as its source within 0.05 ps on the
  layout (func at SS: setup 9.9 ps, hold 36.2 ps; at FF: hold 8.2 ps).
- Two copies on the chain at a 550 um pitch: setup +550.8 ps at SS, hold
  +151.1 ps at FF. The RVT stream flop u_stream/stage1[0] takes 10.8 ps
  more of the link's setup than t13b's LVT one (+561.6 ps).
- ``manifest.sha256``: sha256 e9e459326aa092f99fc7c1a5e14afe04a29686474d44daec977f3dbb62986c46,
  the same from two builds (``build/handoff/anc_core_850m`` and
  ``build/handoff/anc_core_850m_again``, three threads each).

Release 1.2
-----------

The 1.0 GHz grade's views come from run g9 (g8's layout with the
scan-input hold swaps) and the partition g2 (runs/015, runs/016), by ``make
handoff-1g``, into ``build/handoff/anc_core_1g``. They supersede g8's
(manifest 41688c54...85df4).

- LEF and pin table: equal to designs/release-1.0's.
- Every SDC file times all 432 ports as its source within 0.05 ps on the
  layout (func at SS: setup 37.4 ps; at FF: hold 5.1 ps).
- Two copies on the chain at a 550 um pitch: setup +354.3 ps at SS (1.0 ns),
  hold +184.3 ps at FF (g8: +365.0 ps and +184.3 ps).
- ``manifest.sha256``: sha256 b4010e9d53a00546cecd6601e4159408e189b7a1025052d97df8865bc29ff498,
  the same from two builds (``build/handoff/anc_core_1g`` and
  ``build/handoff/anc_core_1g_again``, three threads each).

The other figures of this document are 1.0's; the sign-off and own-check
figures of releases 1.1, 1.2 and 1.3 are in runs/013, runs/016 and
runs/017.
