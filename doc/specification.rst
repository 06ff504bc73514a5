Nueces-ANC specification
========================

Nueces-ANC is a digital annealing core that minimizes a quadratic energy over
512 binary variables with dense 4-bit signed couplings and 12-bit signed
biases. A chip carries 16 cores on a problem stream. Each core either runs one
replica of a shared problem or its own problem. The core is built in ASAP7 at
850 MHz (1.176 ns) as a top level, ``anc_core``, and four copies of one hardened
partition, ``anc_partition`` (``u_part0`` to ``u_part3``).

The algorithm follows the differential stochastic annealing scheme of
*Differential Stochastic Simulated Annealing Processor for Fully Connected
2048-Spin Optimization* (Onizawa et al.), section 3: every variable is a
candidate in every iteration, one random source is shared by sixteen
variables, and only the coupling row of the variable that flips is read.

Ports and registers are given in the interface document (*Nueces-ANC
interface*). This document gives the algorithm, the pipeline, the memories,
the clocks, resets and scan, and the physical plan.

Problem and energy
------------------

The energy of a state x (x(i) in {0, 1}) is::

    E(x) = sum over i<j of J(i,j) x(i) x(j)  +  sum over i of h(i) x(i)

J(i,j) is a 4-bit two's complement value (-8 to 7) and h(i) a 12-bit two's
complement value (-2048 to 2047). The loader must write a symmetric matrix
with a zero diagonal. The hardware uses the stored values as they are, so an
asymmetric matrix or a non-zero diagonal gives energies that are not E(x).

The local field of variable i is f(i) = h(i) + sum over j of J(i,j) x(j). A
flip of x(i) changes the energy by::

    dE(i) = (1 - 2 x(i)) f(i)

When x(j) flips from 0 to 1 every field moves by +J(i,j), and by -J(i,j) when
it flips from 1 to 0. The hardware reads row j of the coupling memory, which
holds J(j,i), so for a matrix that is not symmetric the fields follow the
memory. The reference model does the same.

Sizes
~~~~~

=================  ======  ===========================================================
quantity           width   reason
=================  ======  ===========================================================
field f(i)         15      abs(f) <= 2048 + 511 x 8 = 6136 < 2^13, signed, one spare bit
flip energy dE(i)  16      signed, so that the threshold compare needs no range check
threshold          16      -3570 to 7665 (below)
energy E, best E   24      abs(E) <= 512 x 2048 + (512 x 511 / 2) x 8 = 2,095,104 < 2^21
escape offset      12      unsigned, saturates at 4095
temperature T      8       unsigned
offset step        8       unsigned
priority           8       unsigned
=================  ======  ===========================================================

Field arithmetic is exact within these widths, so the reference model uses
plain integers and needs no wrap rule.

The partition parameter ``VARS_PER_PART`` (V, 96 to 128, set to 128) is the
number of variables in each partition. Partition p owns variables 128p to
128p+V-1, so the variable index keeps its 9-bit form (partition in bits 8:7,
lane in bits 6:0) whatever V is. The lane groups, random sources and bias
words below scale with V.

Random sources
~~~~~~~~~~~~~~

Each partition has V/16 random sources (eight at V = 128). Source g serves
lanes 16g to 16g+15. A source is a 64-bit xorshift generator::

    s = s ^ (s << 13)
    s = s ^ (s >> 7)
    s = s ^ (s << 17)          (all modulo 2^64)

At run start the top gives partition p the seed word ``SEED xor C(p)``, with
C = 0x9E3779B9, 0x3C6EF372, 0xDAA66D2B, 0x78DDE6E4 for p = 0 to 3. Source g of
a partition whose seed word is w starts at::

    s = (w << 32) | (w xor K(g))        K(g) = (0x85EBCA6B x (g+1)) mod 2^32

K(g) is never zero, so the state is never zero. Every evaluation (forced or
not) uses the sources' current states and then advances every source by one
step.

The lane at position k = lane mod 16 of its group reads the nibble
``N(k) = s[4k+3:4k]``. Its noise index is N(k). Its priority is
``16 N((k+8) mod 16) + N((k+4) mod 16)``.

Noise table and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~

The noise table holds the quantiles of a logistic distribution at
(n + 0.5) / 16, scaled by 4 and rounded half away from zero (index n = 0 to
15)::

    -14 -9 -7 -5 -4 -3 -2 -1 1 2 3 4 5 7 9 14

