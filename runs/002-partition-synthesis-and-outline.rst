Partition synthesis and outline
===============================

Runs p1 to p3 took the partition to detailed placement with three netlists.
p1 and p2 used hierarchical synthesis without ABC, as recommended for adder
arrays on this kit. p1 missed by 50 ps. Between p1 and p2 the RTL's lanes
changed, and p2 met timing at +8.9 ps, but it placed 83,242 cells in
9,262 um2, and its synthesized netlist (79,784 cells) is above the 78,000
that the size check allows for a 52,000-cell partition.

p3 repeated p2's floorplan and placement with flat synthesis and ABC's delay
script. The lane logic maps to fewer and larger cells, and the flat netlist
lets the placer mix lanes freely::

    p2  detailedplace__design__instance__area__stdcell 9262   wns  +8.9 ps
    p3  detailedplace__design__instance__area__stdcell 6804.73  worst slack max 65.94

=====  ===========================  ======  =========  ========
run    synthesis                    WNS ps  cells      area um2
=====  ===========================  ======  =========  ========
p2     hierarchical, no ABC         +8.9    83,242     9,262
p3     flat, ABC                    +65.9   57,451     6,805
=====  ===========================  ======  =========  ========

The flow now synthesizes flat with ABC (commit de7f20a).

Outline
-------

p1 and p2 kept the planned width of 229.8 um, four SRAM pairs with 24 um lane
channels, so their height (172 and 180 um) followed from the cell area at 53%.
Four such copies cannot make a 1.6:1 die: the top's outline script stopped
with a spine of -51.8 um. This is finding R15 of the design review.

The outline script now widens the lane channels one site at a time until the
die, two copies and the 12 um column channel wide and 1.6 times as wide as
tall, leaves a spine of at least 50 um (46 um for the 42 um SRAMs and 4 um of
margin). For the netlist of de7f20a it chose::

    Partition outline: lane channels 30.97 um, spine at the top 51.2 um
    Partition outline: cells 6419.6 um2 (scan 274.5), SRAMs 11235.8 um2, 257.63 x 138.78 um, north strip 52.8 um
    Partition outline: expected final utilization 53.0%

The final utilization rests on a growth of 15% from the scan netlist to the
routed layout, which is still a guess until the first routed run.

Run p4 (commit 94e07bf) placed this outline, 257.63 x 138.78 um of core, at
+48.1 ps worst slack with no failing endpoint, 58,076 cells in 6,839 um2 and
50.6% utilization before the clock tree::

    detailedplace__design__instance__area__stdcell 6839.38
    detailedplace__design__instance__utilization 0.505538
    worst slack max 48.14
