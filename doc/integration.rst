==============================
Alcor-SMP integration notes
==============================

.. sectnum::
   :suffix: .

Block
=====

``alcor_smp`` is a flat hard block with ten SRAM macros, built at 16 lanes.
The chip carries eight instances, one per inference cluster, all of the same
design and views. Each instance is placed with its west edge against the
LM-head buffer that feeds it and its east edge facing the logprob writer and
the sequence control. The main figures of one instance are listed below.

==================  ==============================================  ======================
Item                Value                                           Source
==================  ==============================================  ======================
die (W x H)         216.54 x 145.80 um (31,572 um2)                 R14 sign-off
core (W x H)        212.22 x 141.48 um, 2.16 um inside each die     R14 sign-off
                    edge
macros              eight ``fakeregfile_128x64``, two
                    ``fakeram7_256x34``
placed cells        104,255, taps and fill aside, with the clock    R14 sign-off
                    tree and the hold buffers
core clock          1.0 GHz at SS (0.63 V, 100 C)                   Alcor-SMP requirements
APB clock           100 MHz, asynchronous to the core clock         Alcor-SMP requirements
==================  ==============================================  ======================

Every figure in these notes names its run. Run R13 is the routed database of
the frozen RTL (commit ca19736), built by the flow scripts of commit 2074f8b,
and its records are kept in ``runs/r13_route.rst``. R13 sign-off is the
sign-off run of the closed, routed database, on which every check item
passed. That run reported two failures, both rows of the pending list under
which nothing failed, and both rows have since been removed. R13 ECO is the
leakage-recovery ECO database made from it, and R13 ECO sign-off is the
sign-off run of that database, whose figures are recorded in
``runs/r13_route.rst``. R13 views are the hand-off views of the ECO database,
which are the released views. The ECO swaps cells to their RVT twins only, so
the outline, the pins and the clock tree are those of the closed database.

Release 1.0.1 rebuilt both databases from the same RTL in run R14, one
``make signoff`` of commit aca9795 from a clean checkout, whose record is
``runs/r14_release_101.rst``. R14 sign-off and R14 ECO sign-off are its two
sign-off runs, and the hand-off views are those of the R14 ECO database. R14
differs from R13 in the route ECO, which repairs hold to 7 ps, and in the
leakage-recovery ECO, which keeps slew and capacitance 10 % inside their
limits. The outline, pin positions and grid do not change. The clock, port and
power figures below that name R13 were not extracted again from R14 for these
notes, and the sign-off figures of R14 that are recorded (clock-pin slew,
port-register skew, IR drop, total power) agree with R13's within 0.5 %.

Release 1.1 adds the second-pass check (PASS_ERR, result bit 31; Alcor-SMP interface
specification) as an all-layer ECO on the leakage-recovery ECO
database. The block has no spare cells, so the change adds standard cells in
the rows and wires on every layer: it is not a metal-only change, and the
chip's base layers change with it. It keeps the outline, the pins and their
order, the grid and every cell of the start in its place and size (frozen
check of its sign-off configuration). Release 1.1 is released at commit
d1307c6, and its hand-off views are those of ``8_pass_final`` (``make
pass-check-views``): the ECO routed in detail, then a hold ECO on its
extracted routes (hold cells and fewer delay buffers in the new clock
branches) with its own incremental route. Its records are
``runs/r15_pass_check.rst`` to ``runs/r18_release_11.rst``. It adds 830
cells, removes the tie cell of result bit 31, moves and resizes no cell of
the start, and meets setup (+4.99 ps at SS) and hold (+7.02 ps at FF, +26.7 ps
at SS) in both modes, with the new registers' clock pins at most 42.9 ps of
slew at TT and the port-register skew 30.0 ps at SS (at most 50).

Release 1.1 is not signed off. Its sign-off run in R18 is SIGNOFF OPEN on one
item that the sign-off tool does not judge for this configuration: the RTL
comparison of registers that read two registers merged by synthesis, listed
with its stand-in in ``signoff/pending``. Every other check passes, the
equivalence with the synthesised patched netlist and the gate-level
simulation among them. Release 1.0.1 (commit aca9795) is the last signed-off
release, and its databases give SIGNOFF PASS again in R18.

