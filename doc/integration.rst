Nueces-ANC integration notes
============================

These notes are for the chip team that places 16 cores on the problem chain.
Each core is one hardened block, ``anc_core``, placed from its abstract and
timed from its Liberty views without opening it. The ports and registers are
in the interface document (*Nueces-ANC interface*), the plan behind the
figures here is in the specification (*Nueces-ANC specification*), and each
view and figure of the hand-off is described in the hand-off document
(*Nueces-ANC hand-off*).

Figures come from the run of record (runs/011): the partition p8 and the
top t8, with the hand-off built from their final databases.

Views
-----

``make handoff`` collects the core's views from the final layouts into
``build/handoff/anc_core/`` with a ``manifest.sha256``: GDS with the
partitions merged, LEF, the pin table, Liberty views at SS, FF and TT (one for func and one
for shift and capture at each corner), both levels' netlists and SPEF, and
the SDC of each mode at each corner. The SDC
files read without the sign-off command, since the mean clock arrival that
the port budgets count from is written into them as a number.

Outline and bumps
-----------------

The core is a rectangle of 529.416 x 331.02 um with its origin at the
lower-left corner. The outline follows from the partition's outline, which
is the same in run t7 and in the run of record (258.714 x 139.860 um); the
pin table of the final database states it in its first lines.

The supply enters only through bumps on a 50 um pitch, VDD and VSS
alternating, onto the core's M9 straps. The core's IR figures are computed
with each bump as feed points on the M9 straps under a 16 um pad, at the
bump's height and 6 um above and below it (``scripts/bump_sources.py``). The
chip must place a bump of the core's net at every one of these positions.
The grid is centred on the outline (W x H):

=====================  ==========================  ==========
quantity               formula                     value
=====================  ==========================  ==========
columns C              floor(W / 50)               10
rows R                 floor(H / 50)               6
first column x0        (W - 50 (C - 1)) / 2        39.708 um
first row y0           (H - 50 (R - 1)) / 2        40.510 um
bump of row r, col c   (x0 + 50 c, y0 + 50 r)      r = 0 to 5, c = 0 to 9
net                    VDD where r + c is even,    30 bumps each
                       VSS where it is odd
=====================  ==========================  ==========

So the bump nearest the origin is VDD at (39.708, 40.510) um, and the
farthest is VSS at (489.708, 290.510) um. The M8 and M9 straps are laid from
the same grid, each net's straps a quarter of their 6.25 um pair pitch off
its own bumps, so that every pad covers three straps of its net.

Placing copies
--------------

Every copy's bumps land on the chip's 50 um grid when the lower-left corner
of its placed outline, (X, Y) from the grid's origin, satisfies:

- X + 39.708 um and Y + 40.510 um are whole multiples of 50 um, that is
  X = 10.292 um + 50 i and Y = 9.490 um + 50 j.

Since the grid is centred on the outline, this holds in every orientation.
Neither 529.416 nor 331.02 um is a whole number of pitches, so abutted copies
would put the bumps of all but one copy off the grid, and copies leave a gap. We
place them at a pitch of 550 um along the chain, which leaves a gap of
20.584 um, and 350 um between rows, a gap of 18.98 um. The gaps carry
the copy-to-copy stream wires and all of the chip's own routing, since the
abstract blocks every layer over the outline (see Power and routing).