With temperature T and escape offset O, threshold entry n is
``thr(n) = T x table(n) + O``. In an ordinary evaluation lane i is accepted
when::

    dE(i) < thr(noise index of i)

With T = 0 and O = 0 only flips that lower the energy are accepted.

Pick
~~~~

Among the accepted lanes of a partition the one with the highest priority is
picked, and on a tie the lowest lane. The top then picks among the four
partitions' candidates the highest priority, and on a tie the lowest
partition. The result is the accepted variable with the highest priority and,
among equals, the lowest index. The picked variable flips.

Escape offset
~~~~~~~~~~~~~

After an ordinary evaluation with no accepted lane the offset grows by the
current schedule step's offset step, saturating at 4095. After a flip it is 0.
A field load clears it, and forced evaluations leave it unchanged.

Run
~~~

A run is started by the START bit of CONTROL and performs, in order:

1. Field load. Every partition sets f(i) = h(i) and x(i) = 0 for its lanes,
   reading the bias memory. The top clears E, the state mirror and the
   offset, and sets the best energy to 0 and the best state to all zeros.
   Every random source is seeded from SEED.
2. Forced phase. For every variable whose INIT_STATE bit is 1, in ascending
   index order, one forced evaluation: only that variable is accepted, and it
   flips exactly as a picked variable does (E, mirror, fields), whatever its
   dE. The offset is held. If there was at least one forced flip, the best
   energy and best state are set to E and the state after the last one.
3. Schedule. For step s = 0 to STEPS-1 the schedule word s gives T (bits 7:0)
   and the offset step (bits 15:8). ITERATIONS_PER_STEP ordinary evaluations
   are made with them. After each flip, if E is lower than the best energy,
   the best energy and best state are set to E and the state.
4. The run ends after the last evaluation's flip is applied. DONE is set.

If STEPS or ITERATIONS_PER_STEP is 0, the run ends after the forced phase.
STEPS above 256 reads the schedule words again from word 0, since the
schedule address wraps at 256. A STOP request ends the run after the
evaluation in flight and its flip. A STOP during the field load lets the
field load finish and ends the run with no evaluation. A STOP in the forced
phase makes the last forced flip applied the last one, so the best values are
set from it. The
reference model (``model/anc_model.py``) is this section in Python and is
exact for every state, energy, best value, offset and counter at the end of a
run.

Iteration pipeline
------------------

One iteration is one evaluation and its flip. It passes seven registers, so a
run makes one iteration every 7 cycles, with or without a flip and with no
stall. The eighth cycle allowed by the requirements is held in reserve.

=====  =========  ======================================================  ==============================================
cycle  level      work                                                    registered at the end
=====  =========  ======================================================  ==============================================
0      top        four-way pick, offset update                            flip register (flip_*), ctl_run token, offset
1      partition  takes flip_*, ctl_* and load_*                          ISSUE: SRAM address and chip enables
2      partition  SRAM read, T x m for m = 1, 2, 3, 4, 5, 7, 9, 14,       SRAM output, products, offset term, x
                  offset term
3      partition  bank select, even lanes: f +/- J and threshold compare  even fields and accepts, coupling hold
4      partition  odd lanes: f +/- J and threshold compare                odd fields and accepts
5      partition  tree, 128 to 16, priority read from the sources         tree registers; sources advance
6      partition  tree, 16 to 1, dE of the winner from its field          cand_* output register
=====  =========  ======================================================  ==============================================

Two lanes share one adder and one compare, the even lane in cycle 3 and the
odd lane in cycle 4, so flips must be at least two cycles apart, which the
7-cycle iteration gives. Because the noise table is symmetric, a lane
compares the sign of dE - O -/+ T x m with m = abs(table(n)), which equals the
threshold compare exactly, so no 16-entry threshold table is built. Only the
accept bit is registered per lane. The priority is read from the random
sources in cycle 5, before they advance, and cand_delta is formed from the
winner's field in cycle 6. This relies on no flip, seed load or field load
arriving while a token is in flight, which the top guarantees.

The iteration token ``ctl_run`` leaves the top with the flip register and
returns as ``cand_run`` with the candidate. The top applies the candidate in
cycle 0 of the next iteration. E, the state mirror and the best values are
updated in the cycles after cycle 0, outside the loop.

Flips are applied in cycle 1 and 3 whether or not a token goes with them. The
flip of a run's last evaluation goes to the partitions with no token, so the
partitions' x and f equal the top's mirror at the end of every run.

