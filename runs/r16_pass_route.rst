=====================================================
R16: release 1.1, the detailed route of the ECO
=====================================================

R16 continues R15 (``r15_pass_check.rst``) on the same build: the clean clone
in which release 1.0.1's databases were rebuilt and the second-pass check's
edit ran to its global routes (edit of 21:26 to 21:33 UTC on 22 December,
commit df96399). It is not a release run: release 1.1 is not signed off.
This record gives the detailed-route attempts, the cause of their stops and
its fix, and what the routed database showed.

Where it ran
------------

The clone's scripts were brought to the commits of branch ``pass-hold``. The
patched RTL of those commits is byte-for-byte that of df96399 (the patches
did not change), so synthesis, the netlist comparison and the edit were not
run again: the new content stamp of the patched RTL (``rtl.md5``) was written
by make and dated before the synthesised netlist of 21:26 with ``touch``, once, so
that make takes that netlist as up to date. Every later stage ran under make.
The route and hold stages ran at the commits named below; the views,
timing, Vt, shift and sign-off runs ran at f8c0025 with the later
``eco/pass_check_layout.mk`` of e0e7b52 (the GDS streamed from its own
folder) and ``scripts/scan_shift.sh`` of abc720b (RVT models) copied in;
c83f848 and abc720b otherwise change comments, and the commits after them
records only.

Route attempts
--------------

All on ``8_1_pass_grt.odb`` of R15, at the flow's 12 routing threads, alone
on the machine:

========  ===========  ======================================================
Attempt   Commit       Outcome
========  ===========  ======================================================
0         df96399      23:25 to 00:11 UTC. Passes 0 and 1 left 5,290 and
                       1,009 violations; pass 2 stopped with DRT-1231 on
                       ``u_cand_unit.a_q[49]$_DFF_P_/D`` (net ``bq_q[49]``,
                       not touched by the edit).
1         a1dc080      00:27 to 01:22. ``bq_q[49]`` routed afresh; passes 0
                       and 1 left 5,285 and 1,007; pass 2 stopped with
                       DRT-1231 on ``u_egress.e3_q[125]$_DFF_P_/D`` (net
                       ``beat_q[125]``, not touched).
2         a1dc080      01:22, both nets afresh; stopped at 01:46 in
                       pass 0 (5,293 violations after it) once the cause was
                       found.
3         abf4681      01:48 to 02:32 (2,839 s): the 60 nets below afresh
                       (2 from the list of the stops, 58 found by
                       ``planar_nets.py``). Seven passes, 5,505, 1,012, 957,
                       86, 3, 3 and 0 violations, 43 min 30 s of detailed
                       routing, peak 35.9 GB.
========  ===========  ======================================================

Cause of the stops
------------------

The router stops with DRT-1231 when a net in one of its windows has a wire
that meets a pin inside the window while none of the pin's access points of
this run lies inside it. The start's wire of ``bq_q[49]`` reaches the D pin
of ``a_q[49]`` on M2 in two segments, ``( 160497 36837 ) ( 160740 * 0 )`` and
``( 160740 36837 ) ( 160749 * 0 )`` (``7_eco.def``). The first ends inside the
pin's M2 shape (x 160718 to 160870) on x = 160740 = 282 x 570, a line of the
global-route grid, where the router of the start split the wire at a window
edge. This run's pin access (``pin_access`` on the global-route database,
747 s) gives the pin one preferred access point, (315, 117) on M2 in the
cell, that is x = 160749: the window of pass 2 whose edge lies on x = 160740
holds the wire's end and not the access point.

``eco/pass_check/planar_nets.py`` lists the routed nets whose M2 segment ends
inside a pin's M2 shape on a grid line with no via there. On the global-route
database: 10,612 nets meet a pin on M2 without a via, 60 of them end on a grid
line inside the pin, and both stopped nets are among the 60. Before each
detailed route (``route.tcl`` and ``hold_route.tcl``) the wires of those nets
are removed and they are routed again from their global routes; a run that
still stops on DRT-1231 lists its net for the next run (make tries three).

Hold on the routed database
---------------------------

``eco/pass_check/hold.tcl`` (commit f8c0025, 02:47 to 02:49, 167 s)
extracted the routed database and timed it with the edit's constraints (both
corners in one session, ``scan_en`` free, ``scan_mode`` at 0). Its report,
``8_3_pass_hold.txt``:

