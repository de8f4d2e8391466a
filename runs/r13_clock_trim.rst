=====================================
R13: late clock branches trimmed
=====================================

R13 rebuilt the clock tree and the global route on R12's scan database (RTL
ca19736) with the clock-tree stage of the commit that carries this record, in
a build folder of its own at two threads. Nothing before the tree changed.

Diagnosis
---------

R12's tree missed the specification's insertion delay (421.5 ps at the
registers, limit 400 ps), and its port registers reached 55 ps after the
register mean, against sign-off's bound of 50 ps. The latest registers sat
under the clock gates that synthesis inferred. The tree builder pads every
branch to the bins gate's with chains of delay buffers (BUFx16f, 17 to 23 ps
each), and the padding overshot wherever a branch was long below its gate:
the egress output registers under one gate reached 389 to 424 ps, the
maximum registers of ``u_ctrl`` 418 ps and the 184 ungated registers 400 ps.
One leaf buffer drove 17 ``sl_data`` registers spread along the east edge, and
five of them saw 22 to 29 ps of leaf wire.

Fix
---

A section of the clock-tree stage, after the macro clock pins are hung back
on the tree and before timing repair, times the tree in rounds and takes the
registers later than 388 ps. A late register with more than 10 ps of leaf wire
moves to the nearest leaf buffer below its own gate. Otherwise the delay
buffer nearest above each late register goes, unless a register below it
would fall under a floor 30 ps below the register mean of the built tree
(338.5 ps). On R12's scan database it took three rounds:

::

    cts: round 0, 962 registers over 388 ps, 5 moved to a nearer leaf buffer
    cts: round 1, 962 registers over 388 ps, floor 338.5 ps, 10 delay buffers removed
    cts: round 2, 0 registers over 388 ps, floor 338.5 ps, 0 delay buffers removed

Results
-------

From the clock report on the global-route database:

::

    clk       registers        13899   338.1   366.8   387.0    48.9
    clk       port_registers     856   348.8   370.4   383.6    34.7
    pass  clk       insertion at the registers  387.0 ps, at most 400
    pass  clk       skew between registers      48.9 ps, at most 100
    CLOCK REPORT PASS

The table below compares R13 with R12 (port registers from the register
mean; R12 at the tree stage, R13 at global route).

=====================================  ==============  ==============
Figure                                 R12             R13
=====================================  ==============  ==============
clk insertion, registers               421.5 ps        387.0 ps
clk skew, registers                    86.5 ps         48.9 ps
port registers from the mean, SS       -21.1 / +55.0   -18.0 / +16.8
hold cells after the tree              3,374           3,246
setup after the tree, SS               -15.3 ps        -40.8 ps
global-route usage                     26.6 %          26.6 %
setup after global-route repair, SS    +10.4 ps        -31.0 ps
hold after global-route repair         +5.1 ps         +5.0 ps
hold cells added at global route       208             29
=====================================  ==============  ==============

At TT and FF, timed one corner a session at the tree stage, the port
registers lie -14.5 / +14.0 ps and -11.8 / +14.5 ps from the register mean
(R12: -15.9 / +45.3 and -13.0 / +40.2 ps).

The trim costs setup on paths that start at a port, whose registers it moves
earlier. At global route, timed with the functional SDC of sign-off, one
endpoint misses, ``u_ingress.beat_count[13]`` from ``lg_last`` (-31.0 ps,
the next endpoint +9.5 ps). The flow's own view adds the test-mode reset
bypass from ``rst_n`` (down to -23.9 ps), which sign-off's functional mode
holds off and whose shift mode has a 10 ns period. The routed database's
timing ECO repairs setup with no cap on the endpoints.

Not run: R13's detailed route. Its thresholds (388 ps, 30 ps below the mean)
were set on R12's tree only.
