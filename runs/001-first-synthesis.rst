First synthesis and VARS_PER_PART
=================================

The first synthesis of each level was counted to set ``VARS_PER_PART``. All
counts are ASAP7 standard cells with the SRAMs and partitions as black boxes.

=========================================================  =========  ==============  ======
netlist                                                    cells      cell area um2   flops
=========================================================  =========  ==============  ======
partition, Yosys ``synth -flatten; abc -D 1176``, RVT SS   40,791     4,185           3,766
partition, ORFS hierarchical, no ABC                       79,784     9,262 (placed)  3,905
partition, ORFS flat with ABC                              53,994     6,420           3,905
top, Yosys ``synth; abc``, RVT SS                          12,309     n/a             3,261
top, ORFS hierarchical, no ABC                             16,400     n/a             3,262
=========================================================  =========  ==============  ======

The first and fourth rows come from scratch Yosys scripts (not kept) run on
the RTL as first written, before commits 43e0aa7 and 62d9ea2. The others come
from the flow: the second row from the settings before de7f20a, the third
from de7f20a. ORFS bars the kit's xp33 and
xp5 cells, which is most of the gap between the first and third rows.

About 68% of the partition is its 128 lanes, at roughly 215 cells a lane in
the Yosys count: the field adder, the signed threshold compare against eight
temperature products, the accept register and a clock gate. The random
sources take about 3,200 cells and the priority tree about 7,200.

Decision
--------

The plan counted 26,000 cells per partition. At 96 variables a partition
would come to about 31,000 cells in the Yosys count, the nearest to the plan
that the accepted range allows. We kept ``VARS_PER_PART`` at 128 because at 96
the two highest coupling macros of each bank (columns 96 to 127) would hold no
variable, so 8 of the 34 SRAMs would stand idle, and the problem would shrink
from 512 to 384 variables. The size stays within the locked cell limit of
52,000 per partition, and the flat ABC netlist is under the 78,000 that the
size check allows. The plan's estimate of 116,000 placed cells becomes about
250,000.

Not done: a count at 96 variables in the flow itself, and a look at cheaper
lane forms (for example a coarser noise table), which would change the
specification.
