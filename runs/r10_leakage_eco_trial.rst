=========================================
Leakage-recovery ECO, trial on R10
=========================================

The leakage-recovery stage (``make eco``: ``eco/eco.tcl`` with
``flow/eco.mk``) was tried on a copy of R10's routed database, which is not
timing-clean, so the rule applied was that no endpoint may end worse than it
began. The stage swaps LVT cells, and SLVT cells that no longer need their
speed, to their RVT twins in place, in batches ordered by slack on the routed
parasitics. After each batch it times setup and hold at SS and FF and backs out
the swaps on any path that broke. Three passes, one mode each, pick the swaps in
the functional mode, replay them in shift mode and check the result in the
functional mode again. Clock-tree cells and registers are left out.

From ``7_eco_check.txt``:

::

    eco: before: RVT 0 (0.0 %), LVT 103978 (93.2 %), SLVT 7627 (6.8 %) of 111605 cells
    eco: before: ss/setup -71.37, ss/hold -5.01, ff/setup 230.71, ff/hold -23.43
    eco: batch all     35712 swapped,    0 backed out, ss/setup -71.26, ss/hold -5.01, ff/setup 230.71, ff/hold -23.43, at 346 s
    eco: after: RVT 35712 (32.0 %), LVT 69561 (62.3 %), SLVT 6332 (5.7 %) of 111605 cells
    eco: steering and merge: 8124 of 28419 cells swapped

The functional pass took 1,004 s and backed out a handful of swaps (one clock
gate enable at SS, one hold path at FF). The shift pass kept shift mode's
worst setup and hold where they began. The Vt-share script with the RVT floor
(``make eco-vt``) fails on the closed database (RVT 0.0 %). The figures after
the swaps above are the stage's own count, and the script has not yet been run
on the ECO database.

Not run: the stage on a closed database, its views, per-corner reports and the
leakage figures in this commit's record, and a sign-off run of
``signoff/alcor_smp_eco.toml``. The configuration validates.
