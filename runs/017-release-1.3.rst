Release 1.3: bias and schedule write data
=========================================

Release 1.3 is release 1.1's function with each 256x32 macro given its own
write data (eco/memory_write.patch), laid out again at 850 MHz by
``make GRADE=850m`` with release 1.0's partition, outline and pins.

Function
--------

The bench run ``+test=memory_write`` (eco/memory_write_bench.patch) commits
at every offset -2 to 201 of 200-word frames in both directions. On the copy
without the mend it fails at its first commit::

    BENCH FAIL memory_write: schedule commit during a bias frame at offset 5:
    schedule word 0x6a reads 0x47668296, expected STAGE0 0x655e094b, data word 5 of the frame

On the mended copy ``signoff run signoff/anc_core_850m.toml --only
lock,design,bench,coverage,mutants`` passes: bench 13 of 13, coverage 100%
of lines and branches, mutants 30 of 30 and 19 of 20 (survivor: u_part3's
read_flip reset value, as in release 1.0). The run takes about 12 s alone.

Partition
---------

p8 rebuilt on this machine (4871a1f inputs unchanged from 7106833): final
setup +18.9 ps, hold +5.2 ps; views slow setup 19.1 ps, fast hold 5.2 ps.
``make signoff-partition`` without ``--record``: SIGNOFF PASS, 29 checks.
The first detailed route was killed by the out-of-memory killer while g2
routed beside it (25.7 GB peak each, 47 GB on the machine) and was run again.

Run t13a (4871a1f)
------------------

Tree stage: setup +2.0 ps, hold -61.9 ps after repair (RSZ-0064) on
u_register_reset_core_sync/first. On the tree database the reg_rst_n net
also feeds the synchronizer's test-mode bypass gate, whose path read -28.4 ps
of setup against the flow's maximum delay of 1176 ps, which counts the mean
scan_clk arrival (745 ps) in; repair will not add delay there, even with the
HB delay cells freed (tried on a copy). Sign-off's shift mode times the hold
of that path, so the run was stopped in detailed routing.

Run t13b (65b392c)
------------------

grades/850m/anc_core.func.sdc sets only the resets' hold budget in the flow
branch, as the 1.0 GHz grade does. The run started from synthesis; the
session ended in its detailed route, with its databases to global route
saved, and the next session ran it on from the route stage (the content
stamps of every earlier stage unchanged, ``make GRADE=850m top-final``).

- Tree stage: hold repair reached its 15 ps margin (1,050 hold buffers);
  the reset synchronizer's path no longer limits it.
- Global route: 40 setup endpoints at first, worst -54.5 ps, repaired to
  +4.0 ps; 133 hold buffers, hold +15 ps; no overflow.
- Detailed route: 0 violations, 47.7 minutes at 12 threads, 16.5 GB peak.
- The flow's routed-top ECO (flow/scripts/top_eco.tcl) read setup +9.3 ps
  and hold -10.9 ps on the extracted database. It put 2 buffers on one net
  over the slew limit and 2 hold buffers at u_part2/scan_in[0] (1 cell
  resized), 4 cells and 7 nets in all. Its detailed route went over the
  whole die again: 473, 387, 387, 14 and 0 violations in five passes.

Sign-off of t13b
----------------

The core's LEF and pin table written from t13b (``make GRADE=850m
handoff-physical``) equal designs/release-1.0's, and sign-off's rebuilt
check finds the same. ``signoff run signoff/anc_core_850m.toml --record``
(``make GRADE=850m signoff-core``): SIGNOFF PASS, 30 checks (frozen,
antenna, faults and record not applicable).

=====================  ================  ================
figure                 t8 (release 1.0)  t13b
=====================  ================  ================
setup, func SS         +143.4 ps         +9.9 ps
hold, FF               +0.8 ps           +7.4 ps
IR (VSS)               1.749%            1.749%
power at the workload  254.5 mW          254.6 mW
cell area (top)        2,981.9 um2       3,026.6 um2
wire length            387,093 um        390,080 um
iteration              7 x 1.176 ns      7 x 1.176 ns
=====================  ================  ================

The worst setup path at SS runs from the register crossing into the forced
scan (u_register_crossing/access_address[1] to
u_forced_scan/pending[21]), the path that global route's repair left last.
The worst hold, at FF in every mode, is the stream's first stage into a
partition's scan input (u_stream/stage1[0] to u_part2/scan_in[0]), where
the ECO put its hold buffers. The setup figure is release 1.0's less
134 ps. The worst setup path carries four hold cells, all HB4xp67 at RVT
(u_register_crossing/hold8609, u_register_file/hold8591 and hold8592,
u_forced_scan/hold8593), 473.6 ps of its 1,080 ps of data delay at SS,
from the tree stage's hold repair (1,050 hold buffers to a 15 ps margin on
estimated wires; all four are in 4_cts.odb already). On the final layout no hold path needs them all:
``FLAT_HOLD_THROUGH="u_register_crossing/hold8609/Y
u_register_file/hold8591/Y u_register_file/hold8592/Y
u_forced_scan/hold8593/Y" make GRADE=850m report-flat-func-fast`` (and
report-flat-capture-fast) prints the worst hold path through each at FF
with +58.9, +148.7, +95.1 and +64.2 ps, in func and capture mode alike.
Their LVT and SLVT twins have the same footprint, so swapping them, as
flow/scripts/top_eco_vt.tcl swaps cells for release 1.2, would recover
setup without new wires; it was not run, since it changes the signed-off
layout.

