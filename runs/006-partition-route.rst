Partition detailed route and GDS
================================

Run p6 took the partition of commit 84b1e65's flow (unchanged since, and
rebuilt from the checkout on this machine) from its global route (run p5,
reproduced exactly: +1.9 ps setup, +10.0 ps hold, no overflow) through
detailed routing, fill, the final report and the GDS.

Detailed routing
----------------

The first attempt, with eight threads, was stopped by the kernel's
out-of-memory killer in its third pass: the router held 24 GB, and three
leftover openroad sessions of the top's clock-tree trials held another 30 GB
of the machine's 47 GB. Those sessions had outlived the make processes that
were stopped. The second attempt ran alone with twelve threads. It converged
to no violations in seven passes, 1 h 33 min in all, with a peak of 25.6 GB::

    pass        0      1      2    3   4   5   6
    violations  17994  2415   1565 44  9   9   0

The first pass took 31 minutes on eight threads and the second 40 on twelve
(shared with other work), so most of the time goes into the first two passes.
The counts of the first two passes equal those of the earlier attempt and of
the previous machine, so the router repeats at a different thread count here.

Final figures
-------------

From the final report (extracted parasitics, slow and fast corners, the
flow's SDC)::

    Final timing: setup 6.7 ps (TNS 0.0), hold 0.7 ps (TNS 0.0)
    finish__design__instance__count__stdcell 61666
    finish__design__instance__area__stdcell 7221.2
    finish__design__instance__utilization 0.516217

The project's own reports on ``6_final.odb``::

    PASS utilization anc_partition (6_final.odb): 51.6% = cells 7088 + taps 133 + macros 11236 over core 35754 um2
    PASS SLVT anc_partition (6_final.odb): 208 of 57099 standard cells, 0.4%, limit 32%
    PASS hold cells anc_partition (6_final.odb), func and shift: 2638 cells, 192.3 of 7088.0 um2 of standard cells, 2.71%, limit under 8%

The cell area grew 5.7% from placement to the routed layout, against the 15%
that the outline allows, so the utilization is 51.6% rather than 53%. The
views for the top were written from ``6_final``, one corner to a session
(slow: setup +6.7 ps, hold +10.7 ps with the abstract's SDC).

Sign-off
--------

The first full ``signoff run`` on this database failed four checks. Two were
constraints and configuration:

- ``slack``: in func mode the chain inputs kept the scan budget of 1.25 ns
  against the 1.176 ns clock, and sign-off times the scan flops' SI pins with
  scan_en held low, so scan_in to the first flop of each chain missed by up
  to 322 ps. Nothing entering at scan_in is captured with scan_en low, so a
  false path from scan_in now stands in a second func SDC that only sign-off
  reads (``constraints/anc_partition.func_signoff.sdc``); the flow keeps the
  paths so that their hold is repaired for shift.
- ``rtl``: bits 14 and 15 of ``offset_term`` are 1 from the first clock on, and
  synthesis ties them off, so 128 accept registers differed from the RTL
  from a random start. They are listed under ``[[retimed]]``.

The second full run, with both changes, on the same database::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/SS: 8 pins over; worst _078979_/A 0.3271 ns (at most 0.32), place14719/A 0.3259 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst _067782_/B 0.3212 ns (at most 0.32), _068411_/B 0.321 ns (at most 0.32)
    PASS  slack        54 of 54 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.41984 % (at most 0.3), 2.65 mV at clkbuf_3_0__f_clk_regs (84.24, 38.07)
            fail drop/VSS: 0.3573 % (at most 0.3), 2.25 mV at clkbuf_3_0__f_clk_regs (84.24, 38.34)
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL anc_partition (not signed off): 25 passed; failed: ir, electrical

Its figures are in ``runs/signoff.csv``: setup slack +6.7 ps, hold +0.7 ps,
60.2 mW for the workload. The two failures stand in ``signoff/pending``,
which was written after this run had started. The slew misses need an ECO
on the routed database (resizing the eight drivers). The worst drop is at
a clock buffer at (84.2, 38.1) um, in the first lane channel of the macro
band, far from the supply pins on the north edge. Where the current runs
from the pins to the band was not analysed yet; a change to the partition
grid means a new floorplan run.

The project's own checks on this database: the shift simulation moves
patterns through all eight chains of the final netlist (``SCAN PASS``), and
shift IR is 0.190% on VDD and 0.170% on VSS at 1.0 times against 0.3%.
