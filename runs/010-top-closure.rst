Top: closing the first sign-off's failures
==========================================

Run t7 (commit 2521637's flow, p7's views, twelve threads) took each failure
of t6's sign-off (runs/009) back to its cause and changed the flow there. It
ran from synthesis, since the flow's constraints changed.

What changed, and why
---------------------

==========================  ==============================================  ==========================================
t6 failure                  cause found                                     change
==========================  ==============================================  ==========================================
shift and capture hold,     the flow's constraints left rst_n and           the flow clocks both resets on scan_clk at
-109.6 ps at the reset      reg_rst_n untimed for hold, so nothing          the mean arrival, as the test modes do;
synchronizers               repaired them                                   the input delay is 0 (see below)
func hold, -11.5 ps at      the delay chains were sized from placement      the chains aim at 45 ps
stream stage 2              parasitics with 15 ps of margin; routing took   (``TOP_STREAM_HOLD_MARGIN``)
                            26 ps back
49 pins over slew, up to    long nets behind small drivers: a BUFx2 on      wires over 100 um are split after the tree
455 ps                      165 um read 282 ps after global routing and     (``TOP_MAX_WIRE_LENGTH``); repair aims 25%
                            455 ps at sign-off                              inside the slew limit and 10% inside
                                                                            capacitance; an ECO after routing
clock slew 61.6 ps at TT    the SRAM's clock pin hung on a leaf 40 um       a buffer of its own beside the leaf's
                            from it                                         buffer, on the same input
routing, LVS, DRC           stream pins on the spine's M6 straps            pins on M4 (committed after t6)
crossings                   a segment ended on a reg_clk flop               segments end on core clock flops
                                                                            (committed after t6)
equiv, rtl                  the segments drive the partitions' scan_in      sign-off holds those pins in functional
                            pins from functional registers                  mode: the partitions read scan_in only
                                                                            under scan_en
==========================  ==============================================  ==========================================

The first attempt at t7 gave the resets the shift budget of 1,250 ps as
input delay. The maximum delay of one core cycle from the reset ports counts
that delay in, so the resets' paths missed setup by 1.1 ns after the tree,
repair stalled on them, and hold stayed at -28.6 ps at ``core_reset``. The
run was stopped at global routing and started again with an input delay of 0.

With the sign-off configuration changed alone, ``signoff run --only equiv``
and ``--only rtl`` on t6's layout passed their macro items; the two pending
rows were removed.

Placement to global routing
---------------------------

After the tree, the long-wire repair split 1,145 nets with 1,513 buffers, and
repair met setup and hold (+15.0 ps) with placement parasitics. The stream's
stage 2 took 422 delay cells (390 in t6), and the test-mode skew 8 buffers.

Global routing: no overflow; repair found 139 pins within the slew margin
and mended them, then setup +6.6 ps and hold +11.0 ps after 232 hold
buffers; 25,279 cells.

Routing and final report
------------------------

Detailed routing ended at 0 violations after five passes (6,487, 754, 442,
4, 0), in 1 h 30 min on twelve threads with 17 GB at peak. The stream pins on
M4 left nothing on the spine's straps. The flow's final report, with the
SPEF of each corner::

    setup +75.2 ps, hold +4.4 ps, 25,279 cells, 3,147 um2 of cells

The ECO stage read setup +75.2 ps, hold +6.2 ps and no pin over the slew
limit from its own extraction, and left the routed database as it was. Its
first version repaired with margins whatever the figures were; on t6's
database it changed 203 nets, and the router's first pass after it took
about two hours on three threads, as long as a full route. It now acts only
where setup, hold or slew fails.

Own checks on the final top
---------------------------

===============================  ===========================================================
check                            result
===============================  ===========================================================
``make report-clock``            stream insertion 305.2 ps at SS (limit 350), spread 6.5 ps;
                                 register port spread 1.4 ps
``make report-hold``             top 4.97% of cell area (1,518 cells), partition 3.15%
``make report-slvt``             top 12.9%, partition 1.1%, core 2.0% (limit 32%)
``make report-flat``             slow: setup +5.1 ps, hold +9.4 ps; fast: setup +422.6 ps,
                                 hold +1.5 ps: PASS
