Top clock tree with a stream branch
===================================

Runs t3a and t3b took the top of commit 6943b6f, with the changes of this
record, through its clock-tree stage. The stream's first and last stages
(260 flops) leave the clock net before the tree is built. After the tree a
copy of the top's group gate, next to the clock mux and enabled with the
gate, drives a buffered trunk along the spine to each column, and four leaf
buffers drive each column. The rest of the top stays on the tree, which the
tree builder balances against the partitions' internal latency.

t3a: views from the placed partition
------------------------------------

The partition's views were written from its placed database, where the clock
pin drives every register of the partition directly. The tree builder then
took the partitions for 2 ns late and put a chain of about a hundred
BUFx24 delay cells into the core clock's trunk::

     42.0   42.0 ^ clk (in)
     56.2  125.7 ^ u_core_clock_mux/_4_/Y (AO21x2_ASAP7_75t_SL)
     40.2  165.8 ^ delaybuf_149_clk/Y (BUFx24_ASAP7_75t_L)
     ...
     25.5 2179.4 ^ delaybuf_228_clk/Y (BUFx24_ASAP7_75t_L)

The top's tree therefore needs views written from a partition with its tree
built (4_cts or later). Setting the tree builder's delay-buffer derate to 0
did not stop the chain.

t3b: views from the partition's tree
------------------------------------

With the views of the partition's 4_cts database the tree builder put 10
delay cells on the top gate's branch, which brought the top's registers to
about 765 ps at SS, level with the partitions' registers (the partition's
own tree has 383 to 447 ps, mean 417 ps, from its clock pin). The stream
branch, from the copy of the gate at the mux, gave at the flow's last step
before repair::

    34.9  146.6 ^ stream_clock_gate/GCLK (ICGx4_ASAP7_75t_SL)
    26.2  308.5 ^ stream_clock_west_buffer_6/Y (BUFx16f_ASAP7_75t_SL)
    20.2  328.7 ^ stream_clock_west_leaf_buffer_3/Y (BUFx12f_ASAP7_75t_SL)

``make report-clock`` on that database, with the specification's derates,
reads::

    FAIL insertion delay stream: 383.2 ps at u_stream/stage1[32]$_DFF_P_, latest of 260 registers on clk, limit 350 ps at the slow corner
    PASS port register spread stream: 10.7 ps from the mean of 346.1 ps at u_stream/stage4[49]$_DFF_P_, 260 registers on clk, limit 58.8 ps (5% of 1176 ps or 30 ps)

The 350 ps target was still missed, by 33 ps, against 905 ps before. The
clock mux had been placed 34 um east of the die's centre, so the west
column's trunk was 313 um and the east one's 242 um (both got six buffers).

t3c: clock root at the centre
-----------------------------

The two clock muxes and the six gates are now fixed at the centre of the
spine before global placement, so the two trunks are 263 and 265 um. With
views and tree as in t3b, ``make report-clock`` on the database before repair
read the latest stream register at these trunk settings:

==========================================  ===========
trunk                                       latest ps
==========================================  ===========
BUFx16f every 60 um (five buffers)          349.5
BUFx24 every 60 um                          372.5
BUFx16f every 80 um (four)                  340.7
BUFx16f every 80 um, BUFx16f leaves         342.0
BUFx16f every 100 um (three)                337.3
==========================================  ===========

The flow now uses three BUFx16f (SLVT) every 100 um and BUFx12f leaves, at
337.3 ps, 12.7 ps inside the target with placement parasitics and clock
wires estimated on M5. The spread at the stream registers stays near 1 ps.

Hold
----

Stage 1 launches about 435 ps ahead of stage 2's clock at SS, and the path
between them held -240 ps. Hold repair inserted one buffer at a time there
and stalled at -157 ps, so a chain of HB4xp67 delay cells, as many as the
slow corner's slack asks for, now goes in front of each stage-2 input (626
cells); the platform bars these cells with every other xp cell, and the
script places them directly. That left -34 ps there.

The flow's hold repair then found 1,935 endpoints, most of them scan inputs
between gated and free branches of the top's own tree:

====================================  =========  ==============
endpoints                             count      worst ps
====================================  =========  ==============
u_energy mirror words, SI             503        -75
u_register_file init words, SI        405        -31
u_energy best state, SI               176        -79
u_memory_access load data, D          114        -27
u_part0 scan_in[0] (partition input)  1          -123
====================================  =========  ==============

It inserted 4,524 buffers and stopped with ``RSZ-0060 Max buffer count
reached``, so the top has no clock-tree database from this run. 4,524 buffers
would be about 15% of the top's cell area, against the limit of 8%. The
flow's repair sees both corners in one session, which can show hold misses
that sign-off, one corner at a time, does not; how many of these are real
was not measured.

Open
----

- The top's tree: place the mux and group gates at the spine's centre, give
  the gated branches (mirror, best state, register file) the same latency
  as the free ones, and measure hold one corner at a time before repair.
- The stream's insertion delay after routing: 337 ps with placement
  parasitics leaves little room for the routed wires.