::

    pass_check: routed, before: setup 3.3 ps, hold -22.5 ps
    pass_check: 40 endpoints under the hold margin of 7.0 ps on the routed database
    pass_check:   u_pass_check.first_signature[4]$_DFF_P_/SI                     -22.5 ps at ff
    pass_check:   u_pass_check.a_pass$_DFF_P_/SI                                 -16.1 ps at ff
    pass_check:   u_pass_check.first_signature[31]$_DFF_P_/SI                    -13.8 ps at ff
    pass_check:   u_pass_check.a_pass$_DFF_P_/D                                  -10.7 ps at ff
    ...
    pass_check: start registers' mean clock arrival 341.5 ps at SS, 187.4 ps at FF (extracted)
    pass_check: clock gate pass_check131101: 361.3 ps at SS (+19.8), 198.7 ps at FF (+11.3); 1 delay buffers taken out, now 342.8 ps at SS (+1.4), 187.5 ps at FF (+0.2)
    pass_check: clock gate pass_check131102: 376.9 ps at SS (+35.5), 206.2 ps at FF (+18.9); 2 delay buffers taken out, now 341.2 ps at SS (-0.3), 184.7 ps at FF (-2.7)
    pass_check: clock gate pass_check131103: 385.9 ps at SS (+44.4), 211.2 ps at FF (+23.8); 2 delay buffers taken out, now 346.9 ps at SS (+5.5), 187.4 ps at FF (+0.0)
    pass_check: u_pass_check.a_pass$_DFF_P_/SI -3.4 ps at ff (new logic): now 15.1 ps, setup 816.2 ps
    pass_check: u_max.a_valid$_SDFF_PP0_/D -0.8 ps at ff (between cells of the start): now 8.5 ps, setup 189.0 ps
    pass_check: u_pass_check.first_signature[4]$_DFF_P_/SI 2.0 ps at ff (new logic): now 12.1 ps, setup 791.2 ps
    pass_check: u_pass_check.a_pass$_DFF_P_/D 2.1 ps at ff (new logic): now 12.3 ps, setup 806.7 ps
    pass_check: u_pass_check.signature[22]$_DFF_P_/SI 2.3 ps at ff (new logic): now 13.8 ps, setup 828.7 ps
    pass_check: u_pass_check.signature[30]$_DFF_P_/SI 2.5 ps at ff (new logic): now 14.2 ps, setup 827.7 ps
    pass_check: u_pass_check.signature[11]$_DFF_P_/SI 3.3 ps at ff (new logic): now 13.4 ps, setup 829.1 ps
    pass_check: u_pass_check.signature[2]$_DFF_P_/SI 3.4 ps at ff (new logic): now 15.2 ps, setup 827.3 ps
    pass_check: u_egress.e3_valid$_SDFF_PP0_/SI 6.3 ps at ff (between cells of the start): now 17.7 ps, setup 842.0 ps
    pass_check: u_sampler.w_index[15]$_DFF_P_/SI 6.9 ps at ff (between cells of the start): now 16.9 ps, setup 857.2 ps
    pass_check: 8 hold cells added, 2 new buffers slowed, 5 delay buffers taken out, 3 misses between cells of the start among the mended, 0 misses at output ports left
    pass_check: hold cells and slowed buffers placed, largest legalising move 0.8 um
    pass_check: wires of 15 nets removed, 23 nets to route

