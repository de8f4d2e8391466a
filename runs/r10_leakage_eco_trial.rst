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
gate enable at SS, one hold path at FF), and the three passes took 38.5 min in
all at two threads. Registers and clock-tree cells are never swapped: an
earlier trial that swapped registers moved the mean clock arrival by 0.05 ps,
which moved every port budget at TT by 0.92 ps and gave new hold misses on
input paths.

The worst slack before and after, in ps, one session a corner and mode, with
the count of hold misses where it changed, is given below.

============  ====================  ======================================
Mode, corner  Setup                 Hold
============  ====================  ======================================
func SS       -71.37 to -71.26      -4.00 to -4.00
func TT       +143.34 to +143.35    -15.36 to -15.36 (49 to 44 endpoints)
func FF       +231.27 to +231.28    -24.01 to -24.01 (189 to 140)
shift SS      +743.0 to +679.6      -153.73 to -149.63 (7 to 3)
shift TT      +815.0 to +783.4      -123.21 to -120.88 (56 to 47)
shift FF      +855.4 to +837.6      -106.03 to -104.60 (195 to 145)
============  ====================  ======================================

Leakage at TT on the workload activity is given in the next table. The
macros' share comes from the kit's typical-only memory views and is an
estimate.

===============================  ==============  ==============
Figure                           R10             After the ECO
===============================  ==============  ==============
cells, one instance              226.6 uW        183.8 uW
cells, eight instances           1,813 uW        1,470 uW
with macros, one instance        1.516 mW        1.473 mW
with macros, eight instances     12.13 mW        11.78 mW
===============================  ==============  ==============

The Vt-share script with the RVT floor (``make eco-vt``) fails on the closed
database (RVT 0.0 %) and passes on the ECO database. A sign-off run of
``signoff/alcor_smp_eco.toml`` with ``--only frozen,timing`` (61 min) passed
frozen (25 of 25 items: no cell added, removed or moved, no net rerouted,
35,712 cells resized), corners, parasitics, sdc, constrained and exceptions,
and failed slack, clocks and electrical on R10's own misses, with the same or
better figures.

Not run: the stage on a closed database, sign-off's routing, drc, lvs, power
and ir checks on the ECO database, and a check of its GDS. The swap loop times
SS and FF only, and TT was timed afterwards. The comparison of endpoints
before and after was made by a scratch script that is not in the repository.
