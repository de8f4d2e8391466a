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
extraction, the hold ECO and its route. The own checks written later in the
session (``merged_check.py``, ``net_changes.py`` and their make targets,
commits 48846f8 and after) were run from the working tree of ``/work/main``
on the clone's files; they do not feed any stage.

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
buffers 45 ps late at SS; with the trunk:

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
