Run of record: make signoff from a clean checkout
=================================================

The run of record is one ``make signoff`` in a fresh clone of main, with
``build/`` linked to an empty folder and every flow run pinned at twelve
threads. It started at commit 6aec95d, which put three fixes in first:

- the flow's top constraints give every input a scan_clk hold budget of 0 at
  the mean arrival, as sign-off's shift and capture modes time them (t7 had
  this check only in its ECO stage, which then put in two hold buffers);
- the partition's repair aims at 20 ps of setup slack (it had 0, and p7
  routed to -2.9 ps before its ECO) and its ECO gives SLVT twins to paths
  within 15 ps of missing setup;
- both levels' flows take twelve threads, and ``make signoff`` runs the
  partition's sign-off beside the top's flow and records both.

Commits that came in while the run went on were pulled into its clone
between stages. Two of them changed a stage's input, each after a stop
described below (7106833 for the partition's repair margin, 79f3df5 for the
top's stage reports). The others changed tests, checks, hand-off scripts and
documents, which no flow stage reads; the bench changes reached the
partition's sign-off, which started after them.

Attempt 1: hold margin of 20 ps
-------------------------------

The first attempt also raised the partition's hold margin from 10 to 20 ps.
Synthesis, floorplan and placement ran as before (the outline came out as
p7's: a core of 257.63 x 138.78 um, lane channels of 30.97 um, 53.0%
expected utilization). In the tree stage, setup repair reached +22.4 ps, but
hold repair stalled::

    Before repair: setup -43.7 ps (TNS -803.2), hold -81.2 ps
    Iteration | Resized | Buffers | ... |   WNS   |   TNS      | Endpoint
          550 |       0 |     808 | ... | -44.790 | -8796.384 | issue_data[100]$_DFF_P_/SI
         2430 |       0 |    2682 | ... | -44.790 | -8796.384 | issue_data[100]$_DFF_P_/SI

TNS did not move over 1,900 inserted buffers, so the run was stopped. The
stuck endpoints are port inputs of the issue registers: scan_in[4] reaches
issue_data[100]/SI through its port buffer, and load_addr[5] reaches
issue_address[3]/D, both with over 380 ps of setup slack. Their leaf is
clocked about 105 ps after the mean arrival that the port budgets count from.
Four trials of repair on the database written just before repair, one
session each, gave:

================  ==============  ============  ============  ====================================
setup margin ps   hold margin ps  setup ps      hold ps       outcome
================  ==============  ============  ============  ====================================
0                 10              +0.4          +1.9          ended, RSZ-0064, 97 hold buffers
20                10              +20.7         +10.0         ended, 1,123 hold buffers
0                 20              -             -15.9         stuck at issue_address[3]/D, stopped
20                20              -             -15.9         stuck at issue_address[3]/D, stopped
================  ==============  ============  ============  ====================================

The hold margin went back to 10 ps (commit 7106833), with the setup margin
kept at 20 ps.

Partition, run p8
-----------------

Attempt 2 (commit 7106833) kept synthesis and ran from the floorplan, since
the setting sits under its heading. Stage times on twelve threads, with
CI's emulation and other work beside it for part of the time:

==================  =========  =================================================================
stage               time       result
==================  =========  =================================================================
synthesis           5 min      53,993 cells, 6,419.6 um2 with scan (attempt 1, kept)
floorplan           3 min      core 257.63 x 138.78 um, lane channels 30.97 um, as in p7
placement           22 min     global placement 12 min
clock tree          11 min     before repair setup -43.7 ps, hold -81.2 ps; after +22.4 and +10.0
                               ps, 2,991 hold buffers
global route        15 min     no overflow; repair to setup +19.8 ps, hold +9.8 ps (check PASS)
detailed route      2 h 20     0 violations in 8 passes (19,709, 3,385, 2,374, 65, 10, 8, 8, 0);
                               26.9 GB at peak
fill, ECO, report   12 min     ECO: 49 cells made SLVT, setup -4.1 to +18.9 ps; one pin over the
                               slew limit mended
views               12 min     one corner to a session
==================  =========  =================================================================

The flow's final report and the views::

    Final timing: setup 18.9 ps (TNS 0.0), hold 5.2 ps (TNS 0.0)
    finish__design__instance__count__stdcell 62291
    finish__design__instance__utilization 0.517707
    Abstract from 6_final at slow: setup 19.1 ps, hold 20.0 ps
    Abstract from 6_final at fast: setup 259.0 ps, hold 5.2 ps
    Abstract from 6_final at typ: setup 225.7 ps, hold 10.8 ps

Routing still took about 24 ps from the global route's estimate, so the
setup margin of 20 ps left the routed partition 4.1 ps short, where p7 was
2.9 ps short with none. The ECO's margin of 15 ps then brought it to
+18.9 ps instead of +5.2 ps:

=====================  ==========  ==========
figure                 p7          p8
=====================  ==========  ==========
setup after routing    -2.9 ps     -4.1 ps
setup after the ECO    +5.2 ps     +18.9 ps
hold, final            +2.9 ps     +5.2 ps
hold at FF, fast view  +2.9 ps     +5.2 ps
cells, final           62,176      62,291
SLVT share             1.1%        1.3%
hold-cell share        3.15%       3.15%
=====================  ==========  ==========

After the ECO the worst setup path runs from odd_phase to a lane's accept
register (g_group[3].u_lanes.odd_accept[3]), as p7's did: the phase flop
fans out to every lane's accept logic. The worst hold path in the final
report runs between two field registers of one lane group (odd_field[13] of
pair 6 to odd_field[11] of pair 4, +4.3 ps at FF); the two pairs' clock
gates hang on different leaves of the tree. The hold margin stayed at 10 ps, so the fast view's hold of
+5.2 ps is what the top's flat timing at FF rests on.

The own scripts on p8, run by hand from the clone while the top's flow went
on (``make signoff`` runs them again at its end):

==================================  ===================================================================
check                               result
==================================  ===================================================================
``make partition-check``            PASS, 7 of 7 items (3_place.odb; 50.5% at placement)
``make scan-balance-partition``     8 chains of 470 to 471 flops: PASS
``make scan-shift-partition``       final netlist shifted through all 8 chains: SCAN PASS
``make report-utilization``         51.8% (cells 7,141, taps 133, SRAMs 11,236 of 35,754 um2): PASS
SLVT share                          760 of 57,724 cells, 1.3%: PASS
hold-cell share                     3,084 cells, 224.8 of 7,141.3 um2, 3.15%: PASS
``make report-shift-ir-partition``  VDD 0.144%, VSS 0.141% at 1.25 x shift power (45.7 mW), limit
                                    0.375%; 0.116% and 0.113% at 1.0 x: PASS
==================================  ===================================================================

The partition's sign-off
------------------------

The partition's full ``signoff run --record`` (four cores, beside the top's
flow, 1 h 12 min) ended in SIGNOFF PASS::

    PASS  slack        54 of 54 items passed, 1037 s
    PASS  ir           2 of 2 items passed, 3009 s
    PASS  drc          3 of 3 items passed, 4291 s
    PASS  mutants      2 of 2 items passed, 4293 s
    SIGNOFF PASS anc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup +18.9 ps and hold +5.2 ps, IR drop