A forced evaluation carries ``ctl_force`` with the token. Every partition then
accepts no lane except the partition that ``ctl_force_own`` marks, which
accepts only lane ``ctl_force_index``. cand_delta is that lane's dE.

Memories
--------

========  =================  =====  ==================================================
memory    macro              count  contents
========  =================  =====  ==================================================
coupling  fakeram_256x128    8      per partition: columns 128p to 128p+127 of every row
bias      fakeram7_256x32    1      word w: h(2w) in bits 11:0, h(2w+1) in bits 27:16
schedule  fakeram7_256x32    1      word s: T in bits 7:0, offset step in bits 15:8
========  =================  =====  ==================================================

Bits of the bias and schedule words that the table does not name are ignored.

In partition p, row j (the coupling row of variable j) lies in bank
b = j[8], in macros 4b to 4b+3, at address j[7:0]. Macro 4b+k holds columns
128p+32k to 128p+32k+31, column c of the macro in bits 4c+3:4c.

The coupling address space, as seen by the stream and the register port, is
one 128-bit word per macro word: address a (13 bits) is row a[12:4],
partition a[3:2] and macro k = a[1:0]. A whole matrix is 8192 words.

Every macro sits in a wrapper (``anc_sram_256x128``, ``anc_sram_256x32``).
With test_mode high the wrapper's read data comes from a register loaded
from the wrapper's inputs, so scan sees no macro output. Only typical timing
exists for these macros, so the constraints give them a 10% derate and every
figure through them is an estimate.

Memory writes and run
~~~~~~~~~~~~~~~~~~~~~

Coupling, bias and schedule memories are written only while the core is
idle, so a run never sees its problem change and the loop never stalls. A
stream data word for this core that arrives during a run is dropped, and every
later word of that frame is dropped through its last word. A header is never
dropped, so a frame with no data word in the run is not dropped. A register-port
memory commit during a run is acknowledged with no effect. Each sets its
sticky status bit. The staging register itself is written at any time, so a
commit after the run always writes the four words last written.

A register-port memory read during a run waits for a cycle in which the
memory is idle. The coupling memories are busy only in the cycle after a flip
is issued, the bias memory during the field load and the schedule memory for
one cycle at each step change.

A START accepted while a stream or register write is still in the top's
write pipeline begins the field load after that write has completed.

Problem stream
--------------

The stream enters on the west edge and leaves on the east edge exactly four
cycles later, unchanged in all 130 bits. The four forwarding registers have
no reset and no enable, so a core in reset still forwards. The load engine
takes words from the second forwarding register.

Frames
~~~~~~

A frame is a header word followed by data words, the last of which has
stream_in_last set. A header is only the first valid word after a word with
last; stream_in_last is ignored while stream_in_valid is 0. The flag that
marks this follows stage 2's valid and last and has no reset. At power-up it
is unknown, so the loader must first send one valid word with last set, which
every core ignores as the end of a frame.

====================  =========================================================
header bits           meaning
====================  =========================================================
3:0                   destination core
4                     broadcast: taken by every core whose number is valid
9:8                   target: 0 coupling, 1 bias, 2 schedule, 3 none
28:16                 first address
====================  =========================================================

Bits that the table does not name are ignored.

A header with last set is a frame without data. A core takes a frame when its
number is valid and either matches bits 3:0 or bit 4 is set. The number is
compared at the header only, so a CORE write takes effect from the next
header. Data word i of a
coupling frame goes to coupling address (first + i) mod 8192. Data word i of
a bias or schedule frame carries one memory word in bits 31:0, for address
(first + i) mod 256, and its other bits are ignored. A full bias or schedule
memory is one frame of 256 data words, and the single-port 256x32 macros then
take one write per cycle at the full stream rate. Target 3 frames are ignored,
during a run too: they never set STREAM_DROP.

The core number comes out of reset not valid, matching no frame, broadcast
included, until the CORE register is written. A frame that is in progress
when rst_n is asserted is not taken after rst_n ends.

Register port
-------------

The register port is a four-phase handshake on reg_clk. reg_req is
synchronized into the clk domain by two flops, the held address, write enable
and write data are taken as qualified data when the synchronized request
rises, the access is made in the clk domain, and the acknowledge returns
through two reg_clk flops. Read data is loaded into a reg_clk register when
the synchronized acknowledge rises, so reg_rdata is stable while reg_ack is
high. The register map and the outcome of each collision are in the
interface document.