``signoff run signoff/anc_core_850m.toml --release`` on the same
databases: SIGNOFF PASS, 31 checks, lock and record compared.

Own checks on t13b
------------------

``make -k GRADE=850m top-check scan-checks xcheck-netlist report`` on t13b
and p8's final databases:

- pass: top floorplan 11 of 11, XCHECK (four-state reset, ID 0x414E4302 on
  the patched netlist), scan balance and shift of all 32 chains on both
  netlists, utilization 51.8%, SLVT 1.3% / 13.5% / 2.3% (partition, top,
  core), hold cells 3.15% and 5.28%, insertion delay 301.4 ps, stream
  register spread 1.8 ps, branch offset 271.1 ps (limit 300), shift IR of
  the partition 0.144% and of the top 1.408% at 1.25 x, and flat timing at SS and TT in every
  mode (setup +9.9 ps, hold +20.0 ps at SS).
- fail: flat hold at FF. In func mode, -7.0 ps on the scan path into
  u_part2's g_group[0].u_lanes.g_pair[6].u_pair.even_field[0] (SI), which
  reads +1.5 ps in u_part0. In shift and capture mode, -16.8 ps (total
  -1,623 ps) on the stream_out_data outputs, where sign-off's port check
  reads +15.0 ps on the same path (u_stream/stage4[46] to
  stream_out_data[46]). That session counted the output's budget from the
  register nearest the mean scan_clk arrival over every flat register, a
  flop inside u_part0 (g_group[7].u_lanes.even_accept[0], 371.7 ps at FF).
  Both misses are read again below.

Flat timing against the core's port reference
---------------------------------------------

The specification counts each port budget from the mean clock arrival at
the core's own registers. Sign-off's at_mean_arrival finds it on the top's
layout, where the partitions are macros and stay out of the mean; in a flat
session the same call takes the mean over every register, the partitions'
flops too, and so timed the ports against another register. With both
final SPEF files, scripts/report/flat_timing.tcl now reads the hand-off SDC
of the mode and corner (build/handoff/anc_core_850m/sdc), which gives the
core's mean arrival as a number measured as sign-off measures it, and it
stops unless the hand-off's two SPEF files equal the ones it reads, but for
their ``*DATE`` line. ``make report-fail-flat`` shows it failing on a missing
hand-off, a func file under the shift file's name, a fast file under the
slow one's and a hand-off whose top SPEF differs by one comment line.

``make -k -j4 GRADE=850m report-flat`` on t13b and p8 with that check:

====================  =========  =========  =========
mode                  SS         TT         FF
====================  =========  =========  =========
func setup            +9.9       +287.1     +426.0
func hold             +20.0      +10.9      -7.0
shift setup           +323.9     +586.9     +735.5
shift hold            +20.0      +10.9      -7.0
capture setup         +323.9     +586.9     +735.5
capture hold          +20.0      +10.9      -7.0
====================  =========  =========  =========

Slack in ps. The stream outputs no longer miss. The one path under zero, in
every mode at FF, runs from the top's u_stream/stage1[0], the end of a
top scan segment, through two hold cells (HB4xp67) into u_part2's
scan_in[0] and six buffers inside the partition to even_field[0]'s SI. It
is the path of sign-off's worst hold at FF in shift mode, where sign-off
reads +7.4 ps: data arrival 355.6 ps at u_part2/scan_in[0], and a hold
requirement of 160.6 ps from the partition's fast view, counted from
u_part2/clk at 195.0 ps. Flat timing of the same path, counted from that
pin's arrival in sign-off's report, needs about 175.0 ps: the partition's
capture clock latency, 246.8 ps with the 5% late derate, less its data
delay, 69.0 ps with the 5% early derate, plus the flop's -2.8 ps. Without
the derates the same sum is 159.6 ps. The two slacks differ by 14.4 ps,
the partition's own OCV on this path.

