Nueces-ANC interface
====================

The core has a problem stream that passes through it from west to east, a
register port on reg_clk for control, status and memory access, and scan.
This document gives what is seen at these ports, fully enough to verify the
core from them. The algorithm and the run sequence are in the specification
(*Nueces-ANC specification*).

Ports
-----

================  ===  =====  ==========  ======  ==================================================
port              dir  width  clock       edge    meaning
================  ===  =====  ==========  ======  ==================================================
clk               in   1                  south   core clock, 850 MHz
reg_clk           in   1                  south   register-port clock, 200 MHz, asynchronous to clk
scan_clk          in   1                  south   scan clock, 400 MHz
rst_n             in   1      async       south   core reset, active low
reg_rst_n         in   1      async       south   register-port reset, active low
test_mode         in   1      static      south   scan modes
scan_en           in   1      scan_clk    south   shift enable
scan_in           in   32     scan_clk    south   chain inputs
scan_out          out  32     scan_clk    south   chain outputs
reg_req           in   1      reg_clk     south   request
reg_we            in   1      reg_clk     south   1: write, 0: read
reg_addr          in   32     reg_clk     south   byte address
reg_wdata         in   32     reg_clk     south   write data
reg_ack           out  1      reg_clk     south   acknowledge
reg_rdata         out  32     reg_clk     south   read data
stream_in_data    in   128    clk         west    stream word
stream_in_valid   in   1      clk         west    word valid
stream_in_last    in   1      clk         west    last word of a frame
stream_out_data   out  128    clk         east    stream_in_data, 4 cycles later
stream_out_valid  out  1      clk         east    stream_in_valid, 4 cycles later
stream_out_last   out  1      clk         east    stream_in_last, 4 cycles later
================  ===  =====  ==========  ======  ==================================================

In functional mode test_mode and scan_en are 0, and scan_out is held at 0,
since its chain ends are registers without a reset.

Problem stream
--------------

stream_out at clk edge n+4 equals stream_in at edge n, in every bit and
whether or not valid is set, also while rst_n is asserted. There is no
back-pressure. Frames and their header are given in the specification. The
loader starts with one valid word with last set, so that every core expects a
header.

Register port
-------------

A transfer is a four-phase handshake on reg_clk:

1. The requester drives reg_we, reg_addr and reg_wdata and raises reg_req,
   and holds all four until reg_ack rises.
2. reg_ack rises. For a read, reg_rdata holds the data from that edge until
   the next request is acknowledged.
3. The requester drops reg_req.
4. reg_ack falls. The next request may then be raised.

Bits 1:0 of reg_addr are
ignored and addresses wrap at 0x200: bits 31:9 are ignored too. Any address
not in the map reads 0 and ignores writes, and is acknowledged as usual.

Register map
~~~~~~~~~~~~

=============  ============  ======  ==========  =================================================
address        name          access  reset       contents
=============  ============  ======  ==========  =================================================
0x000          ID            RO      0x414E4302  identification; release 1.0 reads 0x414E4301
0x004          CONTROL       WO      -           bit 0 START, bit 1 STOP; reads 0
0x008          STATUS        RO/W1C  0           bit 0 BUSY (RO), bit 1 DONE, bit 2 STREAM_DROP,
                                                 bit 3 WRITE_DROP (write 1 to clear each)
0x00C          CORE          RW      0           bits 3:0 core number, bit 8 VALID
0x010          SEED          RW      0           seed of the random sources
0x014          STEPS         RW      0           bits 8:0 schedule steps in a run (0 to 511)
0x018          ITERATIONS    RW      0           bits 15:0 iterations per step
0x01C          ENERGY        RO      0           E, 24 bits sign-extended
0x020          BEST_ENERGY   RO      0           best E, 24 bits sign-extended
0x024          ITER_COUNT    RO      0           bits 23:0 ordinary evaluations of this run
0x028          FLIP_COUNT    RO      0           bits 23:0 flips from ordinary evaluations
0x02C          BEST_ITER     RO      0           bits 23:0 ITER_COUNT at the capture that set
                                                 BEST_ENERGY; bits 31:24 read 0 (release 1.1)
0x030          MEM_COMMIT    WO      -           bits 12:0 address, bits 17:16 target: write the
                                                 staging word to memory
0x034          MEM_READ      WO      -           bits 12:0 address, bits 17:16 target: read a
                                                 memory word into READ_DATA
0x040 - 0x04C  STAGE0 - 3    RW      0           staging word, STAGEk is bits 32k+31:32k
0x050 - 0x05C  READ_DATA0-3  RO      0           word read by MEM_READ, READ_DATAk is bits 32k+31:32k
0x100 - 0x13C  INIT_STATE    RW      0           16 words, bit b of word k is x(32k+b) to force
0x140 - 0x17C  STATE         RO      0           16 words, the state mirror
0x180 - 0x1BC  BEST_STATE    RO      0           16 words, the best state
=============  ============  ======  ==========  =================================================

Bits outside a register's listed fields read 0 and are ignored when written.

Memory targets are 0 coupling (13-bit address as in the specification), 1
bias and 2 schedule (8-bit address, bits 12:8 ignored). Target 3 has no
effect and reads 0. A commit to bias or schedule writes STAGE0. A read of
bias or schedule puts the word in READ_DATA0 and 0 in READ_DATA1 to 3.

A write to MEM_READ is acknowledged once the word is in READ_DATA. ENERGY,
BEST_ENERGY, STATE and BEST_STATE read the values at the moment of the
access, so during a run they can be from different iterations. ITER_COUNT
and FLIP_COUNT are cleared when a run starts. They and BEST_ITER count modulo
2^24. A run of up to 256 steps stays below 2^24 evaluations, and one of 257 to
511 steps can pass it, so a best found at evaluation 16,777,300 reads 84. Step
s of a run takes schedule word s mod 256, as the specification's Run section
gives.

