Release 1.1: the patch routed with 1.0's wires held
===================================================

Release 1.1 (runs/012, run e7) missed one goal of its sign-off: 536 nets
rerouted against at most 396. This record holds the cause of that figure, a
third kind of attempt to meet it (runs e8 to e13), and its outcome.

Cause, from e7 against t8
-------------------------

``flow/scripts/eco_cause.py`` (``openroad -python``) compares each net's
pins and wire shapes in t8's and e7's final databases. It counts 180 patch
nets (new, or with changed pins) and 346 neighbours whose pins are unchanged
and whose wires changed; sign-off counts 536 in all, ten more than this
script, which does not say which ten::

    neighbours by distance from their changed shapes to the nearest patch cell or patch wire
      0 (touching)     191
      up to 0.5 um      39
      0.5 to 2 um       22
      2 to 5 um          0
      5 to 20 um         2
      over 20 um        92     (83 with nothing of the patch within 20 um)
    neighbours by kind: CLOCK 162, SIGNAL 184
    neighbours by layer changed: M1 195, M2 341, M3 345, M4 255, M5 98, M6 29,
                                 V1 195, V2 341, V3 252, V4 97, V5 28
    new cells with the start's M1, V1 or M2 shapes of untouched nets over them: 103 of 107

The changed shapes lie in a band of rows from y = 140 to 180 um and x = 200
to 400 um around the patch. 195 neighbours moved their V1 access onto a
different point of the same pin. e7's router read every 1.0 wire as its
own, and its first pass found 1,198 violations, 126 of them M1 spacing and
183 M2 shorts; it mended them by ripping up whatever lay in each window,
clock nets included (162 of the 346).