The chip's bump map must give each bump the net of its position in the
copy. A copy whose bump of row 0, column 0 lands on chip grid point (i, j)
fits one chip-wide checkerboard with VDD where i + j is even only if i + j + f
is even, with f = 1 for MX or MY and 0 for R0 or R180. At the 550 um pitch
(11 grid steps) neighbouring copies in R0 differ in phase, so the chip
either follows each copy's own pattern in its bump map, turns every other
copy MX (which reverses that copy's stream pin order, see below), or uses a
pitch of 600 um (a gap of 70.584 um).

================  ===================  =================  ===================  ======================
orientation       stream in, out       south-edge ports   bump positions       bump nets
================  ===================  =================  ===================  ======================
R0                west, east           south              the grid above       as above
MX                west, east, order    north              the same             VDD and VSS exchanged
                  along the edge
                  reversed
MY                east, west           south, order       the same             VDD and VSS exchanged
                                       reversed
R180              east, west, order    north              the same             as R0
                  reversed
================  ===================  =================  ===================  ======================

A flip moves the straps with the bumps, so the core's own IR figures hold
in every orientation as long as each bump carries the net of its place in
the copy. The exchange of nets under MX and MY follows from the even number
of columns and rows. A row turned MY runs its stream from east to west, so a
chain can return along the next row.

Problem stream
--------------

- The stream enters on the west edge and leaves on the east edge within the
  spine, on M4. The pin table (``anc_core.pins.rst``) gives the centre of
  every pin. The pin placer orders each edge on its own, so a link runs the
  gap plus the height difference of its two pins. The 130 links of two R0
  copies at the 550 um pitch are 20.7 to 22.6 um long.
- The budget is 470 ps on each side of the boundary at SS. The constraints
  and sign-off count it from the mean clock arrival of all the top's
  registers, which ``at_mean_arrival`` finds on the layout. The stream port
  registers have a clock branch of their own, 271 ps ahead of that mean at
  SS (303.0 against 574.3 ps; ``signoff/anc_core.common.toml`` lists them under
  ``[[timing.offset]]``), so the stream outputs carry hold buffers up to
  the mean. The hand-off SDC files give the mean as a number at each
  corner: 574.3 ps at SS, 419.7 ps at TT and 335.5 ps at FF. A stream
  output is therefore valid from about the mean to 470 ps before the next
  edge, both counted at the core's clk pin plus that mean, not from the
  stream registers' own arrival.
- The insertion delay at the stream port registers is at most 350 ps at SS,
  329.2 ps on the final layout at the latest of its 260 registers, which
  lie within 4.2 ps of their mean of 303.0 ps (``make report-clock``). It counts from a clock edge at the core's clk pin with no
  source latency, the pin driven by BUFx4_ASAP7_75t_R as in the constraints,
  with the 5% late derate. The chip must bring clk to each copy's pin with
  at least that drive, and with its own skew between neighbouring copies
  inside the margins below.
- ``make handoff-chain`` times two R0 copies at the 550 um pitch from the
  hand-off Liberty views and the func SDC of their corner, with both clk
  pins on one clock edge and the links on M4 with the kit's resistance and
  capacitance. Setup at SS: +549.9 ps. Hold at FF: +153.9 ps. At FF the
  func view reads hold up to 34.0 ps better than the layout at an output
  and 20.8 ps at an input (hand-off document, section Limits of the
  views), so the downstream copy's clk may lag the upstream copy's by up to
  the hold slack less both, 99 ps, and lead it by up to the setup slack.
- clk is the only clock that the stream uses. A copy in reset still
  forwards the stream, exactly 4 cycles later.
- After power-up the loader sends one valid word with last set before the
  first frame, and each core's CORE register is written before frames for it
  are sent.

Other ports
-----------

- The clocks, resets and test pins sit on the south edge in the south
  channel at the centre. The scan and register ports sit on the south edge on
  both sides of it. Under MX or R180 they face north.
- reg_clk is asynchronous to clk and scan_clk is used only in test_mode.
  All copies can share each clock. The core's clock muxes are inside its
  Liberty views, where case analysis on the core's pins cannot reach them,
  so each corner has a func view with arcs against clk and reg_clk only and
  a test view, for shift and capture, with arcs against scan_clk only.
- rst_n and reg_rst_n are asynchronous at the pin and synchronized inside
  each copy, so one chip reset net can feed every copy with no timing to
  clk. The constraints bound only the core's own wire from the pin to the
  first synchronizer stage. rst_n must be held for at least 8 clk cycles
  with clk running, and reg_rst_n for at least 4 reg_clk cycles. Copies can
  leave reset one cycle apart, which the stream does not see.
- In test_mode the resets bypass the synchronizers and are timed as scan_clk
  inputs with the 1.25 ns scan budget, so in shift and capture the chip's
  test control drives them on scan_clk.

Test
----

There are 32 scan chains in each copy, scan_in[i] to scan_out[i]. In shift
(test_mode 1, scan_en 1) the tester gives five scan_clk cycles per chain bit
and stops at the end of a rotation of five, because the core's five clock
groups shift in turn. Every copy's rotation counter holds its first state
while scan_en is low, so copies that share scan_clk, scan_en and test_mode
shift in step. scan_out is held at 0 outside test_mode.

The chains of two copies must not be joined directly. A copy's scan_out[i]
is the last flop of a partition chain, which shifts in one of the first four
cycles of a rotation, while the next copy takes scan_in[i] into its top
segment in the fifth. In the same rotation the downstream copy would then
take the bit that has just moved into that last flop, and the bit that it
held would be lost. The chip connects each copy's 32 chains to its test
access in parallel, or joins them through a stage of its own whose timing
its test design sets.

Power and routing
-----------------

The abstract blocks every layer that the core uses over its whole outline
(``write_abstract_lef -bloat_occupied_layers``). M1 to M7 carry the core's
signals and M8 and M9 its supply mesh, 2 um straps at a 6.25 um pair pitch,
so the chip routes nothing over a copy. Its signals run in the gaps
between copies, and its only connection to a copy's supply is the bumps
onto the M9 straps, which are the supply pins in the LEF.

The specification's limit is 3% static IR drop per rail at 1.25 times the
workload power, 2.4% at 1.0 times, shared as 2.1% for the top and 0.3% for
each partition. It covers the core from the bumps down. The drop in the
chip's package and bumps is not part of it.

One copy draws 254.5 mW at SS in the anneal workload (sign-off's power
check on the bench's workload test, with 4 mW for each 256x128 SRAM and
1.5 mW for each 256x32) and 151.4 mW in the staggered shift (``make
report-shift-ir-core``), so 16 copies draw about 4.1 W and 2.4 W. Its
static drop from the bumps down, partition and top added, is 1.97% on VDD
and 2.00% on VSS at 1.0 times the anneal power, 2.47% and 2.50% at 1.25
times, and 1.55% and 1.43% at 1.25 times the shift power (hand-off
document, section Static IR drop).

Release 1.1
-----------

Release 1.1 is a functional ECO on release 1.0's top (runs/012). For the
chip team:

- Changed: ID reads 0x414E4302, and BEST_ITER at 0x02C reads the iteration
  at which BEST_ENERGY was found (interface document, register map). The
  register port's protocol, timing budgets and every other register are
  unchanged. Software that must tell the releases apart reads ID; 1.0 reads
  0 at 0x02C.
- Unchanged: the outline, the LEF and the pin table (the hand-off's
  ``make eco-handoff`` compares them with 1.0's and fails on any
  difference), the bump grid, the orientations and copy offsets above, the
  scan protocol and the partitions' layouts.
- Changed in the views: the GDS, the top's netlist and SPEF (107 cells
  added in the spine), and timing values in the Liberty views, listed in
  the hand-off document (section Release 1.1). The top segments of six of
  the 32 scan chains (5, 6, 7, 19, 20 and 21) are four flops longer, so the
  chains hold 568 to 574 flops and a tester program written for 1.0 needs
  the new lengths. Each added flop inverts, so with four added a chain keeps
  its polarity.