``make scan-shift-core``         32 chains on the final netlists of both levels, staggered
                                 clocks: SCAN PASS
``make report-shift-ir-core``    VDD 1.408%, VSS 1.289% at 1.25 times shift power
                                 (189.2 mW, limit 2.625%); 1.127% and 1.030% at 1.0 times
                                 (limit 2.1%): PASS
``make scan-balance-core``       32 chains of 568 to 570 flops, spread 0.4%: CHAINS PASS
``make handoff``                 HANDOFF PASS, 13 files in the manifest
===============================  ===========================================================

Sign-off
--------

``signoff run --record signoff/anc_core.toml`` on t7, in func, shift and
capture, 1 h 36 min while the ECO below ran beside it::

    SIGNOFF FAIL anc_core (not signed off): 22 passed; failed: crossings, routing, drc, lvs, clocks, electrical; open: slack

Its figures went to runs/signoff.csv: setup +176.4 ps, hold -4.2 ps, power
254.4 mW, IR drop 1.72% on VDD and 1.75% on VSS (limit 2.1%). equiv, rtl and
structure passed. crossings, routing, DRC, LVS, clocks and electrical failed
on one item each, and that item was the same in all six: a pending row of t6
under which nothing fails any more. Those rows were removed, and
``signoff run --only crossings,clocks,electrical,slack`` on t7 then passed
crossings, clocks and electrical and left slack open. Routing, DRC and LVS
were not run again. The DRC deck ran on 361 of the die's 1,802 windows, as
sign-off draws them.

The one open item is hold in shift and capture, at TT and FF:

=========  ===========  =====================================================
corner     worst        endpoints
=========  ===========  =====================================================
FF         -4.2 ps      u_register_port/request_wdata[28] and [22], from
                        reg_wdata[28] and [22]
TT         -1.5 ps      request_wdata[28]
=========  ===========  =====================================================

In the test modes every input is a scan_clk input at scan_clk's mean arrival,
and the register port's flops are clocked about 58 ps after that mean at FF,
behind the register gate and the field gate. The flow's constraints time the
register port's inputs on reg_clk only, at that clock's own mean arrival, so
nothing repaired their hold against scan_clk. The ECO now adds that check.

ECO on t7
---------

The final stage ran again with the ECO of commit b21f060, on a copy of t7's
work folder and with the stage's own commands, while sign-off read t7. The
ECO read hold -1.3 ps at the fast corner against scan_clk and put in two
hold buffers (hold +7.2 ps by its estimate), which changed four nets. Its
detailed routing, in a fresh session, routed the whole die again: 435, 412,
412, 2, 1, 1 and 0 violations in seven passes, about 1 h 40 min on twelve
threads beside sign-off. The final report then read::

    setup +74.9 ps, hold +4.6 ps, 25,281 cells, 3,147 um2 of cells

The results were copied back into the build folder and the final stage's
stamp written from the same inputs, so ``make top-final`` finds nothing to
do. This is the database that the second sign-off below reads.

The own checks ran again on this database, all PASS: stream insertion
305.1 ps (spread 6.5 ps, register port 1.7 ps), hold cells 4.98% (1,520),
SLVT 12.9%, flat timing +5.1 ps setup and +9.1 ps hold at SS and +1.4 ps
hold at FF, scan shift through all 32 chains, chains of 568 to 570 flops,
shift IR 1.408% on VDD and 1.289% on VSS at 1.25 times (189.2 mW), and the
hand-off.

The better place for the check is the flow's constraints, where the repair
after the tree and after global routing would see it; that means a run from
synthesis, which this round had no time for.

Second sign-off
---------------

``signoff run --record signoff/anc_core.toml`` on t7 after its ECO, with
``signoff/pending`` emptied (its one row, the hold above, had nothing left
to fail under it in a first attempt at this run, which was stopped for
that), in func, shift and capture, 1 h 7 min::

    SIGNOFF PASS anc_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went to runs/signoff.csv: setup +176.8 ps, hold +7.6 ps, power
254.4 mW; IR drop 1.72% on VDD and 1.75% on VSS (limit 2.1%); mutants 28 of
30 and 19 of 20 caught; coverage 100%. The DRC deck ran on 361 of the die's
1,802 windows, as sign-off draws them, and its 18 rules that stock blocks
break too are not judged.
