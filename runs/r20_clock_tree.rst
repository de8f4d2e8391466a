====================================================
R20: release 2.0, clock-tree trials on a new machine
====================================================

R19's build cache did not survive the move to a new machine, so R20 rebuilt
release 2.0 from synthesis to the scan stage in the project's checkout
(``build/alcor_smp``, flow of commit eab9b3b, make's pinned thread counts) on
2026-12-23 and tried the clock-tree stage on that scan database. Each trial
ran ``flow/cts.tcl`` alone in a folder of its own. Trials A and B ran at six
threads, the others at eight, the count that make pins; the tree builder's
result depends on the count, so figures of different counts are compared only
by their order of size. The stage times of the rebuild were synthesis 69 s,
floorplan 8 s, power grid 57 s, spares 5 s, global placement 11 min, scan
67 s.

Clock-pin slew: a register on a trunk net
-----------------------------------------

R19's sign-off failed on one clock pin, ``g_lane[4].u_lane.q[0]/CLK``, at
89.6 ps at TT (at most 60). R19's record put it down to the trim's removal of
a delay buffer. R20 shows that the tree builder itself leaves the register
there: with the trim unable to remove any buffer near it, the tree stage
still reported, on placement estimates at SS::

    cts: clock pin g_lane[4].u_lane.q[0]$_DFF_P_/CLK                  slew 103.7 ps at SS

The register is the only sink on ``clknet_2_2_0_g_lane[0].u_lane.clk`` that
is not a buffer. That net drives seven leaf buffers of the lane clock, and its
BUFx16f driver stands at (155.0, 37.0) um, 47 um from the register at (127.0,
18.4) um. Commit 8282e2e moves every register that sits on a net which drives
clock buffers to the nearest leaf net of its own root, after the tree is
built and before the trim (trial A)::

    cts: register g_lane[4].u_lane.q[0]$_DFF_P_/CLK off trunk net clknet_2_2_0_g_lane\[0\].u_lane.clk onto leaf net clknet_leaf_28_g_lane\[0\].u_lane.clk, 20.8 um from its driver
    cts: 1 registers moved off trunk nets

The highest clock-pin slew at SS on placement estimates then fell to 67.6 ps
(``u_egress.sl_data[4]``, a pin that passed R19's sign-off) in trial A and to
36.0 ps in trial C. The same commit keeps the trim from removing a delay
buffer whose sinks would lie more than 20 um from the driver above it; in
trials A and C it blocked no removal.

Clock insertion
---------------

R19's own clock report gave 434.9 ps at the latest ``clk`` register (the
specification allows 400). The trials looked for the cause in the built tree,
register by register, counting the delay buffers on each register's path to
the port (on the tree of the checkout's first trial, eight threads; sinks are per
gate):

==========================================  =========  ===========  ===========  ====================
Branch                                      Sinks      Mean ps      Max ps       Delay buffers
==========================================  =========  ===========  ===========  ====================
gate ``_114573_``                           371        378.6        393.2        none
gate ``_114571_``                           270        369.0        383.3        none
four gates ``_127409_`` to ``_127412_``     257 each   414 to 416   418 to 421   7 above the gate
gate ``_111805_``                           288        414.7        425.3        7 above the gate
ungated registers                           190        408.2        431.6        11 on the root path
spare flops                                 116        408.5        430.1        11 on the root path
==========================================  =========  ===========  ===========  ====================

Only two synthesis gates' branches are unpadded. The tree builder pads every
other branch to them with chains of delay buffers, and overshoots by up to
40 ps where a branch is deep below its gate; ``_111805_`` clocks 288
registers of ``u_bin_queue.entry[3]`` spread over 78 by 99 um, three buffer
levels below a root leaf that arrives at 292 ps. The trim could not take
these chains down, since each chain feeds several gates and some of their
registers sit at the floor.

Trial "no spares": the same stage with the 116 spare flops' clock pins taken
off before the tree gave the same register mean (396 ps, from the trim's
bound of mean + 20 = 416.0 ps) as the tree with them, so the spare flops are
not the cause.

Trial B: synthesis gates with more than 96 registers split along the longer
side of their registers' box into gates of at most 96 (22 gates split, 47
gates added). The register mean fell 9 ps (bound 407.0 ps), but the split
gates' registers of ``u_ingress`` reached 93.7 ps of clock slew at SS on
placement estimates, and setup after the tree's repair was -111.5 ps. Not
taken.

