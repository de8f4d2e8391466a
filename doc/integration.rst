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
die (W x H)         216.54 x 145.80 um                              R10, c5b72f5
core (W x H)        212.22 x 141.48 um, 2.16 um inside each die     R10, c5b72f5
                    edge
macros              eight ``fakeregfile_128x64``, two
                    ``fakeram7_256x34``
placed cells        111,605, with the clock tree and 6,906 hold     R10 sign-off, 7c4fcd2
                    buffers
core clock          1.0 GHz at SS (0.63 V, 100 C)                   Alcor-SMP requirements
APB clock           100 MHz, asynchronous to the core clock         Alcor-SMP requirements
==================  ==============================================  ======================

Every figure in these notes names its run and the commit that recorded it.
Run R10 is the routed database of the frozen RTL (commit ca19736), built by
the flow of commit c5b72f5 with the route stage of c51c38e. Its sign-off run
was recorded at commit 7c4fcd2 and the project's own checks on it at 4129ba5.
R10 is not signed off. The sign-off of the leakage-recovery ECO database
will replace every figure marked R10, and until then the R10 figures are the
best measured ones.

Pins and layers
===============

The ports are specified in the Alcor-SMP interface specification, section
Ports. Every interface has its own edge, and the south edge has no pins. The
pins are placed by edge as follows.

======  ================================  =====  ======  ===========================================
Edge    Interfaces (pins)                 Pins   Layers  Order along the edge
======  ================================  =====  ======  ===========================================
west    ``lg_`` (275), ``desc_`` (67)     342    M4      the lanes of ``lg_data`` and ``lg_pmask``
                                                         from the south (lane 0 first), then the
                                                         ``lg_`` controls, then ``desc_``
east    ``sl_`` (259), ``res_`` (34)      293    M4      the lanes of ``sl_data`` from the south,
                                                         then the ``sl_`` controls, then ``res_``
north   ``apb_`` (83), ``scan_`` (34),    119    M5      ``apb_`` over the west band, ``clk`` and
        ``clk``, ``rst_n``                               ``rst_n`` at the middle of the edge,
                                                         ``scan_`` spread over the rest
======  ================================  =====  ======  ===========================================

The west and east pins are on M4, although the floorplan allows M6 on both
edges too. R10 has them packed at the south end of the west edge and near the
north end of the east edge, and later runs spread them evenly along their
whole edges with lane 0 at the south. The exact layer and position of every
pin are therefore those of the LEF view of the database being integrated, and
the chip must never take them from an earlier view.

Signals route inside the block on M1 to M7, and M8 and M9 carry only power.
The LEF view obstructs M1 to M9 over the whole outline, so the chip routes
nothing across the block. The supply pins are M9 straps that run south to
north over the core, 1.6 um wide, with one VDD and one VSS strap in every
20 um.

Clocks and resets
=================

Clocks
------

``clk`` runs at 1.0 GHz and ``apb_pclk`` at 100 MHz. The two are
asynchronous, and the block synchronises every crossing itself, so the chip
needs no relation between them. Each crossing path and each asynchronous input
is bounded to 1.0 ns inside the block. Both clocks are timed with 30 ps of
setup uncertainty and 10 ps of hold uncertainty, and both must run during
reset. In scan shift both clocks run at 100 MHz.

Each clock has its own tree inside the block. The chip delivers ``clk`` to
its pin at the middle of the north edge and ``apb_pclk`` to its pin in the
APB group, and it balances each pin as a sink with the insertion delay of the
Liberty view. Every port budget counts from the mean clock arrival at the
registers inside the block (see Port budgets), so the chip registers that face
the block must be clocked at that arrival.

Insertion delay
---------------

The insertion delays of R10 are listed below in ps, from the clock pin to the
register clock pins. The sign-off arrivals include the modelled
``BUFx2_ASAP7_75t_R`` driver at the pin, and the Liberty views do not.