Which new cells' pins have no access with 1.0's wires in place was read
from run e8 (every 1.0 wire held, below): the router's pin access found an
access point for every pin (``#stdCellPinNoAp = 0``), but seven pins could
be reached only through an M2 track that a held wire occupies, and the
route ended with seven M2 shorts there:

================  ==========================================  =========================
new cell          pin (net)                                   held M2 wire over it
================  ==========================================  =========================
eco_word11_high   input on u_register_crossing/_033_          net6644
eco_word11_high   input on u_register_crossing/_036_          u_register_port/_012_
eco_bi_d_8        A (u_run_counters/_033_) and Y              u_register_file/net5279
eco_bi_pick_14    Y                                           u_register_file/net5443
eco_bi_read_7     A (access_rdata[7])                         u_register_crossing/_055_
eco_word0_n       Y                                           u_energy/net6015
================  ==========================================  =========================

The third attempt
-----------------

The ECO now runs in three stages (``make eco-place``, ``eco-route``,
``eco-layout``), each redone when its inputs change in content:

- place (``flow/scripts/eco_best_iteration.tcl``): the patch as in e7, placed
  among 1.0's locked cells and routed globally; it writes the placed
  database, the patch's nets and guides, and a DEF in which every other
  routed net is special, its wire replaced by special wires of exactly the
  shapes that the wire iterator gives (segments with their end extensions,
  each via's boxes with their enclosures). A net with a non-default rule
  (the clock tree's double spacing) also holds its shapes grown by the
  rule's extra spacing. Nets listed in ``eco/free_nets.txt`` stay regular
  with their wires, and ``eco/hold_fixes.txt`` puts a hold cell ahead of a
  1.0 pin.
- route (``flow/scripts/eco_route_patch.tcl``): a scratch session reads the
  LEFs and that DEF, reads the patch's and the freed nets' guides, and runs
  the detailed router, which routes only those nets.
- splice (``flow/scripts/eco_splice.tcl``): the routed wires of those nets
  are appended to the placed database (whose other wires are 1.0's as they
  stand); each net's shapes are compared with the route's and the stage
  stops on a difference; then antennas, fill, supply connections, and the
  flow's final report and GDS as for e7. The GDS log (``6_1_merge.log``)
  has the same lines as e7's and no warning of a lost via.

The held-wire route inside the database (runs e2 to e6) left the script; the
last commit that holds it is 4a7408f.

======  ===========  =======================================  ========================================================
run     commit       change                                   outcome
======  ===========  =======================================  ========================================================
e8      (f54b2dd)    every 1.0 wire held                      7 M2 shorts after 64 passes (24 minutes), each a held
                                                              wire over a new cell's only reachable access (above)
e9      f54b2dd      the six nets of those shorts freed       0 router violations after 6 passes; 185 nets
                                                              rerouted; sign-off: routing 130 violations (66 M2
                                                              shorts, 52 corner spacing, 13 end-of-line), LVS 25
                                                              shorts, DRC M2.S.6, M3.S.6, M4.S.2; flat shift hold at
                                                              SS -1.8 ps
e10     (b9fb2af)    the 90 nets that e9's routing check      LVS clean, 245 nets rerouted; routing: 14 corner
                     names freed as well                      spacing; flat shift hold at SS -1.4 ps
e11     b9fb2af      14 more freed; held wires of a net       LVS clean, 260 nets rerouted, 108 cells; routing: 13
                     with a non-default rule grown; a hold    corner spacing, 3 end-of-line; flat timing met in every
                     cell ahead of request_wdata[17]/D        mode and corner
e12     (not kept)   e11 with a detailed route of the whole   stopped: the router's first pass found 394 violations
                     top after the splice                     (124 M1 and 265 M2 spacing) that sign-off's routing
                                                              check does not name, and began to rip up 1.0's wires
                                                              as in e7
e13     9392cb6      14 more freed (124 in all)               LVS clean, flat timing met; routing: 4 corner spacing;
                                                              sign-off stopped after LVS
e14     617495f      4 more freed (128)                       LVS clean, own checks pass; routing: 1 corner spacing
                                                              (clknet_leaf_42_top_clock_regs beside eco_bi_qn_14);
                                                              sign-off stopped after LVS
e15     ffdd52d      1 more freed (129)                       LVS clean, own checks below; routing: 1 corner spacing
                                                              on M3 (eco_word0_n_y beside u_register_file/net5462
                                                              at 288.747, 152.579 um); the database that make eco
                                                              now builds
======  ===========  =======================================  ========================================================

A commit in brackets is the one that recorded the run's inputs afterwards;
e8 ran with the scripts of f54b2dd and no freed net.

Why the router's clean result was not clean
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router does not check a fixed shape against a fixed shape, so
a new flop's own M2 (SDFHx1's D pin has an M2 bar) placed under a held M2
wire is a short that it never reports: e9's LVS found 25 such shorts, for
example eco_bi_d_21_y through best_iteration[21]'s D pin to state[52]. Nor
does it apply the corner-to-corner spacing and end-of-line rules between its
wires and special wires, which sign-off's routing check and DRC (M2.S.6,
M3.S.6) apply. Each such place names one held net; freeing it lets the
router move that wire as its own. The list in ``eco/free_nets.txt`` was
written by ``flow/scripts/eco_free_from_violations.py`` from each run's
``routing/violations.txt``, with the violation that names each net. Each
round of freeing moved a few other wires and found a few new places (130,
then 14, 16, 4 and 1).

A net with a non-default rule, held at single spacing, let the patch's
wires run beside it at single spacing: in e10, register_clock (double
spacing) kept its wires but gained 0.83 fF, and u_register_gate's ICG
delayed the register clock by 5.3 ps more, so that flat timing in shift
mode at SS missed hold by 1.41 ps at u_register_port/request_wdata[17]
(t8: +6.65 ps on the same path). From e11 such nets hold their shapes grown
by the rule's spacing, and one HB1xp67 (``eco/hold_fixes.txt``) stands
ahead of that D pin.

e12 tried to mend the last places with the router itself on the spliced
database, every net regular. Its first pass read 394 spacing violations on
M1 and M2 around the new cells, which sign-off's routing check does not
name, and would have rerouted 1.0's wires as e7 did, so it was stopped and
left out.

Outcome
-------

The third attempt met the goal on rerouted nets and did not reach a clean
route. On e15 (``make eco-signoff``, ``signoff run signoff/anc_core_eco.toml
--record``, at ffdd52d's flow inputs)::

    PASS  lvs          7 of 7 items passed, 1022 s
    FAIL  routing      5 of 6 items passed, 1131 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: eco_word0_n_y and
            u_register_file/net5462 at 288.747 152.579 um
    PASS  mutants      2 of 2 items passed, 1003 s
    PASS  ir           2 of 2 items passed, 804 s

    FAIL  drc          3 of 4 items passed, 2731 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at
            (288.75, 152.58) in anc_core; stock blocks have none
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL anc_core_eco (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, faults, record

Its goals: cells_added 108 (at most 198), cells_removed 0, cells_moved 0,
cells_resized 0, nets_rerouted 268 (at most 396). Setup +145.6 ps and hold
+0.820 ps (FF) in the worst mode; 254.5 mW. The run's figures replaced e7's
under anc_core_eco in ``runs/signoff.csv``.

Each round of freeing left fewer such places (130, 14, 16, 4, 1), in other
places each time, since the freed nets and the patch are routed anew in
each round. One more round (freeing u_register_file/net5462) and a sign-off
run did not fit in the session, so release 1.1 is not signed off, and the
release stands as built from e7 (runs/012): its hand-off (manifest sha256
c3cb1606...61f4) is what a chip team takes. ``make eco`` now builds e15's
route from a clean checkout.

Own checks on e15
~~~~~~~~~~~~~~~~~

``make eco-checks`` on e15 with p8's final partition:

==================================  ===============================================================
check                               e15 with p8
==================================  ===============================================================
floorplan (``eco-top-check``)       11 of 11 items pass
four-state reset simulation         XCHECK PASS, ID read 0x414E4302
chain balance                       32 chains of 568 to 574 flops, spread 1.1% (limit 5%)
shift simulation                    SCAN PASS on the final netlists
SLVT share                          top 2,622 of 20,437 cells (12.8%), core 2.3%
hold cells, top                     1,433 cells, 4.72% of standard-cell area (limit under 8%)
stream insertion delay              329.5 ps (limit 350 ps); stream port register spread 4.3 ps,
                                    register port 3.5 ps
flat timing, func                   setup +18.9 / +287.2 / +426.0 ps, hold +1.0 / +1.3 / +0.8 ps at
                                    SS / TT / FF
flat timing, shift                  setup +505.3 / +720.8 ps, hold +1.0 / +0.8 ps at SS / FF (the
                                    other modes and corners, chain-shift IR: not ended when this
                                    record was written)
==================================  ===============================================================

Views from e15
~~~~~~~~~~~~~~

``make eco-handoff`` built the 22 views from e15 and p8 (HANDOFF PASS) and
compared them with 1.0's::

    PASS compare lef/anc_core.lef: 0 lines differ
    PASS compare anc_core.pins.rst: 0 lines differ
    HANDOFF COMPARE PASS: build/handoff/anc_core_eco against build/handoff/anc_core

The Liberty views keep 1.0's timing groups (617 func, 613 test); the largest
change of a table value is on reg_wdata[17]'s setup arcs, from the hold
cell: 22.8 ps at SS, 16.0 ps at TT and 12.1 ps at FF in the func views.
e15's ``manifest.sha256`` has sha256
81088d786b44091739a274f89a0faf379be29ce063599d54031f311c8443a493. A second
build of e15's views, to compare digests, was not run in the session. These
views are not a release: release 1.1's views remain e7's (c3cb1606...61f4).

Before and after
~~~~~~~~~~~~~~~~

=============================================  ============  ============  ============
item                                           t8 (1.0)      e7 (1.1)      e15
=============================================  ============  ============  ============
cells added (sign-off)                         -             107           108
nets rerouted (sign-off; goal at most 396)     -             536           268
neighbours rerouted (eco_cause.py)             -             346           79
clock nets among them                          -             162           12
setup, SS, worst mode (sign-off)               +143.4 ps     +136.5 ps     +145.6 ps
hold, FF, worst mode (sign-off)                +0.822 ps     +0.657 ps     +0.820 ps
flat timing, hold (own check)                  +0.8 ps       +0.7 ps       +0.8 ps (func, FF)
stream insertion delay, SS                     329.2 ps      329.7 ps      329.5 ps
stream port register spread                    4.2 ps        4.3 ps        4.3 ps
scan chains                                    568 to 570    568 to 574    568 to 574
hold cells, top                                4.74%         4.71%         4.72%
SLVT, top / whole core                         12.9% / 2.3%  12.8% / 2.3%  12.8% / 2.3%
routing check and DRC                          pass          pass          1 corner spacing (M3.S.6)
=============================================  ============  ============  ============

The worst hold, at FF on the stream crossing, is +0.820 ps on e15, against
+0.822 ps at t8 and +0.657 ps at e7.

Layout pictures
~~~~~~~~~~~~~~~

Made by ``make eco-picture`` (``flow/scripts/eco_picture.tcl``) on e15's
final database: ``runs/anc_core_eco_cells.png`` has the 108 new cells
highlighted around the spine; ``runs/anc_core_eco_wires.png`` has only the
wires of the 182 patch nets (group 0) and the 129 freed nets (group 1) in
the same area; ``runs/anc_core_eco_zoom.png`` shows 6 x 4 um around
eco_bi_read_7, with 1.0's M1 and M2 wires (M2 red) and the patch's wires
highlighted over them.

Open
----

- e15 leaves one corner-spacing error (M3, eco_word0_n_y beside
  u_register_file/net5462; routing and DRC fail on it); release 1.1 is not
  signed off; ``--release`` was not run on e15, and the release
  stands as built from e7, which misses the rerouted-nets goal (536 against
  396). The routing and DRC items of that error stand in signoff/pending
  with the figure and cause (added after the record run, which therefore
  ended in SIGNOFF FAIL, not OPEN; ``signoff run --only routing`` on e15
  then gave OPEN on the routing row; the DRC row was not run again); the rerouted-nets row left it, since e15
  meets that goal.
- The scratch route does not check a new cell's own shapes against held
  wires, nor corner-spacing and end-of-line rules against special wires;
  freeing the nets named by sign-off's routing check is a loop of runs, not
  a route that is right first time. A placement of the new cells that keeps
  their M2 off held wires, or a route that reads held wires as fixed
  regular wires, would cut the loop; neither was tried.
- The hold cell ahead of request_wdata[17]/D changes reg_wdata[17]'s setup
  arcs in the Liberty views (below); the pin's budget for the chip grows by
  up to 22.8 ps at SS.

Mutants in the new logic
------------------------

``signoff run -j 3 signoff/anc_core_eco.toml --only lock,design,bench,coverage,mutants
--seed N`` for N = 1 to 35, each with its own ``--out``, drew two mutants in
the new logic:

=====  ===========================================================  ========================
seed   mutant (place and change)                                    verdict
=====  ===========================================================  ========================
6      anc_energy.v:98, u_energy.best_iteration[0] stuck at 0       caught (test=workload)
19     anc_energy.v:98, u_energy.best_iteration[21] stuck at 0      survived
=====  ===========================================================  ========================

Six were asked for and two were drawn in 35 seeds, since the draw covers
the whole core and the new logic is a few lines of it. The survivor needs a
BEST_ITER value of 2^21 or more, that is over two million evaluations,
which no bench run reaches in its time; it has no better test yet and is
listed as a miss. The default draw, which CI runs, is unchanged.
