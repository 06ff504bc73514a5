Release 1.1
===========

Release 1.1 adds the BEST_ITER register and an ID revision as an ECO on t8.
This record holds the rebuild of t8, the patched synthesis and function
checks, the gate change on the routed top (runs e1 to e7), its sign-off, the
project's own checks on it and its hand-off.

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

No sign-off was run on the rebuilt databases in that session. The machine
was replaced again before the ECO ran, and the same three targets rebuilt p8
and t8 once more, in about two hours in all, with the same flow figures. The partition's
sign-off then ran on that rebuild (``make signoff-partition`` without
``--record``, four cores, under an hour) and ended ``SIGNOFF PASS
anc_partition: 29 passed``, setup +18.9 ps and hold +5.2 ps, which the
ECO's level check reads.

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

The gate change
---------------

``make eco-layout`` copies t8's ``6_final.odb``, ``.sdc`` and ``.spef`` into
``build/anc_core_eco`` and runs ``flow/scripts/eco_best_iteration.tcl`` on
twelve threads, then the flow's final report and GDS (``do-6_report``,
``do-gds``). The flow's own ECO stage (``top_eco.tcl``) is not run. The
script printed::

    ECO start (1.0's parasitics): top setup 73.9 ps, hold 0.8 ps
    ECO: best_state flops by segment: {scan_in[6]} 99 {scan_in[20]} 98 {scan_in[21]} 92 {scan_in[5]} 85 {scan_in[7]} 81 {scan_in[19]} 57
    ECO: segment scan_in[6] takes 4 flops ahead of u_energy/best_state\[103\]$_DFF_P_ on clknet_leaf_10_u_energy\/best_clock
    ...
    ECO: 107 cells added
    ECO after placement: top setup -4.0 ps, hold -32.1 ps; patch endpoints setup 218.2 ps, hold 14.7 ps
    ECO after repair: top setup -4.0 ps, hold -32.1 ps; patch endpoints setup 218.2 ps, hold 14.7 ps
    ECO: 107 cells added, 180 nets to route (21114 nets in 1.0)

The top's figures after placement are estimates from placement for every
net, 1.0's included, and are not sign-off's; the patch's own endpoints (the
new flops' D and SI, read_hold's D, and the scan inputs that the new flops
feed) had 218 ps of setup and 14.7 ps of hold on those estimates, so repair,
with every 1.0 cell and net dont_touch, added nothing. Its hold pass reported
211 endpoints under the margin, all on 1.0's nets, which it may not change.

The 512 best_state flops lie in six of the 32 top segments (99, 98, 92, 85,
81 and 57), not in the eight that the plan assumed, so each of the six takes
four new flops, ahead of a best_state flop whose predecessor is a best_state
flop on the same leaf net of the best-capture gate. The 107 cells
(``6_eco_cells.txt`` in the stage's reports) are 24 SDFHx1 flops, 24
inverters (INVx1), 24 NOR2x1, 23 OR2x2 and one OR3x1 at read_hold's inputs,
two AND2x2 (bit 0's mask and the word-0 decode), five NAND2x1 (four copies of
the inverted word-11 select and the inverted word-0 select), one NOR3x1, two
AND4x1 and one AND3x1, all LVT.

Routing the patch
~~~~~~~~~~~~~~~~~

======  ====================================================  ================================================
run     routing                                               outcome
======  ====================================================  ================================================
e1      the 180 nets' wires removed, incremental global       0 violations after 7 passes (1,198, 525, 508,
        route, one detailed route of the top                  27, 3, 3, 0); 536 nets rerouted
e2      as e1, every other routed net held as a special net   the router stopped on the held nets' guides
        (wire detached, its shapes as special wires)          (DRT-0218)
e3      as e2, the held nets' guides cleared                  7 M2 shorts left after 12 passes; stopped
e4      as e3, then the wires given back and a second route   the router crashed writing its access points
                                                              (signal 11 in setAccessPoint)
e5      as e4, 1.0's stored access points cleared first       no crash; the second route saw only the patch's
                                                              nets (3.6 mm of wire): 14 shorts; stopped
e6      as e5, the held nets' guides given back for the       the second route stopped on the given-back
        second route                                          guides (DRT-0218)
