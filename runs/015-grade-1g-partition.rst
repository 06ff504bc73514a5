Release 1.2: the 1.0 GHz grade, partition
=========================================

The grade re-implements release 1.1 at clk 1.0 ns from grades/1g: design
files with the new period, func constraints at 1.0 ns, settings that include
release 1.0's and change only what the grade needs, and RTL patches applied
after release 1.1's to a copy under build/1g. The partition keeps release
1.0's outline (258.714 x 139.860 um, flow/scripts/partition_outline_kept.tcl).
Every run here is ``make GRADE=1g`` on twelve threads, at SS with 5% OCV, the
locked uncertainties, scan flops and clock gates.

Run g1: release 1.1's RTL at 1.0 ns
-----------------------------------

Synthesis at 1.0 ns gave 53,994 cells and 6,419.6 um2, eight cells more than
at 1.176 ns, so ABC's delay target alone changed nothing. After placement,
before any timing repair, the worst setup slack was -5.9 ps. The endpoints
within 50 ps of failing, by class (``make GRADE=1g partition-path-classes``;
g1 was read with a first version of the script, whose classes are mapped
here to the final ones by their worst paths):

=======  ==========  =========  ====================================================
class    worst       endpoints  worst path
=======  ==========  =========  ====================================================
phase    -5.9 ps     135        odd_phase to g_group[4] even_accept[0], 24 stages
lane     -5.9 ps     192        read_bank to a lane's even_field[14], 23 stages
tree     +3.3 ps     148        u_tree block_priority to cand_index, and a random
                                source to block_priority
sram     none
ports    none
=======  ==========  =========  ====================================================

The report of the two worst paths shows the cause of both. odd_phase
reaches the lanes after 97 ps of buffers and an AO21x1 with a 163 ps slew,
and read_bank after 291 ps of clock-to-output and buffers (BUFx10 driving 39
loads) before the first bank mux. The flip sign, subtract, has 265 ps of
buffers in front of the lanes. Each is one register that drives all 128
lanes.

Fix: grades/1g/lane_control.patch gives each of the eight lane groups its own
copies of odd_phase, subtract, the bank select and the two update enables,
in a kept instance of a new module, anc_lane_control (SYNTH_KEEP_MODULES).
The function is the same in every cycle at every port. After synthesis
``scripts/count_copies.py`` counts eight instances of five flops each in the
netlist, and fails on any other count.

Run g2: control copies
----------------------

Synthesis gave 55,521 cells (1,527 more than g1) and 6,586 um2, 2.6% more.
The bench (``signoff run signoff/anc_partition_1g.toml --only
lock,design,bench``) passes on the patched RTL at 1.0 ns, with 7 cycles an
iteration. After placement, before repair:

=======  ==========  ==========  =========  ===============================================
class    g1          g2          endpoints  g2's worst path
=======  ==========  ==========  =========  ===============================================
phase    -5.9 ps     +11.4 ps    70         g_group[3].u_control/odd_phase to odd_accept[3]
lane     -5.9 ps     -0.0 ps     4          a random source to even_accept[2]
tree     +3.3 ps     -3.5 ps     134        a random source to u_tree block_priority[79]
sram     none        +29.6 ps    10         SRAM 6 rd_out[34] to even_accept[4]
ports    none        +28.6 ps    34         test_mode to a lane's even_field[13]
=======  ==========  ==========  =========  ===============================================

The bank select and phase classes gained 17 to 35 ps. The tree's first
stage (eight lanes to one in cycle 5) now leads at -3.5 ps; it is logic
depth, not fanout, and was left to the flow's repair, which may use SLVT.
Placed timing was within the 50 ps that the grade's plan sets before the
clock tree, so g2 went on.

=================  ==================================================================
stage              result
=================  ==================================================================
placement          61,106 cells, 7,143 um2; setup -3.5 ps, hold -1.1 ps (no repair)
clock tree         before repair setup -97.0 ps (TNS -9,314), hold -81.9 ps; after
                   +15.3 ps and +10.0 ps; 3,035 cells resized (2,911 to another Vt),
                   341 buffers, 3,199 hold buffers
global route       no overflow; repair to setup +6.8 ps, hold +10.0 ps (check PASS);
                   66,160 cells, 7,661 um2
=================  ==================================================================

Anneal IR at the clock tree
---------------------------

