=========
Run table
=========

Each run that decided something has a record beside this table. Slack is at
the SS corner with the 5 % derate and 30 ps setup uncertainty; before the clock
tree it uses ideal clocks and placement parasitics.

====  =======  ============  ======  =======  ==========  ===========  ======  ====================
Run   RTL      Stage         WNS ps  TNS ps   Hold ps     Overflow     DRC     Cell area
====  =======  ============  ======  =======  ==========  ===========  ======  ====================
R01   0901ce9  synthesis     n/a     n/a      n/a         n/a          n/a     13,100 um2
R02   142ec4e  placement     -252.0  -39,778  -13.7       n/a          n/a     13,030 um2
R03   0901ce9  placement     -40.3   -422.7   -13.7       n/a          n/a     13,214 um2
R04   db950fd  placement     +2.9    0        -13.7       n/a          n/a     12,975 um2
R06   ca19736  placement     +0.7    0        -13.7       n/a          n/a     12,946 um2
R05   0901ce9  clock tree    -295.4  n/a      +3.6 (FF)   n/a          n/a     +3.7 % hold cells
R05   0901ce9  global route  n/a     n/a      n/a         not cleared  n/a     n/a
R05   db950fd  global route  n/a     n/a      n/a         0 (probe)    n/a     no clock tree
R07   ca19736  clock tree    -117.4  -289.0   -5.75       n/a          n/a     9,700 hold cells
R08   ca19736  clock tree    -21.6   n/a      +10.4 (FF)  n/a          n/a     6,872 hold cells
R08   ca19736  global route  -361.3  n/a      +10.2 (FF)  0            n/a     n/a
R08   ca19736  detail route  n/a     n/a      n/a         n/a          28,854  after the first pass
R09   ca19736  placement     +15.3   0        -13.7       n/a          n/a     12,934 um2
R09   ca19736  clock tree    -38.5   -500.5   +4.9        n/a          n/a     7,542 hold cells
R09   ca19736  global route  n/a     n/a      n/a         not cleared  n/a     stopped after 27
R10   ca19736  placement     +9.3    0        -13.7       n/a          n/a     12,938 um2
R10   ca19736  clock tree    -19.3   -104.3   +5.8        n/a          n/a     6,882 hold cells
R10   ca19736  global route  -68.1   -584.8   -7.0        0            n/a     24 hold cells added
R10   ca19736  detail route  -71.4   n/a      -12.1 (FF)  n/a          5,289   after two passes
R11   ca19736  clock tree    +1.6    0        +5.8        n/a          n/a     5,151 hold cells
R11   ca19736  global route  n/a     n/a      n/a         not cleared  n/a     stopped in round 4
R12   ca19736  placement     +12.0   0        -13.7       n/a          n/a     12,915 um2
R12b  ca19736  placement     +15.6   0        -13.7       n/a          n/a     12,935 um2
R12   ca19736  clock tree    -15.3   -21.5    +7.6        n/a          n/a     3,374 hold cells
R12   ca19736  global route  n/a     n/a      n/a         0            n/a     15 ps hold margin, stopped
R12   ca19736  global route  +10.4   0        +5.1        0            n/a     208 hold cells added
R12b  ca19736  global route  n/a     n/a      n/a         0            n/a     28.5 % usage, stopped
R12   ca19736  detail route  +16.4   0        -3.9 (FF)   n/a          0       five passes, 2 h 43 min
R13   ca19736  clock tree    -40.8   -116.9   +7.7        n/a          n/a     3,246 hold cells
R13   ca19736  global route  -31.0   -31.0    +5.0        0            n/a     29 hold cells added
R13   ca19736  detail route  -6.5    -6.5     +1.3        n/a          0       seven passes, 2 h 35 min
R13   ca19736  route ECO     +3.1    0        +4.9        n/a          0       17 hold, 13 slew cells
R14   aca9795  detail route  -6.5    -6.5     +1.3        n/a          0       seven passes, 55 min
R14   aca9795  route ECO     +3.1    0        +7.0        n/a          0       62 hold, 13 slew cells
R14   aca9795  leakage ECO   +3.1    0        +7.0        n/a          0       RVT 32.0 %, slew 286.6 ps
R15   d2dda95  leakage ECO   +4.5    0        +7.0        n/a          n/a     rebuild, RVT 32.0 %
R15   df96399  pass ECO grt  +5.8    n/a      -44.4       n/a          n/a     812 cells added
R16   df96399  pass route    +3.3    n/a      -22.5       n/a          0       seven passes, 47 min
R16   df96399  pass hold     +3.7    0        +7.0 (FF)   n/a          0       815 cells added
R17   41a61dc  pass ECO grt  +5.8    n/a      -44.4       n/a          n/a     818 cells added
R17   41a61dc  pass route    +3.7    n/a      -3.1        n/a          0       six passes, 65 min
R17   41a61dc  pass hold     +4.99   0        +7.02 (FF)  n/a          0       830 cells added
R18   d1307c6  sign-off      +4.99   0        +7.02 (FF)  n/a          0       PASS, PASS, OPEN
R19   150eb66  synthesis     n/a     n/a      n/a         n/a          n/a     101,091 cells
R19   7d03aa1  placement     +26.4   0        -13.7       n/a          n/a     13,140 um2, 928 spares
R19   7d03aa1  clock tree    -120.9  -7,946   +7.2        n/a          n/a     spares on the tree
R19   7d03aa1  global route  -58.9   -75.9    +5.0        0            n/a     first tree
R19   a86218b  clock tree    -116.8  -7,320   +7.2        n/a          n/a     trim bound at mean + 20
R19   a86218b  global route  +5.0    0        +5.0        0            n/a     27.2 % usage
R19   a86218b  detail route  +3.4    0        +3.3        n/a          0       seven passes, 82 min
R19   a86218b  route ECO     +3.4    0        +4.8 (FF)   n/a          0       64 hold, 16 slew cells
R19   a86218b  leakage ECO   +3.8    0        +4.82 (FF)  n/a          n/a     RVT 32.0 %, no spare
R19   a86218b  sign-off      +3.4    0        +4.82 (FF)  n/a          0       FAIL clocks (slew)
R20   eab9b3b  clock tree    -120.2  -7,920   +7.2        n/a          n/a     trial A, trunk move
R20   9d6410b  clock tree    -118.4  -7,531   +7.2        n/a          n/a     trial C, gate moves
R21   9d6410b  global route  +7.7    0        +5.0        0            n/a     insertion 434.9 ps
R21   9d6410b  detail route  +12.4   0        +3.2        n/a          0       seven passes, 65 min
R21   b2c5b92  route ECO     +13.2   0        +5.0        n/a          0       7,335 nets rerouted
R21   7fa7137  leakage ECO   +13.9   0        +4.96 (FF)  n/a          n/a     RVT 32.0 %, no spare
R21   7fa7137  sign-off      +13.9   0        +4.96 (FF)  n/a          22,410  FAIL drc, lvs
R22   9d6410b  clock tree    -120.6  -7,906   +7.2        n/a          n/a     trial D, port floor
R22   9d6410b  clock tree    -88.0   -3,060   +7.2        n/a          n/a     trial E, not taken
R22   9d6410b  clock tree    -156.1  -10,516  +8.0        n/a          n/a     trial G, not taken
R22   3a4f79a  route ECO     +12.4   0        +7.1 (FF)   n/a          0       79 cells, two rounds
R22   1bb242a  leakage ECO   +13.2   0        +7.03 (FF)  n/a          n/a     RVT 32.0 %, no spare
R22   1bb242a  sign-off      +12.4   0        +7.05 (FF)  n/a          0       recorded; stale rows
R23   b127c90  sign-off      +12.4   0        +7.05 (FF)  n/a          0       PASS, PASS
R25   efb1a5d  synthesis     n/a     n/a      n/a         n/a          n/a     101,073 cells
R25   efb1a5d  placement     +15.8   0        -13.7       n/a          n/a     13,135 um2, 864 spares
R25   efb1a5d  clock tree    -108.0  -4,165   -2.7        n/a          n/a     scan free
R25   efb1a5d  global route  -27.0   -81.7    +5.0        0            n/a     lg_last via hold9793
R25   efb1a5d  detail route  -22.9   -82.3    -5.1        n/a          0       eight passes, 73 min
R25   efb1a5d  route ECO     -4.7    -9.0     +7.0        n/a          0       round 1, 93 hold cells
R25   efb1a5d  route ECO     +2.9    0        +7.0        n/a          0       round 2, 21 cells SLVT
R25   efb1a5d  leakage ECO   +3.2    0        +6.96 (FF)  n/a          n/a     RVT 32.0 %, no spare
R25   efb1a5d  sign-off      +2.9    0        +6.96 (FF)  n/a          0       FAIL clocks (slew)
R26   6be75ae  route ECO     +2.9    0        -8.2 (FF)   n/a          0       clock clone; stopped
R27   3542315  route ECO     +2.9    0        +7.0        n/a          0       round 3, 12 delay cells
R27   3542315  leakage ECO   +3.2    0        +6.96 (FF)  n/a          n/a     RVT 32.0 %, no spare
R27   3542315  sign-off      +2.9    0        +6.96 (FF)  n/a          0       PASS, PASS; recorded
R28   f5b1860  sign-off      +2.9    0        +6.96 (FF)  n/a          0       PASS, PASS; compared
====  =======  ============  ======  =======  ==========  ===========  ======  ====================