- Release 1.1 is signed off on run e17 (commit 2c3c31f; runs/013). Its
  views are those of ``build/handoff/anc_core_eco``, manifest
  05526347...0c9d; the views first issued for 1.1, from run e7, are
  superseded.

Release 1.2
-----------

Release 1.2 is the 1.0 GHz grade: release 1.1's function with release
1.3's memory write change (below), clk at 1.0 ns, seven cycles an
iteration, laid out again at both levels (runs/015, runs/016). For the chip
team:

- Unchanged: the outline, the LEF and the pin table (equal to release
  1.0's), the bump grid, the orientations and copy offsets above, ID
  (0x414E4302) and the scan protocol.
- Changed: clk's period, 1.0 ns. The stream's budget stays 470 ps on each
  side of the boundary, so the links between copies have 60 ps of the
  cycle where 1.0 has 236 ps. Every Liberty view and SDC file changed
  (``build/handoff/anc_core_1g``, manifest b4010e9d...f498, from run g9).
  One copy draws 278.6 mW at SS in the anneal workload.
- Two copies at the 550 um pitch (``make handoff-1g``): setup
  +354.3 ps at SS against the 1.0 ns edge, hold +184.3 ps at FF, from the
  func views.
- Scan: chains 0, 1, 8, 9, 16, 17, 24 and 25 hold 575 flops and invert;
  the others hold 574 and do not.
- Flat timing of both layouts meets setup and hold in every mode and
  corner (hold +4.3 ps at FF, inside the partition). The first layout of
  this release (g8) missed hold by 5.7 ps at FF where chain 16 enters
  u_part2; its views are superseded (runs/016).

Release 1.3
-----------

Release 1.3 is release 1.1's function with each bias and schedule macro
given its own write data (specification, section Release 1.3: bias and
schedule write data),
laid out again from synthesis at 850 MHz with release 1.0's partition,
outline and pins (runs/017). For the chip team:

- Changed: a register-port commit to the bias or schedule memory is now
  written in a cycle in which a stream frame writes the other one. ID still
  reads 0x414E4302, so software cannot tell 1.3 from 1.1 by it.
- Unchanged: the outline, the LEF and the pin table (equal to release
  1.0's), the bump grid, the orientations and copy offsets above, the clocks
  and port budgets, and the scan protocol.
- Changed in the views: the GDS, the top's netlist and SPEF, and every
  Liberty view and SDC file (``build/handoff/anc_core_850m``, manifest
  e9e45932...6c46, from run t13c). One copy draws 254.6 mW at SS in the
  anneal workload.
- Two copies at the 550 um pitch (``make handoff-850m``): setup +550.8 ps
  at SS, hold +151.1 ps at FF, from the func views.
- Scan: chains 6, 7, 14, 15, 22, 23, 30 and 31 hold 569 flops and invert;
  the others hold 570 and do not.
- Flat timing of both layouts meets setup and hold in every mode and
  corner (hold +5.2 ps at FF, inside the partition). The first layout of
  this release (t13b) missed hold by 7.0 ps at FF where chain 16 enters
  u_part2; its views are superseded (runs/017).