The routes made the three new clock branches late, by 11.3 to 23.8 ps at FF
(the edit had balanced them on the placement estimate to within 5.8 ps), and
that is most of the hold misses: the new registers captured late. Taking one
or two delay buffers out of each branch brought them within 2.7 ps of the
start registers' mean at FF and left ten endpoints under the margin, which
the hold cells and two slower scan-segment buffers mended in the session's
view. The miss at ``u_max.a_valid`` (-0.8 ps, and -0.7 ps in the path report
``8_3_pass_hold_paths.txt``) lies between two registers of the start, whose
capture clock arrived at 235.7 ps at FF; the start had no hold miss under
7.0 ps in its own timing (R15), so a change of the ECO moved it; which change
was not traced (new sinks on that register's clock leaf are one candidate). The first two tries of the stage stopped in
its script: the resizer's buffer insertion on the extracted parasitics with a
placement estimate under them stopped with EST-0104, and ``insert_buffer``
left no cell under the name given; the hold cells are now made by odb.

The first try of the hold ECO's route (02:51, stopped at 03:14)
found 2,681,347 violations at 90 % of its first pass, on nets that the stage
had not touched: ``hold.tcl`` had extracted the routed database in its own
session and then written that database, and extraction rewrites the wires
(the router's patches go). The routed database is now extracted in a session
that does not write it (``eco/pass_check/extract.tcl``, 45 s), and the hold
stage reads that SPEF; it then gave the same lines as above (142 s).

``eco/pass_check/hold_route.tcl`` (03:16 to 04:01, 2,761 s, commit f8c0025)
routed the 23 changed nets with the 25 nets of the start whose wire now ends
on a grid line inside an M2 pin: four passes, 146, 9, 3 and 0 violations,
38 min 49 s of detailed routing, peak 35.4 GB. Its report
(``8_4_pass_hold_route.txt``), on the extracted routes of ``8_pass_final``
with both corners in one session:

::

    pass_check: 0 violations after the incremental route
    pass_check: against the start: cells added 815, removed 1, resized 0, fillers aside
    pass_check: routed, after: setup 3.8 ps, hold 7.0 ps
    pass_check: 0 endpoints under the hold margin of 7.0 ps after the hold ECO
    pass_check: start registers' mean clock arrival 341.5 ps at SS, 187.4 ps at FF
    pass_check: clock gate pass_check131101: 3 delay buffers, its registers' mean arrival 344.3 ps at SS (+2.8), 188.5 ps at FF (+1.2)
    pass_check: clock gate pass_check131102: 3 delay buffers, its registers' mean arrival 342.6 ps at SS (+1.1), 185.7 ps at FF (-1.7)
    pass_check: clock gate pass_check131103: 3 delay buffers, its registers' mean arrival 348.6 ps at SS (+7.1), 188.6 ps at FF (+1.2)

The cells added are the edit's 812, less the 5 delay buffers taken out, with
the 8 hold cells; the removed cell is the tie cell of result bit 31.

Stage times
-----------

From ``build/alcor_smp/logs/stage_times.txt`` (the route attempts 0 and 2
were stopped outside make's loop and have no line):

::

    2026-12-23T01:17:46Z  8_2_pass_route_1           3054 s (stopped)
    2026-12-23T02:32:33Z  8_2_pass_route             2854 s
    2026-12-23T02:49:37Z  8_3_pass_hold               167 s
    2026-12-23T03:13:28Z  8_2_pass_extract             45 s
    2026-12-23T03:15:50Z  8_3_pass_hold               142 s
    2026-12-23T04:01:51Z  8_4_pass_hold_route        2761 s

Views, timing and checks of 8_pass_final
----------------------------------------

``make -j 4 pass-check-design pass-check-views pass-check-timing`` (04:03 to
04:07) wrote the views one corner a session and timed each mode and corner
on them with the leakage-recovery ECO's timing script (``eco/timing.tcl``,
``8_pass_timing_*.txt``), in ps:

=====================  ========  ========  ========
Figure                 SS        TT        FF
=====================  ========  ========  ========
func setup             +3.74     +173.78   +263.44
func hold              +26.68    +15.28    +6.98
shift setup            +512.49   +674.59   +762.93
shift hold             +26.68    +15.28    +6.98
=====================  ========  ========  ========

TNS and failing endpoints are 0 in every report. The routed picture of
``8_pass_final`` (``scripts/layout_image.py``, M4 to M7 and the supply
straps) is ``layout_routed_r16.png``. The first GDS stream
stopped, since KLayout read the abstracts of all three databases (each a
macro ``alcor_smp``) that lie beside the DEF; the DEF is now streamed from a
folder of its own. ``make pass-check-vt``: RVT 31.8 %, LVT 62.4 %, SLVT
5.8 % of 105,061 cells, VT SHARE PASS. ``make pass-check-scan-shift``: SCAN
SHIFT PASS on ``8_pass_final.v`` with the ECO's chain file, after the
simulation's cell models gained the RVT views (the first try stopped on
missing RVT modules). ``make pass-check-power`` was not run.

Sign-off
--------

``signoff run signoff/alcor_smp_pass.toml -D results=build/alcor_smp -D
pass_check=build/pass_check --out build/signoff/alcor_smp_pass -j 10
--record`` ran from 04:08 to 04:29 (1,258 s) on ``8_pass_final``:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (the locked limits were not found, so nothing was compared)
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 20 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 63 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  mutants      2 of 2 items passed, 212 s
    PASS  macros       11 of 11 items passed, 313 s
    PASS  crossings    7 of 7 items passed, 333 s
    FAIL  gatesim      12 of 24 items passed, 355 s
    PASS  frozen       8 of 8 items passed, 388 s
    ERROR power        0 of 1 items passed, 405 s
    ERROR ir           0 of 1 items passed, 405 s
    PASS  lvs          7 of 7 items passed, 546 s
    PASS  parasitics   3 of 3 items passed, 546 s
    PASS  electrical   13 of 13 items passed, 546 s
    PASS  slack        36 of 36 items passed, 552 s
    PASS  corners      11 of 11 items passed, 554 s
    FAIL  equiv        5 of 6 items passed, 572 s
    PASS  drc          3 of 3 items passed, 1005 s
    FAIL  rtl          5 of 6 items passed, 1024 s
    PASS  routing      6 of 6 items passed, 1039 s
    PASS  exceptions   3 of 3 items passed, 1175 s
    PASS  constrained  19 of 19 items passed, 1176 s
    FAIL  clocks       14 of 16 items passed, 1176 s
    PASS  sdc          23 of 23 items passed, 1177 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        6 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 68 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL alcor_smp_pass (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, clocks, goals; not applicable: lock, antenna, rebuilt, levels, record

Figures of the run: setup slack 3.737 ps, hold slack 6.984 ps, 58,556 timed
endpoints, cell area 14,855 um2, wire 648,360 um; frozen 8 of 8 with
``frozen.except`` allowing 124 logic, 1 placement and 122 clock-tree changes;
goals: ``nets_rerouted`` 1,795 against the bound of 1,500, the other six
met. ``faults`` passed 6 of 6. The lock check is not applicable in this
clone (no locked limits beside it).

Clocks: two clock pins of new registers have a slew of 75.4 ps at TT
(at most 60), the worst ``u_pass_check.a_last$_DFF_P_/CLK``. Goals: the
detailed route rerouted 1,795 nets of the start, against the bound of 1,500
that the specification derives; the router's search and repair moved more
wires of the start than one net for each added cell.

Function: the ECO's netlist is wrong. Every gate-level run of the final
netlist (all twelve bench runs, each from four seeds) fails on its first
result with bit 31, ``PASS_ERR``, set where the model expects it clear
(``workload``: got 0x90101786, expected 0x10101786), while the same runs on
the synthesised patched netlist pass (the other 12 of 24 items). The
equivalence check finds 323 of 14,092 registers whose next state differs
from the synthesised patched netlist: all 256 bits of ``u_egress.sl_data``,
``u_egress.sl_last``, the 32 bits of ``u_pass_check.signature`` and of
``u_pass_check.first_signature``, ``u_pass_check.b_pass`` and one more
(``equiv/points.txt``). The RTL patch does not touch ``sl_data`` or
``sl_last``, so their next-state functions should not differ; the
signature registers read the scaled data of the east path. Against the patched RTL (``rtl``), 91 of 14,554 registers differ: the 32
bits of each signature register, ``u_pass_check.b_pass``, and 25 bits of
``u_scan.u_weight.part_q``, a register of the start (``rtl/points.txt``);
``sl_data`` does not differ from the RTL. The power and
IR-drop checks could not run, as their workload simulation on the final
netlist fails the same way. The frozen check passes (8 of 8), as do the
slack, corners, parasitics, electrical and LVS checks. The earlier
functional sign-off of release 1.1 ran before any ECO database existed; no
netlist of the ECO database had been simulated before this run.

Not yet traced: whether the new cells read the wrong signals of the start
(the netlist comparison matches the signals that the new logic needs by
simulating both netlists on random values, and two signals may agree on
random values and not on the bench's), and why 25 bits of a register of the
start (``part_q``) differ from the RTL, which no part of the method should
change. As ``sl_data`` matches the RTL, its differences from the
synthesised netlist may come from the register correspondence between the
two netlists; the wrong ``PASS_ERR`` is real in simulation either way. A
first lead: the netlist comparison matched five registers that synthesis
numbers instead of naming (``8_pass_cones.txt``: ``_111810_ = _111241_``,
``_111811_ = _111242_``, ``_127417_ = _126840_``, ``_127418_ = _126841_``,
``_127419_ = _126842_``), and ``_126840_`` is one of the registers whose next
state differs from the synthesised netlist.




Open
----

* Release 1.1 is blocked on the ECO's logic: the final netlist sets
  ``PASS_ERR`` in every result of the bench and fails the equivalence check
  on 323 registers (above). Next: compare the new cells' inputs in
  ``8_pass_cones.tcl`` with the synthesised patched netlist around the east
  path, fix ``eco/pass_check/cones.py`` or the edit, and run the ECO again
  from the edit (about 2 h with the two routes).
* The sign-off of ``8_pass_final`` therefore fails: gatesim, equiv, rtl;
  power and IR-drop could not run; clocks (two new clock pins at 75.4 ps of
  slew at TT, at most 60) and goals (1,795 nets of the start rerouted, bound
  1,500) fail as well and need their own fixes: a leaf buffer for the
  registers that hang on long new clock nets, and a bound that follows the
  router's search and repair or a route that moves fewer start wires. Its record was written with ``--record`` in
  the build only; ``runs/signoff.csv`` of the repository holds no
  ``alcor_smp_pass`` rows, as a failing run's figures are no baseline.
* The release ``make signoff`` of all three databases, the re-sign-off of
  the rebuilt release 1.0.1 databases, the faults check and the leakage
  figures of the ECO database were not run.
* The hold miss at ``u_max.a_valid`` between two registers of the start
  (-0.8 ps at FF on the routed ECO database) was mended with a hold cell;
  which change of the ECO caused it was not traced.
* A clean rebuild of the ECO runs the edit, the first route (about 48 min)
  and the hold route (about 46 min) at 12 threads and 36 GB each, alone.

