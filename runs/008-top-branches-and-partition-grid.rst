Top clock branches, top density and the partition grid
=======================================================

Runs t4 and t5 took the top through its clock-tree stage with the
partition's views of run p6; run p7 took the partition from its floorplan to
GDS with a denser grid; run t6 is the top on p7's views.

t4: segments stitched by clock branch
-------------------------------------

Commit c64f845, top on four threads. In run t3b the tree stage stopped in hold
repair at 4,524 buffers, mostly scan inputs in the gated branches (mirror
words, register file words, best state), which the tree builder balances
against each other only coarsely. Two changes:

- Each top segment now takes its flops one clock branch at a time (the
  output of one clock gate, or the top's clock ahead of the gates), each
  branch in placement order. The 32 segments change branch 70 times in all.
- The kit's delay cells (HB1xp67 to HB4xp67), which the platform bars with
  every other xp cell, are freed for the tree stage's hold repair only.

The tree stage then finished in 4 min 54 s::

    Stream clock west: 3 trunk buffers over 262.8 um, 4 leaves for 130 flops
    Stream clock east: 3 trunk buffers over 265.0 um, 4 leaves for 130 flops
    Test mode skew: 7 buffers after u_register_clock_mux/_4_
    Stream hold: 520 delay cells in front of the second stage
    [INFO RSZ-0046] Found 621 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 942 hold buffers.
    worst slack min 15.03

``make report-clock`` and the hold share script on that database::

    PASS insertion delay stream: 337.8 ps at u_stream/stage1[32]$_DFF_P_, latest of 260 registers on clk, limit 350 ps at the slow corner
    PASS port register spread stream: 0.6 ps from the mean of 314.8 ps at u_stream/stage4[49]$_DFF_P_, 260 registers on clk, limit 58.8 ps (5% of 1176 ps or 30 ps)
    PASS hold cells anc_core (4_cts.odb), func and shift: 1462 cells, 148.9 of 2675.6 um2 of standard cells, 5.57%, limit under 8%

About 400 of the hold buffers sit on the 130 stream outputs. The stream's
budgets count from the mean clock arrival of all the top's registers, as the
sign-off's timing does, and most of the top is balanced with the
partitions' internal latency, about 390 ps later than the stream registers.
The stream outputs therefore carry that much hold margin to the mean.

Global routing had no overflow, setup +30.4 ps and hold +6.6 ps after its
repair (140 more hold buffers). Detailed routing was slow: the first pass
took 52 min on four threads and ended with 6,974 violations, and the second
had reached 80% after 55 min. The run was stopped there.

The top's cells sit in the spine. In 10 um bins the densest held 53% of cell
area after placement (target density 0.50) and 80% after the tree, at the
clock root in the spine's centre, where the tree's root buffers, the test
skew buffers and the partitions' clock buffers join the fixed muxes and gates.

t5: placement density 0.35
--------------------------

Same views, the placer's target density lowered to 0.35. Densest bins:
44% after placement, 65% at the clock root after the tree, 54% next. The tree
stage needed 318 stream delay cells and 1,008 hold buffers (730 endpoints),
with 81 branch changes in the segments. Taken to the tree stage only; the
flow keeps 0.35.

p7: partition grid and slew margin
----------------------------------

Commit c64f845, partition on ten threads, from the floorplan (synthesis
unchanged). M5 straps at 2.7 um instead of 5.4 um (derivation in the
specification, section Partition grid), and repair after placement and after
global routing 10% inside the slew and capacitance limits. Detailed routing
converged to 0 violations in the seventh pass (20,529, 3,299, 2,360, 84, 9, 9,
0). The flow's final report::

    Final timing: setup -2.9 ps (TNS -7.6), hold 2.9 ps (TNS 0.0)

The worst path runs from odd_phase to g_group[0].u_lanes.odd_accept[3]. The
views were written from 6_final one corner to a session::

    Abstract from 6_final at slow: setup -2.7 ps, hold 18.7 ps
    Abstract from 6_final at fast: setup 257.8 ps, hold 2.9 ps
    Abstract from 6_final at typ: setup 225.7 ps, hold 10.3 ps

The LEF is the same as p6's, byte for byte.

Sign-off of p7 before the ECO (``signoff run``, full): 25 checks passed.
IR drop passed at 0.251% (VDD, at sram_clock_buffer3) and 0.248% (VSS), so
its pending row went. Slack failed on setup at SS in func by -2.889 ps (3 of
8,784 endpoints, the path above), and electrical was open on one pin at SS,
_078309_/B at 339 ps of slew against 320 ps. Detailed routing took 1 h 50 min
on ten threads, with 25.4 GB at its peak.

p7 ECO
------

Commit c395ef7. A scripted stage between the flow's fill and its final
report (``flow/scripts/partition_eco.tcl``) extracts the routed partition,
reads the parasitics for each corner, and gives SLVT twins to the
combinational cells on every path within 5 ps of missing setup, and to the
drivers of nets over the slew limit. An LVT cell and its SLVT twin share
footprint and pins, so no wire changes and only the GDS is written again::

    ECO before: setup -2.9 ps (TNS -7.6), hold 2.9 ps
    ECO round 0: 5 endpoints under the margin, 50 cells swapped, setup 5.2 ps (TNS 0.0), hold 2.9 ps
    ECO slew: 1 pins over the limit before
    ECO slew: 0 pins over the limit after
    ECO after: setup 5.2 ps (TNS 0.0), hold 2.9 ps, 51 cells swapped

The flow's final report after it: setup +5.2 ps, hold +2.9 ps, 62,176
cells, 51.7% utilization. The views written from it are byte for byte those
written before the ECO, so the top's run t6, started on the earlier views,
stands.

The first version wrote the database from the session that had extracted it.
Its DEF then held short M2 segments that the GDS writer joined with a warning
(five times) and partly dropped, and sign-off's LVS found four wire shapes of
the database missing from the GDS (item gds/wires), all at scan flops'
inputs. The stage now runs in two sessions (commit 3196e3e): the first
chooses the swaps and writes them to a list, the second reads the fill
database afresh and makes them. The GDS merge then gave no warning, and LVS
passed.

Own checks on the final partition: utilization 51.7%, SLVT 1.1% (607
cells), hold cells 3.15%, shift simulation through all 8 chains (SCAN PASS),
shift IR 0.117% (VDD) and 0.113% (VSS) at 1.0 times the shift power.

t6: the top on p7's views
-------------------------

Commit 3196e3e's flow with p7's views (the same before and after its ECO),
on eight threads, from synthesis. Placement at density 0.35; the segments
change clock branch 71 times. The tree stage::

    Stream hold: 390 delay cells in front of the second stage
    [INFO RSZ-0046] Found 750 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 504 hold buffers.
    worst slack min 14.92

``make report-clock`` on that database: stream insertion 339.5 ps at SS
(limit 350 ps), spread 1.1 ps; register port spread 1.5 ps. Hold cells
5.87% of the top's cell area (1,544 cells). Global routing had no overflow.

Detailed routing went from 6,429 violations after the first pass to 802,
436 and then 12, where it stayed. The 12 lie on the die's west and east
edges on M6: stream pins in[13], in[14], in[33] to in[35] and the same
outputs, which the pin placer put on the spine's M6 supply straps (shorts
and spacing with VDD and VSS). The router cannot move a pin. The flow now
places the horizontal pins on M4 only (no top strap runs on M4); run t6
keeps its pins on M6.

Partition sign-off
------------------

``signoff run --record`` on the final partition of p7 (commit 3196e3e, the
ECO in two sessions, signoff/pending empty)::

    SIGNOFF PASS anc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: setup slack +5.163 ps, hold +2.883 ps, power 60.248 mW, cell area
7,129 um2, wire 476,150 um; written to runs/signoff.csv.
