Release 1.1, first steps
========================

Release 1.1 adds the BEST_ITER register and an ID revision as an ECO on t8.
This record holds what has run so far. The gate change on the routed top, its
sign-off and its hand-off have not run yet.

Rebuild of the run of record
----------------------------

The machine that held the run of record was replaced, so the ECO's start
database was rebuilt with ``make partition-final partition-views
top-final`` in a fresh clone of e0e3ddf, twelve pinned threads, in about
three hours. Every figure that the flow prints matched p8 and t8::

    Final timing: setup 18.9 ps (TNS 0.0), hold 5.2 ps (TNS 0.0)
    Abstract from 6_final at fast: setup 259.0 ps, hold 5.2 ps
    ECO before: setup 73.9 ps, hold 0.8 ps, 0 pins over the slew limit
    ECO: setup, hold and slew met; 6_1_fill.odb stays as routed

No sign-off was run on the rebuilt databases.

Patched synthesis
-----------------

``make eco-synth`` (at 0ee585b) synthesizes the patched top as the top flow
synthesizes 1.0:

==================  ========  ========
cells               1.0       1.1
==================  ========  ========
whole top           15,894    16,092
anc_energy          3,823     3,873
anc_register_file   5,562     5,710
==================  ========  ========

The ECO's size goals in ``signoff/anc_core_eco.toml`` were set from this
before any ECO run: at most 198 cells added, none removed or moved, and at
most 396 nets rerouted. A trial of sign-off's frozen check on a copy of t8
with three decap cells removed gave 0 cells removed, so spacer and decap
cells are not counted in the ECO's figures.

Function of the patched copy
----------------------------

``signoff run signoff/anc_core_eco.toml --only lock,design,bench,coverage,mutants``
on the patched RTL and bench (at 2d159c3)::

    PASS  bench        12 of 12 items passed
    coverage lines 100 % (at least 90), 602 of 602 covered
    coverage branches 100 % (at least 90), 300 of 300 covered
    mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    mutants control 95 % (at least 70), 19 of 20 caught

No drawn mutant fell in the new logic. The new bench checks were seen to
fail on copies of the patched RTL broken by hand (off by one, the new value
in the capture cycle, no clear at the field load or at rst_n, bits 31:24
set); those copies are not committed. The 1.0 bench still passes on the 1.0
RTL.

Hand-off without build times
----------------------------

Two hand-off builds from the run of record's databases (at 8692e37, three
threads, 534 s and 564 s) gave the same ``manifest.sha256``, sha256
231dd25644353873c1c63f69ee8242782b635877d7ca20fc375b893c39bd5dd6. The
build-time check failed on the flow's own GDS and SPEF as intended.

Not run yet
-----------

The gate change on t8, its routing and extraction, ``signoff run --record``
and ``--release`` on the ECO configuration, the own scripts on the ECO
database, the layout picture with the ECO cells marked, and 1.1's hand-off.