Release 1.1: BEST_ITER and ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds one read-only register, BEST_ITER at 0x02C, and ID reads
0x414E4302 (1.0: 0x414E4301). BEST_ITER's bits 23:0 hold ITER_COUNT at the
best capture that set BEST_ENERGY; bits 31:24 read 0. The 24 registers are
clocked by the best-capture clock gate with best_state, so they load at every
capture: 0 at the captures after the field load and after the last forced
flip, the count of the capturing evaluation at an ordinary one. They clear
with rst_n and at a run's field load, since the capture that follows either
one loads the cleared ITER_COUNT, and count modulo 2^24 as ITER_COUNT does. The interface document gives
the read outcomes. The change is a functional ECO on release 1.0's routed top;
the partitions are unchanged.

Where release 1.0's netlist differs from the plan of the ECO, the netlist was
followed:

- Synthesis folded ID's constant bits into the read mux, so 1.0's netlist has
  no constant input for bits 1:0 to change. A decode of word 0 at read_hold's
  D inputs masks bit 0 and sets bit 1 instead.
- The access_address and iteration_count registers are scan flops with only
  an inverted output (QN). The word decodes take QN, and each new register is
  loaded through one inverter from its iteration_count flop.
- At read_hold's D inputs the ECO adds a NOR2 (inverted word-11 select and the
  new register's QN) and an OR2 a bit, in place of one AND-OR cell, since the
  kit's usable AND-OR cells need the true output.
- The 512 best_state flops lie in six of the top's scan segments, not eight,
  so each of the six takes four of the 24 new flops, and the chains hold 568
  to 574 flops (spread 1.1%).

Release 1.3 synthesizes the same RTL change, so the list above describes
release 1.1's layout only.

Release 1.3: bias and schedule write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 256x32 macro takes its own write data: the stream's word in a cycle in
which the stream writes that macro, else STAGE0. A register-port commit to
one of them can be performed in a cycle in which the stream writes the other,
and writes STAGE0 then too. Release 1.3 is release 1.1's function with this
change, laid out again from synthesis at 850 MHz with release 1.0's
partition, outline and pins. Release 1.2, the 1.0 GHz grade, carries the
change too.

Clocks
------

============  ==========  ============================  ===================
clock         period      setup / hold uncertainty      modes
============  ==========  ============================  ===================
clk           1.176 ns    35 / 8 ps                     func
reg_clk       5.0 ns      150 / 8 ps, asynchronous      func
scan_clk      2.5 ns      75 / 8 ps                     shift, capture
============  ==========  ============================  ===================

clk and scan_clk meet in a clock mux (``anc_clock_mux``, select test_mode) at
the spine centre. Five group gates (``anc_clock_gate``) follow it. Gates 0 to 3
drive the partitions' clk pins and gate 4 the top's own registers. reg_clk has
its own mux (test_mode selects scan_clk) and a gate whose enable is that of
gate 4. The reset synchronizers and the shift rotation counter are clocked
ahead of the gates.

Functional clock gates use the same ``anc_clock_gate`` wrapper around
ICGx1_ASAP7_75t_R, with scan_en on the test enable. Each lane's field
register has one, since the shared adders update a pair over two cycles.

Clock trees
~~~~~~~~~~~

The muxes and the group gates sit at the spine's centre. The tree builder
balances the top's registers with the partitions' registers, whose own tree
takes about 417 ps from the partition's clk pin, so the top's registers see
the clock about 765 ps after the clk port at SS. The stream's first and last
stages (260 registers) must see it within 350 ps, as the neighbouring cores'
do, so they take a branch of their own: a copy of gate 4 beside the clock
mux, three SLVT buffers every 100 um along the spine and four leaf buffers a
column. Stage 1 to 2 crosses from that branch to the late tree and carries
chains of delay cells against hold, sized 45 ps beyond the placement
estimate's need, since routing took 26 ps of it back in run t6.

The two spine SRAMs stay off the tree while it is built. Each then takes a
buffer of its own beside the leaf buffer of its nearest register, on that
buffer's input: hung on the leaf itself, the SRAM's pin and its 40 um of wire
took the leaf to 61.6 ps of slew at TT (run t6), over the 60 ps limit.

The port budgets count from the mean clock arrival of all the top's
registers, as sign-off takes it. The stream registers lie ahead of that
mean, by 271 ps at SS in the run of record (303.0 against 574.3 ps, run t8)
and about 390 ps in run t7, so the stream outputs carry hold buffers up to
it, and
``signoff/anc_core.toml`` lists the stream registers under
``[[timing.offset]]`` as clocked apart.

