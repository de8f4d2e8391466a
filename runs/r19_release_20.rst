====================================================
R19: release 2.0, the first layout with spare cells
====================================================

R19 is the first layout of release 2.0: the second-pass check in the RTL
(commit 150eb66) and the pool of spare cells (commits 7d03aa1 and a86218b).
It ran in the project's checkout on 2026-12-23, at make's pinned thread
counts, in a build folder of its own (``build/alcor_smp_b``) whose synthesis
came from the first build of the same RTL and script. It is a development
run, not the release run from a clean checkout.

Logic checks before layout
--------------------------

``make logic-check`` wrote the synthesised netlist into a database without
layout and ran sign-off's logic checks on it (sign-off 1.6d)::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    FAIL  structure    4 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 25 of 14554 registers' next states differ from the RTL: u_scan.u_weight.part_q[142], ...
            note: 1 registers of the RTL have no partner: u_scan.u_weight.eo_q[22]
            note: every difference comes through those registers: ... if synthesis moved or recoded them,
                  keep their names or list them in [[retimed]]

The structure failures belong to the netlist before scan insertion: the scan
ports are still tied and unread, and the lock-up latch that the allow list
names does not exist yet. They pass on the scan-stitched database below.

The RTL comparison's folder holds three reads of the RTL. The first, by
Yosys's own Verilog parser, stops at ``rtl/smp_weight.sv`` line 185 (a
``return`` of a concatenation) in this run and in release 1.0.1's passing one
alike. The check then read the RTL with read_slang as written and again
optimised, and its logs give no reason beyond the note above. The 25
registers all read ``u_scan.u_weight.eo_q[22]``, which synthesis merges into
``eo_q[21]`` because bits 22 and 21 of the EO table are equal in all 64
entries. The same merge in the sampler's and candidate unit's weight units is
paired. With the register listed under ``[[retimed]]`` in both configurations
the check passes::

    PASS  rtl          7 of 7 items passed, 364 s
            note: not a full proof: 857 of 44367 compare points rest on 20000 random cycles

So release 1.1's open item was the project's to fix, and the ``tool:`` row
is gone with its configuration. The faults check with the six faults written
again against ``rtl/`` (``tb/faults/``) passes, 6 of 6 in 94 s, each failing
the bench in its run. Lock, design, bench, coverage and mutants pass with
100 % of the lines, 99.4 % of the branches, 28 of 30 and 18 of 20 mutants (the
four survivors of release 1.0.1).

Floorplan and spares
--------------------

The outline is release 1.0.1's (524 rows, core 212.22 x 141.48 um). The
spare stage fills the room up to the starting utilisation of 0.54::

    grid              13 x 6 points, pitch 16.32 x 23.58 um
    clusters          58 (points in macro keep-outs left out)
    cells             928, 116 of them scan flops
    room              112.7 um2 up to utilisation 0.54
    spare area        112.5 um2
    utilisation       0.5362 without spares, 0.5400 with spares

The floorplan check passes on the database after global placement, 41 items
of which ten hold the spares (count, mix, flops, pitch, grid, centre
channel, fixed, dont-touch, keep-out, prefix). Each spare item was seen to
fail on a copy with one fault put in, and all ten fail on release 1.0.1's
database, which has no spares.

Scan stitching
--------------

The first scan stage stopped in its electrical repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_c10_r00_sdfh_0/SI' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _045753_

The resizer stops on a net whose loads include a dont-touch pin, so each
spare flop's scan input got a delay cell of its own and each cluster's scan
enable a buffer of its own, with spare-owned, dont-touch nets behind them.
The chains then hold 887 or 888 flops each, the 116 spare flops included. The
next build stopped in the shift simulation's compile, because each tie's net
had the tie's own name (Verilator: "Instance has the same name as variable"),
so the tie nets were renamed and the floorplan was built again.

On the placed, scan-stitched database the six logic checks pass
(``make logic-check LOGIC_STAGE=3_scan``): structure 7 of 7, equivalence 6 of
6, gate-level simulation 24 of 24 and the RTL comparison 7 of 7 (148 points on
random cycles). No spare needed an ``[[allow]]`` or ``[[inserted]]`` entry. The
shift simulation of that netlist passes through all 16 chains
(``make scan-shift-placed``).

Clock tree
----------

The first tree had the spare flops on the tree builder, which put them on
leaves of the ungated tree. Its register mean was 391 ps at SS against
365 ps in release 1.0.1, so the trim of late branches, whose bound was a
fixed 388 ps, counted 8,468 registers as late and removed only 17 delay
buffers. The worst path was the flow's test-mode reset (-120.9 ps), and the
global route ended at -58.9 ps on ``lg_last`` to ``u_ingress.beat_count[13]``,
through two HB4 hold cells that served later-clocked loads of the same port.

A second tree took the spare flops off the tree builder and hung each on the
nearest register leaf of ``clk``. The mean stayed where it was (floor
366.0 ps in both), and only 16 such leaves exist, up to 129.3 um from a spare
flop, so that try was dropped. Per branch, the bins gate's input arrives
13.7 ps later than in release 1.0.1 and its registers 17 ps more below it; the
cause of the later tree was not found.

The third tree keeps the spare flops on the tree builder and counts a
register as late at 20 ps over the built tree's mean (416.0 ps here), as the
fixed bound did for release 1.0.1's mean. The trim then moves 27 registers
and removes 8 delay buffers, and 216 registers stay late.