0.249% on VDD and 0.248% on VSS (limit 0.3%), power 60.3 mW, 100% of lines
and branches covered, 7 cycles an iteration. The deck ran on 73 of the die's
364 windows, as sign-off draws them. Two mutants of the full draw survive,
as in the default draw that the directed tests were written against (a
carry term that only a field beyond +/-8191 sets, and group 6's accept
gate with its clock inverted; the README gives the reasons).

Top, run t8
-----------

The top's flow started from synthesis on p8's views, beside the partition's
sign-off. Its outline is the frozen one::

    Top outline: partition 258.71 x 139.86 um, die 529.416 x 331.020 um (1.5993:1), channel 11.988 um, spine 51.30 um

The floorplan check, extended to the top, passed 11 of 11 items on t8's
placed database (``3_place.odb``), and each of its 12 bad cases, made from
that database, failed with the rule it breaks. Its first run failed the
routing-layer item on the grid's own VSS pins on M8, where the lower straps
meet the die edge. The rule now asks for M9 pins on both supplies and lets
the grid's edge pins stand (commit e970daf).

After the tree the long-wire repair split 1,127 nets with 1,470 buffers, and
hold repair put in 453 hold buffers (+15.0 ps). Global routing had no
overflow, and its repair mended 132 pins within the slew margin and 87 hold
endpoints with 95 buffers. The stage report after it then did not end: for
17 minutes the session sat in report_checks -from (``findFilteredArrivals``
at the top of its stack). test_mode selects the clock ahead of the
reference pin of the new scan_clk hold budget, which is the case where
report_checks -from never ends. The run was stopped, the stage reports are
skipped from global routing on (``SKIP_REPORT_METRICS``, commit 79f3df5),
and ``make top-final`` took the flow up again from global routing, whose
stamp had changed. No database depends on the reports. The extracted
timing that the final figures need comes from the ECO stage, which reads
the SPEF itself.