Modes
~~~~~

=======  =========  =======  ===============================================
mode     test_mode  scan_en  clocks
=======  =========  =======  ===============================================
func     0          0        clk and reg_clk, every gate open
shift    1          1        scan_clk, one group gate open per scan_clk cycle
capture  1          0        scan_clk, every gate open
=======  =========  =======  ===============================================

In shift a rotation counter opens one group gate per scan_clk cycle, in the
order partition 0, 1, 2, 3, top, so that no two groups shift together. The
counter holds the partition 0 state whenever scan_en is low and counts only
while test_mode and scan_en are both high. It and the gate enables are kept
out of the scan chains. The tester gives five scan_clk cycles per chain bit
and stops at the end of a rotation. In shift mode the reg_clk domain shifts
with the top.

Resets
~~~~~~

Each reset enters a two-flop synchronizer (``anc_reset_sync``) clocked in its
own domain. Every other register resets synchronously, because ASAP7's scan
flops have no asynchronous reset. rst_n must be held for at least 8 clk
cycles with clk running, and reg_rst_n for at least 4 reg_clk cycles with
reg_clk running. In test_mode the reset port bypasses the synchronizer.

A reset of rst_n alone returns the clk domain to idle: the run, the load
engine and the register-port access logic stop, the registers of the map
return to their reset values, and the partitions' pipeline is emptied.
Memories, fields, x and the random sources keep their contents. The stream
is still forwarded. A reset of reg_rst_n alone clears reg_ack and reg_rdata
and, once synchronized into clk, stops the clk side from taking a new
request. reg_rst_n is synchronized into the clk domain by a second
``anc_reset_sync``. The outcome for a handshake in progress is in the
interface document.

The partitions get ``rst``, a synchronous active-high reset registered in
the top's clk domain.

Scan
----

There are 32 chains. Each partition has 8 chains and the top 32 segments.
Chain i runs from scan_in[i] through top segment i and chain (i mod 8) of
partition i/8 to scan_out[i]. In each rotation the partitions shift before the
top, so a partition's first flop takes the top segment's last bit before the
top overwrites it. Every chain is P/8 + T/32 flops long (P and T being the
flop counts of a partition and of the top), so chains balance within 5% when
each level balances its own.

