=================================================
R08 First pass through scan, tree and routing
=================================================

R08 took the R06 placement of the current RTL (ca19736) through scan, the clock
tree and global routing with the flow of b4a06e1, in the main build folder, and
then into detailed routing with the flow of 61c4798. It is the first run of
the full-size design past the clock tree.

Scan
----

``flow/scan.tcl`` swapped 13,996 flops to ``SDFHx*`` and put all 54 clock gates
on ``scan_en``. Chain 0 now runs from the 81 ``apb_pclk`` flops through a
``DLLx1`` lock-up latch (``scan_lockup_0``, open while ``apb_pclk`` is low) into
the 794 westmost ``clk`` flops, so every chain holds 874 or 875 flops, against
81 and 927 in R07. The scan shift simulation on the netlist of the built tree
passed all 16 chains, 3,222 or 3,223 bits checked on each, the lock-up
crossing included.

Clock tree
----------

The macro clock pins now hang on the input of their nearest leaf buffer, one
buffer ahead of the registers that drive them. The hold repair after the tree
inserted 6,872 buffers, against 9,700 in R07. The clock report
(``make clock-report`` on ``4_cts.odb``, SS, placement parasitics):

::

    clock     sinks             pins     min    mean     max    skew
    clk       registers        13915   552.6   607.9   681.5   129.0
    clk       macros              18   570.5   584.7   605.7    35.3
    clk       port_registers     856   573.4   614.2   653.9    80.5
    apb_pclk  registers           82   131.3   134.1   144.9    13.6
    FAIL  clk       insertion at the registers  681.5 ps, at most 400
    FAIL  clk       skew between registers     129.0 ps, at most 100
    pass  clk       latest macro clock pin    605.7 ps, before the register mean 607.9

The tree builder puts every clock gate at the second or third level and then
builds a full tree below each gate, and below the gates that synthesis nests
inside the architectural ones. The deepest registers sit 16 stages from the
port, and the free registers are delayed by a chain of 17 buffers to meet
them. Two tree options were tried on the same placement before this run:
``-balance_levels`` left the spread at 550 to 700 ps, and
``-no_insertion_delay`` (with or without it) spread the registers from 110 to
677 ps. A script that delayed early branch groups at their roots (trial below)
did not help either.

Global route
------------

Double spacing went on 1,982 of the 2,354 clock nets: every net that drives a
buffer, an inverter or a clock gate, which includes the leaf nets where the
tree builder left a dummy load. Global routing cleared its overflow in 12
extra iterations (4 min 29 s on 12 threads) with 30.7 % total usage:

::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2      551408     322522   58.49 %     0
    M3      905733     440263   48.61 %     0
    M4      766086     248734   32.47 %     0
    M5      761609     150645   19.78 %     0
    M6      581590     110932   19.07 %     0
    M7      626722      14006    2.23 %     0

The R05 overflow therefore came from the 8,988 hold buffers and the denser
R03 placement rather than from the clock rule. Timing on the global-route
parasitics, however, was far from met, which the flow did not print and which
was read only after detailed routing had started:

::

    clk group, SS   -361.3 ps  u_ingress.e0_pmask[1] -> g_lane[1].u_lane.e1_product[15]
                    launch clock 702.1 ps (free), capture 522.9 ps (lane gate)
                    NOR2x1 263 ps and AO21x1 127 ps on long global-route wires
    hold, SS        +34.1 ps
    hold, FF        +10.2 ps

At the clock-tree stage the same group had -19.7 ps on placement
parasitics. About 180 ps of the loss is the skew between the free ingress
registers and the gated lane registers, and the rest is wire that the
placement estimate did not see. The flow now repairs design rules, setup and
hold on the global-route parasitics and routes the changed nets again, and it
prints the worst slack of every group at each stage.

Detailed route
--------------

The first pass of detailed routing took 1 h 48 min on 12 threads and 34 GB,
and left 28,854 violations, 60 % of them on M2:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    228      0    342      0     98      0     33      0
    EOL                  0   1287      0    262      0    141      0     19      0     34      0      4
    Metal Spacing      221    656      0   1658      0    234      0    354      0    295      0     11
    Recheck             26   4518      0   2897      0    867      0    188      0     32      0      0
    Short                0   2871     84    834     21    245     50    271     18    160      0      2
    eolKeepOut           0   8112      0    857      0    717      0     81      0    114      0     12

