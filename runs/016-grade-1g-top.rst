Release 1.2: the 1.0 GHz grade, top
===================================

The grade's top is release 1.0's top flow with clk at 1.0 ns
(grades/1g/anc_core.func.sdc), read against the grade partition's views. Its
outline came out as release 1.0's from the same partition outline: die
529.416 x 331.020 um (1.5993:1), column channel 11.988 um, spine 51.30 um.

Run g3: the top from the partition's clock-tree views
------------------------------------------------------

To read the top's paths before the partition was routed, the top ran to its
clock tree on views written from g2's clock-tree database. Two findings
changed the grade's settings:

- The flow's constraints time the resets in test mode as scan_clk inputs at
  the mean scan_clk arrival, and the one-cycle maximum delay on them then
  counts that arrival in. At 1.176 ns it fitted; at 1.0 ns the mean arrival
  (872 ps) alone left the paths 141 ps short, and repair chased them. The
  grade's constraints keep only the hold budget on the resets there; sign-off's
  shift and capture modes time their setup, and its func mode their maximum
  delay.
- The views from the clock tree give the partition 488 to 544 ps of clock
  latency, about 95 ps more than routed views, so the top's tree and the
  stream branch offset (388 ps) were not representative. The grade's top is
  built only from the routed partition's views.

Loop budgets were read on both sides here (specification, section Port
budgets): the top's loop paths had 85 to 388 ps of slack with the clock-tree
views.

Run g4: the top from g2's final views
-------------------------------------

The stream crossing's delay cells aim at 60 ps of hold at the tree stage,
where release 1.0 aimed at 45 ps and routed to +0.8 ps at FF.

==================  ===========================================================================
stage               result
==================  ===========================================================================
clock tree          no setup violation after repair; hold +10.6 ps (8 hold buffers); 520
                    stream delay cells; test mode skew mended with 9 buffers
clock checks        insertion delay 338.4 ps at SS (limit 350); stream spread 1.1 ps; branch
                    offset 305.6 ps (limit 300): FAIL, estimates from placement
global route        no overflow; 11 endpoints repaired to setup +0.7 ps; hold +15.0 ps (353
                    hold buffers)
detailed route      no violation
ECO (slew, hold)    before: setup -22.9 ps, hold +5.2 ps, no pin over the slew limit
==================  ===========================================================================

At the tree stage the stream input paths read +95.9 ps of setup with the
uncertainty and the derates (stream_in_data[80] to u_stream/stage1[80]), so
the window holds although the offset is 5.6 ps over the plan's 300 ps.

Routing left two endpoints short of setup, both behind the register file's
read decode, which carries hold delay cells (HB4xp67) for shorter paths that
share its nets::

    slack   -22.9 u_register_crossing/access_address[0] -> u_forced_scan/pending[4]
    slack    -2.1 u_forced_scan/word[0] -> u_register_crossing/read_hold[13]

    access_address[0] CLK at 659.5 ps, pending[4] CLK at 623.0 ps
    three HB4xp67 delay cells on the path: 103.4, 150.3 and 79.9 ps

The flow's ECO on the routed top mends slew and hold only, as release 1.0
needed nothing else. For the grade, flow/scripts/top_eco_setup.tcl runs the
same ECO with a setup repair ahead of each of its timing repairs (margin
5 ps, no buffer removal and no cloning, so the hold cells stay), and the
changed nets are routed again as before.
