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
branch, as the 1.0 GHz grade does. The run started from synthesis and was
stopped by the session's end; no figure of it is recorded.