Records: R01 in ``r01_first_synthesis.rst``, R02 in ``r02_first_placement.rst``,
R03, R04 and R06 in ``r03_placement_pipelined.rst``, R05 and R07 in ``r05_scan_cts_route.rst``,
R08 to R10 in ``r08_first_full_pass.rst``, the R10 sign-off run in ``r10_signoff.rst``, R11 in ``r11_clock_tree.rst``,
R12 and R12b in ``r12_even_floorplan.rst``, the probe of R12's final database in ``r12_layout_probe.rst``,
R13's tree in ``r13_clock_trim.rst``, its route, timing ECO and sign-off in ``r13_route.rst``, the trial of the
leakage-recovery ECO on R10 in ``r10_leakage_eco_trial.rst``. Release 1.0.1's run R14 (one ``make signoff``
from a clean checkout, both sign-off runs SIGNOFF PASS) is in ``r14_release_101.rst``. R15, the rebuild of
release 1.0.1's databases and the first runs of the second-pass check ECO on it, is in ``r15_pass_check.rst``;
its rows are the flow's own views (the ECO's timing reports, and the edit's report on the global routes with
scan free and ``scan_mode`` held at 0), not sign-off. R16, the detailed route of that ECO and its hold ECO on
the extracted routes, is in ``r16_pass_route.rst``; its route row is the hold stage's view of the routed
database (both corners, extracted), and its hold row the ECO's timing reports of ``8_pass_final`` by corner
(func setup at SS, hold at FF); the RTL column gives the patched RTL's base commit, as the patches did not change.
R17, the same ECO with its new clock gates on a gate of their clock's root and its own leaf buffers, routed and
hold-repaired again and signed off (one ``tool:`` item open), is in ``r17_pass_clock.rst``; its rows are read as
R16's, and its RTL column gives the commit of the ECO's scripts.
R19, release 2.0's first layout (second-pass check in the RTL, spare cells), is in
``r19_release_20.rst``; its second clock tree (spare flops off the tree builder) was dropped and has no
row, and its RTL column gives the commit of the flow scripts from placement on.
R20, the clock-tree trials on a new machine (trial C is the committed stage), is in ``r20_clock_tree.rst``;
its RTL column gives the commit of the clock-tree stage. R21, release 2.0's release run from a clean checkout of
9d6410b, resumed at the route ECO with b2c5b92 and 7fa7137, is in ``r21_release_20.rst``; its RTL column gives
the flow commit of each stage.
R22, the route ECO's fix, the leakage ECO and the recorded sign-off of release 2.0 in R21's clone, and R23,
release 2.0's ``make signoff`` comparing with that record, are in ``r22_release_20.rst``; the RTL column of R22's
clock-tree trials gives the flow commit that their scratch copy of the stage started from (not committed), and
the others the flow commit of each stage.
R24 (lost with its machine), R25, release 2.0.1's ``make signoff`` from a clean checkout, and R26, its route ECO
round 2 again with the clock-pin slew mend, are in ``r25_release_201.rst``; R25's sign-off row is its closed
database's run, and R26's row the round's own report (hold at FF).
R27, route ECO round 3 and every later stage of release 2.0.1 in R25's clone, and R28, release 2.0.1's
``make signoff`` comparing with R27's record there, are in ``r27_release_201.rst``; their sign-off rows give the
closed database's run and the verdicts of both runs, R27's RTL column the flow commit of round 3, and R28's
the commit it ran.
R18, release 1.1's ``make signoff`` of the three databases in the same build, is in
``r18_release_11.rst``; its row gives the sign-off run of the second-pass check ECO database and the
verdicts of the three runs (closed, leakage-recovery ECO, second-pass check ECO, one ``tool:`` item open). Slack at the clock tree and global
route of R08 and R09 is the worst of all path groups with propagated clocks.
The R08 clock-tree figure is a reset path that only the flow times (the
test-mode bypass); its core clock group had -19.7 ps.
R13's detail-route and route-ECO rows read the parasitics before the SDC, as
sign-off does; earlier routed rows read them after it, which moves the port
budgets (``r12_layout_probe.rst``).
Hold is not repaired before the clock tree. R05 brought up the back-end scripts
on the R03 placement; its global route did not converge. R08 is the first run
to reach detailed routing.