Release 2.0 is the next base-layer revision. The second-pass check is in the
RTL (frozen at commit 150eb66), and clusters of spare cells are placed for
later metal-only fixes (Alcor-SMP specification, Spare cells). The outline, the pins and their order,
the grid and the bump positions are those of release 1.0.1, so the block's
footprint on the chip does not change. A later metal-only fix changes the
block's metal and via masks and leaves its base layers as they are. Every spare
instance and net carries the prefix ``spare_``, and the spare flops shift with
their chains, so the pattern tool takes them from the hand-off netlist like
any flop. Release 2.0's first layout is run R19 (``runs/r19_release_20.rst``).
Its databases are those of run R22 (``runs/r22_release_20.rst``), and both
give SIGNOFF PASS in R23, the release run of ``make signoff``. The rows of
R22 below are its recorded sign-off runs of the closed database (R22
sign-off) and of the leakage-recovery ECO database (R22 ECO), whose views
are release 2.0's hand-off views; the chip's clock budget for this block
takes their arrivals, not those of R13 below. Its clock tree misses the
specification's insertion target at 434.9 ps, so release 2.0 is not signed
off.

Release 2.0.1 repairs release 2.0 in the RTL and the constraints. CTRL.ENABLE
stops the descriptor stream only between descriptors (Alcor-SMP interface
specification, Queue), so the clean stop (section Clocks and resets) ends
whatever the descriptor source is doing, and the macros' setup and hold
checks are derated by 10 % early and late (Alcor-SMP specification,
Memories). It is a new layout of every layer on release 2.0's outline, pins,
grid and bump positions, with 54 clusters of spare cells (864 cells, 108 of them scan flops). Its
databases are those of run R27 (``runs/r27_release_201.rst``), built in one
folder from R25's clean checkout on (``runs/r25_release_201.rst``), and both
give SIGNOFF PASS, in R27 and again in R28, which compares them with R27's
record. The rows of R27 below are its recorded sign-off runs of
the closed database (R27 sign-off) and of the leakage-recovery ECO database
(R27 ECO), whose views are release 2.0.1's hand-off views; the chip's clock
budget for this block takes their arrivals. Their mean ``clk`` arrival at the
registers is 337.9 ps at SS, 259.5 ps at TT and 219.6 ps at FF, and
``apb_pclk``'s 129.9, 96.9 and 79.9 ps (R27 sign-off), with the port
registers of ``clk`` within 36.3 ps of the mean and a clock-pin slew of
34.4 ps at TT. Its clock tree misses the specification's insertion target at
431.6 ps (the project's clock report on R27's closed database), so release
2.0.1 is not signed off.

The worst slacks of the databases, over registers and ports, are listed
below in ps. No endpoint of any of them fails.

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
func setup, R14 sign-off    +3.1        +172.5      +264.0
func hold, R14 sign-off     +21.5       +15.0       +7.0
shift setup, R14 sign-off   +624.1      +735.9      +796.4
shift hold, R14 sign-off    +21.5       +15.0       +7.0
func setup, R14 ECO         +3.1        +172.5      +264.0
func hold, R14 ECO          +26.2       +15.0       +7.0
shift setup, R14 ECO        +511.1      +673.6      +762.2
shift hold, R14 ECO         +26.2       +15.0       +7.0
func setup, R18 pass ECO    +4.99       +173.9      +264.4
func hold, R18 pass ECO     +26.7       +15.3       +7.02
shift setup, R18 pass ECO   +512.5      +674.6      +762.9
shift hold, R18 pass ECO    +26.7       +15.3       +7.02
func setup, R22 sign-off    +12.4       +171.2      +247.3
func hold, R22 sign-off     +27.1       +14.9       +7.05
shift setup, R22 sign-off   +746.2      +814.9      +852.0
shift hold, R22 sign-off    +27.1       +14.9       +7.05
func setup, R22 ECO         +13.2       +171.2      +247.3
func hold, R22 ECO          +28.0       +14.8       +7.03
shift setup, R22 ECO        +676.8      +777.3      +832.2
shift hold, R22 ECO         +28.0       +14.8       +7.03
func setup, R27 sign-off    +2.9        +168.7      +242.6
func hold, R27 sign-off     +25.2       +14.9       +6.96
shift setup, R27 sign-off   +652.4      +754.5      +808.9
shift hold, R27 sign-off    +25.2       +14.9       +6.96
func setup, R27 ECO         +3.2        +168.0      +242.2
func hold, R27 ECO          +25.1       +14.8       +6.96
shift setup, R27 ECO        +549.3      +698.2      +778.3
shift hold, R27 ECO         +25.1       +14.8       +6.96
==========================  ==========  ==========  ==========

