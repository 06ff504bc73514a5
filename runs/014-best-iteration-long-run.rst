Release 1.1: a long BEST_ITER run
=================================

The mutant check of release 1.1 drew ``u_energy.best_iteration[21]`` stuck at
0, and it survived: no bench run comes near 2^21 evaluations, and the bench
must stay under 40 s. We added a run outside sign-off that sets a new best
after evaluation 2^21 and reads BEST_ITER back, and measured the simulation
rate to judge whether a case past the 2^24 wrap could be run as well.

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
exactly 2^21 evaluations, and eight anneal steps follow:

======  ===========  ==========  ======================
case    evaluations  first flip  BEST_ITER
======  ===========  ==========  ======================
short   24,576       8,193       21,521 (0x005411)
bit21   2,228,224    2,097,153   2,196,630 (0x218496)
======  ===========  ==========  ======================

``make eco-long-best-iteration`` (``flow/long.mk``) builds the patched copy in
``build/long/patched`` and runs both cases on one thread. It is not part of
CI or of any other target.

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

Results
-------

::

    LONG BEST_ITER expected 0x218496, seen 0x218496
    LONG RATE bit21: 2228224 evaluations, 15598048 clk cycles (7.00 an evaluation), 729 s, 3057 evaluations/s
    LONG CHECK PASS bit21

The whole target took 13 min 18 s, with the 45 s build and the short case.

``make eco-long-best-iteration-mutant`` builds a second copy in
``build/long/mutant`` in which ``anc_energy.v`` loads ``iteration_count &
24'hDFFFFF`` into ``best_iteration``, so that bit 21 always holds 0 as in
sign-off's mutant. It passes only if case bit21 fails on BEST_ITER alone::

    LONG BEST_ITER expected 0x218496, seen 0x018496
    LONG MISMATCH BEST_ITER: expected 0x00218496, seen 0x00018496
    LONG FAIL 1 registers differ from the model
    LONG CHECK PASS bit21: the run failed on BEST_ITER, as expected

Every other result register matched (12 min 13 s). The runner was also seen
to fail on bad inputs: a copy of the short case expecting BEST_ITER 0x005412,
a missing ``best_iter.hex``, a binary killed by SIGSEGV, a run with no ``LONG
PASS``, an unknown output line and a run past ``--timeout`` each ended in
``LONG CHECK FAIL``.

Not run
-------

- The 2^24 wrap. A best past the wrap needs more than 16,777,216
  evaluations. 256 steps of 65,535 iterations stop 256 short, so the case
  needs STEPS 257. At 3,057 evaluations/s that is about 91 minutes on one
  thread, and the planned case (257 x 65,535 evaluations, most at T = 255)
  about 1 h 45 min, both over the hour, so it was neither generated nor
  run. The wrap of ITER_COUNT and BEST_ITER stays untested in RTL.
- Sign-off. The mutant stays listed as a survivor in sign-off's mutant
  check, since this run is not one of its bench runs.
- Bits 22 and 23. Case bit21 has them at 0, so a stuck-at-0 on either would
  pass. Cases past 2^22 and 2^23 would take about 23 and 46 minutes.

Notes
-----

- The model refuses STEPS above 256 and reports ITER_COUNT and FLIP_COUNT
  unmasked, while the interface lets STEPS go to 511 with 24-bit counts
  that wrap. A wrap case needs the model extended first.
- The testbench uses its own model of the kit's clock gate
  (``tests/long/clock_gate_cell.sv``) and the memory models in
  ``tb/models``, not the cell models of sign-off's bench.
