=========================================================================
R27 and R28: release 2.0.1, route ECO round 3 and its sign-off
=========================================================================

R27 is ``make -j 3 signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` in the
clone and build folder of R25 and R26 (``r25_release_201.rst``), at commit
3542315, from 03:20 UTC on 2026-12-25. R25 built that folder from a clean
checkout of efb1a5d, and R26 redid route ECO round 2 in it at 6be75ae. The
content stamps showed every input up to route ECO round 2 unchanged, so
make kept R26's round-2 database and ran route ECO round 3 and everything
after it. Stage times are the build's ``logs/stage_times.txt``; every figure
below is R27's unless it names another run.

Route ECO round 3
-----------------

Round 2 reads its hold endpoints before it clones a leaf clock buffer among
register clock pins over its slew guard, and in R26 the clone clocked
``u_ingress.rc_spare[*]`` about 57 ps before ``u_ingress.rc_head[*]`` at FF,
so that nine ``rc_spare[i]`` to ``rc_head[i]`` paths read -8.2 to -0.5 ps of
hold. Round 3 (``flow/route_eco_round3.tcl``, commit 8d686bd) reads hold at
every corner on round 2's extracted database, puts one delay cell in front
of each endpoint under the 6.5 ps floor, and routes the changed nets again.
Each cell is the shortest of HB1 to HB4 that gives the 7.0 ps margin and 2 ps
more with pin loads alone, with setup at that endpoint kept over 3 ps.

The first try at 8d686bd stopped in round 3 before any edit: insert_buffer
had appended a number to the cell's name, and each hold cell names one lib
cell in each corner's library. Commit 3542315 finds the cell by its name's
prefix and takes the first lib cell; the second try ran through.

Round 3 found 12 endpoints under the floor, all ``u_ingress.rc_head[*]/D``
(-8.24 to +6.11 ps), and put 3 HB1, 7 HB2 and 2 HB3 cells in front of them.
The incremental route took two passes to 0 violations (4, then 0), 2,428 s
in all, with a peak of 37.3 GB. After its own extraction: setup +2.9 ps,
hold +7.0 ps, the 12 endpoints +10.9 to +18.6 ps of hold, and the worst
register clock-pin slew 39.0 ps at SS. The round's lines are in
``r27_route_eco_round3.txt`` beside this record.

Flow
----

=====================================  ==========  ===================================
Stage                                  Wall time   Figures
=====================================  ==========  ===================================
route ECO round 3                      2,428 s     12 delay cells; setup +2.9 ps,
                                                   hold +7.0 ps
final database and image               89 s
hand-off views of the closed database  about 2     LEF, Liberty and SPEF at SS, TT
                                       min         and FF, a session a corner
leakage-recovery ECO                   852 s       RVT 32.0 %, LVT 62.0 %, SLVT 6.0 %
                                                   of 105,327 cells without spares;
                                                   setup +3.20 ps SS, hold +6.96 ps
                                                   FF
ECO views and timing                   about 5     a session a corner and mode
                                       min
sign-off, closed database              1,192 s     SIGNOFF PASS
sign-off, ECO database                 1,203 s     SIGNOFF PASS
own checks                             507 s       all pass but the clock report
=====================================  ==========  ===================================

Sign-off
--------

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``), which
is committed with this record; the record check therefore did not compare.

The closed database (``signoff/alcor_smp.toml``): SIGNOFF PASS, 29 passed,
not applicable: frozen, antenna, rebuilt, levels, record. Its figures:

- setup: func +2.93 ps at SS (``u_bin_queue.out_word[39]`` to
  ``u_cand_unit.a_at_count[3]``), +168.7 ps at TT, +242.6 ps at FF; shift
  +652.4, +754.5 and +808.9 ps.
- hold: +6.96 ps at FF in func and shift (``u_scan.s6_term_carry[17]`` to
  ``s6_term_carry[13]/SI``), +25.2 ps at SS, +14.9 ps at TT.
- clocks: worst register clock-pin slew 34.44 ps at TT
  (``g_lane[14].u_lane.q[0]``), 0 of 14,196 pins over 60 ps; skew 76.0 ps;
  port skew 36.3 ps at SS (at most 50).
- electrical: worst slew 276.8 ps at SS, 258.4 ps at FF; worst capacitance
  13.69 fF at FF.
- IR drop 1.51 % on VDD and 1.30 % on VSS; power 83.71 mW at TT on the
  workload; wire 649,969 um; 0 DRC violations on the deck's windows, LVS and
  routing clean.
- 101,073 cells synthesised, coverage 100 % of lines and 99.4 % of
  branches, mutants 28 of 30 and 18 of 20 (the four survivors of the
  specification's Mutants section), faults 7 of 7.

The leakage-recovery ECO database (``signoff/alcor_smp_eco.toml``): SIGNOFF
PASS, 29 passed, frozen 25 of 25, goals 6 of 6 (no cell added, removed or
moved, no net rerouted), not applicable: antenna, rebuilt, levels, faults,
record. Setup +3.20 ps at SS (+168.0 TT, +242.2 FF), hold +6.96 ps at FF
(+25.1 SS, +14.8 TT) in both modes, shift setup +549.3, +698.2 and
+778.3 ps, worst slew 278.3 ps at SS and 258.2 ps at FF, capacitance
13.69 fF, clock-pin slew 34.44 ps, IR drop 1.51 %, power 83.28 mW.

The verdict lines of the closed database's run are in
``r27_signoff_closed.txt`` beside this record.

Own checks
----------

Scan shift (16 chains, 0 wrong bits), Vt share on the closed database
(SLVT 7.2 %), ECO Vt share (RVT 32.0 %, SLVT 6.0 % without spares; RVT
31.7 % with them), ECO leakage, both floorplan checks (42 passed each),
reset X check, crossing check and east latency pass.

ECO leakage at TT, one instance, on the power check's activity: cells
279.7 uW before and 240.7 uW after, 1.569 mW and 1.530 mW with the macros.

The clock report on the closed database fails, as in R26::

    clk       registers        14114   363.3   392.2   431.6    68.2
    clk       port_registers     857   363.3   382.5   431.4    68.0
    FAIL  clk       insertion at the registers  431.6 ps, at most 400
    pass  clk       skew between registers      68.2 ps, at most 100

So ``make signoff`` ends with SIGN-OFF TARGET FAIL: clock_report. The clock
tree is release 2.0's stage; round 3 adds data cells only.

That check estimates the clock wires from the placement. Commit c1bed7d lets
the report read a routed database's extracted SPEF instead (``make
clock-report CLOCK_SPEF=...``; ``make signoff``'s own check is unchanged).
On R27's closed database with ``6_final_ss.spef`` it reads 409.3 ps at the
latest register (mean 365.2 ps, skew 82.1 ps, port registers up to
395.1 ps), and still fails; with a SPEF path that does not exist it fails
with "missing". Both readings are in ``r27_clock_report.txt`` beside this
record.

A probe (not committed) listed the registers over 385 ps on that SPEF: 2,487
of them, the latest all ``u_egress.entry[*][*]`` on the leaf nets below the
egress entry clock gates (``clknet_leaf_*__038157_`` to ``__038167_``, 20
registers a leaf), up to 409.3 ps at ``u_egress.entry[0][250]``. The miss is
therefore a whole gated branch, not a few registers on a long leaf wire, and
an ECO of the kind of round 2 would not mend it.

A run before R27
----------------

Before R27, a dry run of make (``make -n signoff``) in the same clone ran
the sign-off recipe, since that recipe calls make. It signed off the final
database that R26's stopped final stage had left (round 2's routing), from
02:42 UTC, for 1,337 s: SIGNOFF FAIL, 29 passed, failed slack, hold
-8.2 ps at FF on 9 endpoints (``u_ingress.rc_spare[7]`` to
``rc_head[7]``), and clocks passed. Its ECO run was stopped. No figure of it
stands in the other documents.

The header of ``flow/route_eco.tcl`` (round 1) still speaks of two rounds;
it is kept as R27 ran it, since any change to that file makes a build redo
the route ECO from round 1. Round 3 is described in its own script and in
``flow/backend.mk``.

R28
---

R28 is ``make -j 3 signoff SIGNOFF_JOBS=6`` in the same clone and build
folder at commit f5b1860, from 05:34 UTC on 2026-12-25, without
``--record``, so that both runs compare with the figures that R27 recorded.
The flow's files are those of 3542315, so make found every stage up to date
and ran only the sign-off and the own checks:

- closed database: SIGNOFF PASS, 30 passed (record 19 of 19), 1,529 s;
- leakage-recovery ECO database: SIGNOFF PASS, 30 passed (record 19 of 19),
  1,328 s;
- own checks, 194 s: all pass but the clock report (431.6 ps, at most 400),
  so ``make signoff`` ended with SIGN-OFF TARGET FAIL: clock_report.

DRC seeds
---------

The deck judges 66 of its 330 windows in a run, chosen by the seed. Seeds 1
to 4 ran on R27's leakage-recovery ECO database (``signoff run
signoff/alcor_smp_eco.toml -D results=build/alcor_smp --only drc --seed N
-j 1``, side by side from 05:16 UTC, 2,518 to 2,563 s each): drc passed, 3
of 3 items, in all four. The report does not name the windows, so the four
runs give no coverage figure.

CI
--

``.ci/run`` on clean clones with an empty HOME (``THREADS=4
SIGNOFF_JOBS=2``): at 3542315, 04:02 to 04:20 UTC, 11 passed, 0 failed; at
46b3958, 05:15 to 05:33 UTC, 11 passed, 0 failed; at f5bd111, 05:33 to
06:03 UTC (beside the DRC seeds and R28), 11 passed, 0 failed.