The worst slew of the R14 ECO database is 286.6 ps at SS and 287.9 ps at FF,
at least 10 % inside the 320 ps limit, and its worst capacitance is 13.6 fF
against 23.04 fF (R14 ECO sign-off). Those of release 1.1's database (R18
pass ECO, the sign-off run of ``8_pass_final``) are 287.7 ps at SS, 279.3 ps
at FF and 13.85 fF.

In the R13 sign-off the worst functional setup path runs from ``lg_valid``
into ``u_ingress.beat_count[13]``, the worst hold path at FF from
``g_lane[1].u_lane.q[15]`` into ``u_bin_queue.entry[3][63]``, and the worst
shift setup path from ``apb_presetn`` to ``apb_pready``. The ECO figures come
from its own timing reports at each corner and mode (``make eco-timing``).

Pins and layers
===============

The ports are specified in the Alcor-SMP interface specification, section
Ports. Every interface has its own edge, and the south edge has no pins. The
pins of the R13 views are placed by edge as follows.

======  ================================  =====  ======  ===========================================
Edge    Interfaces (pins)                 Pins   Layers  Order along the edge
======  ================================  =====  ======  ===========================================
west    ``lg_`` (275), ``desc_`` (67)     342    M4      the lanes of ``lg_data``, each followed by
                                                         its ``lg_pmask`` bit, from the south (lane
                                                         0 first), then the ``lg_`` controls, then
                                                         ``desc_``
east    ``sl_`` (259), ``res_`` (34)      293    M4      the lanes of ``sl_data`` from the south,
                                                         then the ``sl_`` controls, then ``res_``
north   ``apb_`` (83), ``scan_`` (34),    119    M5      ``apb_`` at the west end, ``clk`` and
        ``clk``, ``rst_n``                               ``rst_n`` at the middle of the edge,
                                                         ``scan_`` spread over the rest
======  ================================  =====  ======  ===========================================

The west and east pins are on M4, although the floorplan allows M6 on both
edges too. Both edges are filled evenly from y = 4.14 um to 141.66 um, at
about 0.40 um per pin on the west edge and 0.47 um on the east edge. On the
north edge the ``apb_`` pins lie between x = 4.14 um and 37.40 um, ``clk``
and ``rst_n`` at 107.77 um and 108.73 um, and the ``scan_`` pins about
5.2 um apart from 41.44 um to 212.36 um. Each pin is 0.084 x 0.024 um on M4
and 0.024 x 0.192 um on M5. These positions are those of ``7_eco.lef`` (R13
views), and the chip must never take them from an earlier view, because
earlier runs packed the pins at other places along their edges.

Signals route inside the block on M1 to M7, and M8 and M9 carry only power.
The LEF view obstructs M1 to M9 over the whole outline, so the chip routes
nothing across the block. The supply pins are eleven VDD and eleven VSS
straps on M9 that run south to north over the core, 1.6 um wide, with one VDD
and one VSS strap in every 20 um (R13 views).

Clocks and resets
=================

Clocks
------

