=========================================================
R18: release 1.1, the release sign-off of three databases
=========================================================

R18 is release 1.1's ``make -j 3 signoff SIGNOFF_JOBS=8`` of commit d1307c6,
run in the clone of R15 to R17, whose build holds R15's rebuild of release
1.0.1's two databases and R17's second-pass check ECO database. It also
repeats the RTL comparison of the ECO database's configuration, the item that
stands open as a ``tool:`` row.

Where it ran, and what it did not rebuild
-----------------------------------------

The clone was brought from branch ``pass-clock`` (41a61dc, with the later
files of commits 48846f8 to 5d0a0f9 copied in) to main at d1307c6 with
``git checkout``. The copied files were compared with main's before (all
seven equal) and then dropped. The build's stages are stamped by the content
of their inputs, so make reran no stage: before the first sign-off run it
only applied the three patches of ``eco/pass_check/`` to a fresh copy of the
frozen tree again (same content), and went on to the three sign-off runs and
the own checks. The stage log ``build/alcor_smp/logs/stage_times.txt`` of the
build gains the three sign-off runs, the own checks and the three leakage
reports, which read the activity that the first sign-off run writes anew
(``runs/r18_stage_times.txt``)::

    2026-12-23T11:10:16Z  signoff                     938 s
    2026-12-23T11:27:09Z  signoff_eco                1013 s
    2026-12-23T11:46:45Z  signoff_pass               1176 s
    2026-12-23T11:53:34Z  6_final_power_tt             79 s
    2026-12-23T11:53:35Z  7_eco_power_tt               80 s
    2026-12-23T11:55:42Z  8_pass_final_power_tt        81 s
    2026-12-23T11:56:19Z  own_checks                  574 s

So R18 is not a build from a clean checkout with an empty build folder. The
databases come from the committed scripts through make, in this clone: the
flow and both ECOs of release 1.0.1 from commit d2dda95 in R15 (release
1.0.1's flow, RTL and scripts), and the second-pass check ECO from the
scripts of commit 41a61dc in R17, which main carries unchanged. A rebuild of
all three databases from a clean checkout takes about six hours on this
machine (2 h 34 min for release 1.0.1's databases in R15, about 2 h 15 min
for the ECO's edit, its two detailed routes and views in R17, and the
sign-off runs and own checks of R18). It has not been run for release 1.1.

The RTL comparison again
------------------------

``signoff run signoff/alcor_smp_pass.toml --only rtl -v`` with its own
``--out`` (sign-off 1.6d, 10:48 to 10:53 UTC) on ``8_pass_final`` gave the
same result as in R17::

    OPEN  rtl          5 of 6 items passed, 260 s
            pass outputs: 327 of 327 outputs proved equal to the RTL
            fail registers: 26 of 14554 registers' next states differ from the RTL: u_scan.u_weight.part_q[142], ... and 21 more [open: tool: ...]
            pass clocks: 14114 of 14114 registers' clocks and edges proved equal to the RTL
            note: 1 registers of the RTL have no partner: u_cand_unit.a_at_before[5]

Its folder holds three reads of the RTL (``read_slang-written``,
``read_verilog-written``, ``read_slang-optimised``), where the same check on
release 1.0.1's ECO database against the frozen RTL (R17) holds only the
first; the points it lists (825 undecided, 25 differing, 1 unmatched) are
those of the last read. What made the check leave the first read was not
found in its folder, and the tool's internals were not examined. The row in
``signoff/pending`` stays, and ``make pass-check-merged`` stands in.

Release sign-off
----------------

``make -j 3 signoff SIGNOFF_JOBS=8`` ran from 10:54 to 11:56 UTC and ended with ``SIGN-OFF TARGET PASS``. The
clone's parent folder had the locked limits beside it, so the lock check ran
in all three runs. Each run compared its figures with ``runs/signoff.csv``
(no ``--record``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS alcor_smp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       25 of 25 items passed, 253 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS alcor_smp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 281 s
    OPEN  rtl          5 of 6 items passed, 996 s
            fail registers: 26 of 14554 registers' next states differ from the RTL: u_scan.u_weight.part_q[142], ... and 21 more [open: tool: ...]
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 69 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN alcor_smp_pass (not signed off): 30 passed; open: rtl; not applicable: antenna, rebuilt, levels

Figures of the three runs (``figures:`` lines)::

    alcor_smp       setup +5.494 ps  hold +7.065 ps  cells 14,733 um2  power 82.49 mW  endpoints 58,120
    alcor_smp_eco   setup +4.519 ps  hold +7.023 ps  cells 14,733 um2  power 82.10 mW  endpoints 58,120
    alcor_smp_pass  setup +4.989 ps  hold +7.023 ps  cells 14,858 um2  power 82.95 mW  endpoints 58,556

Every own check of the target passed: clock report, scan shift, Vt share,
``eco-vt``, ECO power, floorplan, four-state reset, crossing, east latency,
and the second-pass check's model, case files, Vt share, leakage, scan shift,
merged-register stand-in and net count. Their lines for the ECO database::

    all logic       33359    65612     6105   105076    31.7%    62.4%     5.8%
    VT SHARE PASS
    total             1525.69       12205.53      (leakage at TT, uW, one and eight)
    SCAN SHIFT PASS                               (16 chains of 880 or 881 flops)
    merged_check: PASS, 114688 bit-patterns equal to the RTL with the merged registers read as their twins
    merged_check: a wrong twin (--twin-eo 23) fails, as it must
    merged_check: a wrong twin (--rank-zero) fails, as it must
    net_changes: 105837 nets, 829 new, 0 gone

Every figure equals R17's for the same database. The target ended with::

    closed database:     SIGNOFF PASS alcor_smp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ECO database:        SIGNOFF PASS alcor_smp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    pass-check database: SIGNOFF OPEN alcor_smp_pass (not signed off): 30 passed; open: rtl; not applicable: antenna, rebuilt, levels
    SIGN-OFF TARGET PASS

Release 1.1 is therefore released at commit d1307c6 without being signed
off, as the Alcor-SMP requirements (Sign-off) allow for a fault of the
command: its database is the best routed one, the open item is listed with
its cause and stand-in, and release 1.0.1 stays the last signed-off
release.

What is open
------------

* The ``rtl`` item of the second-pass check's configuration: ``tool:`` row in
  ``signoff/pending``, ``make pass-check-merged`` standing in. The ECO
  database is SIGNOFF OPEN, not SIGNOFF PASS.
* A build of release 1.1's three databases from a clean checkout with an
  empty build folder has not run (see above).
