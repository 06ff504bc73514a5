Nueces-ANC hand-off
===================

The annealing chip carries 16 copies of ``anc_core``. Each copy is one
hardened block that holds four copies of the hardened partition
``anc_partition`` and 34 SRAM macros in all. The chip team places and
connects the copies from the views below without opening the block.
``make handoff`` collects these views from the final results of both levels
into ``build/handoff/anc_core/``.

Views
-----

===========================  ==========================================================================
file                         contents
===========================  ==========================================================================
``gds/anc_core.gds``         the top's final layout, with the partition's layout merged into the
                             ``anc_partition`` cell of its four instances
``lef/anc_core.lef``         the abstract: outline, signal and supply pins, and every layer that the
                             core uses blocked over its whole area
``lib/anc_core_slow.lib``    timing model at SS, 0.63 V, 100 C
``lib/anc_core_fast.lib``    timing model at FF, 0.77 V, 0 C
``lib/anc_core_typ.lib``     timing model at TT, 0.70 V, 25 C
``netlist/anc_core.v``       the top's final netlist, with the partitions as instances of
                             ``anc_partition``
``netlist/anc_partition.v``  the partition's final netlist
``spef/anc_core.spef``       the top's extracted parasitics
``spef/anc_partition.spef``  the partition's extracted parasitics, for each of its four instances
``sdc/anc_core.*.sdc``       the block's constraints in func, shift and capture, as they are
``anc_core.pins.rst``        the pin order
``manifest.sha256``          the sha256 of every other file, for ``sha256sum -c``
===========================  ==========================================================================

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
  session the fast view takes the slow corner's clock to output. Each session
  loads the kit's libraries of its corner, the partition's view of the same
  corner and the SRAM view, and reads the final SPEF and a copy of the func
  constraints without ``set_driving_cell``, because the timing model would
  count the clock port's driving cell into every arc.

``make handoff-fail`` runs the checks on bad inputs, on which each must fail:
the merged GDS with the partition's cell emptied
(``tests/cases/handoff/empty_block.py``), and extraction of the partition's
placed database. The settings at the head of ``flow/handoff.mk`` name the
level, so the same steps can run on another level or database.

Using the views
---------------

- Each copy is placed from the LEF and streamed in from the GDS. The stream
  enters on the west edge and leaves on the east edge, so a copy flipped
  about the x axis (MX) keeps its stream on those edges, and one flipped
  about the y axis has them swapped.
- ``anc_core.pins.rst`` is generated from the final database by
  ``flow/scripts/handoff_physical.tcl``, as its first line says. It has one
  row per pin with the port's direction, bus width, side, layer and centre,
  listed by side and along each side by position, and a short table of the
  supply pins. The chip team lines up one copy's ``stream_out_*`` with the
  next copy's ``stream_in_*`` from it and routes the south-edge ports.
- The timing views are written from the func constraints as the flow reads
  them, with test_mode free, so they hold arcs against clk, reg_clk and
  scan_clk (as seen on the placed top). Shift and capture are timed on the
  netlists with their own SDC files.
- Chip-level setup is timed with the slow view and hold with the fast view.
  The block is not signed off at the typical corner. Every view uses the
  SRAMs' typical model, so timing through the bias and schedule SRAMs and
  through the partitions' coupling SRAMs is an estimate at every corner.
- Flat timing of a copy reads both netlists, ``anc_core.spef`` for the top
  and ``anc_partition.spef`` once for each of ``u_part0`` to ``u_part3``.
- The SDC files are the block's own sign-off constraints. They source the
  sign-off command's SDC procedures (``at_mean_arrival``), so they are read
  as they are only where that command is installed. The port budgets are
  given in the *Nueces-ANC specification* (section Port budgets).

Not carried yet
---------------

- The core's views have not been built. The top has no final database yet,
  so none of the files above exists for ``anc_core``. We ran the steps on
  placed databases in place of final ones, the partition's ``3_place.odb``
  as a level of its own and the top's ``3_4_place_resized.odb`` with the
  partition's abstract, each with a hand-made GDS and SPEF and a netlist
  written from the database. This exercised the scripts but gives no figure
  for the core. Extraction from a
  routed database has not run yet, since no level had one.
- Static IR has not been measured in either mode at either level.
- There is no hold figure for func, shift or capture yet, since the sign-off
  command has not run on a final database.
- The kit has no layout for its fakeram macros, so the GDS holds them as
  empty cells named after the macros.
- The core is not signed off. The open misses are listed in
  ``signoff/pending``.