Chains are stitched in placement order after global placement. At the top a
segment takes its flops one clock branch at a time (the output of one clock
gate, or the top's clock ahead of the gates), each branch in placement order,
since the tree builder balances gated branches against each other only
coarsely and every shift path between two branches needs hold repair. The 32
segments of run t4 change branch 70 times in all. Stitched in plain placement
order (run t3b), 1,084 scan inputs in the gated branches failed hold before
repair. ASAP7's
SDFHx1 has only QN, so a chain inverts where it passes one. The scan ports
stand in the RTL: the partition's scan_out is tied low and the top passes
each chain through the partitions, so the layout and RTL ports agree.

Partition ports
---------------

Every partition input and output is registered inside the partition, except
clk, rst and the static test_mode and scan_en.

=================  ===  =====  ===================================================
port               dir  width  meaning
=================  ===  =====  ===================================================
clk                in   1      gated core clock from the top
rst                in   1      synchronous reset, active high
flip_valid         in   1      a variable flips
flip_index         in   9      the variable
flip_value         in   1      its new value (1: add J, 0: subtract J)
flip_own           in   1      the variable is in this partition: toggle its x
ctl_run            in   1      iteration token
ctl_temperature    in   8      T of the iteration
ctl_offset         in   12     escape offset of the iteration
ctl_force          in   1      forced evaluation
ctl_force_own      in   1      the forced variable is in this partition
ctl_force_index    in   7      its lane
ctl_seed_load      in   1      load the random sources from ctl_seed
ctl_seed           in   32     this partition's seed word
load_we            in   1      coupling write to this partition
load_re            in   1      coupling read from this partition
load_field         in   1      field load of two lanes
load_addr          in   11     coupling: {row, macro}; field load: lane pair in bits 5:0
load_data          in   128    coupling word, or a bias word in bits 31:0
load_rdata         out  128    coupling word read, valid from the 3rd cycle after load_re
cand_run           out  1      returned token
cand_valid         out  1      a lane was accepted
cand_index         out  7      its lane
cand_priority      out  8      its priority
cand_delta         out  16     its dE
cand_value         out  1      its new value
scan_in, scan_out  in,  8      chain ends (scan_out tied low in the RTL)
                   out
scan_en            in   1      shift enable, static in func
test_mode          in   1      static
=================  ===  =====  ===================================================

The top never asserts load_re in a cycle in which flip_valid is high, and
asserts load_we only while idle. load_field is asserted only during the field
load at the start of a run, before the first token. The first token leaves
the top 4 cycles after the last bias read, so a partition must have written
its fields within 5 cycles of load_field at its pins. The top applies a
candidate when all four cand_run are high.

Port budgets
~~~~~~~~~~~~

The loop crosses the hierarchy twice in two full cycles, and both ends of
each crossing are registered, so each side gets a share of the cycle. The
budgets are set in the partition's constraints as port delays against the
partition clock (1.176 ns).

============  ======================  =============================================
ports         budget outside          reason
============  ======================  =============================================
flip_*        input 0.55 ns           top clock-to-output, wire across the spine
ctl_*         input 0.55 ns           as flip_*
load_*        input 0.55 ns           as flip_*
cand_*        output 0.80 ns          the top's four-way pick before its register
load_rdata    output 0.55 ns          the top's read mux before its register
============  ======================  =============================================

The partition keeps 0.59 to 0.62 ns on its inputs for the input register
(about 0.1 ns used) and 0.34 to 0.59 ns on its outputs for clock-to-output
and the output buffer.

The 1.0 GHz grade splits its 1.0 ns cycle in the same proportion, and the
placed paths of both sides leave margin with that split. The partition's
figures are from its global route (run g2) and the top's from its clock-tree
stage with the partition's clock-tree views (run g3). Both are setup slack at
SS and estimates before detailed routing.

============  =======================  ================  ================
ports         budget outside (1.0 ns)  partition slack   top slack
============  =======================  ================  ================
flip_*        input 0.47 ns            +118.7 ps         +190.0 ps
ctl_*         input 0.47 ns            +252.3 ps         +85.3 ps
load_*        input 0.47 ns            +126.9 ps         +185.5 ps
rst           input 0.47 ns            +66.3 ps          +145.3 ps
cand_*        output 0.68 ns           +138.4 ps         +159.9 ps
load_rdata    output 0.47 ns           +293.2 ps         +388.4 ps
============  =======================  ================  ================

The top's slack is read against the partition's timing views, so it does not
depend on these budgets. They bound the partition's own share, and flat
timing across both levels (make report-flat) judges the loop as a whole.

Floorplan
---------

The partition's macro band lies along the south edge as four mirrored pairs
(MY and R0) whose pin edges face a lane channel, each channel holding the 32
lanes of its pair. The channels are at least 24 um and widen until four
copies fit the die below, so the partition's width follows from its cell
area as well as its height. A strip of about 40 um
on the north side holds the input registers, random sources, the tree and the
candidate register. The loop pins sit at the east end of the north edge.

The die is four partitions in a 2 x 2 array with 12 um channels between the
columns and the spine between the rows. Part 0 is mirrored (MX) at the
north-west, part 1 turned (R180) at the north-east, part 2 plain (R0) at the
south-west and part 3 mirrored (MY) at the south-east, so every copy faces the
spine with its north edge and the die centre with its east end. The spine holds
the stream pipeline, with stage registers about a third of the width apart,
and at its centre the pick, the flip register, energy, schedule and the bias
and schedule SRAMs. The register port sits at the mouth of the south channel.

Utilization is (standard cells + macros) / core area on the final layout. The
partition height follows from its measured cell area at 53%, the die is
1.6:1, and the spine takes what is left, at least 46 um for the 42 um SRAMs.

The sizes are derived as follows, for a partition with core width W and
height H and a margin m of two rows (1.08 um) round the core::

    die width   Wd = 2 (W + 2m) + 12
    die height  Hd = Wd / 1.6
    spine       S  = Hd - 2 (H + 2m)      >= 50 um (46 um and 4 um of margin)
    H = (1.15 A + 11,236) / (0.53 W)

A is the cell area of the scan netlist and 1.15 the growth assumed from it to
the routed layout (clock tree, hold buffers, repair). 11,236 um2 is the eight
SRAMs. The first cut of 230 x 125 um left a spine of 45.6 um, under the
minimum, so the channels had to widen in any case. The netlist of the first
placed run (6,420 um2 of cells with scan) gives channels of 30.97 um, a core
of 257.63 x 138.78 um and a die of about 532 x 332 um with a 51 um spine.
These figures are estimates until the routed layout gives the real growth.

Size
----

The plan counted about 26,000 cells a partition, 12,000 in the top and
116,000 placed cells in the core. The first synthesis in the flow (flat, with
ABC, scan flops included) gave 53,994 cells a partition and 15,888 in the
top, so the planned size is corrected to the figures below. The placed
figures add the growth seen from the netlist to the routed layout of the
first routed runs (p7 and t7): taps, the clock trees, hold cells and repair.

=========  ===========  ===========  ========================
level      synthesis    placed       locked cells setting
=========  ===========  ===========  ========================
partition  54,000       62,000       52,000
top        16,000       25,000       24,000
core       232,000      274,000      (four partitions, top)
=========  ===========  ===========  ========================

Sign-off's size check allows 1.5 times the locked setting in the synthesized
netlist, so both levels stand within it at these sizes.

About 68% of a partition is its 128 lanes, at roughly 215 cells a lane.
``VARS_PER_PART`` stays at 128 because every one of the 34 SRAMs holds
coupling data only at 128. At 96, columns 96 to 127 of each bank would hold
no variable, 8 of the SRAMs would stand idle and the problem would shrink to
384 variables. Nothing in the design is padded or cut to meet the first
estimate.

Power grid
----------

Bumps on a 50 um grid over the whole block, VDD and VSS alternating, feed M9.
The top has M9 and M8 straps and M7 straps that land on the partitions' M6
pins and on the spine's own lower grid. The partition has M1 and M2 rails,
M5 and M6 straps, straps over each SRAM to its M4 pins and supply pins on
M6. IR drop is judged at SS, 0.63 V, 100 C. The limit of 3% at 1.25 times the
workload's power is 2.4% at 1.0 times, shared as 2.1% for the top and 0.3%
for each partition.

Top grid
~~~~~~~~

We size the top grid on the shift case, as the project's shift IR report
(``make report-shift-ir-core``) measures it on the placed top at SS, 0.63 V.
At 1.0 times the shift power the core draws 149.5 mW. The 32 coupling SRAMs
take 128 mW of it (4 mW each), the partitions' cells 17.1 mW and the top
4.4 mW. The top's share of 2.1% is 13.2 mV. We aim at 1.7% (10.7 mV), since
the functional case has the same SRAM power and more cell power.

Each bump is modelled as feed points on the M9 straps under its 16 um pad.
The analysis joins a partition to the top grid at one node on each of its
M6 pins, in the middle of the pin, so the whole partition current (57.6 mA in
shift) enters the grid on the partition's centre line. The worst points lie
on these lines near the north and south edges of the die, 40 um beyond the
outer bump rows. The drop builds up as below, read as the worst node voltage
on each layer (``write_pg_spice`` of the same analysis, solved in ngspice).

======================  =================  =================
worst node on           first grid, mV     this grid, mV
                        (VDD / VSS)        (VDD / VSS)
======================  =================  =================
M9, from the bumps      10.3 / 10.5        6.3 / 5.5
M8                      10.5 / 10.8        6.4 / 5.6
M7                      12.2 / 11.7        7.0 / 6.1
partition pin           15.8 / 15.1        7.0 / 6.4
======================  =================  =================

The first grid had 1.6 um M8 and M9 straps at an 8 um pair pitch and
0.544 um M7 straps at 10.8 um. Two thirds of its drop lay in the M8 and M9
mesh and a third between M8 and the pins. With M9 made ideal the VDD drop fell
from 15.8 to 9.3 mV, with M8 ideal to 9.5 mV and with both to 8.5 mV, so the
two layers weigh about the same.

- M8 and M9 take the kit's widest strap, 2 um, 1.125 um apart, above the
  1 um that the rules ask between long edges on these layers. Each net has
  about a third of each layer.
- Their pair pitch of 6.25 um divides the bump pitch, and each net's straps
  sit a quarter pitch off its own bumps. Every pad then covers three straps of
  its own net, so a bump has nine feed points in place of six.
- M7 keeps its widest strap (0.544 um) and a pitch near 10.8 um. In the first
  grid the nearest M7 strap of a net lay 1.5 to 3.9 um beside a partition
  centre line, and the 0.288 um M6 pins (1.3 ohm/um) carried the partition
  current to it, which cost up to 3.6 mV. Each centre line now carries a VSS
  and VDD pair 0.096 um apart. The two partition columns are 270.702 um apart,
  which sets the pitch to 10.828 um (25 pitches).
- Halving the M7 pitch instead gave 1.28% (VDD) and 1.59% (VSS), with twice
  the M7 tracks taken.

The script takes the bump grid from the die and the pair lines from the
partitions' placement, and ``scripts/bump_sources.py`` writes the feed points
from a database built with it.

M7 stays open for signals. The straps cover 10.0% of M7 as before, and block
1,041 of its 8,272 tracks (12.6%) against 1,090 (13.2%) in the first grid,
since a pair blocks fewer tracks than two single straps.

==================  ============  ============  ========
shift IR            first grid    this grid     limit
==================  ============  ============  ========
VDD at 1.0 times    2.508%        1.117%        2.1%
VSS at 1.0 times    2.397%        1.022%        2.1%
VDD at 1.25 times   3.127%        1.397%        2.625%
VSS at 1.25 times   3.000%        1.278%        2.625%
==================  ============  ============  ========

Sign-off takes M8 and M9 at 0.4 ohm per square, against the extraction
rules' 0.336 and 0.356 that the report uses. With sign-off's value the drop
is 1.24% (VDD) and 1.10% (VSS).

The functional case has no measured power yet, so we estimate it with the
same analysis. Each partition takes 32 mW of SRAMs and 75.1 mW of cells, the
slow-corner figure of its global-route report at default activity, and the
top 3.6 mW of cells and 3 mW of SRAMs, 435 mW in all. This grid then drops
20.7 mV (3.28%) on VDD and 19.0 mV (3.01%) on VSS, which misses the top's
share. The drop follows the partition power at 0.193 mV per mW of each
partition, so 2.1% holds up to 68 mW a partition, or 36 mW of cells beside
the SRAMs. Sign-off measured 60.2 mW for a partition running the workload on
its final layout (run p6), which by this slope gives about 11.7 mV (1.85%) on
VDD. The top's sign-off in the run of record (t8, with p8's 60.27 mW a
partition) measured 10.9 mV (1.725%) on VDD and 11.0 mV (1.749%) on VSS.