e7      e1 again (the script's default, ECO_HOLD_WIRES = 0)   as e1; the release database
======  ====================================================  ================================================

e1's database was lost when a later make rebuilt the stage's folder; e7 is
the same script path on the same inputs. The held-wire route (runs e2 to e6)
is in the script behind ``ECO_HOLD_WIRES = 1``, off by default. None of its
runs reached a routed database, so the nets_rerouted goal (at most 396,
committed before the first ECO run) is missed: 536. The 356 nets beyond the
patch's own 180 are neighbours that the detailed router ripped up and
rerouted where the new wires broke its rules. The miss stands in
``signoff/pending``; the goal is not loosened.

Sign-off of 1.1
---------------

``make eco-signoff`` (``signoff run signoff/anc_core_eco.toml --record``,
at commit 4a7408f, on e7's database, 38 minutes) ended in SIGNOFF OPEN,
with every check passed but one goal, which ``signoff/pending`` lists::

    PASS  equiv        6 of 6 items passed, 73 s
    PASS  frozen       5 of 5 items passed, 80 s
    PASS  slack        54 of 54 items passed, 61 s
    PASS  rtl          6 of 6 items passed, 204 s
    PASS  routing      6 of 6 items passed, 592 s
    PASS  ir           2 of 2 items passed, 656 s
    PASS  mutants      2 of 2 items passed, 753 s
    PASS  lvs          7 of 7 items passed, 886 s
    PASS  drc          3 of 3 items passed, 1739 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        5 of 6 items passed, 0 s
    SIGNOFF OPEN anc_core_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The other 19 checks passed as well (lock, placement, size, structure,
parasitics, electrical, corners, grid, crossings, coverage, macros, design,
constrained, clocks, exceptions, sdc, bench, gatesim, power). equiv proved
the final netlist against the patched RTL's synthesis, and rtl against the
patched RTL, each on 6 of 6 items; levels read the partition's sign-off
(PASS) on the same GDS. The 16 recorded figures are in
``runs/signoff.csv`` under anc_core_eco.

The frozen figures and goals::

    frozen ports, pins, pin_order, outline, placement: 0 changes each
    goals  cells_added 107 (at most 198), cells_removed 0 (at most 0),
           cells_moved 0 (at most 0), cells_resized 0
    goals  nets_rerouted 536 (at most 396): fail, listed in signoff/pending

Before and after
~~~~~~~~~~~~~~~~

t8 from the run of record's sign-off (runs/011, ``runs/signoff.csv``), e7
from this one; the own checks' figures from ``make report``,
``scan-checks`` on t8 (runs/011) and ``make eco-checks`` on e7.

=============================================  ==================  ==================
item                                           t8 (1.0)            e7 (1.1)
=============================================  ==================  ==================
placed cells (sign-off), top                   20,329              20,436
synthesized cells (sign-off's count)           15,888              16,086
cell area, top                                 2,981.9 um2         2,997.0 um2
wire length, top                               387,093 um          389,883 um
setup, SS, worst mode                          +143.4 ps           +136.5 ps
hold, FF, worst mode                           +0.8 ps             +0.7 ps (0.657)
slew and capacitance                           0 pins over         0 pins over (worst
                                                                   267.8 ps of 320)
static IR, top, at 1.0 x (VDD / VSS)           1.725% / 1.749%     1.725% / 1.749%
power, anneal workload, SS                     254.5 mW            254.5 mW
stream insertion delay, SS                     329.2 ps            329.7 ps
stream port register spread                    4.2 ps              4.3 ps
scan chains                                    32 of 568 to 570    32 of 568 to 574
hold cells, top                                4.74%               4.71%
SLVT, top / whole core                         12.9% / 2.3%        12.8% / 2.3%
flat timing, hold at FF                        +0.8 ps             +0.7 ps
=============================================  ==================  ==================

Setup lost 6.9 ps on a 1.0 path (u_flip_pick/flip_index[0] to
u_energy/mirror_words[5].word[12]) whose nets the router moved; hold lost
0.2 ps. No 1.0 cell changed.

Layout picture
~~~~~~~~~~~~~~

``runs/anc_core_eco_cells.png`` (``make eco-picture`` on e7) shows the spine
around the patch with the 107 new cells highlighted: the flops in six
groups of four beside the best_state flops, the inverters between them and
the iteration counter, and the read-side gates and decodes around
read_hold and the access_address flops.


Own checks on the ECO database
------------------------------

``make eco-checks`` (at the commit that records this run) ran each of the
project's own scripts on e7's final top with p8's final partition, as
``make signoff`` runs them on 1.0:

==================================  ===============================================================
check                               e7 with p8
==================================  ===============================================================
floorplan (``eco-top-check``)       11 of 11 items pass; the top's segments hold 98 to 103 flops,
                                    3,168 top flops in all; cells 10.5% of the free core without
                                    fill
four-state reset simulation         XCHECK PASS, ID read 0x414E4302, 601 clk cycles after reset
chain balance                       32 chains of 568 to 574 flops, spread 1.1% (limit 5%)
shift simulation                    SCAN PASS: 1,796 steps of five scan_clk cycles, 600 random bits
                                    a chain, on the final netlists
SLVT share                          top 2,622 of 20,436 cells (12.8%), core 5,662 of 251,332 (2.3%)
hold cells, top                     1,432 cells, 4.71% of standard-cell area (limit under 8%)
stream insertion delay              329.7 ps at u_stream/stage4[0] (limit 350 ps); stream port
                                    register spread 4.3 ps, register port 3.3 ps
flat timing, func                   setup +18.9 / +287.2 / +426.0 ps, hold +1.0 / +1.2 / +0.7 ps at
                                    SS / TT / FF
flat timing, shift                  setup +505.2 / +638.6 / +720.8 ps, hold +1.0 / +1.2 / +0.7 ps
flat timing, capture                setup +505.2 / +638.6 / +720.8 ps, hold +1.0 / +1.2 / +0.7 ps
shift IR at 1.25 x                  top 1.408% VDD, 1.289% VSS at 189.3 mW (limit 2.625%), as t8
==================================  ===============================================================

The floorplan check's utilization item now counts no filler or decap cell,
so that it reads a final database as it reads a placed one (10.5% here; it
read 87.1% with fill on e1's database, against PLACE_DENSITY's 35%).


Hand-off without build times
----------------------------

Two hand-off builds from the run of record's databases (at 8692e37, three
threads, 534 s and 564 s) gave the same ``manifest.sha256``, sha256
231dd25644353873c1c63f69ee8242782b635877d7ca20fc375b893c39bd5dd6. The
build-time check failed on the flow's own GDS and SPEF as intended.


Hand-off of 1.1
---------------

``make eco-handoff`` built 1.1's 22 views from e7 and p8 (HANDOFF PASS) and
compared them with 1.0's, built in the same session from t8 and p8 (whose
``manifest.sha256`` again had sha256 231dd256...5dd6)::

    PASS compare lef/anc_core.lef: 0 lines differ
    PASS compare anc_core.pins.rst: 0 lines differ
    HANDOFF COMPARE PASS: build/handoff/anc_core_eco against build/handoff/anc_core

The Liberty changes are tabulated in the hand-off document (section Release
1.1). 1.1's ``manifest.sha256`` has sha256
c3cb1606d9f8e4a930ddbca9a5def5bcd28de163dd4ce53ffe6fe476dad761f4.
A second build of 1.1's views from the same databases
(``HANDOFF_OUT=build/handoff/anc_core_eco_again``) gave the same digest.

Open
----

- The goal on rerouted nets is missed (536 against 396) and listed in
  ``signoff/pending``, so release 1.1 is not signed off. Its cause and the
  five runs that tried to hold the other wires are above; a route that
  reaches 396 needs the patch's nets routed with every other wire fixed,
  which the detailed router did not do from the database (runs e2 to e6).
- ``signoff run --release`` on the ECO configuration (``make eco-release``,
  on the record run's inputs, 30 minutes) ended, as it must with a goal missed::

      PASS  drc          3 of 3 items passed, 1619 s
      FAIL  goals        5 of 6 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF FAIL anc_core_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
- No drawn mutant fell in the new logic; the new checks were seen to fail
  only on hand-broken copies of the patched RTL, which are not committed.
- The 2^24 wrap is tested in the model only; the capture-cycle test shows
  BEST_ITER and BEST_ENERGY switching in the same read cycle, not an
  absolute cycle.
- Hold at the top stays thin: +0.657 ps at FF (1.0: +0.822 ps).
- Three makes started side by side for the own checks each walked the
  stages' content stamps and collided on the top's synthesis stamp, so one
  restarted 1.0's synthesis, floorplan and global placement in
  ``build/anc_core`` before it was stopped. t8's routed and final files were
  not touched; the stamps were computed again (unchanged in content) and put
  back in order. The ECO's checks, sign-off, picture and hand-off now read
  its final files and walk no stamps (d1797f6).
- Each own check's work folder for e7 is separate (``build/scan-eco``,
  ``build/report-eco``, ``build/scan-ir-eco``, ``build/xcheck/netlist-eco``),
  except that the floorplan check writes nothing.
