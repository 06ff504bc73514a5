Release 1.1: a long BEST_ITER run
=================================

The mutant check of release 1.1 drew ``u_energy.best_iteration[21]`` stuck at
0, and it survived: no bench run comes near 2^21 evaluations, and the bench
must stay under 40 s. We added a run outside sign-off that sets a new best
after evaluation 2^21 and reads BEST_ITER back, and measured the simulation
rate to judge whether a case past the 2^24 wrap could be run as well. Case
bit21 leaves bits 22 and 23 at 0, so we then added two cases whose best
falls past 2^22 and past 2^23, each with a mutant of its own bit. For release
1.2 the model was extended to STEPS 511, and a fourth case reads ITER_COUNT
and BEST_ITER back past the 2^24 wrap.

The run
-------

``tests/long/best_iter_long_tb.sv`` drives the patched ``anc_core`` from its
ports. It loads the problem by the stream, writes the settings through the
register port, starts the run, reads STATUS every 2,000 clk cycles, and then
compares the 36 result registers and BEST_ITER with the case's
``expected.hex`` and ``best_iter.hex``. ``tests/long/gen_best_iter_long.py``
writes the cases in ``tests/cases/best_iter_long/`` from the reference model
(``model/anc_model.py``), so the expected values come from the model and not
from the RTL. ``tests/long/run_best_iter_long.py`` runs one case and fails on
a missing file, a crash, a time-out, a line it cannot parse or a missing
``LONG PASS``.

Every bias of the problem is positive, so the run stays at x = 0 and E = 0
through the steps at T = 0 while the random sources keep advancing. In case
bit21 the first 128 steps of 16,384 evaluations accept nothing, which is
exactly 2^21 evaluations, and eight anneal steps follow.

The same method cannot give a stall of exactly 2^22 or 2^23 with room for an
anneal, since the model then took at most 256 steps and ITERATIONS is at
most 65,535. Cases bit22 and bit23 therefore use all 256 steps, 252 at T = 0 and
four of anneal (T = 255, 100, 30, 4), with the smallest iteration count that
takes the stall past 2^22 or 2^23 (16,645 and 33,289). Both bests fall in
the last step, at T = 4.

======  ===========  ==========  ======================
case    evaluations  first flip  BEST_ITER
======  ===========  ==========  ======================
short   24,576       8,193       21,521 (0x005411)
bit21   2,228,224    2,097,153   2,196,630 (0x218496)
bit22   4,261,120    4,194,541   4,244,692 (0x40C4D4)
bit23   8,521,984    8,388,829   8,488,866 (0x8187A2)
wrap24  16,842,495   16,711,426  33 (0x000021)
======  ===========  ==========  ======================

``make eco-long-best-iteration`` (``flow/long.mk``) builds the patched copy in
``build/long/patched`` and runs short and bit21 on one thread.
``make eco-long-best-iteration-high`` builds its own copy in
``build/long/patched-high`` and runs bit22 and bit23, which take over an
hour together, so the first target stays at about a quarter of an hour. The
two targets can run side by side. Neither is part of CI or of any other
target. The model took 502 s to write bit22 and 994 s to write bit23.

Rate
----

The fastest simulator here is Verilator 5.046 (``--binary --timing --threads
1``, built with ``-j 1`` and the default C++ flags). A 12-thread
place-and-route ran beside it, so repeated runs vary by about a fifth. On the
short case::

    /usr/bin/time -f "%e s" build/long/patched/obj/best_iter_long +case=tests/cases/best_iter_long/short

took 8.0 to 11.4 s for 24,576 evaluations and 173,108 clk cycles (7.04 cycles
an evaluation), about 2,200 to 3,100 evaluations/s. ``OPT_FAST=-O2`` gave no
gain; the time goes to the design's own evaluation and its gated clocks'
triggers. Icarus 13 did not finish the short case in 300 s (under 82
evaluations/s).

Before the runs of bit22 and bit23 the short case took 8 s (3,195
evaluations/s) with nothing else running, which put bit22 at about 22
minutes and bit23 at about 44, both under the hour. Their runs went two at a
time, the patched copy beside a mutant, with no other load.

Results
-------