=============================================  ===============  ===============  ===============
Figure (R10)                                   SS               TT               FF
=============================================  ===============  ===============  ===============
``clk`` mean arrival at the registers          531.0            386.0            304.8
``clk`` clock-tree path in the view, min/max   384.0 / 607.9    278.3 / 461.4    219.2 / 377.1
``clk`` port registers, latest minus mean      70.7             59.9             54.5
``apb_pclk`` mean arrival at the registers     124.5            90.7             71.8
``apb_pclk`` clock-tree path, min/max          98.3 / 114.1     73.7 / 84.4      59.7 / 67.6
=============================================  ===============  ===============  ===============

The arrivals and the port-register spread come from the R10 sign-off
(7c4fcd2), and the clock-tree paths from the R10 Liberty views (rising
edge). The sign-off requires the port registers of ``clk`` to lie within
50 ps of the mean, and R10 misses that at every corner. The project's clock
report on the R10 database gives an insertion delay of 686.7 ps and a skew of
149.6 ps at the registers at SS (4129ba5), against 400 ps and 100 ps in the
specification. The ECO database's figures will replace these R10 figures.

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
STATUS.BUSY reads 0.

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

The worst port slacks of R10 are listed below in ps, from the timing reports
of the R10 sign-off run (7c4fcd2). Setup is at SS and hold at FF, and the
reset pins are left out.

=========  ==============  ============  ===============  =============
Interface  Input setup     Input hold    Output setup     Output hold
=========  ==============  ============  ===============  =============
``lg_``    -18.7           -9.9          +297.6           +132.4
``desc_``  +115.4          -24.0         +240.0           +132.4
``sl_``    +134.1          -11.6         +270.2           +49.4
``res_``   +188.4          -6.5          +249.0           +58.4
``apb_``   +5,126.6        +8.9          +5,180.2         +32.6
``scan_``  +223.6          -18.2         +272.7           +24.5
=========  ==============  ============  ===============  =============

The input hold misses are paths from input ports, timed with the minimum input
delay of 0 ns. Until the block meets them, the chip must deliver each ``desc_``
input no earlier than 24 ps after the mean register arrival at FF, and the
other interfaces by their own figures above. The ECO database's figures will
replace these R10 figures.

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

R10 does not meet this margin. Its hold slack at FF is -24.0 ps on 189
endpoints, 160 of them on paths from input ports (R10 sign-off, 7c4fcd2), so
the R10 views serve floorplanning and setup estimates but not hold closure.
The ECO database's figures will replace these R10 figures.

Throughput and latency
======================

At 16 lanes the block takes one logit beat a cycle when the valid tokens of
each beat fall in at most one bin per bank, which is the conflict-free case of
the Alcor-SMP requirements. The source must send the second pass as soon as
``lg_ready`` allows, because every idle cycle between the passes adds to the
row time. The row times below run from the first accepted beat to
``res_valid``.

==================================  ==========  ===============  ==========================
Row of 131,072 tokens               16 lanes    8 lanes          Source
==================================  ==========  ===============  ==========================
conflict-free (``workload`` run)    16,935      33,311           bench, RTL ca19736
ordinary, sigma 2 (``typical``)     33,242      41,430           bench, RTL ca19736
==================================  ==========  ===============  ==========================

The 16-lane figures are those of the R10 sign-off bench (7c4fcd2). The 8-lane
figures come from the same testbench and case files with ``LANES`` = 8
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

The power of R10 is listed below for one instance and for eight, at TT (0.70
V, 25 C) with the activity of the ``workload`` run, from the R10 sign-off
(7c4fcd2).

=========================  ============  ===============
Figure (R10, TT)           One instance  Eight instances
=========================  ============  ===============
total                      85.6 mW       684.9 mW
macros                     52.3 mW       418.8 mW
registers                  10.8 mW       86.7 mW
combinational logic        13.7 mW       109.2 mW
clock network              8.8 mW        70.2 mW
leakage, included above    1.52 mW       12.1 mW
=========================  ============  ===============

