Release 1.1: the patch routed with 1.0's wires held
===================================================

Release 1.1 (runs/012, run e7) missed one goal of its sign-off: 536 nets
rerouted against at most 396. This record holds the cause of that figure, a
third kind of attempt to meet it (runs e8 to e17), and its outcome: run e17
is signed off and is release 1.1.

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

The ECO runs in stages (``make eco-place``, ``eco-route``, ``eco-splice``,
one stage for each local round, and ``eco-layout``), each redone when its
inputs change in content:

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
- local rounds (``flow/scripts/eco_round_prepare.tcl``, then the route and
  splice scripts again): each list in ``eco/rounds``, in order, names the
  nets to route again, and every other net is held at its wiring from the
  stage before (below).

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
e15     ffdd52d      1 more freed (129)                       LVS clean, own checks passed; routing: 1 corner spacing
                                                              on M3 (eco_word0_n_y beside u_register_file/net5462
                                                              at 288.747, 152.579 um)
e16     (b6567a5)    u_register_file/net5462 freed (130)      routing: 4 corner spacing (2 on M2, 2 on M3) in other
                                                              places, as every patch and freed net was routed anew
e17     b6567a5      e16 and local round 01 (7 nets)          routing and DRC clean; SIGNOFF PASS (--record and
                                                              --release); the database that make eco builds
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

Local rounds
------------

Each round of freeing routed every patch net and every freed net again, so
wires moved and new places turned up elsewhere (130, then 14, 16, 4, 1, and
4 again in e16 once u_register_file/net5462 was freed). A local round
changes only what it is meant to change. It reads the database of the stage
before, takes the wires off the nets that its list names, and gives them
guides from a new global route. Every other net, patch and freed nets
included, is held in the scratch session as special wires of the shapes it
has, and only the round's nets are spliced back. A round can then make a new
place only along the nets that it routes again.

The list is written by ``flow/scripts/eco_round_from_violations.py`` from
the routing check's ``violations.txt``. It names both nets of each
violation, so the patch net beside each 1.0 net goes with it. Round 01
(``eco/rounds/01.txt``) came from e16's check:

========================  ===================  ================================
net                       violation (e16)      beside
========================  ===================  ================================
eco_word11_n1_y           corner spacing, M3   state[168] at 281.403, 152.250
state[168]                corner spacing, M3   eco_word11_n1_y
eco_word11_n3_y           corner spacing, M2   state[296] at 288.570, 153.297
state[296]                corner spacing, M2   eco_word11_n3_y
state[346]                corner spacing, M3   eco_word11_n3_y at 276.291, 152.688
u_register_file/_2232_    corner spacing, M2   u_register_file/net5462 at 278.582, 147.051
u_register_file/net5462   corner spacing, M2   u_register_file/_2232_
========================  ===================  ================================

The round's scratch route took 29 s (25 router violations at its first
pass, 0 at its end) and spliced 665 shapes; the 21,188 other routed nets
stayed as they were. Sign-off's routing check then found nothing::

    PASS  routing      6 of 6 items passed, 272 s

No second round was needed. Four 1.0 nets (state[168], state[296],
state[346] and u_register_file/_2232_) joined the rerouted count, which went
from 268 to 272. The whole chain, place to round 01, was built again from
the committed scripts with 12 threads as e17, and gave the same counts at
each stage and the same clean routing check.

Outcome
-------

Run e17 (commit b6567a5's flow inputs) is signed off. ``make eco-signoff``
(``signoff run signoff/anc_core_eco.toml --record``), with signoff/pending
empty::

    PASS  routing      6 of 6 items passed, 619 s
    PASS  lvs          7 of 7 items passed, 838 s
    PASS  drc          3 of 3 items passed, 1633 s
    PASS  frozen       5 of 5 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  rtl          6 of 6 items passed, 505 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS anc_core_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``make eco-release`` (``--release``) on the same database::

    PASS  routing      6 of 6 items passed, 531 s
    PASS  lvs          7 of 7 items passed, 712 s
    PASS  drc          3 of 3 items passed, 1376 s
            note: the deck ran on 361 of the die's 1802 windows; --seed draws others
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS anc_core_eco: 31 passed; not applicable: antenna, rebuilt, faults

As at the top of 1.0, sign-off's DRC ran on a sample of windows (361 of
1,802), not on the whole die.

Its goals: cells_added 108 (at most 198), cells_removed 0, cells_moved 0,
nets_rerouted 272 (at most 396); frozen finds 0 changes in ports, pins, pin
order, outline and placement. The run's figures replaced e15's under
anc_core_eco in ``runs/signoff.csv``.

