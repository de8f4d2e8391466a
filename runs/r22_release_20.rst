=========================================================
R22: release 2.0, the route ECO's patches and its rounds
=========================================================

R22 continues R21 (``runs/r21_release_20.rst``) in the same clone and build
folder, with an empty HOME and make's pinned thread counts, on
2026-12-24 from 03:43 UTC. Every stage up to the detailed route is R21's
clean-checkout run of commit 9d6410b: the content stamps showed their inputs
unchanged, so make redid only the route ECO and what follows it.

Cause of R21's layout failures
------------------------------

R21's closed database failed sign-off's routing (about 7,900 corner-spacing
violations on M2 to M5), drc (22,410 markers, 20,796 of them via enclosure
V1.M2.EN.2) and lvs (7 database wires missing from the GDS), with the
router's own count at 0. Commit 8282e2e, which split the route ECO into two
sessions, had moved ``write_db`` after ``extract_parasitics``; the detailed
route stage's own script notes that the extraction drops the router's
patches, and R19's route ECO wrote its database before extracting. The
databases of the route ECO were therefore written without the small patch
shapes with which the router closes spacing and enclosure, and the GDS
streamed from them broke those rules. R22 showed it twice:

- Round 2 on the round-1 database of R22 (written after the extraction, 1
  delay cell and 2 nets to route) read 1,954,098 violations 60 % into its
  first pass, with marker warnings on round 1's scan-enable nets (for example
  ``scan_enable_1_67_net`` on M3); the stage was stopped. R21's round 2,
  which crashed (segmentation fault after 175,000 lines of degenerate
  segments), read the same kind of database.
- With the database written first (commit 3a4f79a), round 1's result gave a
  round 2 whose first pass ended at 0 violations, and the closed database of
  R22 passes ``lvs`` with the ``gds/wires`` item clean.