The second pass reached 20 % in 40 minutes. The run was stopped there,
because its timing was already known to be far from met and R09 replaces it,
so R08 has no routed database, GDS or full sign-off run. Reducing M2 and M3
further, to move wires up to M4 and above, which stayed below a third full,
was tried on R09 and did not clear the overflow (below).

Checks on the routed netlist
----------------------------

Routing does not change the netlist, so the logic and function checks of
the sign-off were run on ``5_1_grt.odb`` while detailed routing ran (``signoff run --only size,structure,crossings,equiv,rtl,gatesim``
on a copy of the configuration that names that database):

=============  =======  ==========================================================
Check          Verdict  Figures
=============  =======  ==========================================================
size           pass     100,590 synthesised cells
structure      pass     7 of 7; the lock-up latch, 8 constant and 21 unread ports
                        listed
crossings      pass     7 of 7, in func and shift
equiv          pass     6 of 6, with ``scan_en`` held at 0
gatesim        pass     24 of 24, on the synthesised and the final netlist
rtl            FAIL     2,466 registers and 15 macro inputs not matched
=============  =======  ==========================================================

The RTL comparison failed on registers of the scan unit, the candidate unit
and the sampler. Synthesis had recoded the state machines ``u_scan.state`` and
``u_sampler.state``, and the candidate clock gate's enable reads the sampler's
state, so the gate and everything behind it stayed unmatched. The bench passed
on the same netlist, so no functional fault is known. Synthesis now keeps the
RTL encoding (``-nofsm``, commit 73366b0).

Trial: latency balance
------------------------

A script in the clock-tree stage grouped the registers by the root of their
branch (a clock gate, or the root buffer of a register tree) and delayed each
early group at its root by whole BUFx4 stages, in three rounds. On the R08
placement it added 177 buffers and made things worse:

=====================================  ==========  ==========
Clock-tree stage, SS                   R08         trial
=====================================  ==========  ==========
register insertion, max                681.5 ps    792.6 ps
register skew                          129.0 ps    139.2 ps
spread at the port registers           80.5 ps     33.6 ps
hold buffers                           6,872       9,474
worst setup slack                      -21.6 ps    -94.1 ps
=====================================  ==========  ==========

The spread inside each group, not between groups, sets the skew, and the
delay stages scale differently from the wire-heavy branches at FF, so hold
repair grew. The script was taken out again (commit 6000828).

R09: state encodings kept
-------------------------

R09 synthesised the same RTL with the state encodings kept (flow 73366b0) and
took it through placement, scan and the clock tree with the current flow, in a
build folder of its own. Synthesis gave 100,451 cells (95,174 logic), against
100,603. The smaller cell area moved the floorplan's row count, which is held
at 4 modulo 8, one step down: the core is now 208.98 x 139.32 um and the die
213.30 x 143.64 um, with 54.9 % utilisation at the floorplan against 53.3 %.

==========================  ==========  ==========
Figure                      R08         R09
==========================  ==========  ==========
placed cells                99,379      99,086
placed setup slack, SS      +0.7 ps     +15.3 ps
hold buffers at the tree    6,872       7,542
core clock group at tree    -19.7 ps    -12.3 ps
worst slack at tree         -21.6 ps    -38.5 ps
clk insertion, registers    681.5 ps    670.6 ps
clk skew, registers         129.0 ps    162.7 ps
==========================  ==========  ==========

The sign-off comparison with the RTL now passes on the R09 tree database
(``signoff run --only rtl,equiv``): rtl 7 of 7 items in 956 s, with 150 of
43,592 compare points (products of the scale lanes) resting on 20,000 random
cycles, and equiv 6 of 6.

The worst slack at the tree in both runs is the reset path through the
test-mode bypass, which the flow times at one core period with ``scan_mode``
free and which neither sign-off mode has.

Global routing of R09 with M2 and M3 reduced to 0.60 and 0.45 (against 0.40
and 0.30) still had overflow after 45 extra iterations and was stopped. With
the R08 values it still had overflow after 27, where R08 had cleared it after
12, and it was stopped too. The R09 core is 3 % smaller than R08's and holds
670 more hold buffers. The floorplan now rounds the row count up, so that the
utilisation never starts above 54 %, which gives the current netlist the R08
outline again (212.22 x 141.48 um, commit c5b72f5). The repair on global-route
parasitics has therefore not run yet.

R10: placement on the R08 outline
---------------------------------

R10 placed the frozen RTL with the flow of c5b72f5, whose floorplan rounds the
row count up. The core is 212.22 x 141.48 um again and the die 216.54 x
145.80 um, at 53.3 % utilisation at the floorplan. From the placement summary:

::

    setup_wns_ps       9.3
    setup_tns_ps       0.0
    hold_wns_ps        -13.7
    placed_cells       99123
    cell_area_um2      12938.4
    utilisation        0.536
    slvt_share         0.048

Scan and the clock tree then ran on R10 in the main build folder: 16 chains of
873 or 874 flops, 6,882 hold buffers, worst setup slack -19.3 ps (the flow-only
reset path; the core clock group had -16.1 ps), hold +5.8 ps at SS and +9.0 ps
at FF, TNS -104.3 ps, all on placement parasitics. Not run on R08 to R10:
the repair on global-route parasitics, a finished detailed route, GDS, the full
sign-off run, IR drop, power, DRC, LVS and the views of a routed database.

R10: global route with repair
-----------------------------

Global routing of R10 (flow c5b72f5, the stage that repairs on global-route
parasitics) cleared the overflow after 13 extra iterations, as R08 had after
12. Usage is 31.0 % over M2 to M7, with M2 at 57.9 %, M3 at 48.0 % and M4 at
33.0 %. Double spacing went on 1,957 clock nets, and 363 leaf nets kept the
normal rule.

On global-route parasitics the core clock group started at -187.0 ps over 232
endpoints, against -361.3 ps for R08 without the repair. repair_design
buffered 29 nets, the setup repair (20 % of the endpoints) ended at -68.1 ps
with 14 endpoints failing, mostly by swapping 1,537 cells to SLVT, and the
hold repair added 24 buffers:

::

    worst slack max -68.1
    worst slack min -7.0
    tns max -584.8

The worst path runs from ``u_bin_queue.out_word[39]`` to
``u_cand_unit.a_at_count[4]`` through ten XOR stages (782 ps of logic). Its
launch clock arrives at 710.2 ps and its capture clock at 521.5 ps, so the
tree's skew costs 189 ps on it, more than the whole miss. The skew between the
gated branches is the cause to remove, not the logic. Hold at FF is +9.4 ps on
the first groups of the report, with three paths between -3.1 and -0.7 ps
among the scan and port paths.

==========================  ==========  ==========
Figure                      R08         R10
==========================  ==========  ==========
extra GRT iterations        12          13
usage M2 to M7              30.7 %      31.0 %
core clock group, SS        -361.3 ps   -68.1 ps
TNS, SS                     n/a         -584.8 ps
worst hold, flow            +10.2 ps    -7.0 ps
==========================  ==========  ==========

Detailed routing started from this database with the router stopped after its
first pass (see below).

R10: detailed route and final database
--------------------------------------

The router ran two passes on 12 threads (the stage's setting of 1 counts from
0). The first took 1 h 41 min and left 31,597 violations, the second 2 h 30
min and left 5,289, with 28 CPU hours in all and a peak of 37.8 GB. The
violations after the second pass, by layer:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    152      0    121      0     68      0     10      0
    EOL                  0    260      0     91      0    115      0     36      0      9      0      6
    Metal Spacing       53     71      0    685      0     91      0     70      0     57      0      6
    Recheck              9    239      0    150      0     11      0      0      0      0      0      0
    Short                0    234      8    166      1    164      2     39      0     16      2      2
    eolKeepOut           0   1281      0    308      0    543      0    156      0     39      0     18

M2 still holds 40 % of them, mostly end-of-line keep-outs. The wire length is
758,745 um with 1,175,885 vias, and check_antennas found no violation. After
the router the stage extracted the layout and timed it. It then stopped with a
Tcl error after writing its database, SPEF and all four reports, which commit
af01eb6 removed.

The flow's timing on the extracted layout, worst slack per report:

==========================  ==========  ==========
Check                       SS          FF
==========================  ==========  ==========
setup                       -71.4 ps    +210.1 ps
setup endpoints failing     10 shown    0
hold                        -4.9 ps     -12.1 ps
==========================  ==========  ==========

The worst setup paths run from ``u_ingress`` (E0) into the lanes' products
(E1) and from ``u_bin_queue.out_word[39]`` to ``u_cand_unit.a_at_count``, the
two pairs with the largest clock skew. Hold at FF fails by up to 12.1 ps from
the lanes into ``u_bin_queue``. The final stage placed the fillers, wrote the
database, the netlist and the SDC, and streamed a GDS of 1,743,226 instances in
which the two macro views stay empty (``runs/layout_routed.png``). The final
stage and the views were run by their scripts with the make recipes' settings,
since the clock-tree stage had changed meanwhile (R11) and make would have
started again from the tree.