BEST_ITER (release 1.1) is loaded at every best capture, from the same
capture as BEST_ENERGY and BEST_STATE: a capture from an ordinary evaluation
loads the ITER_COUNT value that counts that evaluation, so a best found by the
first ordinary evaluation reads 1, and the captures after the field load and
after the last forced flip load 0. A run whose best comes from the forced
phase alone reads 0. BEST_ITER is cleared by rst_n and by a run's field load.
ITER_COUNT clears at START and BEST_ITER only at the field load's capture,
so between START and the end of the field load BEST_ITER can read the last
run's value, above ITER_COUNT. After DONE, BEST_ENERGY, BEST_STATE and
BEST_ITER come from one capture; during a run each is read at the moment of
its access. Release 1.0 has no register at 0x02C, which reads 0 there as any
unmapped address does. DONE stays set until it is cleared by a write of 1, also
across a later START. A CONTROL write with both START and STOP set while idle
starts a run. CORE can be written at any time. A coupling MEM_READ that
arrives during the field load waits for its end (about 260 cycles), because
the field load holds the partitions' load port.

Collisions
~~~~~~~~~~

Only the writes that this table drops set WRITE_DROP. A stream word is in
memory 3 clk cycles (bias, schedule) or 5 (coupling) after the clk edge at
which it is on stream_in; the cycles of register accesses below are counted
at the memory too.

=====================================  ================================================================
case                                   outcome
=====================================  ================================================================
START while BUSY                       no effect
STOP while idle                        no effect
STOP during a run                      the run ends after the evaluation in flight and its flip, DONE
write of SEED, STEPS, ITERATIONS or    acknowledged with no effect, WRITE_DROP set
INIT_STATE during a run
MEM_COMMIT during a run                acknowledged with no effect, WRITE_DROP set
STAGE0 to 3 during a run               written
MEM_READ during a run                  performed in an idle cycle of that memory
stream data word for this core         dropped with the rest of its frame, STREAM_DROP set
during a run
stream word and MEM_COMMIT in the      the stream word is written first and the commit after it, so the
same cycle                             commit's data stays where both hit one address
MEM_READ of a word that a frame for    the old or the new word; the order is free until the stream word
this core is writing                   is in memory
stream word or commit in flight at     written before the field load begins
START
read of BEST_ENERGY, BEST_STATE or     the value from before the capture; the new value is read from the
BEST_ITER in the clk cycle of a best   next cycle on
capture
START and a STATUS write to clear      both take effect: DONE is cleared by the write and BUSY set
DONE, one after the other
run end and a W1C write of DONE in     DONE is set: the run's end wins
the same cycle
=====================================  ================================================================

Resets
~~~~~~

Either reset may arrive at any time, for at least 8 clk cycles (rst_n) or 4
reg_clk cycles (reg_rst_n).

=======================================  ====================================================================
case                                     outcome
=======================================  ====================================================================
rst_n during a run                       the run stops, BUSY and DONE are 0 after rst_n; memories keep their
                                         contents and fields are undefined until the next field load
rst_n during a frame                     the stream is still forwarded; the rest of the frame is not taken;
                                         the next header is the first valid word after a word with last
reg_rst_n during a frame                 the rest of the frame is not taken, as for rst_n; STREAM_DROP is
                                         not set
rst_n with a request raised, not yet     the request is held off; it is performed after rst_n ends, on the
acknowledged                             registers' reset values, and acknowledged then
rst_n after reg_ack has risen            reg_ack stays high with the data already in reg_rdata until
                                         reg_req falls, then falls as usual
reg_rst_n with a request raised          reg_ack and reg_rdata are 0 from the 3rd reg_clk edge of
                                         reg_rst_n; an access already taken by the clk side is performed,
                                         and its acknowledge can rise only on the 1st or 2nd edge; the
                                         requester holds reg_req low during reg_rst_n, so a request not yet
                                         taken is not performed
reg_rst_n after reg_ack has risen        reg_ack falls with the reset; the access was performed
both resets                              both domains return to idle; no request is taken until both end
the first access after a reset ends      performed and acknowledged as usual
stream word in the top's write pipeline  lost; the memory keeps its old word
when the synchronized rst_n arrives
=======================================  ====================================================================

The resets pass through two-flop synchronizers, so their effect starts two
to three edges of the domain's clock after the port falls: reg_ack and
reg_rdata clear within 3 reg_clk edges of reg_rst_n falling. reg_ack is
registered after its synchronizer, so the first acknowledge comes 4 reg_clk
edges or more after reg_req rises, and reg_rdata changes only on the
acknowledge of a read.

While either reset is asserted (as seen in the clk domain) no new request is
taken and no stream word is taken for this core. The clk-domain half of the
handshake is reset by reg_rst_n (synchronized into clk) and only held by
rst_n, and the register that carries read data across has no reset, so an
acknowledge never carries data cleared by a reset.

Scan
----

In test_mode the clk and reg_clk domains are clocked by scan_clk. In shift
(test_mode 1, scan_en 1) each of the five clock groups gets one scan_clk edge
in five, in the order partition 0, 1, 2, 3, top, starting with partition 0 on
the first scan_clk edge after scan_en rises. In capture (test_mode 1, scan_en
0) every group is clocked on every edge. The stream forwarding registers are
in the top group, so in shift stream_out advances one stage on every fifth
scan_clk edge. The SRAM wrappers return data from their bypass registers in
test_mode.