``make report-view-derate`` shows why. It writes p8's fast view twice from
the final layout, as flow/scripts/partition_abstract.tcl does, with the
constraints' derates and with them removed: the two files are the same but
for the library name, while the partition's own hold from scan_in[0] reads
+18.1 and +44.1 ps. write_timing_model leaves the derates out, and the
top's derates reach the view's delay arcs but not its check arcs, so the
top's sign-off and its repair read every hold check at a partition input
better than flat timing does, by about 5% of the partition's clock latency
and internal data delay (about 15 ps at FF). The top's hold repair had no
margin for that; u_part2's path kept +7.4 ps in the views, not enough. No
mend was made: it needs hold cells on the top's side of u_part2's
scan_in[0] (and margin of 15 ps or more on every partition input in the
top's repair), a routed ECO and both sign-offs again. Run t13c (below)
makes it by same-footprint swaps instead, with no new wire.

Shift IR of the top: 1.408% (VDD) and 1.289% (VSS) at 1.25 x shift power
(189.4 mW for the core), limit 2.625%; with the partition's 0.144%, 1.55%
in all.

Views
-----

``make handoff-850m`` and ``make GRADE=850m handoff
HANDOFF_OUT=build/handoff/anc_core_850m_again``: HANDOFF PASS, 22 files,
one manifest (sha256 e81f5542...d4e5) from both, every bad input of
``make handoff-fail`` failing; the figures are in doc/handoff.rst, section
Release 1.3.

.. image:: anc_core_850m_final.png

runs/anc_core_850m_final.png is t13b's final database drawn by
flow/scripts/core_picture.py: partition cells in blue, top cells in green,
the partitions' SRAMs in orange, the spine's in violet, and the clk tree
from its port through buffers, the mux and the gates (not into the
partitions) in red.

Run t13c: hold mend at the scan inputs
--------------------------------------

A flat session can swap cells and time the result without touching the
layout. On t13b, at FF, the RVT twins of u_stream/stage1[0] (SDFHx1) and
scan_segment_buffer16 (BUFx2), the top's cells of chain 16's entry into
u_part2, took that path from -7.0 to +6.0 ps; the paths from
u_stream/stage1[0] keep over 750 ps of setup at SS, and the worst setup
(+9.9 ps) does not move. The entry of chain 0 into u_part0 (+1.5 ps) has
the same cells, u_stream/stage1[129] and scan_segment_buffer0, and takes
the same swaps. Both LVT and RVT cells have the same footprint and pins, so
no wire changes.

grades/850m/flat_hold_swaps.txt lists the four swaps, and the grade's
final stage makes them after the flow's routed ECO, before the final report
and GDS. ``make GRADE=850m top-final`` redid the final stage from t13b's
route (the earlier stamps unchanged). The flow's ECO ran as for t13b: the
same 4 cells and 7 nets, and a reroute through 473, 387, 387, 14 and 0
violations. The swap step then stopped on FLW-0975, since the list named
u_stream/stage1[0]$_DFF_P_ unbraced and the database escapes the brackets.
With braced names the stage was resumed at the swaps on the ECO's routed
database (``ECO applied: 4 cells swapped``), then the final report and GDS.

Sign-off of t13c (``make GRADE=850m handoff-physical signoff-core``): the
LEF and pin table still equal release 1.0's, and ``--record`` ends SIGNOFF
PASS, 30 checks. Setup +9.9 ps at SS, hold +8.2 ps at FF (the stream's
stage2[102] to stage2[101] scan path), IR 1.749%, 254.6 mW. Chain 16's
entry now reads +20.4 ps in sign-off and chain 0's +28.8 ps.

Flat timing on t13c and p8 with the hand-off SDC of t13c
(``make -k -j3 GRADE=850m HANDOFF_OUT=build/handoff/anc_core_850m_again
report-flat``):

====================  =========  =========  =========
mode                  SS         TT         FF
====================  =========  =========  =========
func setup            +9.9       +287.1     +426.0
func hold             +20.0      +10.9      +5.2
shift setup           +323.9     +586.9     +735.5
shift hold            +20.0      +10.9      +5.2
capture setup         +323.9     +586.9     +735.5
capture hold          +20.0      +10.9      +5.2
====================  =========  =========  =========

The worst hold at FF is now p8's own (+5.2 ps, the partition's sign-off
figure), in every copy alike. ``FLAT_HOLD_THROUGH`` on the two SI pins
(``make GRADE=850m report-flat-shift-fast``) reads chain 16's entry into
u_part2 at +6.0 ps and chain 0's into u_part0 at +14.9 ps.

Own checks on t13c (``make -k GRADE=850m
HANDOFF_OUT=build/handoff/anc_core_850m_again top-check scan-checks
xcheck-netlist report``, 101 minutes beside two sign-off runs): all pass,
with t13b's figures but flat timing: top floorplan 11 of 11, XCHECK (ID
0x414E4302 on the patched netlist), scan balance (569 to 570 flops) and
shift of all 32 chains on both netlists, utilization 51.8%, SLVT 1.3% /
13.5% / 2.3%, hold cells 3.15% and 5.28%, insertion delay 301.4 ps, stream
register spread 1.8 ps, branch offset 271.1 ps, shift IR 0.144% (partition)
and 1.408% (top) at 1.25 x, and flat timing as in the table above.
``--release`` on t13c: SIGNOFF PASS, 31 checks. The views, built twice
(``make handoff-850m`` and into ``build/handoff/anc_core_850m_again``),
gave one manifest, sha256 e9e45932...6c46; t13b's are superseded.
runs/anc_core_850m_final.png drawn again from t13c is the same file.
