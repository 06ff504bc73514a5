Top: first routed database and first full sign-off
===================================================

Run t6 (commit 3196e3e's flow, p7's views, eight threads) routed the top and
wrote its GDS with the four partitions' GDS merged in. Detailed routing ended
after 64 passes at 12 violations, all of them stream pins on the spine's M6
supply straps (runs/008). The flow's final report::

    setup +24.7 ps, hold -11.5 ps (TNS -89.2 ps), 23,677 cells, 2,830 um2 of cells

Own checks on the final top
---------------------------

==========================  ===========================================================
check                       result
==========================  ===========================================================
``make report-clock``       stream insertion 311.5 ps at SS (limit 350), spread 2.3 ps;
                            register port spread 2.0 ps (SPEF of the final top)
``make report-hold``        top 5.99% of cell area (1,595 cells), partition 3.15%
``make report-slvt``        top 13.9%, partition 1.1%, core 2.0% (limit 32%)
``make report-flat``        slow: setup +5.1 ps, hold -11.5 ps (TNS -89.2 ps);
                            fast: setup +422.5 ps, hold -5.2 ps (TNS -28.2 ps): FAIL
``make scan-shift-core``    32 chains shifted on the final netlists of both levels with
                            the staggered clocks, 600 random bits a chain: SCAN PASS
``make handoff``            HANDOFF PASS, 13 files in the manifest
==========================  ===========================================================

The flat hold misses are the stream's stage 1 to 2 paths: the delay chains in
front of stage 2 were sized from the slow corner's slack with placement
parasitics, and the routed wires took 11.5 ps of it back.

Sign-off
--------

``signoff run --record signoff/anc_core.toml`` on t6, in func, shift and
capture, 1 h 8 min on eleven cores::

    SIGNOFF FAIL anc_core (not signed off): 19 passed; failed: equiv, rtl, structure, crossings, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went to runs/signoff.csv (setup +24.7 ps, hold -109.6 ps, power
254.0 mW). Passed: lock, size, design, parasitics, corners, placement, grid,
macros, bench, gatesim, coverage, constrained, exceptions, power, sdc, ir
(1.72% on VDD and 1.75% on VSS at 254 mW, limit 2.1%), mutants, levels. The
clocks check passed the port registers, with the stream registers listed
under [[timing.offset]]. Failed, each with its cause as far as read:

==============  ==================================================================  =========================================
check           what failed                                                         cause
==============  ==================================================================  =========================================
structure       25 unread inputs (reg_addr bits among them)                         not listed under [[allow]]; not yet read
electrical      slew at 49 pins at SS, up to 455 ps (limit 320)                     the top's repair has no slew margin and
                                                                                    no ECO after routing
slack           func hold -11.5 ps at SS (19 endpoints), stream stage 1 to 2;       stream delay chains sized before routing;
                shift and capture hold -109.6 ps at SS (26 endpoints),              the flow repairs hold in func only, and
                rst_n to the reset synchronizers                                    rst_n is a scan_clk input in test modes
equiv, rtl      32 partition scan_in pins differ from the synthesised netlist       the top's segments are stitched after
                and from the RTL                                                    synthesis; [[inserted]] names only ports
crossings       u_register_port/request reaches u_part2/scan_in[6]                  a segment ends on a reg_clk flop
clocks          clock slew 61.6 ps at TT at u_schedule_memory/bypass[7] (limit 60)  one leaf of the tree
routing         4 shorts and 8 spacing errors on M6 at stream pins                  pins on supply straps (runs/008)
lvs             VDD and VSS shorted to stream_in/out_data[13] and [14]              the same pins
drc             4 M6 bends and 8 M6 spacing errors (M6.AUX.3, M6.S.1) at the        the same pins
                stream pins, on 361 of the die's 1,802 windows
==============  ==================================================================  =========================================

Each of these is a row in signoff/pending with its figure.

After the run
-------------

The stitch now also ends every segment on a core clock flop. Run on t6's
database before global placement, in a scratch session, it ended 0 of the 32
segments off the core clock; the script of t6 ended 1 there (the register
port's request flop). No flow run has used it yet.

The 25 unread inputs are reg_addr bits 1:0 and 31:9, which the interface
document has the register port ignore. They are now listed under [[allow]]
in ``signoff/anc_core.toml``; ``signoff run --only structure`` on t6 then
passed its items (only the stale pending row failed, and it was removed).

Naming the partitions' scan inputs under [[inserted]] (``u_part*/scan_in*``)
was refused by sign-off: its ports key takes only the top's own ports ("matches
no port of the final netlist"), so the equiv and rtl rows stay. Stitching the
top's segments into the netlist that sign-off reads as synthesised (stage
"synthesis") is the way left, and has not been tried.

Next run of the top (t7), each fix from a finding above:

- stream pins on M4 (committed), segments ending on core clock flops
  (committed);
- the partition's slew margin for the top's repair, and an ECO stage after
  routing for slew and for the stream's stage-2 hold;
- hold repair of the test modes' rst_n paths, which the flow's constraints
  leave untimed for hold;
- the one clock leaf over 60 ps at TT.

``make report-shift-ir-core`` on the final top ran the core's shift
simulation (900 random bits a chain, SCAN PASS, 27 min) but was stopped by the
50-minute limit of the job that ran it before the IR analysis reported, so
the top's shift IR on its final layout is not measured; the figure in the
README is still the placed top's of run g1.

``runs/anc_core_final.png`` is t6's final database drawn by
``flow/scripts/top_picture.tcl``: the four partitions as blocks, the spine
and the centre channel filled with cells, and the two spine SRAMs.
