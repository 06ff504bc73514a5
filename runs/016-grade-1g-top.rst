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
needed nothing else. A first attempt (g5) ran that ECO with a setup repair
ahead of its timing repairs: the resizer reached +15.1 ps with two VT swaps
and a pin swap, but the reroute of the changed nets passes over the whole
die, went from 417 to 363 violations in two passes and then stopped::

    [ERROR DRT-1231] Pin u_memory_access/load_data\[89\]$_DFF_P_/SE does not have access point

For the grade the routed top's ECO is flow/scripts/top_eco_vt.tcl instead
(run g6): LVT and RVT logic cells on the paths under a 10 ps margin take
their SLVT twins, which keep footprint and pins, so no wire changes, and
flow/scripts/partition_eco_apply.tcl makes the swaps on a fresh read::

    ECO before: setup -22.9 ps, hold 5.2 ps, 0 pins over the slew limit
    ECO round 0: 2 endpoints under the margin, 4 cells swapped, setup 8.2 ps, hold 5.2 ps
    ECO after: setup 8.2 ps, hold 5.2 ps, 0 pins over the slew limit, 4 cells swapped

On g6's routed top with its SPEF, ``make GRADE=1g report-clock`` reads::

    PASS insertion delay stream: 332.0 ps at u_stream/stage4[0], limit 350 ps at the slow corner
    PASS branch offset stream: mean arrival of clk 595.2 ps, 287.8 ps after the group's mean of 307.3 ps, limit 300 ps

so the offset that read 305.6 ps on the tree stage's estimates is within the
plan's 300 ps once routed.

Pins (g6 against release 1.0)
-----------------------------

The core's LEF and pin table written from g6 (``make GRADE=1g
handoff-physical``) differ from release 1.0's committed ones in 229 pin
places: the pin placer orders the pins within release 1.0's regions from the
grade's own placement. g6's sign-off therefore fails its rebuilt check, and
g6 is not the grade's top. flow/scripts/top_pins_kept.tcl now places every
signal pin with the layer and shape of grades/1g/release-1.0/anc_core.lef,
fixed, ahead of the pin placer, which then has none to place. On a
placement made that way in a scratch folder, the LEF equals release 1.0's,
and the pin table differs only in the stage named in its header. Run g7 is
the top built so from synthesis.

Sign-off of g6
--------------

``signoff run signoff/anc_core_1g.toml --record`` on g6 ended in SIGNOFF FAIL
with 29 checks passed and one failed, rebuilt: the LEF and the pin table are
not release 1.0's, as above. Every other check passed, DRC, LVS, routing,
levels and goals included. Its figures were not kept in runs/signoff.csv,
since g6 is not the grade's top:

=====================  ==============  ==============
figure                 t8 (1.176 ns)   g6 (1.0 ns)
=====================  ==============  ==============
setup, func SS         +143.4 ps       +8.2 ps
hold, FF               +0.8 ps         +5.2 ps
setup, shift SS        -               +473.8 ps
IR                     1.749%          1.911%
power at the workload  254.5 mW        278.6 mW
  SRAMs, partitions     -               271.9 mW
  clock                -               2.2 mW
  sequential           -               1.9 mW
  combinational        -               2.5 mW
iteration              7 x 1.176 ns    7 x 1.0 ns
placed cells           20,329          21,199
=====================  ==============  ==============

The worst hold path at FF runs from the stream's first stage into a
partition (u_stream/stage1[0] to u_part2), +5.2 ps; t8's was the stream
crossing from stage 1 to stage 2, +0.8 ps.

Run g7, with release 1.0's pins kept, routed with no violation (no setup
violation after its tree's and global route's repairs); its finishing stage
(fill, the VT ECO, final report and GDS) and its sign-off were not run.

Run g8
------

g8 is g7's flow on the sources with the memory write mend
(eco/memory_write.patch), from synthesis at 4871a1f. Global route: setup
+3.8 ps, hold +15 ps after 420 hold buffers; the detailed route ended with
0 violations. The VT-only ECO read setup -15.3 ps and hold -2.9 ps on the
extracted database, swapped 6 cells to SLVT (setup +37.4 ps) and stopped
(FLW-0981) on the hold miss, which was there before the swaps: the stream
crossing from stage 1 to stage 2 at FF.

flow/scripts/top_eco_vt.tcl (7fc1fe1) now goes on to hold: the data cells
on the worst hold path to each endpoint under 5 ps take their next slower
twin (LVT to RVT here), from the endpoint back, and a swap stays only if
the endpoint's hold rises and the worst setup stays at 10 ps or more. The
final stage was run again from g8's routed database: 61 hold swaps, 55 of
them stream hold delay cells (HB4xp67), setup +37.4 ps, hold +2.0 ps in
the flow's reading; 67 swaps in all, made by partition_eco_apply.tcl.

Sign-off of g8: the core's LEF and pin table written from it
(``make GRADE=1g handoff-physical``) equal release 1.0's. The first
``--record`` run ended SIGNOFF FAIL only because signoff/pending still held
the rebuilt row, which now passes; with the row removed, ``--record``
SIGNOFF PASS, 30 checks (frozen, antenna, faults and record not
applicable):

=====================  ==============  ==============
figure                 g6              g8
=====================  ==============  ==============
setup, func SS         +8.2 ps         +37.4 ps
hold, func FF          +5.2 ps         +5.1 ps
hold, worst            +5.2 ps         +4.7 ps
IR (VSS)               1.911%          1.911%
power at the workload  278.6 mW        278.6 mW
rebuilt                fail            pass
=====================  ==============  ==============

