Top placement with the placed partition
=======================================

Run t2 placed the top with the abstract of the partition of run p4 (LEF and
Liberty written from its placed database, one corner to a session), after the
top's flops were swapped for scan flops and stitched into 32 segments. The
outline script read the partition's size from its LEF::

    Top outline: partition 258.71 x 139.86 um, die 529.470 x 331.020 um (1.5995:1), channel 12.042 um, spine 51.30 um

Timing at SS with ideal clocks had no failing endpoint (worst slack
+177 ps). The top holds 21,271 cells in 2,445 um2; the four partitions and
two SRAMs take the rest of the 84.4% utilization. The picture is
``anc_core_placed.png`` in this folder: the stream stages stand in four
columns along the spine and the pick, energy and register logic gather at
the centre between the two SRAMs.

Not yet done at the top: a clock tree with the real partition's insertion
delay, routing, and the full sign-off. A trial tree built by the flow put the
stream port registers at about 1.1 ns of insertion delay at SS against the
350 ps target, because the tree builder balances the top's registers against
the partitions' internal clock latency (about 460 ps from their Liberty). The
stream registers need a branch of their own that is not balanced with the
partitions, with the loop paths to and from the partitions then closed with
that skew in view. This is open.

The top's own clock-tree stage (commit 018c0bc) then gave, with placement
parasitics and clock wires on M5 (``make report-clock``)::

    FAIL insertion delay stream: 905.4 ps at u_stream/stage1[127]$_DFF_P_, latest of 260 registers on clk, limit 350 ps at the slow corner
    PASS port register spread stream: 12.6 ps from the mean of 835.3 ps at u_stream/stage4[67]$_DFF_P_, 260 registers on clk, limit 58.8 ps (5% of 1176 ps or 30 ps)

The spread at the stream registers is small, but the whole top tree sits
behind the partitions' latency, so the miss stands as described above.