The middle-of-pin join concentrates the partition current. Spread evenly
over the partition's 598 M7 landings, the same currents give 0.81% (VDD) and
0.66% (VSS) in shift and 2.38% and 1.96% in the functional estimate, with the
worst points in the die's corners.

Partition grid
~~~~~~~~~~~~~~

Sign-off's static analysis of the routed partition of run p6, at SS with the
workload's activity (60.2 mW), read 0.420% on VDD and 0.357% on VSS against
the partition's 0.3%. All 34 nodes over the limit lay at the west ends of
rows that start beside an SRAM column's halo (x near 84, 148 and 213 um),
under large clock buffers. Their current runs along the 0.018 um M1 and M2
rails to the nearest M5 strap, which the 5.4 um pitch and the halo put up to
5.4 um away.

The grid was rebuilt on sign-off's copy of that layout with its signal wires
removed, and analysed with sign-off's own scripts, sources and instance
powers (an experiment outside the flow):

==============================  ===========  ===========
partition grid                  VDD          VSS
==============================  ===========  ===========
M5 straps at 5.4 um (run p6)    0.420%       0.357%
M5 straps at 2.7 um             0.18%        0.24%
==============================  ===========  ===========

The first row reproduces sign-off's own figures. The flow now lays the M5
straps at 2.7 um; M6, which holds the partition's supply pins, keeps 5.4 um.
A strap pair then covers 0.312 um of each 2.7 um of M5 (11.6%, was 5.8%).

RTL freeze
----------

The RTL is frozen at the commit that added ``signoff/rtl_freeze.sha256``,
which holds the digest of every RTL file in the design description. From
then on a change to the design is made as an ECO patch applied to a copy, and
``make rtl-freeze-check`` (part of CI) fails on any edit of a frozen file.
The outline at the freeze is a partition core of 257.63 x 138.78 um (a block
of 258.714 x 139.860 um) and a die of 529.416 x 331.020 um (1.5993:1) with an
11.988 um column channel and a 51.3 um spine, as the outline scripts give it
from the frozen netlist (run of record, t8). Run t2 had a die one site wider
and a channel of 12.042 um, from an outline rule that rounded up. The locked
limits hold the outline as goals on the die area: at most 36,200 um2 for the
partition and 175,300 um2 for the core.
