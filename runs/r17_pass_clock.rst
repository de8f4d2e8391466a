=====================================================
R17: release 1.1, the ECO's clock gates on their root
=====================================================

R17 continues R16 (``r16_pass_route.rst``) in the same build: the clean clone
in which release 1.0.1's databases were rebuilt (R15). It is not a release
run: release 1.1 is not signed off by it. This record gives the cause of
R16's wrong ``PASS_ERR``, its fix, the check of the edit's logic before the
routes, the routes and the sign-off of the new ``8_pass_final``.

Where it ran
------------

The clone was brought to branch ``pass-clock`` (commit 41a61dc for the edit
and the routes). The patched RTL is that of R16, so synthesis and the netlist
comparison were not run again; make ran the edit (``8_1``), the route, the
extraction, the hold ECO and its route. The files written after 41a61dc
(``merged_check.py``, ``net_changes.py``, their make targets, the goal on
nets rerouted and the pending row, commits 48846f8 to 5d0a0f9) were copied
into the clone before the views, the own checks and the sign-off runs; they
feed no stage of the ECO. The first of these probes ran ``merged_check.py``
on R16's final netlist.

Cause of R16's ``PASS_ERR``
---------------------------

The gate-level bench of R16's final netlist set ``PASS_ERR`` in every result.
A simulation of the synthesised patched netlist against R16's final netlist
on shared random register values (a probe, not committed) found every
register's data input equal, so the fault was in the clocks. The edit hangs
each new clock gate on the clock input net of the nearest gate of the start.
Two of the three new gates (``pass_check131102`` and ``pass_check131103``)
stood nearest gates of the candidate unit (``_114002_``, ``_114004_``), whose
clock input is a leaf of ``clk_cand``, the candidate unit's architectural
gate. The new gates' clock was therefore itself gated, and the signature
registers (``signature``, ``first_signature``, ``b_pass``) took edges only
while the candidate unit had work. The sign-off RTL and equivalence
comparisons fold a clock gate into the next state and so reported the
registers' next states as differing, with the clocks "proved equal".

The edit now traces each start gate's clock input through the tree's buffers
to its root (the ``clk`` port or an architectural gate's output) and hangs a
new gate only on a gate of the same root as the start registers that share
its clock in the new netlist (``eco/pass_check/eco.tcl``, commit bb7181f)::

    pass_check: clock gate pass_check131101 on delaynet_2_clk (root clk), beside gate _111240_ of the start (1.5 um)
    pass_check: clock gate pass_check131102 on delaynet_7_clk (root clk), beside gate _129852_ of the start (14.6 um)
    pass_check: clock gate pass_check131103 on delaynet_4_clk (root clk), beside gate _129853_ of the start (14.4 um)

Clock slew of the new leaves
----------------------------

R16's two clock pins over the 60 ps limit at TT (``u_pass_check.a_last``,
75.4 ps) sat 63 um from their leaf buffer, which drove 34 registers spread
over 48 by 48 um. The edit now splits a gate's registers in halves along the
longer side until each group's centres span at most 24 um (the tree's own
leaves span 19 um at the median and 35 um at the 90th percentile, from
``7_eco.def``), gives each group a BUFx16f leaf buffer, and drives several
leaf buffers through a BUFx16f trunk beside the gate (commits bb7181f and
41a61dc). A first edit without the trunk left the gate with six leaf
buffers 45 ps late at SS; with the trunk::

    pass_check: clock gate pass_check131101 drives its 7 leaf buffers through pass_check_clktrunk_7
    pass_check: clock gate pass_check131102 drives its 2 leaf buffers through pass_check_clktrunk_10
    pass_check: clock gate pass_check131103 drives its 6 leaf buffers through pass_check_clktrunk_17
    pass_check: clock gate pass_check131101: 3 delay buffers, its registers' mean arrival 336.2 ps at SS (-4.5), 182.3 ps at FF (-4.6)
    pass_check: clock gate pass_check131102: 1 delay buffers, its registers' mean arrival 344.7 ps at SS (+4.1), 187.2 ps at FF (+0.3)
    pass_check: clock gate pass_check131103: 0 delay buffers, its registers' mean arrival 335.3 ps at SS (-5.4), 182.5 ps at FF (-4.4)
    pass_check: cells added 818, removed 1, resized 0, moved 0, fillers aside
    pass_check: edit took 375 s