The second global route matched the first: no overflow (15% of the
resources used), 132 pins within the slew margin mended, no setup
violation, and 87 hold endpoints mended with 95 buffers to +15.0 ps.
Detailed routing then converged to 0 violations in five passes (6,518, 935,
507, 9, 0) in 1 h 37 min on twelve threads, as t7 did (6,487, 754, 442, 4, 0).

Where the stages ran
--------------------

==========================  =========================================================
stages                      inputs as at commit
==========================  =========================================================
partition, all              7106833 (synthesis kept from 6aec95d, same inputs)
partition's sign-off        8933052 (bench and tests of cbb9726)
top, synthesis to tree      8933052 (flow inputs as at 7106833)
top, global route onward    79f3df5
==========================  =========================================================

The lock check of the partition's sign-off was N/A, not compared: the clone
sits in ``/var/cache``, with no folder of the locked limits beside it. The
same two locked files give LOCK PASS in the main checkout. A link beside the
clone now gives the lock, so the top's sign-off compares it.

The top's last stages
---------------------

The ECO stage after fill read the extracted top and found nothing to do,
so no wire was rerouted::

    ECO before: setup 73.9 ps, hold 0.8 ps, 0 pins over the slew limit
    ECO: setup, hold and slew met; 6_1_fill.odb stays as routed

With the scan_clk budget in the flow's constraints, the test-mode hold that
t7's ECO mended was met before routing. Hold is thin at +0.8 ps in the
flow's own reading (two corners, the flow's constraints); sign-off reads
each corner alone, and on t7 it read 3 ps more than the flow.

The final report (6 min) and the GDS merge (1 min) then ended the top's
flow, 1 h 51 min after it was taken up again.

The top's sign-off
------------------