The workload run streams a conflict-free row at one beat a cycle, so these
figures stand for the block at full rate. Its activity comes from a simulation
without cell delays, so glitch power is left out. The macro figure rests on
the stated powers of 3 mW for each bank and 1.5 mW for each candidate macro
and on the macros' typical-only views, and it is an estimate.

The eight instances share the leakage budget of the chip. R10 is the database
before leakage recovery (LVT 93.2 %, SLVT 6.8 %, RVT 0 % of its cells), so its
leakage is the figure before recovery. Leakage was computed at TT only. The ECO
database's figures will replace every R10 figure of this table.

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
run. The drops of R10 are listed below, at TT with the workload power.

======  ==================  ===============================  ======================
Rail    Drop                Place                            Source
======  ==================  ===============================  ======================
VDD     2.85 % (19.9 mV)    bank 2's macro                   R10 sign-off, 7c4fcd2
VSS     3.87 % (27.1 mV)    bank 2's macro                   R10 sign-off, 7c4fcd2
======  ==================  ===============================  ======================

VSS misses the share of the block. The ECO database's figures will replace
these R10 figures.

Scan
====

The block is fully scanned in 16 chains with inputs ``scan_in[15:0]`` and
outputs ``scan_out[15:0]`` on the north edge. R10 has chains of 873 or 874
flops, and the shift simulation of its netlist passes on every chain (4129ba5).
Chain 0 starts with the APB registers on ``apb_pclk`` and passes to ``clk``
through a lock-up latch. The test controller of the chip drives ``scan_en``
(shift) and ``scan_mode`` (test mode, which also lets the reset pins act
directly) and shifts at 100 MHz on both clocks. Every scan flop outputs QN
only, so each chain inverts the data once per flop, and the pattern tool must
take the order and inversion of each chain from the hand-off netlist. In
functional use both ``scan_en`` and ``scan_mode`` are tied to 0.

Hand-off views
==============

The Makefile builds the views below from the leakage-recovery ECO database
once it signs off, or from the best routed database while sign-off is
pending, which the README then states. The views now built are those of R10.

===========  ================================================================
View         Content
===========  ================================================================
GDS          the layout of the block
LEF          the abstract with pins, the M1 to M9 obstruction and the M9
             supply straps
Liberty      one timing model at each of SS (0.63 V, 100 C), TT (0.70 V,
             25 C) and FF (0.77 V, 0 C)
netlist      the final Verilog netlist, with the macros as black boxes
SPEF         the extracted parasitics at each of SS, TT and FF
SDC          the constraints of the ``func`` and ``shift`` modes
===========  ================================================================

Each Liberty view is written in a session that loads its corner alone,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the chip. The kit has one set of
extraction rules, so the three SPEF files carry the same RC. The macros have
typical-only timing views, which every corner reads with a 10 % derate, so
paths through a macro are estimates at SS and FF. The same views serve all
eight instances, and the timing reports at each corner and the Vt-share
report of the ECO database are handed over with them.

Not checked
===========

The following items have not been checked or do not pass in R10, and each
holds until the ECO database's sign-off replaces it.

* R10 fails its own sign-off. The detailed route stopped after two passes
  with 5,289 violations, and DRC (262 markers), LVS (266 shorts), setup
  (-71.4 ps at SS), hold (-24.0 ps at FF), IR drop on VSS, the clock tree and
  the port-register skew all miss.
* In shift mode R10 misses setup by 4.17 ns on ``scan_in[0]``, which its
  shift constraints timed against ``clk``, and hold by 153.7 ps on ``rst_n``.
* 30 APB inputs reach logic without a port buffer in R10.
* The chip has not been timed flat with eight instances, and the Liberty views
  have not been compared with flat timing of the block.
* The DRC deck ran on 66 of 330 windows, and the markers of 17 rules that
  stock blocks also break were not judged. The kit has no antenna rules.
* Leakage at SS, dynamic IR drop and current density were not computed.
* Only the R0 orientation was analysed for IR drop with the bump positions
  above.
* The 8-lane build was simulated with the full testbench but not synthesised
  since R01 and not implemented.
* No test patterns were generated. The shift simulation checks the chains only.