``clk`` runs at 1.0 GHz and ``apb_pclk`` at 100 MHz. The two are
asynchronous, and the block synchronises every crossing itself, so the chip
needs no phase relation between them, and ``apb_pclk`` must run at 1/20 to 1/5
of the ``clk`` frequency. Each crossing path and each asynchronous input is
bounded to 1.0 ns inside the block. Both clocks are timed with 30 ps of setup
uncertainty and 10 ps of hold uncertainty, and both must run during reset.
Either clock may stop outside reset. The core keeps its control copy and
STATUS its last word, and the crossing bounds count from the restart. In scan
shift both clocks run at 100 MHz.

Each clock has its own tree inside the block. The chip delivers ``clk`` to
its pin at the middle of the north edge and ``apb_pclk`` to its pin in the
APB group, and it balances each pin as a sink with the insertion delay of the
Liberty view. Every port budget counts from the mean clock arrival at the
registers inside the block (see Port budgets), so the chip registers that face
the block must be clocked at that arrival.

Insertion delay
---------------

The insertion delays of R13 are listed below in ps, from the clock pin to the
register clock pins. The sign-off arrivals include the modelled
``BUFx2_ASAP7_75t_R`` driver at the pin, and the Liberty views do not.

===================================================  ===============  ===============  ===============
Figure                                               SS               TT               FF
===================================================  ===============  ===============  ===============
``clk`` mean arrival at the registers                315.0            240.8            202.9
``clk`` clock-tree path in the view, min/max         225.6 / 301.6    176.2 / 242.7    149.5 / 213.9
``clk`` port registers, furthest from the mean       29.4             24.2             22.0
``apb_pclk`` mean arrival at the registers           131.9            97.8             80.1
``apb_pclk`` clock-tree path in the view, min/max    88.8 / 99.5      70.1 / 75.8      60.0 / 65.8
``apb_pclk`` port registers, furthest from the mean  1.5              1.2              1.4
===================================================  ===============  ===============  ===============

The arrivals and the port-register spread come from the R13 sign-off, and the
clock-tree paths from the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of the clock pins in the R13 views (rising edge). The ECO leaves every
clock cell and register as it was, and its Liberty views give the same
clock-tree paths as those of the closed database. The sign-off requires the
port registers of ``clk`` to lie within 50 ps of the mean, and R13 keeps them
within 29.4 ps at every corner. The clock-pin slew is 40.2 ps at TT against a
limit of 60 ps (R13 sign-off).

The project's clock report on the final R13 database, with a placement
estimate of the clock wires, gives an insertion delay of 387.0 ps and a skew
of 48.9 ps at the registers of ``clk`` at SS, and 160.0 ps and 7.3 ps for
``apb_pclk``, against 400 ps and 100 ps in the specification. The macro clock
pins arrive by 351.8 ps, ahead of the register mean of 366.8 ps in the same
report.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the APB registers. Both are
active low, asynchronous at the pin and synchronised inside, and each must
stay low for at least two periods of its clock. They can be asserted and
released in any order. The outputs during and after each reset, and the first
cycle in which a transfer can be taken, are given in the Alcor-SMP interface
specification, section Resets.

After a core reset alone, software has nothing to write. The CTRL values
reach the core again by themselves, and the core accepts no descriptor until
they have. The request in flight and the queued descriptor are lost, along
with any result not yet transferred, so the sources must drop their pending
items and resubmit those requests. After an APB reset alone the streams go on
and CTRL returns to its defaults, which software must write again if it uses
other values.

To stop the block cleanly, software clears ENABLE, waits at least 25
``apb_pclk`` periods for the crossing in both directions, and then polls until
STATUS.BUSY reads 0. A descriptor that has been partly received is still taken
up to its last beat, and its request runs before BUSY falls.

Port budgets
============

