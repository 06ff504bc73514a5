Partition clock tree and global route
=====================================

Run p5 took the partition of commit 84b1e65 through its clock tree and global
route. The SRAMs' clock pins left the clock net before the tree and joined its
register leaves after it, and timing was repaired after the tree once the SDC
had been read again (the tree step's own figures, -231 ps, are from before that
repair). At global route, with estimated parasitics::

    5_1_grt  timing__setup__ws 1.92935  timing__setup__tns 0  timing__hold__ws 10.0034
             design__instance__area__stdcell 7221.2  design__instance__utilization 0.516217
    Total          3508616        805766           22.97%             0 /  0 /  0

No layer overflowed, and M2 was the busiest at 35%. The cell area grew 5.7%
from placement (6,830 um2) through the tree and repair, against the 15% that
the outline allows, so the routed utilization should land near 52% rather
than 53%.

Detailed routing started from this database with eight threads and 23 GB of
memory. Its first pass left 17,994 violations and the first repair pass 2,415.
It was still running when this record was written, so the partition has no
routed database, GDS or sign-off run yet.

After the tree the own scripts read (``make report-utilization report-slvt
report-hold``): utilization 51.6%, SLVT 0.2% of cells, hold buffers 2.59% of
cell area (not split by mode).