Logic of the edit before the routes
-----------------------------------

Before routing, the edit's database (``8_1_pass_grt.odb`` of the first
corrected edit, which differs from the one routed only in its clock buffers)
was judged by ``signoff run signoff/alcor_smp_pass.toml --only
equiv,rtl,gatesim`` (05:38 to 05:47 UTC, its own ``--out``)::

    PASS  equiv        6 of 6 items passed, 158 s
    PASS  gatesim      24 of 24 items passed, 218 s
    FAIL  rtl          5 of 6 items passed, 384 s
            fail registers: 26 of 14554 registers' next states differ from the RTL: u_scan.u_weight.part_q[142], ... and 21 more
            note: 1 registers of the RTL have no partner: u_cand_unit.a_at_before[5]

The ECO's netlist now equals the synthesised patched netlist, and every
gate-level bench run passes. The 26 registers of the RTL comparison are
``u_scan.u_weight.part_q[142..166]`` (lane 5's partial product of the scan
unit's weight function) and ``u_cand_unit.b_left[1]``, all cells of the
start that the ECO does not touch, in modules that the patch does not change
(R16 reported the same 25 bits). Each reads a register that synthesis merged
into a twin with the same next state: ``eo_q[22]`` into ``eo_q[21]`` (bits 22
and 21 of the EO table are equal in all 64 entries) and ``a_at_before[5]``
(lane 1's rank, which counts lane 0 alone) into ``a_at[0]``. The same cells
passed the RTL comparison against the same modules in release 1.0.1's
sign-off. ``eco/pass_check/merged_check.py`` (``make pass-check-merged``)
evaluates the final netlist on random values and compares the next state of
``part_q[140..167]`` and ``b_left[1]`` with the RTL's expressions, the merged
registers read as their twins; on R16's final netlist::

    merged_check: EO table bits 22 and 21 are equal in all 64 entries
    merged_check: eo_q[22] and a_at_before[5] merged, their twins eo_q[21] and a_at[0] present
    merged_check: part_q[140..167]: 27 registers compared, absent (constant in synthesis): [167]
    merged_check: b_left[1] compared on 4096 patterns
    merged_check: PASS, 114688 bit-patterns equal to the RTL with the merged registers read as their twins

and with a wrong twin (``--twin-eo 23``: 22,762 of 114,688 bit-patterns
differ; ``--rank-zero``: 38 differ) it fails, as the make target requires on
every run.

Nets rerouted
-------------

``eco/pass_check/net_changes.py`` compares the NETS sections of the start's
and the ECO's DEF. On R16's pair, as the sign-off wrote them::

    net_changes: 105822 nets, 814 new, 0 gone
    net_changes: 365 nets of the start with changed pins
    net_changes: 632 nets of the start with the same pins and changed wires
    net_changes: 1811 nets new or with changed wires

Sign-off's ``nets_rerouted`` was 1,795, so the figure counts the ECO's new
nets, which the specification's first bound (1,500) left out. The bound is
derived again in the specification (Second-pass check ECO, Frozen design and
bounds) with one new net for each added cell: 2,600.

Route
-----

The first route of the corrected edit (05:49 UTC) was killed by the kernel's
out-of-memory killer at 06:05 in pass 0, when a second make in the same clone
(a check target whose prerequisites reached back to the route) started a
second router. The route was started again alone at 06:26.

Stage times of R17 (``build/alcor_smp/logs/stage_times.txt`` of the clone;
routes at 12 threads, the rest at 4):

======================  =======  =============================================
Stage                   Seconds  Outcome
======================  =======  =============================================
8_1_pass_edit           391      818 cells added; on global routes setup
                                 +5.8 ps, hold -44.4 ps (the edit's view, scan
                                 free)
8_2_pass_route          3,901    six passes, 5,996 / 1,055 / 934 / 101 / 1 / 0
                                 violations, 58 min 32 s of detailed routing,
                                 peak 36.6 GB; the 60 grid-line nets routed
                                 afresh; no DRT-1231 stop
8_2_pass_extract        65
8_3_pass_hold           180      routed, before: setup +3.7 ps, hold -3.1 ps,
                                 12 endpoints under the 7 ps margin; 2 delay
                                 buffers out, 14 hold cells (4 between cells
                                 of the start)
8_4_pass_hold_route     3,173    four passes, 213 / 9 / 2 / 0; 28 grid-line
                                 nets afresh; after: setup +4.1, hold +7.0 ps
views, timing           about    GDS, LEF, Liberty and SPEF at SS, TT, FF,
                        600      SDC of both modes; timing by corner and mode
======================  =======  =============================================

The clock branches after the hold ECO, on the extracted routes::

    pass_check: start registers' mean clock arrival 341.1 ps at SS, 187.2 ps at FF
    pass_check: clock gate pass_check131101: 2 delay buffers, its registers' mean arrival 348.0 ps at SS (+6.8), 188.6 ps at FF (+1.4)
    pass_check: clock gate pass_check131102: 0 delay buffers, its registers' mean arrival 343.1 ps at SS (+2.0), 186.1 ps at FF (-1.1)
    pass_check: clock gate pass_check131103: 0 delay buffers, its registers' mean arrival 350.8 ps at SS (+9.6), 191.9 ps at FF (+4.7)

The ECO's own timing of ``8_pass_final`` (``eco/timing.tcl``, one session a
corner and mode), worst slack in ps:

=======  ========  ========  ========  ========
Mode     Check     SS        TT        FF
=======  ========  ========  ========  ========
func     setup     +4.99     +173.91   +264.39
func     hold      +26.74    +15.28    +7.02
shift    setup     +512.49   +674.59   +762.93
shift    hold      +26.74    +15.28    +7.02
=======  ========  ========  ========  ========

Own checks on ``8_pass_final``, run by make in the clone after the hold
route (08:28 to 08:46 UTC)::

    VT SHARE PASS          RVT 31.7 %, LVT 62.4 %, SLVT 5.8 % of 105,076 cells
    net_changes: 105837 nets, 829 new, 0 gone
    net_changes: 367 nets of the start with changed pins
    net_changes: 601 nets of the start with the same pins and changed wires
    net_changes: 1797 nets new or with changed wires
    merged_check: PASS, 114688 bit-patterns equal to the RTL with the merged registers read as their twins
    merged_check: a wrong twin (--twin-eo 23) fails, as it must
    merged_check: a wrong twin (--rank-zero) fails, as it must
    scan shift of all 16 chains: PASS (make pass-check-scan-shift)

Sign-off of ``8_pass_final``
----------------------------

``signoff run signoff/alcor_smp_pass.toml -D results=build/alcor_smp -D
pass_check=build/pass_check -j 8`` (08:30 to 09:01 UTC, with the goal on nets
rerouted at 2,600 and without a pending row)::

    PASS  frozen       8 of 8 items passed, 398 s
    PASS  gatesim      24 of 24 items passed, 445 s
    PASS  equiv        6 of 6 items passed, 654 s
    PASS  slack        36 of 36 items passed, 694 s
    PASS  clocks       16 of 16 items passed, 1452 s
    FAIL  rtl          5 of 6 items passed, 1463 s
            fail registers: 26 of 14554 registers' next states differ from the RTL: u_scan.u_weight.part_q[142], ... and 21 more
    PASS  routing      6 of 6 items passed, 1518 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 82 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for alcor_smp_pass: run once with --record, and commit it
    SIGNOFF FAIL alcor_smp_pass (not signed off): 28 passed; failed: rtl, record; not applicable: lock, antenna, rebuilt, levels

Its figures: setup slack +4.989 ps (``lg_valid`` to
``u_ingress.beat_count[13]``, as in release 1.0.1), hold slack +7.023 ps at
FF in both modes, clock-pin slew at most 42.9 ps at TT, port-register skew
30.0 / 24.6 / 22.2 ps at SS / TT / FF, worst slew 287.7 ps at SS and 279.3 ps
at FF, worst capacitance 13.85 fF, IR drop 1.51 % (VDD) and 1.31 % (VSS),
82.95 mW at TT on the workload; cells added 830, removed 1, resized 0, moved
0, nets rerouted 1,781; DRC, LVS, routing, electrical and coverage pass;
mutants 28 of 30 (the four survivors of release 1.0.1); the six faults of the
second-pass check are each caught by the bench.

The ``rtl`` item is the one of the edit's check above, the same 26 registers.
It stands in ``signoff/pending`` as a ``tool:`` row, with ``make
pass-check-merged`` standing in. The run was repeated with the row and with
``--record``, which writes the configuration's figures to ``runs/signoff.csv``
so that later runs compare with them.

Leakage at TT before and after the ECO (``make pass-check-power``, the
workload activity of R15's sign-off of the closed database, 09:03 to 09:08
UTC)::

    database build/alcor_smp/7_eco.odb            database build/alcor_smp/8_pass_final.odb
    leakage          one (uW)         8 (uW)      leakage          one (uW)         8 (uW)
    RVT                  3.20          25.62      RVT                  3.20          25.62
    LVT                100.06         800.47      LVT                101.01         808.09
    SLVT               131.25        1049.99      SLVT               132.48        1059.83
    macros            1289.00       10312.00      macros            1289.00       10312.00
    total             1523.51       12188.08      total             1525.69       12205.53

Release 1.0.1's RTL comparison with the same tool
-------------------------------------------------

To see whether the ``rtl`` item follows the ECO or the configuration,
``signoff run signoff/alcor_smp_eco.toml --only rtl`` ran on R15's
leakage-recovery ECO database, the ECO's start, against the frozen RTL with
the same sign-off version (1.6d, 08:56 to 09:04 UTC, its own ``--out``)::

    PASS  rtl          7 of 7 items passed, 440 s
            note: not a full proof: 150 of 44053 compare points rest on 20000 random cycles (g_lane[0].u_lane.e1_product[10], ... and 147 more)

The same cells of ``u_scan.u_weight`` and ``u_cand_unit`` pass there; only the
second-pass check's configuration, with its patched RTL, leaves the merged
registers unpaired.

Sign-off with the pending row and ``--record``
----------------------------------------------

The same command with ``-j 10 --record`` and the ``tool:`` row in
``signoff/pending`` (09:01 to 09:24 UTC) wrote the configuration's 17 figures
to ``runs/signoff.csv`` (committed with this record) and gave the same
figures as the first run::

    OPEN  rtl          5 of 6 items passed, 1086 s
            fail registers: 26 of 14554 registers' next states differ from the RTL: u_scan.u_weight.part_q[142], ... and 21 more [open: tool: ...]
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN alcor_smp_pass (not signed off): 28 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, record

Release 1.0.1's databases in this build
---------------------------------------

The sign-off runs of R15's rebuild of release 1.0.1's two databases, never run
before, ran side by side at 7 jobs each once the ECO's sign-off had ended
(09:24 to 09:47 UTC), comparing with ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS alcor_smp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       25 of 25 items passed, 510 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS alcor_smp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

What is open
------------

* The ``rtl`` item of the second-pass check's configuration (``tool:`` row,
  ``make pass-check-merged`` standing in), so the ECO database is SIGNOFF
  OPEN and not SIGNOFF PASS.
* The release ``make signoff`` of all three databases from a clean checkout
  for release 1.1 has not run; it can resume from this clone's build, where
  every stage of the three databases is up to date.