The partition's worst drop in release 1.0 sat beside an SRAM clock buffer,
whose current grows with the clock. ``make GRADE=1g
report-anneal-ir-partition`` reads the drop on g2's clock-tree database with
the anneal workload's activity at 1.0 ns: sign-off's power check simulates the
workload on that netlist and writes the rates before it extracts (it then
stops, since the database has no routing), and scripts/report/shift_ir.tcl
reads them onto all 214,656 pins, with wires estimated from placement and
each coupling SRAM at the specification's 4 mW::

    power at 1.0 x: 10.418 mW of cells (internal 5.851, switching 3.721, leakage 0.846),
      32.000 mW of SRAMs at the fixed power
    PASS anneal IR anc_partition VDD: 1.74 mV, 0.276% at 1.25 x; 1.39 mV, 0.221% at 1.0 x, limit 0.3%
    note: worst VDD pin at 1.25 x: sram_clock_buffer3/VDD at (213.0, 84.0) on M1
    PASS anneal IR anc_partition VSS: 1.83 mV, 0.290% at 1.25 x; 1.47 mV, 0.233% at 1.0 x, limit 0.3%
    note: worst VSS pin at 1.25 x: sram_clock_buffer4/VSS at (45.7, 84.2) on M1

The worst nodes are beside the SRAM clock buffers, as in release 1.0. Both
rails read under 0.28% at 1.0 times, so the grid was left as released. This is
the project's own estimate before routing; the routed figure is sign-off's.

Routing and finishing
---------------------

With no overflow and setup at +6.8 ps after global routing, g2 went on to
detailed routing, which ended with no violation after seven passes (21,180,
3,753, 2,939, 68, 16, 16, 0) in 55 minutes at 28.0 GB. Routing took only
4.5 ps of setup from the global route's estimate (release 1.0's p8 lost 24 ps).
The flow's finishing ECO then gave SLVT twins to 119 cells on paths within
15 ps of failing:

=====================  ==========  ==========
figure                 p8 (1.0)    g2
=====================  ==========  ==========
period                 1.176 ns    1.0 ns
setup after routing    -4.1 ps     +2.3 ps
setup after the ECO    +18.9 ps    +16.6 ps
hold, final            +5.2 ps     +4.3 ps
cells, final           62,291      66,160
cell area              7,274 um2   7,661 um2
utilization            51.8%       52.9%
=====================  ==========  ==========

The views, one corner to a session, read::

    Abstract from 6_final at slow: setup 16.6 ps, hold 21.0 ps
    Abstract from 6_final at fast: setup 217.1 ps, hold 4.3 ps
    Abstract from 6_final at typ: setup 187.5 ps, hold 11.8 ps

The io placer puts the partition's pins within release 1.0's regions (all on
the north edge, the loop, load, clock and test pins on its east half, each
chain's ends above its slice), ordered by the grade's own placement as
release 1.0's flow orders them by its placement. The pins therefore lie
elsewhere within those regions than in p8, and the top reads their places
from the grade's LEF. No timing report was made to compare p8's pin places.

Sign-off
--------

``signoff run signoff/anc_partition_1g.toml --record`` ended in SIGNOFF PASS
with 28 checks (frozen, antenna, rebuilt, levels, faults and record not
applicable), and ``--release`` in SIGNOFF PASS with 29, the record compared.
A first attempt failed the power check (``the workload test=workload runs clk
at 1 ns, and the mode shift signs it off at 2.5 ns``): moving the func mode
out of the shared configuration had made shift the first, main mode. The
shared files now name func first, with each level's own func constraints.

Power at the workload, by sign-off's groups, against p8 at 1.176 ns (the
workload is the same number of iterations, 7,281 ns at 1.0 ns and 8,561 ns
at 1.176 ns):

==============  ==========  ==========  ==================
group           p8          g2          p8 x 1.176
==============  ==========  ==========  ==================
clock           2.148 mW    2.630 mW    2.526 mW
sequential      1.465 mW    1.738 mW    1.723 mW
combinational   5.285 mW    6.852 mW    6.215 mW
SRAMs           51.377 mW   54.608 mW   -
total           60.275 mW   65.828 mW   -
leakage         1.733 mW    1.940 mW    -
energy          516.0 nJ    479.3 nJ    -
==============  ==========  ==========  ==================

The logic draws what the faster clock predicts, plus 0.10 mW in the tree and
0.64 mW in combinational cells, of which 0.21 mW is leakage from the SLVT
twins and the added cells (3,869 more placed cells, 386 um2 more cell area).
The SRAMs draw 6.3% more. The core's figure against release 1.0's 254.5 mW
waits for the top's sign-off.

.. image:: anc_partition_1g_final.png

*g2's final partition (make GRADE=1g partition-picture): the SRAM band along
the south edge with the lanes in the channels between the pairs, the north
strip with the input registers, random sources, tree and candidate register,
and the M5 and M6 grid over it.*