::

    LONG BEST_ITER expected 0x218496, seen 0x218496
    LONG RATE bit21: 2228224 evaluations, 15598048 clk cycles (7.00 an evaluation), 729 s, 3057 evaluations/s
    LONG CHECK PASS bit21

The whole target took 13 min 18 s, with the 45 s build and the short case.

``make eco-long-best-iteration-mutant`` builds a second copy in
``build/long/mutant21`` (first ``build/long/mutant``) in which
``anc_energy.v`` loads ``iteration_count & 24'hDFFFFF`` into
``best_iteration``, so that bit 21 always holds 0 as in sign-off's mutant.
It passes only if case bit21 fails on BEST_ITER alone::

    LONG BEST_ITER expected 0x218496, seen 0x018496
    LONG MISMATCH BEST_ITER: expected 0x00218496, seen 0x00018496
    LONG FAIL 1 registers differ from the model
    LONG CHECK PASS bit21: the run failed on BEST_ITER, as expected

Every other result register matched (12 min 13 s). The runner was also seen
to fail on bad inputs: a copy of the short case expecting BEST_ITER 0x005412,
a missing ``best_iter.hex``, a binary killed by SIGSEGV, a run with no ``LONG
PASS``, an unknown output line and a run past ``--timeout`` each ended in
``LONG CHECK FAIL``.

Bits 22 and 23
--------------

``make eco-long-best-iteration-high`` passed on the patched copy::

    LONG BEST_ITER expected 0x40c4d4, seen 0x40c4d4
    LONG RATE bit22: 4261120 evaluations, 29829562 clk cycles (7.00 an evaluation), 1271 s, 3352 evaluations/s
    LONG CHECK PASS bit22
    LONG BEST_ITER expected 0x8187a2, seen 0x8187a2
    LONG RATE bit23: 8521984 evaluations, 59655051 clk cycles (7.00 an evaluation), 2498 s, 3411 evaluations/s
    LONG CHECK PASS bit23

``make eco-long-best-iteration-high-mutant`` builds ``build/long/mutant22``
and ``build/long/mutant23`` in the same way, with masks ``24'hBFFFFF`` and
``24'h7FFFFF``, and runs each on its own case. Both runs failed on BEST_ITER
alone, so the target passed::

    LONG BEST_ITER expected 0x40c4d4, seen 0x00c4d4
    LONG MISMATCH BEST_ITER: expected 0x0040c4d4, seen 0x0000c4d4
    LONG RATE bit22: 4261120 evaluations, 29829562 clk cycles (7.00 an evaluation), 1256 s, 3394 evaluations/s
    LONG CHECK PASS bit22: the run failed on BEST_ITER, as expected
    LONG BEST_ITER expected 0x8187a2, seen 0x0187a2
    LONG MISMATCH BEST_ITER: expected 0x008187a2, seen 0x000187a2
    LONG RATE bit23: 8521984 evaluations, 59655051 clk cycles (7.00 an evaluation), 2480 s, 3436 evaluations/s
    LONG CHECK PASS bit23: the run failed on BEST_ITER, as expected

The bit-21 mutant target was run again, alone, after its folder was renamed
and its edit made a function of the bit. The run failed on BEST_ITER alone as
before (seen 0x018496), so the target passed. The run took 618 s (3,603
evaluations/s) and the target 655 s.

================  =====  ==============  ==========  ========
build             case   BEST_ITER seen  result      run
================  =====  ==============  ==========  ========
``patched``       bit21  0x218496        pass        729 s
``mutant21``      bit21  0x018496        caught      618 s
``patched-high``  bit22  0x40C4D4        pass        1,271 s
``patched-high``  bit23  0x8187A2        pass        2,498 s
``mutant22``      bit22  0x00C4D4        caught      1,256 s
``mutant23``      bit23  0x0187A2        caught      2,480 s
================  =====  ==============  ==========  ========

The two high targets ran side by side on an otherwise idle machine, each
with its own build of about 40 s, and took 63 min 28 s and 63 min 34 s. The
bit23 runs took 42 minutes, but at the slowest rate of the first runs (2,200
evaluations/s) bit23 would take 65 minutes, so it should not be run beside a
large job.

The 2^24 wrap
-------------

