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
e13     RESULT       16 more freed                            RESULT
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
then 14, then 16).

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
