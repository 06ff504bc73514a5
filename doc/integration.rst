Nueces-ANC integration notes
============================

These notes are for the chip team that places 16 cores on the problem chain.
The ports and registers are in the interface document (*Nueces-ANC
interface*), and the plan behind the figures here is in the specification.

Views
-----

``make handoff`` collects the core's views from the final layouts into
``build/handoff/anc_core/`` with a ``manifest.sha256``: GDS with the
partitions merged, LEF, the pin table, Liberty for the slow, fast and typical
corners (each written in a session with one corner loaded), both levels'
netlists and SPEF, and the three mode SDC files. The hand-off document
(*Nueces-ANC hand-off*) describes each file. ``make signoff`` builds the
views after both levels and their checks.

Placing copies
--------------

- The stream enters on the west edge and leaves on the east edge in the spine,
  in the same order on both edges, so cores abut or chain with straight wires
  from one core's ``stream_out_*`` to the next core's ``stream_in_*``. The
  budget is 470 ps on each side of the boundary at SS, counted from the mean
  clock arrival at the stream port registers.
- The insertion delay at the stream port registers must be at most 350 ps at
  SS so that neighbouring cores meet each other's budget. The first and last
  stream stages have a clock branch of their own for this, which is not
  balanced with the rest of the core's tree (``make report-clock`` measures
  it).
- Every other port (clocks, resets, test, scan and the register port) is on
  the south edge near the centre.
- clk is the only clock that the stream uses. reg_clk is asynchronous and
  scan_clk is used only in test_mode.
- Both resets are asynchronous at the port and synchronized inside. rst_n must
  be held for at least 8 clk cycles with clk running.
- After power-up the loader sends one valid word with last set before the
  first frame, and each core's CORE register is written before frames for it
  are sent.

Power
-----

The core is fed from bumps on a 50 um grid, VDD and VSS alternating, onto M9.
M8 and M9 carry only supply, so the chip's routing above the core is limited
to those layers' free tracks. The IR budget inside the core is 2.1% at the top
and 0.3% in each partition at 1.25 times the workload power; the chip's own
grid above the bumps is not part of it.

Test
----

There are 32 scan chains, scan_in[i] to scan_out[i]. In shift (test_mode 1,
scan_en 1) the tester gives five scan_clk cycles per chain bit and stops at the
end of a rotation of five, because the core's five clock groups shift in turn.
scan_out is held at 0 outside test_mode.