The session stopped before the top's sign-off. The next session found the
machine and the clone as they were left, pulled main (744f7da, which changed
only documents and runs/signoff.csv since 79f3df5) and ran ``make
signoff-core`` in the clone. Every stage stamp of both levels matched its
inputs' content, so nothing was rebuilt, and the run went straight to
``signoff run signoff/anc_core.toml --record`` (1 h 3 min, of which the
deck took 63 min on 361 of the die's 1,802 windows)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 133 s
    PASS  ir           2 of 2 items passed, 1420 s
    PASS  lvs          7 of 7 items passed, 1895 s
    PASS  drc          3 of 3 items passed, 3798 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS anc_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock was compared this time, through the link beside the clone. Its
figures (``runs/signoff.csv``, against t7's):

=====================  ====================  ====================
figure                 t7 with its ECO       t8
=====================  ====================  ====================
setup, worst           +176.8 ps             +143.4 ps
hold, worst            +7.6 ps               +0.8 ps (FF)
cell area              3,009.0 um2           2,981.9 um2
power, workload        254.4 mW              254.5 mW
IR drop VDD, VSS       1.72%, 1.75%          1.725%, 1.749%
excepted endpoints     204                   208
=====================  ====================  ====================

Hold at +0.8 ps is thin. The worst hold paths at FF all cross from the
stream registers' own branch into the top's tree, stage 1 to stage 2 of
the stream pipeline::

    u_stream/stage1[57]/CLK  0.1818 ns  (stream branch: clock gate, three SLVT buffers, leaf)
    u_stream/stage2[57]/CLK  0.3797 ns  (top tree, behind u_top_gate)
    data: QN, two buffers, an inverter, three HB4xp67 hold cells      arrival 0.3749 ns
    required 0.3741 ns (uncertainty 8 ps, pessimism removed 9 ps)     slack +0.0008 ns

The 198 ps between the two clocks is the stream branch's offset, by
design (specification, section Clock trees). The delay chains on this
crossing were sized with margin at placement, and the flow's repair after
global routing aimed at its 10 ps hold margin; routing took that margin
back, as it took 26 ps in run t6. The flow read the same +0.8 ps from its
extracted parasitics, and the ECO stage acts only where timing fails, so
it left the paths as they were. Line and
branch coverage are 100% (600 and 299). The mutants check kills 30 of 30 of
the full draw and 19 of 20 control mutants; the survivor is u_part3's
flip register reset value, listed in the README. Sign-off reports 20,329
placed cells at the top and 213,535 cells at all levels.

The own scripts
---------------

``make partition-check top-check scan-checks xcheck-netlist report`` ran in
the clone beside the sign-off, on both final databases (``make -k``, so
that one failure would not hide the rest). All passed:

==================================  ===============================================================
check                               result
==================================  ===============================================================
floorplan, partition                7 of 7 items (3_place.odb)
floorplan, top                      11 of 11 items (3_place.odb): die 1.5993:1, channel 11.988 um,
                                    orientations MX, R180, R0, MY, pins on their sides, layers
four-state reset simulation         XCHECK PASS, RTL and both final netlists
scan balance and shift, partition   8 chains of 470 to 471 flops, shifted: SCAN PASS
scan balance and shift, core        32 chains of 568 to 570 flops (98 to 99 in the top segment),
                                    shifted on both final netlists: SCAN PASS
utilization                         51.8%
SLVT share                          partition 1.3%, top 12.9%, whole core 2.3% (5,662 of 251,225)
hold cells                          partition 3.15% (3,084 cells), top 4.74% (1,432 cells)
insertion delay, stream             329.2 ps at SS (limit 350), spread 4.2 ps; register port 3.5 ps
flat timing                         every mode at SS, TT and FF, see below
shift IR, partition                 VDD 0.144%, VSS 0.141% at 1.25 x (45.7 mW)
shift IR, core                      VDD 1.408%, VSS 1.289% at 1.25 x (189.3 mW), limit 2.625%
==================================  ===============================================================

Flat timing first ran in ``make report`` at SS and FF in func only. The
script then took every mode and TT too (commit 721c367), and
``make report-flat`` ran again in the clone, one sta session per mode and
corner, three at a time (about 4 minutes each):

=======  ========  ========  ========  =======  =======  =======
mode     setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=======  ========  ========  ========  =======  =======  =======
func     +18.9     +287.2    +426.0    +0.9     +1.3     +0.8
shift    +505.3    +638.6    +720.8    +0.9     +1.3     +0.8
capture  +505.3    +638.6    +720.8    +0.9     +1.3     +0.8
=======  ========  ========  ========  =======  =======  =======

Flat hold equals the top's own hold in every cell, so the partition's
+5.2 ps at FF is not what binds the core; flat setup at SS is the
partition's +18.9 ps.

Hand-off at the partition level
-------------------------------

While the top routed, ``make handoff`` ran on p8 as its own level
(``HANDOFF_DESIGN=anc_partition``, no block), to try the new hand-off
scripts on a full-size database. It passed in 41 minutes with 17 files in
the manifest. Each generated SDC file timed all 401 ports as its source,
within 0.05 ps, and each read against the slow Liberty view with no
warning and no unconstrained port. The timing itself does not agree: against
the view, func at SS reads setup -622.7 ps and hold -195.9 ps, and a port's
slack differs from the layout's by up to 525.8 ps. The layout itself reads
setup -342.7 ps on ports in func at SS with the partition's func
constraints, which keep the scan budget on scan_in (sign-off reads the
partition with its func_signoff constraints instead). Both gaps are traced
in the next section.

Hand-off from the run of record
-------------------------------

Traced on p8's views first, with one sta session per question:

- Against the view, the worst func setup path ran from scan_in[4] with
  "macro clock tree delay -292.19" on its capture side, and a hold path to
  cand_priority[4] launched at 157.2 ps where the view's arc holds 457 ps.
  With an ideal clock OpenSTA takes the view's clock tree delay off every
  arc, while the generated SDC adds the mean arrival to every delay, so
  the latency counted twice. The generated files now end with
  ``set_propagated_clock [all_clocks]`` (721c367).
- scan_in kept its scan budget in func because the generator read only
  ``anc_partition.func.sdc``; sign-off also reads
  ``anc_partition.func_signoff.sdc``, whose false path from scan_in holds
  once scan_en is low. Each mode is now generated from every file that
  sign-off reads for it (721c367).

p8's func view then read setup +150.5 ps and hold +65.1 ps at SS, with each
port within 43 ps of the layout. ``write_timing_model`` gave a
byte-identical view with and without the derates.

``make handoff handoff-fail`` then ran on t8 and p8 in the clone, three
times:

==========  ================  ===================================================================
commit      result            cause and fix
==========  ================  ===================================================================
721c367     SDC check FAIL    the 25 address bits that the core does not decode (reg_addr[0],
                              [1], [9] to [31]) read setup -2855.8 ps on the layout, their port
                              delay alone with no path behind it, and have no arc in the view:
                              such ports are now untimed in the slack table (9590a8c)
9590a8c     PASS, then read   every check passed, but the func SDC against the view read setup
                              -870.1 ps at SS: the view's 607 timing groups against scan_clk
                              time the stream and register ports in func through the clock
                              muxes inside the core. With scan_en or test_mode held by case
                              analysis in the writer's session, ``write_timing_model`` kept 10
                              of about 1,200 groups. Each corner now has a func view and a test
                              view split from the view of all modes, and the check fails a port
                              more than 100 ps from the layout (969c8af)
969c8af     HANDOFF PASS      22 files; every bad input fails as listed
==========  ================  ===================================================================

The third run, from the final databases of p8 and t8::

    Hand-off anc_core, all at slow from 6_final.odb and anc_core.spef: setup 114.6 ps, hold 0.9 ps
    MODE VIEW: build/handoff/anc_core/lib/anc_core_slow.func.lib: kept 492 against clk, 119 against reg_clk; left out 607 against scan_clk
    Hand-off SDC compare func slow: anc_core_slow.func.sdc times all 432 ports as its source, within 0.05 ps; setup 143.367 ps, hold 0.863 ps
    HANDOFF SDC CHECK PASS: anc_core_fast.func.sdc reads against anc_core_fast.func.lib with no warning and no unconstrained port
    PASS copy-to-copy setup slack 549.9 ps at u_core1/stream_in_data[0], judged at the slow corner
    PASS copy-to-copy hold slack 153.9 ps at u_core1/stream_in_data[3], judged at the fast corner
    HANDOFF PASS: build/handoff/anc_core, 22 files in manifest.sha256

The sha256 of its ``manifest.sha256`` is
0ac103493d015df9fc29497d711ca84599bc6bcbce373117437c070afa31ee15. Every
generated SDC file times all 432 ports as its source within 0.05 ps, at
every mode and corner. The SDC check ran once more at 68b5b19, which only
leaves rst_n and reg_rst_n out of its printed ranges, on the same files.
Against the views, port slack lies within 67 ps of the layout; the view
reads hold better than the layout by up to 66.7 ps at SS and 34.0 ps at FF
(doc/handoff.rst gives every range). The chain's hold of +153.9 ps at FF
therefore stands at +99 ps or more on the layout.

Picture
-------

``runs/anc_core_whole.png``, at the head of the README, is drawn by ``make
core-picture`` from t8's and p8's final databases (``6_final.odb`` of both):
the top with its routed clock tree, and p8's layout drawn into each of the
four partition copies at its orientation.

Release runs
------------

``signoff run --release`` ran at both levels in the clone on the same
databases, each with a folder of its own (``build/signoff-release/``):

- anc_partition (58 min, four cores, at fd351df): lock compared, and the
  record check found all 17 recorded figures within 2% of
  ``runs/signoff.csv``::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  slack        54 of 54 items passed, 1236 s
      PASS  drc          3 of 3 items passed, 3466 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS anc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- anc_core (1 h 34 min at 9590a8c, the deck 69 min of it on 361 of 1,802
  windows): lock compared, the partition's sign-off read as a level, and
  all 18 recorded figures within 2% of ``runs/signoff.csv``::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  slack        54 of 54 items passed, 205 s
      PASS  ir           2 of 2 items passed, 1396 s
      PASS  lvs          7 of 7 items passed, 1830 s
      PASS  drc          3 of 3 items passed, 4141 s
      PASS  levels       1 of 1 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS anc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs read the same final databases as the run of record's
sign-off, and nothing is on either level's pending list.

Where the last steps ran
------------------------

==========================================  ========================================================
step                                        commit of the clone
==========================================  ========================================================
top's sign-off (``make signoff-core``)      744f7da
own scripts (``make partition-check``,       744f7da
``top-check``, ``scan-checks``,
``xcheck-netlist``, ``report``)
flat timing, every mode and corner          721c367
hand-off (third run)                        969c8af
hand-off SDC check, once more               68b5b19
release, partition                          fd351df
release, top                                9590a8c
==========================================  ========================================================

None of these commits changed an input of a flow stage: after them every
stage stamp of both levels still matched, and no stage ran again. The
partition's views stamp (views.sum) was written for the first time at
969c8af, since the views had been written before the stamp existed; its
inputs last changed at 6943b6f, before the run began.