Trial C (commit 9d6410b): a gate with late registers moves up its own chain
of buffers, one at a time, while its earliest register stays over the floor
and the chain's driver lies within 20 um of the gate. The floor and the late
bound follow each round's register mean, and the bound is capped at 390 ps::

    cts: clock gate _122929_ (442.5 to 442.9 ps) up 4 delay buffers onto delaynet_26_clk, 69.1 ps earlier
    cts: clock gate _130429_ (440.6 to 441.0 ps) up 3 delay buffers onto delaynet_27_clk, 49.8 ps earlier
    cts: clock gate _131102_ (425.8 to 426.4 ps) up 3 delay buffers onto clknet_leaf_5_clk, 52.0 ps earlier
    cts: round 1, 7903 registers over 390.0 ps, 12 clock gates moved up their delay chain
    cts: round 2, 7137 registers over 390.0 ps, floor 364.6 ps, 4 delay buffers removed
    cts: round 3, 6491 registers over 390.0 ps, floor 362.8 ps, 0 delay buffers removed

The own clock report on the tree stage's databases (placement estimates, SS):

==========================  ==========  ==========  ==========  ==========
Trial                       Min ps      Mean ps     Max ps      Skew ps
==========================  ==========  ==========  ==========  ==========
A (trunk move)              358.9       392.3       431.6       72.7
C (A and gate moves)        358.9       390.7       431.7       72.8
==========================  ==========  ==========  ==========  ==========

Setup after the tree's repair was -120.2 ps in A and -118.4 ps in C (R19:
-116.8 ps), hold +7.2 ps in both. The latest registers of trial C are the
ungated ones behind ``clkbuf_leaf_4_clk_regs``, which take 96 ps from the
output of their level-1 buffer to the leaf buffer's output. That level-1 net,
``clknet_1_0_0_clk_regs``, has 13 loads over 17 to 113 um in x and 13 to
143 um in y and 53.7 fF of wire: the ungated registers and the spare flops
lie all over the die, and the tree builder gives them a tree of two levels.
In trial C, 6,491 registers stay over 390 ps and 403 over 420 ps. The miss
of the 400 ps insertion target therefore stands open after three attempts
(R19's relative bound, trial B, trial C); the next step is a deeper tree for
the ungated registers, and a register mean near the unpadded branches' 379
ps.

Route ECO, round 2
------------------

Commit 8282e2e splits the route ECO into two sessions: round 1 as before, and
round 2, which repairs every endpoint that round 1's route leaves under 6.5 ps
of hold at either corner (to 9 ps), puts a delay cell in front of any that the
resizer leaves under the floor, and routes only the touched nets again. Its
logic ran once on trial A's tree-stage database with the routing and
extraction commands replaced by stubs (placement estimates): it found 707
endpoints under the floor (most of them the macro inputs, which only the
routed database times fully) and changed 1,103 cells, with no error. The
release run is its first real use.

Floorplan check on routed databases
-----------------------------------

Commit 6f8f7dc reads routed wires with odb's wire decoder in the floorplan
check's signal-layer item. On a copy of the placed database with one M8 wire
added to ``lg_valid``, the item failed::

    FAIL  signal_layers                3 signal wire steps above M7 on 1 nets lg_valid
    41 passed, 1 failed, 0 not judged

and on the placed database itself all 42 items passed.