The worst setup path runs inside the forced scan (u_forced_scan/word[0] to
pending[3]); the worst hold at FF is the stream crossing, u_stream/stage1[80]
to stage2[80]. ``signoff run signoff/anc_core_1g.toml --release`` on the
same databases: SIGNOFF PASS, 31 checks, lock and record compared.

Own checks on g8 (``make -k GRADE=1g partition-check top-check scan-checks
xcheck-netlist report report-anneal-ir-partition``): floorplan 7 of 7
(partition) and 11 of 11 (top), routing layers, scan chains, XCHECK
(four-state reset, ID 0x414E4302), scan balance and shift on both
netlists, utilization 52.9%, SLVT 6.3% / 13.1% / 6.9% (partition, top,
core), hold cells 3.21% and 5.48%, insertion delay 324.8 ps, stream
register spread 12.1 ps, branch offset 285.5 ps (limit 300), shift IR
0.126% (partition) and 1.422% (top) at 1.25 x, the partition's anneal IR
on its tree database (0.221% and 0.233% at 1.0 x), and flat timing at SS
and TT in every mode pass. Flat timing at FF fails hold in
func, shift and capture mode by 5.7 ps, on the scan path into u_part2's
g_group[1].u_lanes.g_pair[3].u_pair.even_field[14] (SI), which reads
+0.04 ps in u_part0.

Flat timing was run again with the check that reads the hand-off SDC
(runs/017, section Flat timing against the core's port reference): ``make
-k -j4 GRADE=1g report-flat`` on g8 and g2 gives setup +16.6 / +206.1 /
+273.8 ps (func at SS, TT, FF; +538.1 / +723.0 / +807.3 ps in shift and
capture) and hold +21.0 / +12.1 / -5.7 ps in every mode. The path under
zero starts at the top's u_stream/stage1[0] and enters u_part2 at
scan_in[0], as release 1.3's does; it is the partition's worst hold path
from scan_in[0] in ``make GRADE=1g report-view-derate``, which reads it at
+15.7 ps with the derates and +40.9 ps without, while g2's fast view is
the same file either way. The top's sign-off times that input from the
view, without the partition's OCV, and its worst hold at FF (+4.7 ps) is
on other paths. The mend is on the top's side of u_part2's scan_in[0], as
for release 1.3: run g9 below.

.. image:: anc_core_1g_final.png

runs/anc_core_1g_final.png is g8's final database drawn by
flow/scripts/core_picture.py, with the colours of runs/017's picture.

Run g9: hold mend at the scan inputs
------------------------------------

g8's final stage again (``make GRADE=1g top-final``, from g8's route with
the earlier stamps unchanged), with the swaps of
grades/1g/flat_hold_swaps.txt appended to those that top_eco_vt.tcl
chooses: u_stream/stage1[0] and u_stream/stage1[129], the top flops of
chains 16 and 0 where they enter u_part2 and u_part0, take their RVT twin
(SDFHx1); chain 16's segment buffer already took its RVT twin in g8's ECO.
In a flat what-if session on g8 the two swaps took chain 16's entry from
-5.7 to +4.9 ps and chain 0's from +0.04 to +10.8 ps at FF, and the paths
from those flops kept over 600 ps of setup at SS. top_eco_vt.tcl chose
the same 67 swaps as for g8, and 69 were made.

Sign-off of g9 (``make GRADE=1g handoff-physical signoff-core``): LEF and
pin table equal to release 1.0's; ``--record`` SIGNOFF PASS, 30 checks,
and ``--release`` SIGNOFF PASS, 31 checks, with g8's figures: setup
+37.4 ps at SS, hold +4.7 ps at FF, IR 1.911%, 278.6 mW.

Flat timing on g9 and g2 with g9's hand-off SDC (``make -k GRADE=1g
HANDOFF_OUT=build/handoff/anc_core_1g_again ... report``): setup +16.6 /
+202.1 / +271.3 ps (func at SS, TT, FF; +538.1 / +723.0 / +807.3 ps in
shift and capture) and hold +21.0 / +12.1 / +4.3 ps in every mode. The
worst hold at FF is g2's own path into g_group[4].u_lanes.g_pair[1]'s
odd_field[1] (SI), +4.3 ps in all four copies, as g2's sign-off reads it.
``FLAT_HOLD_THROUGH`` on the two entries' SI pins (``make GRADE=1g
report-flat-shift-fast``) reads chain 16's entry at +4.9 ps and chain 0's
at +10.8 ps.

The other own checks on g9 (``make -k GRADE=1g
HANDOFF_OUT=build/handoff/anc_core_1g_again top-check scan-checks
xcheck-netlist report``, 102 minutes beside two sign-off runs) pass with
g8's figures: top floorplan 11 of 11, XCHECK (ID 0x414E4302), scan balance
(574 to 575 flops) and shift of all 32 chains on both netlists, SLVT 6.3% /
13.1% / 6.9%, hold cells 3.21% and 5.48%, insertion delay 324.8 ps, stream
register spread 12.1 ps, branch offset 285.5 ps, shift IR 0.126% and
1.422% at 1.25 x. The partition's own checks on g2 (floorplan, anneal IR
before routing) stand, since g2 did not change. The views, built twice
(``make handoff-1g`` and into ``build/handoff/anc_core_1g_again``), gave
one manifest, sha256 b4010e9d...f498; g8's are superseded.
The picture above, drawn again from g9, is the same file.