=====================  ==========  ==========  =========  ===========
Stage                  WNS ps      TNS ps      Hold ps    Overflow
=====================  ==========  ==========  =========  ===========
placement              +26.4       0           -13.7      n/a
first clock tree       -120.9      -7,946.5    +7.2       n/a
first global route     -58.9       -75.9       +5.0       0
third clock tree       -116.8      -7,320.0    +7.2       n/a
third global route     +5.0        0           +5.0       0
=====================  ==========  ==========  =========  ===========

Slack at the clock tree is the flow's view with scan free, whose worst paths
are the test-mode reset bypass that neither sign-off mode times.

Global route
------------

The global route of the third tree has no overflow after ten extra
iterations, at 27.2 % usage against release 1.0.1's 26.6 %
(``runs/r19_congestion.txt``, made by ``scripts/congestion_map.py``, with
the map in ``runs/r19_congestion.png``). M2 and M3 carry 3.9 % more guides in
the west band, 0.7 % more in the centre and 2.6 % more in the east, and the
densest bins are at the west edge of the east band (x 144 to 159 um, y 26 to
51 um) in both layouts.

Routing and the route ECO
-------------------------

The detailed route ended with 0 violations after its passes (24,066 after
the first, 2,737, 1,632, 28, 2, 2 and 0, seven passes), in 4,944 s at 12 threads and about
35 GB. On its extracted routes the flow saw +3.4 ps of setup and +3.3 ps of
hold. The route ECO added or resized 80 cells (16 slew buffers in 9 nets, 64
hold buffers), removed the wires of 72 nets and routed them again with 0
violations, in 2,351 s. After it the flow reads +3.4 ps of setup and +4.8 ps
of hold: one scan hop at FF, ``u_steer.s1_exp[345]`` to
``u_steer.s1_exp[290]/SI``, whose capture clock is 31 ps later than its
launch, ends under the 7 ps that the ECO repairs to. The ECO repairs hold
before its incremental route, and does not look again after it.

Leakage recovery
----------------

The leakage-recovery ECO swapped 33,670 cells to RVT in one batch with none
backed out, and left the 928 dont-touch spares out::

    eco: after: RVT 33670 (32.0 %), LVT 65103 (61.9 %), SLVT 6445 (6.1 %) of 105218 cells
    eco: after: ss/setup 3.8, ss/hold 25.26, ff/setup 269.8, ff/hold 4.82
    eco: after: slew margin 10.3 %, capacitance margin 43.5 %

Sign-off
--------

``make -j 3 signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` in the build of
R19 gave SIGNOFF FAIL for the closed database, 28 checks passed and one
failed::

    FAIL  clocks       14 of 16 items passed, 1042 s
            fail slew/func/TT: 89.578 ps (at most 60), g_lane[4].u_lane.q[0]$_DFF_P_/CLK; 1 of 14204 pins over
            fail slew/shift/TT: 89.578 ps (at most 60), g_lane[4].u_lane.q[0]$_DFF_P_/CLK; 1 of 14204 pins over

The register hangs on ``clknet_2_2_0_g_lane[0].u_lane.clk``, a trunk net of
the lane clock that drives seven leaf buffers, 47 um from its driver. The
clock stage's trim hands the sinks of each delay buffer that it removes to
that buffer's input net, and with the bound at the tree's mean it removed
eight buffers, one of them, as read from the net, above this register. The
trim is to keep a register's clock wire short when it removes a buffer.

=====================  =============================================
Figure                 R19 sign-off (closed database)
=====================  =============================================
setup                  +3.4 ps SS, +198.5 ps TT, +269.5 ps FF
hold                   +21.8 ps SS, +11.7 ps TT, +4.82 ps FF
shift                  setup +750.2 ps SS, hold as func
slew, capacitance      287 ps SS, 280 ps FF; 13.5 fF
port-register skew     35.3 ps SS, 33.5 ps TT, 33.4 ps FF
IR drop                1.52 % VDD, 1.30 % VSS
power                  83.8 mW at TT on the workload run
cells                  101,081 synthesised, 106,146 placed
DRC, LVS, routing      0 violations (66 of 330 windows), clean
=====================  =============================================

The record check was not applicable: the run wrote its figures with
``--record``, and since the database fails a check they were not committed;
``runs/signoff.csv`` still holds release 1.0.1's figures.

The leakage-recovery ECO database gave SIGNOFF FAIL on the same pin and
nothing else: 28 checks passed, frozen 25 of 25 (no cell added, removed or
moved, no wire changed), setup +3.8 ps at SS, hold +4.82 ps at FF, worst
slew 287 ps at SS and 279.5 ps at FF, capacitance 12.2 fF, IR drop 1.51 %,
83.4 mW. The own clock report on placement estimates gives the latest
``clk`` register at 434.9 ps, over the specification's 400 ps, with 73.2 ps
of skew; the Vt report gives RVT 32.0 % and SLVT 6.1 % of the 105,218 cells
without spares (31.7 % with the 928 spares counted).

Own checks of the make: scan shift, both Vt reports, leakage, floorplan, four-state reset, crossings and east
latency pass; the clock report fails on insertion (above); the floorplan check on the ECO database
(``floorplan_eco``, new in this release) passes every spare item (928 cells fixed and dont-touch, 290 spare
nets dont-touch, none in a keep-out, prefix clean) and then stops in its signal-layer item, which calls
``getShapes`` on a routed net's wire, a method that this OpenROAD's odb does not have. The make ends with
``SIGN-OFF TARGET FAIL: signoff signoff_eco clock_report floorplan_eco``.
