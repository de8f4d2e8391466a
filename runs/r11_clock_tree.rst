=====================================
R11: core clock tree with strong gates
=====================================

R11 rebuilt the clock tree on the R10 scan database (RTL ca19736) with the
clock-tree stage of commit 1dbd4d1, in a build folder of its own at three
threads. Nothing before the tree changed.

Diagnosis
---------

The R10 tree was traced from the ``clk`` port to each of its 13,899 register
clock pins and grouped by the clock gates on the way. Latencies are at SS with
placement parasitics, min, mean and max in ps.

The table below gives the groups of R10.

=====================  =====  =====  ===================  =====================
Group                  Sinks  Gates  Latency              Trunk, gate, below
=====================  =====  =====  ===================  =====================
ungated                184    0      644 / 650 / 659      650, 0, 0
unit gate only         6,649  4      534 / 579 / 645      260, 71, 248
unit and inferred      1,641  17     536 / 573 / 603      294, 80, 199
inferred gate only     5,425  35     577 / 639 / 684      502, 22, 116
macro clock pins       18     n/a    519 / 564 / 593      n/a
=====================  =====  =====  ===================  =====================

The bins gate's branch is the one branch that the tree builder does not pad,
and every other branch is padded to it with 84 delay buffers. That branch was
slow because the ICGx1 of ``u_ctrl.u_gate_bins`` drove a long wire at 243 ps
of slew (112 ps in the gate, 59 ps lost in the next buffer). The macro clock
pins, 25 fF each, made the register branches that carried them 50 to 70 ps
late. Moving the gates to the centre of their loads changed nothing (684 ps).

Fix
---

The four unit gates (``*u_icg``) become ICGx4_ASAP7_75t_SL before the tree.
The tree uses BUFx12 and BUFx16f in SLVT, with a BUFx16f root, and sink
clusters of 20 registers within 40 um. Each macro's clock pins get a
BUFx12_ASAP7_75t_SL of their own, fed two levels above the leaf net nearest
to the macro, so the macro stays one buffer ahead of its registers.

From the clock report (``scripts/clock_report.tcl``) on each tree database:

::

    R11  clk       registers        13899   362.0   389.2   430.6    68.6
    R11  clk       macros              18   345.1   366.3   375.6    30.5
    FAIL  clk       insertion at the registers  430.6 ps, at most 400
    pass  clk       skew between registers      68.6 ps, at most 100

The table below compares the stage with R10.

==============================  ==========  ==========
Figure                          R10         R11
==============================  ==========  ==========
clk insertion, registers        683.9 ps    430.6 ps
clk skew, registers             149.9 ps    68.6 ps
latest macro pin                592.8 ps    375.6 ps
clock buffers and delay cells   3,870       1,341
hold buffers                    6,882       5,151
worst setup slack, SS           -19.3 ps    +1.6 ps
TNS, SS                         -104.3 ps   0
worst hold slack                +5.8 ps     +5.8 ps
==============================  ==========  ==========

The insertion delay still misses the specification's 400 ps by 31 ps. About
50 ps of every latency is the port's driving cell (BUFx2_ASAP7_75t_R) into the
root buffer. A script that removed surplus delay buffers after the tree reached
410 ps in a trial without timing repair, and is not in the flow.

Global routing of R11 (three threads, the global-route stage of c5b72f5) did
not clear its overflow. Each round of 100 extra iterations ended with the
router dropping the double spacing of one clock net and starting again:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0__leaf__039475_
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_158_clk_bins_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_59_clk

The run was stopped in its fourth round. R10 had cleared the same outline
after 13 extra iterations with 2,320 clock nets, where R11 has 1,150. The
congestion map was not written, and the cause is not found yet. Not run on
R11: detailed routing and sign-off.
The SLVT clock cells (about 1,340) count against the RVT share of the leakage
recovery.