Commit 417331c also removed R21's blanket removal of the neighbouring nets'
wires (7,335 nets rerouted in R21's round 1), since round 1 is routed again
with only the nets that changed.

Flow
----

The clone was brought to commit 417331c at 03:43 UTC and ``make route-eco``
run; later commits followed as the causes below were found. Stage times are
the build's ``logs/stage_times.txt``.

==========================================  ==========  ===================================
Stage                                       Wall time   Figures
==========================================  ==========  ===================================
route ECO round 1, attempt 1 (417331c)      1,066 s     stopped on DRT-1231 at
                                                        ``u_scan.product_carry[7]/SE``,
                                                        as in R21
route ECO round 1, attempt 2 (417331c)      2,332 s     30 nets around that pin's cell
                                                        removed too; 0 violations, but the
                                                        database written after the
                                                        extraction (not used)
route ECO round 2 on it (417331c)           stopped     1,954,098 violations 60 % into
                                                        its first pass
route ECO round 1 (3a4f79a)                 2,408 s     started with the pin of attempt 1
                                                        (same input); 78 cells (18 slew
                                                        buffers on 11 nets, 60 hold
                                                        buffers), 100 nets routed again;
                                                        passes 467 / 16 / 2 / 0, 32 min,
                                                        peak 37.5 GB; setup +12.4 ps,
                                                        hold +5.0 ps
route ECO round 2 (3a4f79a)                 1,472 s     one endpoint under 6.5 ps,
                                                        ``u_steer.s1_exp[290]/SI`` at
                                                        +4.99 ps; one ``HB1xp67`` in front
                                                        of it, 2 nets, one pass to 0,
                                                        17 min, peak 37.0 GB; the pin
                                                        then +17.23 ps, worst hold
                                                        +7.1 ps, setup +12.4 ps
final database (1bb242a)                    81 s        the first try stopped (below)
views                                       about 95 s
                                            each
leakage-recovery ECO                        315 + 321   RVT 32.0 %, LVT 62.0 %, SLVT 6.0 %
                                            + 205 s     of 105,410 cells without spares;
                                                        33,732 swapped, none backed out;
                                                        setup +13.23 ps SS, hold +7.03 ps
                                                        FF, slew margin 10.8 %,
                                                        capacitance margin 45.6 %
ECO views and timing                        about 5
                                            min
==========================================  ==========  ===================================

The first try of the final stage stopped in the stream::

    RuntimeError: Duplicate MACRO name: alcor_smp (inside MACRO) (line=8, cell=alcor_smp, file=7_eco.lef) in Layout.read

KLayout's LEF/DEF reader also reads every LEF in the DEF's folder, and in a
build folder that already holds the views (``alcor_smp.lef``, ``7_eco.lef``)
it found the block twice. In a clean build the final stage runs before any
view; in R21 the ECO's stream started together with the ECO's LEF view, 16 s
before ``7_eco.lef`` was written, and so read ``alcor_smp.lef`` alone. The
reader took the abstracts or not by timing. Commit 1bb242a
switches that reading off (``read_lef_with_def``); the LEF list stays the
one that the stage passes whole.

Recorded sign-off
-----------------

Both databases were signed off with ``--record`` (``runs/signoff.csv`` held
release 1.0.1's and release 1.1's figures), side by side at six cores each:
the closed database from the clone at commit 1bb242a (06:20 to 06:47 UTC,
1,619 s), the leakage-recovery ECO database from a worktree of the same
commit on the same build folder (06:37 to 07:01 UTC, 1,471 s), so that the
two records did not write one file at once. Their rows were joined into
``runs/signoff.csv`` (commit b127c90), without release 1.1's rows, whose
configuration left main.

Closed database::

    FAIL  routing      6 of 7 items passed, 1384 s
            fail pending/*: nothing fails under the pending row alcor_smp*:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1454 s
            fail pending/*: nothing fails under the pending row alcor_smp*:drc: remove the row
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
            note: 47386 markers lie in 17 rules that stock blocks break too, and are not judged
    FAIL  lvs          7 of 8 items passed, 338 s
            fail pending/gds/wires: nothing fails under the pending row alcor_smp*:lvs:gds/wires: remove the row
    SIGNOFF FAIL alcor_smp (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, record

The leakage-recovery ECO database gave the same three failures, and
``frozen`` 25 of 25 and ``goals`` 6 of 6. Each failure is a pending row of
R21's layout with nothing left under it, so commit b127c90 removes the rows
for routing, drc and lvs, the row for the hold margin at FF, and the row of
the floorplan check on the ECO database, which passed 42 of 42 items.

=====================================  ==================  ==================
Figure                                 Closed database     ECO database
=====================================  ==================  ==================
setup at SS / TT / FF, func            +12.4 / +171.2 /    +13.2 / +171.2 /
                                       +247.3 ps           +247.3 ps
hold at SS / TT / FF, func and shift   +27.1 / +14.9 /     +28.0 / +14.8 /
                                       +7.05 ps            +7.03 ps
clock-pin slew (TT)                    36.4 ps             36.4 ps
port skew                              34.2 ps             34.2 ps
static IR drop, worst rail             1.52 %              1.51 %
DRC violations (66 windows)            0                   0
leakage (sign-off's power check)       1.570 mW            1.530 mW
=====================================  ==================  ==================

Own checks on the same build (the targets of ``make signoff``, run alone,
659 s): scan shift PASS (16 chains of 887 or 888 flops, every bit right),
Vt share of the closed database PASS (SLVT 7.3 % without spares), Vt share
of the ECO database PASS (RVT 32.0 %, SLVT 6.0 % without spares; 31.7 % and
5.9 % with them), leakage PASS (cells 281.1 to 241.3 uW at TT an instance;
1.570 to 1.530 mW with macros; 12.56 to 12.24 mW for eight), floorplan on
the placed and on the ECO database PASS (42 of 42 each), four-state check,
crossing check and east latency PASS, and the clock report FAIL on the
insertion (below)::

    clock     sinks             pins     min    mean     max    skew
    clk       registers        14122   361.7   392.8   434.9    73.2
    clk       macros              18   352.3   373.7   385.1    32.8
    clk       port_registers     857   366.6   388.2   434.9    68.3
    FAIL  clk       insertion at the registers  434.9 ps, at most 400

Clock insertion: trials D, E and G
----------------------------------

While the route ECO ran, two more trials of the clock-tree stage ran on R21's
scan database (``3_scan.odb``, the same file as R20's), each alone in a folder
of its own at eight threads, with a scratch copy of ``flow/cts.tcl``. Neither
change was committed. Figures are the project's clock report
(``scripts/clock_report.tcl``) on each trial's tree-stage database, at SS with
placement parasitics; trial C is R20's (commit 9d6410b, the flow of R21).

Trial D held only the port registers to the floor under the register mean
(30 ps), and every other register to a floor of 310 ps (the 390 ps bound less
80 ps, which keeps the 100 ps skew target). The port registers, 1,231 of them
by a structural trace from the data ports to the first and last registers,
are the only ones that sign-off's clocks check holds to a window around the
mean. A probe of the delay buffers that the trim kept then showed why it stops:

=================  ======  =====================  ====================================
Delay buffer       Delay   Sinks' reach           Blocked by
=================  ======  =====================  ====================================
``delaybuf_30``    23 ps   55.5 um (5 buffers)    the 20 um reach guard
``delaybuf_36``    20 ps   38.6 um (4 buffers)    the 20 um reach guard
``delaybuf_38``    25 ps   1.1 um                 67 port registers of the bins tree
                                                  at 376.9 ps, 24.5 ps over the floor
``delaybuf_70``    17 ps   17.2 um                176 port registers among the 325
                                                  ungated registers, at 365.0 ps
=================  ======  =====================  ====================================

Trial E kept D's floors, lowered the port registers' floor to 40 ps under the
mean, and let a removed buffer's sinks lie up to 60 um from the driver above
where they are clock buffers or gates (registers stay at 20 um). It ran all
ten trim rounds: 97 registers and gates moved, 7 delay buffers removed.

==========================  =======  =======  =======  =======  =====================  ===============
Trial                       Min ps   Mean ps  Max ps   Skew ps  Port registers         Setup after the
                                                                (857), min to max ps   tree's repair
==========================  =======  =======  =======  =======  =====================  ===============
C (R21's flow)              358.9    390.7    431.7    72.8     not reported           -118.4 ps
D (port floor only)         347.2    389.1    426.7    79.4     362.3 to 415.0         -120.6 ps
E (D, floor 40, reach 60)   317.4    355.6    413.8    96.4     329.8 to 410.1         -88.0 ps
==========================  =======  =======  =======  =======  =====================  ===============

Trial E took the mean 35 ps down but the maximum only 18 ps, with the skew at
96.4 ps (at most 100) and a port register 54.5 ps over the mean, outside
sign-off's 50 ps window; it also needed 3,740 hold buffers at the tree stage
against C's 3,357. Removing whole delay buffers lowers every register below
them, while the spread inside one branch stays (the bins tree spans 376 to
415 ps below one gate in trial D, with port registers at its early end). The
trim therefore does not converge on the 400 ps target, and the clock
insertion stays open after six attempts; the next step is a tree whose leaf
level is balanced inside each gated branch. Trial G (trial D's floors, 16 trim rounds) moved each leaf buffer over
late registers up one level, onto the net above its driver, where every
register below it stayed over its floor: 164, 35 and 1 leaf buffers in
rounds 3, 4 and 6. The moves load the upper nets with the long wires to the
moved leaves, so the register mean rose to 411.6 ps during the trim; after the
stage's timing repair the clock report read 324.3 / 407.1 / 574.9 ps (min,
mean, max) and 250.6 ps of skew, with setup at -156.1 ps. Not taken. The
tree builder's ``-balance_levels`` option is no way there either: a third run with it was stopped
after its trim's first rounds, which counted the same registers as trial C,
and the tool logged ``[WARNING CTS-0132] -balance_levels is obsolete.``

R23: the release run
--------------------

R23 is ``make -j 3 signoff SIGNOFF_JOBS=8`` of commit b127c90 in the same
clone, comparing with the record, from 07:01:51 UTC. Every stage was up to
date, so make went straight to the two sign-off runs and the own checks::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS alcor_smp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS alcor_smp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FAIL  clock_report  (build/signoff/own/clock_report.log)
    closed database:     SIGNOFF PASS alcor_smp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ECO database:        SIGNOFF PASS alcor_smp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGN-OFF TARGET FAIL: clock_report

The closed database took 1,241 s and the ECO database 1,162 s; in each, lvs,
drc and routing passed (drc 0 violations on its 66 windows). Every own check
passed except the clock report, whose insertion miss is the one open item in
``signoff/pending``; the target therefore ends with that failure, as it is
written to.

DRC seeds
---------

Seeds 1 to 4 of the DRC deck ran on the ECO database (the hand-off GDS),
each ``signoff run signoff/alcor_smp_eco.toml --only drc --seed N`` with an
``--out`` of its own at one core, from a worktree at commit b127c90 on the
same build folder, beside R23 (07:02 to about 07:44 UTC). Each passed::

    PASS  drc          3 of 3 items passed, 2377 s     (seed 2; seeds 1, 3 and 4 took 2456, 2441 and 2394 s)

Each draw judges 66 of the die's 330 windows. The report does not name the
windows it judged, so the union of the four draws and the default draw of
the sign-off runs is not known, and no coverage figure is given.

CI
--

``.ci/run`` on a clean clone of commit b127c90 with an empty HOME
(``THREADS=4 SIGNOFF_JOBS=2``), 07:05 to about 07:25 UTC: 10 passed, 0
failed. Later commits change only the README, ``runs/`` and ``doc/``.