A best past the wrap needs more than 16,777,216 evaluations, and 256 steps
of 65,535 iterations stop 256 short. In the RTL the step counter has 9 bits
and runs every step of STEPS 257 to 511. The schedule address has 8 bits, so
step s reads schedule word s mod 256, and ITER_COUNT, FLIP_COUNT and
BEST_ITER are 24-bit registers that wrap. The model now does the same. It
takes STEPS up to 511, reads word s mod 256, and returns the three registers
modulo 2^24. The model test ``test_counters_wrap_at_24_bits`` starts a run
two evaluations and one flip short of 2^24 and reads all three across the
wrap. It failed, as it should, on copies of the model with the mask of each
register removed in turn.

Every schedule word is used once in the first 256 steps, so a step after
256 repeats an earlier one. Case wrap24 uses this. STEPS is 257 and
ITERATIONS 65,535 (16,842,495 evaluations, the smallest run whose best
can fall past the wrap this way). Words 0 to 254 stall at x = 0 for
16,711,425 evaluations, and word 255 runs step 255 at T = 255, with a
flip in every evaluation. Step 256 takes word 0 again, and at T = 0 with
no offset it makes a greedy descent from the hot state, 289 flips to
-48046 at evaluation 16,777,249, which is 33 past 2^24. The model took
1,737 s to write it. The first 256 evaluations of the descent come before
the wrap, so a problem whose descent ends sooner cannot be used.

``make eco-long-wrap`` builds ``build/long/wrap``, runs short, then
wrap24. ``make eco-long-wrap-mutant`` builds ``build/long/mutant-wrap``, in
which ``anc_run_counters.v`` adds ``{23'h000000, ~&iteration_count}`` to
the iteration counter, so that it saturates at 0xFFFFFF. It passes only if
wrap24 fails on ITER_COUNT and BEST_ITER alone. Both targets ran side by
side, each on one thread, with the place-and-route beside them for part of
the time::

    LONG BEST_ITER expected 0x000021, seen 0x000021
    LONG RATE wrap24: 16842495 evaluations, 117898762 clk cycles (7.00 an evaluation), 5844 s, 2882 evaluations/s
    LONG CHECK PASS wrap24

    LONG MISMATCH ITER_COUNT: expected 0x0000feff, seen 0x00ffffff
    LONG BEST_ITER expected 0x000021, seen 0xffffff
    LONG MISMATCH BEST_ITER: expected 0x00000021, seen 0x00ffffff
    LONG FAIL 2 registers differ from the model
    LONG RATE wrap24: 16842495 evaluations, 117898762 clk cycles (7.00 an evaluation), 5756 s, 2926 evaluations/s
    LONG CHECK PASS wrap24: the run failed on ITER_COUNT BEST_ITER, as expected

=================  ==========  ===========  ===========  =========  ======
build              ITER_COUNT  FLIP_COUNT   BEST_ITER    result     run
=================  ==========  ===========  ===========  =========  ======
model              0x00FEFF    0x010120     0x000021
``wrap``           0x00FEFF    0x010120     0x000021     pass       5,844 s
``mutant-wrap``    0xFFFFFF    0x010120     0xFFFFFF     caught     5,756 s
=================  ==========  ===========  ===========  =========  ======

ENERGY and BEST_ENERGY read -48046 (0xFFFF4452) on both builds, and the
state words matched the model, so step 256 read word 0 in the RTL as well.
The targets took 98 min 19 s and 96 min 42 s, with builds of about 46 s.

Not run
-------

- The wrap of FLIP_COUNT in RTL. It needs more than 2^24 flips, so a run of
  over 16.8 million evaluations nearly all at a high temperature. It is
  tested in the model only.
- Sign-off. The bit-21 mutant stays listed as a survivor in sign-off's
  mutant check, since these runs are not among its bench runs.
- Each mutant of bits 22 and 23 was run on its own case only. Stuck-at-1
  faults on bits 21 to 23 were not run as mutants here.

Notes
-----

- Before release 1.2 the model refused STEPS above 256 and returned
  ITER_COUNT and FLIP_COUNT unmasked. Regenerated from the extended model
  into a scratch folder, the four earlier long cases and every case of
  ``model/gen_cases.py`` are byte for byte the committed files.
- The testbench uses its own model of the kit's clock gate
  (``tests/long/clock_gate_cell.sv``) and the memory models in
  ``tb/models``, not the cell models of sign-off's bench.