Setup and hold in every mode and corner (sign-off's slack check, ps). t8's
figures are from ``signoff run signoff/anc_core.toml --only slack`` on the
1.0 database in this session. For e7 and e15 only the worst setup and hold
were kept:

========  =========  =========  =========  =======  =======  =======
database  setup SS   setup TT   setup FF   hold SS  hold TT  hold FF
========  =========  =========  =========  =======  =======  =======
func
t8        +143.37    +400.88    +467.07    +0.863   +1.281   +0.822
e17       +144.75    +401.07    +467.18    +0.976   +1.310   +0.814
shift
t8        +483.55    +637.89    +728.23    +0.863   +1.281   +0.822
e17       +483.63    +638.16    +728.39    +0.976   +1.310   +0.814
capture
t8        +483.55    +637.89    +728.23    +0.863   +1.281   +0.822
e17       +483.63    +638.16    +728.39    +0.976   +1.310   +0.814
worst
e7        +136.5                                             +0.657
e15       +145.6                                             +0.820
========  =========  =========  =========  =======  =======  =======

The worst hold is the stream crossing at FF, u_stream/stage1[57] to
u_stream/stage2[57], +0.814 ps on e17 against +0.822 ps on t8.

Own checks on e17
~~~~~~~~~~~~~~~~~

``make eco-checks`` on e17 with p8's final partition, every item to its end:

==================================  ===============================================================
check                               e17 with p8
==================================  ===============================================================
floorplan (``eco-top-check``)       11 of 11 items pass
four-state reset simulation         XCHECK PASS, ID read 0x414E4302, 601 clk cycles after reset
chain balance                       32 chains of 568 to 574 flops, spread 1.1% (limit 5%)
shift simulation                    SCAN PASS on the final netlists
SLVT share                          top 2,622 of 20,437 cells (12.8%), core 5,662 of 251,333 (2.3%)
hold cells, top                     1,433 cells, 4.72% of standard-cell area (limit under 8%)
stream insertion delay              329.5 ps (limit 350 ps); stream port register spread 4.3 ps,
                                    register port 3.5 ps
flat timing, func                   setup +18.9 / +287.2 / +426.0 ps, hold +1.0 / +1.3 / +0.8 ps at
                                    SS / TT / FF
flat timing, shift                  setup +505.3 / +638.7 / +720.8 ps, hold +1.0 / +1.3 / +0.8 ps
flat timing, capture                setup +505.3 / +638.7 / +720.8 ps, hold +1.0 / +1.3 / +0.8 ps
shift IR at 1.25 x                  top 1.408% VDD, 1.289% VSS at 189.3 mW (limit 2.625%), as t8
==================================  ===============================================================

Views from e17
~~~~~~~~~~~~~~

``make eco-handoff`` built the 22 views from e17 and p8 (HANDOFF PASS) and
compared them with 1.0's::

    PASS compare lef/anc_core.lef: 0 lines differ
    PASS compare anc_core.pins.rst: 0 lines differ
    HANDOFF COMPARE PASS: build/handoff/anc_core_eco against build/handoff/anc_core

A second build into ``build/handoff/anc_core_eco_again`` gave the same
``manifest.sha256``, sha256
05526347327fdab889db11eb8ea931629fbb5504570e8eaaa4e591e3970b0c9d. The
largest change of a Liberty table value is on reg_wdata[17]'s setup arcs,
from the hold cell: 22.8 ps at SS, 16.0 ps at TT and 12.1 ps at FF in the
func views (doc/handoff.rst, Release 1.1). These views supersede e7's
(c3cb1606...61f4): e7 reroutes 536 nets against the ECO's bound of 396 and
was never signed off, so a chip team should take e17's.

Before and after
~~~~~~~~~~~~~~~~

=============================================  ============  ============  ============  ============
item                                           t8 (1.0)      e7            e15           e17 (1.1)
=============================================  ============  ============  ============  ============
cells added (sign-off)                         -             107           108           108
nets rerouted (sign-off; goal at most 396)     -             536           268           272
setup, SS, worst mode (sign-off)               +143.4 ps     +136.5 ps     +145.6 ps     +144.75 ps
hold, FF, worst mode (sign-off)                +0.822 ps     +0.657 ps     +0.820 ps     +0.814 ps
flat timing, hold (own check)                  +0.8 ps       +0.7 ps       +0.8 ps       +0.8 ps
stream insertion delay, SS                     329.2 ps      329.7 ps      329.5 ps      329.5 ps
scan chains                                    568 to 570    568 to 574    568 to 574    568 to 574
hold cells, top                                4.74%         4.71%         4.72%         4.72%
SLVT, top / whole core                         12.9% / 2.3%  12.8% / 2.3%  12.8% / 2.3%  12.8% / 2.3%
routing check and DRC                          pass          pass          1 corner      pass
                                                                           spacing
sign-off                                       PASS          OPEN          FAIL          PASS
=============================================  ============  ============  ============  ============

Layout pictures
~~~~~~~~~~~~~~~

Made by ``make eco-picture`` (``flow/scripts/eco_picture.tcl``) on e17's
final database: ``runs/anc_core_eco_cells.png`` has the 108 new cells
highlighted around the spine; ``runs/anc_core_eco_wires.png`` has only the
wires of the 182 patch nets (group 0) and the 130 freed nets (group 1) in
the same area, without round 01's four 1.0 nets; ``runs/anc_core_eco_zoom.png``
shows 6 x 4 um around eco_bi_read_7, with 1.0's M1 and M2 wires (M2 red)
and the patch's wires highlighted over them.

Open
----

- The scratch route does not check a new cell's own shapes against held
  wires, nor corner-spacing and end-of-line rules against special wires.
  The freeing rounds and the local round mend what sign-off's routing check
  names, which took nine runs. A placement of the new cells that keeps their
  M2 off held wires, or a route that reads held wires as fixed regular
  wires, was not tried.
- The hold cell ahead of request_wdata[17]/D changes reg_wdata[17]'s setup
  arcs in the Liberty views; the pin's budget for the chip grows by up to
  22.8 ps at SS.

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
BEST_ITER value of 2^21 or more, over two million evaluations, which no
bench run reaches in its time. A long directed run outside sign-off and CI
(runs/014, ``make eco-long-best-iteration``) reads BEST_ITER 0x218496 as
the model gives and fails on this mutant; sign-off's mutant check still
lists it as a survivor. The 2^24 wrap would take about 91 minutes on one
thread and is not run. The default draw, which CI runs, is unchanged.