A budget is the part of the clock period that lies outside the block, and it
counts from the mean clock arrival at the registers inside the block. An input
may arrive at its pin up to one budget after the clock edge at that mean
arrival. An output is valid at its pin at least one budget before the next
edge at that mean arrival, which leaves the budget to the logic outside.
Minimum delays are 0 ns, so an input may change at the mean arrival itself.
Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load. The
functional budgets are listed below, and each applies to every port of its
interface in both directions.

====================  ======  ======  =====================================================
Interface             Edge    Budget  Clock and remarks
====================  ======  ======  =====================================================
``lg_``               west    400 ps  ``clk``
``desc_``             west    450 ps  ``clk``
``sl_``               east    450 ps  ``clk``
``res_``              east    500 ps  ``clk``
``apb_``              north   4.5 ns  ``apb_pclk``
``scan_``             north   500 ps  ``clk``, except ``scan_in[0]`` at 4.5 ns on
                                      ``apb_pclk``, because chain 0 starts with the APB
                                      registers
``clk``, ``rst_n``    north   none    the resets are synchronised inside
====================  ======  ======  =====================================================

In scan shift every port has 4.5 ns on its clock of 10 ns. A load above
4 fF or a weaker driver at a pin is outside these views and needs a repeater
at the chip or a new timing run of the block.

The worst port slacks of R13 in the functional mode are listed below in ps,
from the timing reports of the R13 sign-off. Setup is at SS and hold at FF.
Each figure is the worst of the endpoints whose worst path starts at an input
or ends at an output of the interface, and paths from the reset pins are left
out.

=========  ==============  ============  ===============  =============
Interface  Input setup     Input hold    Output setup     Output hold
=========  ==============  ============  ===============  =============
``lg_``    +4.2            +9.2          +386.1           +73.5
``desc_``  +69.4           +9.9          +373.7           +62.4
``sl_``    +66.8           +42.3         +301.2           +30.2
``res_``   +244.7          +7.8          +232.9           +39.0
``apb_``   +5,056.6        +23.2         +5,167.4         +31.8
``scan_``  +188.0          +17.7         +222.7           +41.8
=========  ==============  ============  ===============  =============

Every input meets hold with the minimum input delay of 0 ns, so the chip may
change an input at the mean register arrival itself. The smallest input
margins are those of ``res_ready`` (7.8 ps) and ``lg_last`` (9.2 ps) at FF.
The port slacks of the ECO database were not extracted by interface. Its
worst slacks at each corner are those of the table in section Block.

Hold margin at the chip
=======================

A chip timed with the Liberty views of the block does not see the paths inside
it. In flat timing of both netlists with the parasitics of each level, hold
inside an ASAP7 block reads 4 to 6 ps worse than in the timing of the block
alone. The block must therefore keep at least 6 ps of hold slack at FF, with
the 10 ps hold uncertainty applied, and the chip must close hold on the paths
into and out of the block against the views with the same 6 ps of margin.

The views are written from the functional constraints without the port driving
cell, because ``write_timing_model`` counts the driving cell of the clock port
into every arc (25 ps with this kit), which would make hold at the chip read
about 23 ps better than flat timing. A view written with ``set_driving_cell``
must not be used for hold.

R14 keeps +7.0 ps of hold slack at FF in both modes, in the closed database
(R14 sign-off) and in the ECO database (R14 ECO sign-off) alike, because the
route ECO repairs hold to 7 ps (specification, Timing margins).

Throughput and latency
======================

At 16 lanes the block takes one logit beat a cycle on the first pass when the
valid tokens of each beat fall in at most one bin per bank, which is the
conflict-free case of the Alcor-SMP requirements. The interface specification,
section Timing and rate, gives the rate of the second pass. The source must send the second pass as soon as
``lg_ready`` allows, because every idle cycle between the passes adds to the
row time. The row times below run from the first accepted beat to
``res_valid``.

==================================  ==========  ===============  ==========================
Row of 131,072 tokens               16 lanes    8 lanes          Source
==================================  ==========  ===============  ==========================
conflict-free (``workload`` run)    16,935      33,311           bench, RTL ca19736
ordinary, sigma 2 (``typical``)     33,242      41,430           bench, RTL ca19736
==================================  ==========  ===============  ==========================

