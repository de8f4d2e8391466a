=====================================================
R21: release 2.0, the release run of ``make signoff``
=====================================================

R21 is ``make -j 3 signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` in a clean
clone of commit 9d6410b with an empty build folder and an empty HOME, at the
thread counts that make pins, started at 2026-12-23T22:48:46Z. The
``--record`` option writes the figures of both databases into the clone's
``runs/signoff.csv``: the committed file held release 1.0.1's figures, so a
comparing record check could not pass before the new databases had been
recorded once.

Stop in the route ECO, and the resumed run
------------------------------------------

The run reached the route ECO in 1 h 38 min and stopped there, 9 min into
round 1's incremental detailed route::

    [ERROR DRT-1231] Pin u_scan.product_carry\[7\]$_SDFFE_PP0P_/SE does not have access point
    Error: route_eco.tcl, 178 DRT-1231

Round 1 had buffered 11 nets for slew (18 buffers) and added 60 hold buffers,
and the pin is on ``scan_enable_1_159_net``, one of the scan-enable nets that
the slew repair buffered. Its 25 pins were to be routed again among the
unchanged routes of the cells beside them. Commit b2c5b92 removes the wires
of the nets on every cell within 0.5 um of a cell of a rerouted net (clock
nets aside), and runs the detailed route again after removing the wires
around any pin that it still reports without an access point. On the routed
database of R21 the neighbours of that one net hold 325 nets.

The clone was brought to b2c5b92 and the same ``make`` command run again in
the same build folder at about 00:47 UTC on 2026-12-24. The content stamps showed only
``flow/route_eco.tcl`` changed, so the run resumed at the route ECO on the
stored detailed route; every stage before it is the clean-checkout run of
9d6410b, whose flow files from synthesis to the detailed route are the same in
b2c5b92.

Flow
----

=====================================  ==========  ===================================
Stage                                  Wall time   Figures
=====================================  ==========  ===================================
synthesis                              66 s        101,091 cells
floorplan, grid, spares                71 s        58 clusters, 928 spare cells
global placement and placement         11 min
scan                                   62 s
clock tree                             502 s       setup -118.4 ps, hold +7.2 ps
global route                           585 s       setup +7.7 ps, hold +5.0 ps, TNS 0
detailed route                         3,904 s     seven passes to 0 violations;
                                                   setup +12.4 ps, hold +3.2 ps
route ECO round 1 (resumed)            2,870 s     78 cells, 70 nets and 7,265
                                                   neighbouring nets routed again,
                                                   0 violations; setup +13.2 ps,
                                                   hold +5.0 ps
route ECO round 2, repair off          2 min       1 endpoint under 6.5 ps, reported
final database, image, views           5 min
leakage-recovery ECO                   about 14    RVT 32.0 %, LVT 62.0 %, SLVT 6.0 %
                                       min         of 105,409 cells without spares;
                                                   setup +13.9 ps SS, hold +4.96 ps FF,
                                                   slew margin 10.9 %, capacitance
                                                   margin 44.4 %
=====================================  ==========  ===================================

The clock stage ran exactly as trial C of R20 (``runs/r20_clock_tree.rst``),
whose placement it shares: ``g_lane[4].u_lane.q[0]`` moved off its trunk net,
12 clock gates moved up their delay chains, and the highest clock-pin slew at
SS on placement estimates was 36.0 ps. The own clock report on the global
route database gave the latest ``clk`` register at 434.9 ps (mean 392.8 ps,
skew 73.2 ps), the miss of R19.

After round 1 one endpoint was under 6.5 ps of hold, the scan hop
``u_steer.s1_exp[290]/SI`` at +4.97 ps at FF, as in R19. In round 2 the
resizer found 242 endpoints under its 9 ps and ended with the worst at +9.0
ps; 237 cells were added or resized (+0.1 % of the area). None of the nets on
those cells still had a wire when the stage came to remove them (round 1
removed 70), and the wires of 10,093 neighbouring nets were removed and
routed again.

Round 2's first form crashed. Its detailed route logged about 175,000 lines
of degenerate segments (``Error2: bp.y() >= ep.y()``, a segment whose ends
coincide) and ended in a segmentation fault after 35 minutes. Commit 7fa7137
switches round 2's repair off, so that the round reports the endpoints under
the floor and passes round 1's database on. The make was stopped at once when
the content stamp of ``flow/route_eco.tcl`` started round 1 again; round 1's
stored result (its code path is the same in 7fa7137) was touched newer than
the stamp and the make run once more, from round 2 on. Round 1's log of the
resumed run was overwritten by that restart; its figures above come from the
log as read during the run.

Sign-off of the closed database
-------------------------------

The sign-off of the closed database fails on the layout::

    FAIL  lvs          6 of 7 items passed, 313 s
            fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 204.636 7.677 um, on M2 at 200.634 12.537 um, on M2 at 200.634 30.897 um, on M2 at 200.634 31.743 um, on M2 at 118.554 99.243 um and 2 more
    FAIL  drc          2 of 8 items passed, 754 s
            fail rule/M2.S.2: 2 ... fail rule/M2.S.6: 228 ... fail rule/M3.S.6: 1372 ...
            fail rule/V1.M2.EN.2: 20796 ... fail rule/V1.S.3: 12 ...; stock blocks have none

Sign-off's routing rules on the database fail as well (5 of 20 items
passed)::

    FAIL  routing      5 of 20 items passed, 1703 s
            fail rules/Corner_Spacing/M2: 789 ... M3: 6067 ... M4: 960 ... M5: 51 ...
    SIGNOFF FAIL alcor_smp (not signed off): 25 passed; failed: routing, drc, lvs, clocks; not applicable: frozen, antenna, rebuilt, levels, record

The ``clocks`` failure is the stale pending row alone (above); faults passed
6 of 6. R19's layout, routed in one pass and one incremental route of 72
nets, was clean. R21's detailed route is R19's own stage and reported 0 violations;
the difference is round 1's incremental route of 7,335 nets, whose router
also reported 0 violations. The markers lie in the regions of that route
(for example 147 to 157 um in x, 49 to 58 um in y), which points to wires
that the router left in the database in a form that the stream writes as
other shapes, such as the degenerate segments that round 2's router logged.
Not traced in this session. Every other check of the closed database that
had reported when this record was written passed: structure, placement,
coverage, equiv, grid, crossings, gatesim, mutants, macros, electrical,
parasitics, clocks (its clock-pin slew items pass; the one failed item
was the pending row of R19's miss, which nothing fails any more, so the row
was removed), exceptions, constrained, sdc, slack (setup +13.9 ps SS, +172.0 ps TT, +249.5 ps FF; hold
+25.1 ps SS, +11.7 ps TT, +4.96 ps FF), corners, power, rtl, ir.

DRC seeds 1 to 4 were started on the leakage-recovery ECO database beside
the sign-off (``signoff run signoff/alcor_smp_eco.toml --only drc --seed N``,
own ``--out`` each); their verdicts belong to a GDS with these markers and
say nothing of the coverage of a clean one. They were stopped after about
20 minutes, before any verdict, to free the cores for CI. The report does not
name the windows it judged; the clips ``drc/window<N>.gds`` in the check's
folder hold every shape near their window whole, and a first reading that
placed each clip by the box of its shapes under 5 um put two clips of one run
(``window51`` and ``window18``) on one 10 um window, so that reading was not
kept and no coverage figure is given.