The 16-lane figures are those of the R13 sign-off bench. The 8-lane figures
come from the same testbench and case files with ``LANES`` = 8
(``scripts/bench_lanes.sh 8``). Scaled to 16 lanes, the conflict-free 8-lane
row takes 16,655 cycles against the 24,000 of the requirements. Only the
conflict-free row meets 24,000. An ordinary row needs about 2.15 to 3.5 bank
cycles a beat for logits spread by a standard deviation of 1 to 4. The views
of these notes are those of the 16-lane build, and an 8-lane build has been
simulated but not implemented.

The scaled-logit stream leaves east five cycles after its beat is accepted
when ``sl_ready`` is high, at 16 and at 8 lanes. The block buffers up to eight
first-pass beats against a stalled ``sl_ready``, and beyond that it stops
taking first-pass beats. It never waits on ``sl_ready`` during second passes.
A result that waits on ``res_ready`` stops the block only when the request
after next reaches its second pass.

Power, leakage and IR drop
==========================

Power
-----

The power of R13 is listed below for one instance and for eight, at TT (0.70
V, 25 C) with the activity of the ``workload`` run, from the R13 sign-off of
the closed database.

=========================  ============  ===============
Figure (R13 sign-off, TT)  One instance  Eight instances
=========================  ============  ===============
total                      82.5 mW       659.9 mW
macros                     52.4 mW       418.9 mW
registers                  10.7 mW       85.3 mW
combinational logic        11.5 mW       91.7 mW
clock network              8.0 mW        64.2 mW
leakage, included above    1.56 mW       12.5 mW
=========================  ============  ===============

The workload run streams a conflict-free row at one beat a cycle, so these
figures stand for the block at full rate. Its activity comes from a simulation
without cell delays, so glitch power is left out. The macro figure rests on
the stated powers of 3 mW for each bank and 1.5 mW for each candidate macro
and on the macros' typical-only views, and it is an estimate.

The eight instances share the leakage budget of the chip. The closed database
is the one before leakage recovery, so its leakage is the figure before
recovery. The ECO swaps standard cells to their RVT twins, and the Vt shares
of the 104,210 placed cells before and after it are listed below (R13 and
R13 ECO, ``make vt-share``).

=======  ======================  ======================
Vt       Before the ECO (R13)    After it (R13 ECO)
=======  ======================  ======================
RVT      0 (0.0 %)               33,348 (32.0 %)
LVT      96,758 (92.8 %)         64,786 (62.2 %)
SLVT     7,452 (7.2 %)           6,076 (5.8 %)
=======  ======================  ======================

The ECO made 33,348 swaps, 8,586 of them in the steering and merge logic, and
it left the registers and the clock-tree cells out. The leakage before and
after the ECO is listed below in uW, at TT with the activity of the
``workload`` run (R13 and R13 ECO, ``make eco-power``).

================  ==========  ============  ============  ==============
Leakage           R13, one    R13 ECO, one  R13, eight    R13 ECO, eight
================  ==========  ============  ============  ==============
standard cells    274.0       234.5         2,192.2       1,876.2
macros            1,289.0     1,289.0       10,312.0      10,312.0
total             1,563.0     1,523.5       12,504.2      12,188.2
================  ==========  ============  ============  ==============

The ECO takes 14 % off the leakage of the standard cells, and the macros'
leakage is that of their views, which the ECO does not change. In the same
analysis, which leaves out the macros' stated powers, the power of one
instance falls from 55.18 mW to 54.78 mW. Leakage was computed at TT only.

IR drop
-------

The block is analysed with ideal supplies at its bump points on the M9
straps, and its limit is a static drop of 3 % per rail from those points to
every cell and macro pin. That 3 % is the share of the block. The drops of the
chip level (package, bumps and any chip metal between a bump and the block's
M9) add to it, so the chip budget must hold them in addition to the block's
share. A chip that allots the block less than 3 % needs the IR run of the
block repeated against the smaller share.

The analysis places the pad centres, measured from the lower left corner of
the core, at x = 20 + 40i um for VDD and x = 40 + 40i um for VSS, both at
y = 16.8 + 40j um, each pad 16 um square. The bump array of the chip must fall
on these positions over every instance, and a shifted array needs a new IR
run. The drops of R13 are listed below, at TT with the workload power.

======  ==================  ===============================  ======================
Rail    Drop                Place                            Source
======  ==================  ===============================  ======================
VDD     1.51 % (10.6 mV)    bank 6's macro                   R13 sign-off
VSS     1.31 % (9.18 mV)    bank 6's macro                   R13 sign-off
======  ==================  ===============================  ======================

Both rails stay within the share of the block, with about half of it to
spare.

Scan
====

The block is fully scanned in 16 chains with inputs ``scan_in[15:0]`` and
outputs ``scan_out[15:0]`` on the north edge. R13 has chains of 873 or 874
flops. Chain 0 starts with the APB registers on ``apb_pclk`` and passes to
``clk`` through a lock-up latch. The test controller of the chip drives
``scan_en`` (shift) and ``scan_mode`` (test mode, which also lets the reset
pins act directly) and shifts at 100 MHz on both clocks. Every scan flop
outputs QN only, so each chain inverts the data once per flop, and the pattern
tool must take the order and inversion of each chain from the hand-off
netlist. In functional use both ``scan_en`` and ``scan_mode`` are tied to 0.

Hand-off views
==============

The Makefile builds the views below from the leakage-recovery ECO database,
``build/alcor_smp/7_eco.*`` (``make eco-views``). They are not committed, and
those of the release commit are the released views. Release 1.1's views are
built from its own commit, d1307c6 (``make pass-check-views``).

===========  ================================================================
View         Content
===========  ================================================================
GDS          the layout of the block (``7_eco.gds``)
LEF          the abstract with pins, the M1 to M9 obstruction and the M9
             supply straps (``7_eco.lef``)
Liberty      one timing model at each of SS (0.63 V, 100 C), TT (0.70 V,
             25 C) and FF (0.77 V, 0 C) (``7_eco_ss.lib`` and so on)
netlist      the final Verilog netlist, with the macros as black boxes
             (``7_eco.v``)
SPEF         the extracted parasitics at each of SS, TT and FF
             (``7_eco_ss.spef`` and so on)
SDC          the constraints of the ``func`` and ``shift`` modes
             (``7_eco_func.sdc``, ``7_eco_shift.sdc``)
===========  ================================================================

Each Liberty view is written in a session that loads its corner alone,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the chip. The kit has one set of
extraction rules, so the three SPEF files carry the same RC. The macros have
typical-only timing views, which every corner reads with a 10 % derate, so
paths through a macro are estimates at SS and FF. The same views serve all
eight instances, and the timing reports at each corner and the Vt-share
report of the database are handed over with them (``make eco-timing``,
``make eco-vt``).

Not checked
===========

The following items have not been checked, do not pass, or hold with a
reduced margin in R13 or R14.

* The sign-off of the ECO database (R13 ECO sign-off) is recorded in
  ``runs/r13_route.rst``. Its total power and IR drop are not repeated in
  these notes, which give those of the closed database.
* The DRC deck ran on 66 of 330 windows, and the 47,403 markers in 17 rules
  that stock blocks also break were not judged (R13 sign-off). The kit has no
  antenna rules.
* The chip has not been timed flat with eight instances, and the Liberty views
  have not been compared with flat timing of the block.
* The port slacks of the ECO database were not extracted by interface.
* Leakage at SS, dynamic IR drop and current density were not computed.
* Only the R0 orientation was analysed for IR drop with the bump positions
  above.
* The scan shift simulation passed on the final netlist of the R14 closed
  database and was not run on the ECO database's netlist, which has the same
  connections.
* The 8-lane build was simulated with the full testbench but not synthesised
  since R01 and not implemented.
* No test patterns were generated.
