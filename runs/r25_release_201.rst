=========================================================================
R24 to R26: release 2.0.1, the clean stop and the macros' check derate
=========================================================================

Release 2.0.1 carries both repairs of release 2.0:

- ``desc_ready`` takes ENABLE only between descriptors (commit 0d3920d), so a
  stop with ENABLE cleared inside a descriptor ends with BUSY 0. The ``apb``
  run holds four such stops and the fault ``enable_every_beat`` (commit
  f1de3c5), which fails that run at 16 and at 8 lanes.
- Both SDCs derate the macros' setup and hold checks by 1.10 early and late
  (commit 0d3920d). The delay derate alone had left them 5 ps easy.

R24 was ``make -j 3 signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` in a
clean clone with an empty build folder, on 2026-12-24 from 16:35 UTC, started
at commit 15c0216. Two route ECO changes followed while it ran, each from a
cause read in R24's own databases, and the clone was brought forward to them
before the stage that they change. R24 was cut off during the project's own
checks, after both sign-off runs, when its machine was replaced; its build
folder was lost with the machine. Its figures below are those noted while it
ran; none of them stands in the other documents. R25 is the same command in a new clean clone of commit efb1a5d,
which holds both route ECO changes, from 20:52 UTC the same day, with make's
pinned thread counts (8 threads a stage, three stages at most side by side).
R26 ran route ECO round 2 again in R25's clone with a mend for R25's
sign-off failure. Each figure below names its run.

Causes and fixes
----------------

R24's global route ended at -27.0 ps on ``lg_last`` into the enable of clock
gate ``_128534_``, and R25's global route repeated it to the picosecond
(same path, TNS -81.7 ps). The global route's hold repair, which may take
setup below zero, had put an HB4 cell (78 ps at SS) on the port net, in front
of every load, for the port's late-clocked registers (``u_ingress.pass`` and
others, clocked about 80 ps after the register mean at FF), while the gate is
clocked 166 ps before that mean (R25's ``5_1_grt_setup_ss.txt``)::

    lg_last (in)                          797.9
    hold9793/Y (HB4xp67_ASAP7_75t_L)      875.8
    ...
    _128534_/ENA (ICGx1_ASAP7_75t_L)     1171.8   required 1144.8   -27.0

Round 1 of the route ECO now removes the hold cells on every failing setup
path before its repairs, and its hold repair, which may not take setup below
zero, puts back what hold needs (commit 526ccc8). The net that a removed cell
joins is routed again. On R24's global-route database the removal and the
hold repair gave +53.7 ps on the gate's path and at least +7.0 ps of hold on
the port's registers.

R24's round 1 then left one endpoint at -0.6 ps
(``u_cand_unit.a_at_count[3]``). Round 2 now swaps the LVT logic cells on
each setup path under 3 ps to their SLVT twins, where the cell has at least
15 ps of hold, and reads the SPEF again after each pass (commit efb1a5d). The
kit's LVT and SLVT abstracts differ only in the implant layers, so no wire
changes. In R24, 19 cells were swapped in three passes, and the worst setup
slack became +1.9 ps with hold at +7.0 ps.

The detailed route did not repeat R24's: R25's took eight passes to 0
violations, where R24's took seven, and left -22.9 ps of setup (TNS
-82.3 ps) and -5.1 ps of hold at FF, where R24's left -12.1 ps and -3.9 ps,
from the same global-route database. Both rounds of the route ECO then
closed it in R25:

- Round 1 removed ``hold9793`` again, added 6 slew buffers on 4 nets,
  resized 13 cells (5 up, 8 to a faster Vt; its estimate +0.25 ps at
  ``u_cand_unit.a_at_count[3]``, the XOR chain of the candidate count from
  ``u_bin_queue.out_word[18]``), inserted 93 hold cells, and routed the 114
  nets of the changed cells again in four passes to 0 violations: setup
  -4.7 ps (TNS -9.0 ps), hold +7.0 ps.
- Round 2 swapped 21 cells to SLVT in three passes (16, 3 and 2 cells for
  3, 1 and 1 endpoints under 3 ps): setup +2.9 ps, TNS 0, hold +7.0 ps.

Flow
----

Stage times are the build's ``logs/stage_times.txt``.

=====================================  ==========  ===================================
Stage                                  Wall time   Figures
=====================================  ==========  ===================================
synthesis                              77 s        101,073 cells and 10 macros
floorplan, grid, spares                66 s        54 clusters, 864 spare cells
global placement and placement         720 s       setup +15.8 ps, utilisation 0.542
scan                                   71 s        16 chains of 887 or 888 flops
clock tree                             687 s       setup -108.0 ps (scan free)
global route                           586 s       setup -27.0 ps, TNS -81.7 ps,
                                                   hold +5.0 ps, no overflow
detailed route                         4,366 s     eight passes to 0 violations;
                                                   setup -22.9 ps, hold -5.1 ps,
                                                   peak 35.3 GB
route ECO round 1                      2,494 s     setup -4.7 ps, hold +7.0 ps
route ECO round 2                      292 s       21 cells to SLVT; setup +2.9 ps,
                                                   hold +7.0 ps
final database, image, views           about 4
                                       min
leakage-recovery ECO                   about 11    RVT 32.0 %, LVT 62.0 %, SLVT 6.0 %
                                       min         of 105,314 cells; setup +3.20 ps
                                                   SS, hold +6.96 ps FF (func and
                                                   shift)
ECO views and timing                   about 8     TT setup +167.58 ps, FF +241.93 ps
                                       min
=====================================  ==========  ===================================

R25's sign-off
--------------

The closed database's run (``signoff run signoff/alcor_smp.toml
--record``) ended::

    FAIL  clocks       14 of 16 items passed, 1100 s
            fail slew/func/TT: 63.748 ps (at most 60), u_ingress.rc_spare[7]$_DFF_P_/CLK; 16 of 14196 pins over
            fail slew/shift/TT: 63.748 ps (at most 60), u_ingress.rc_spare[7]$_DFF_P_/CLK; 16 of 14196 pins over
    SIGNOFF FAIL alcor_smp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, among them slack (setup +2.93 ps at SS, hold
+6.96 ps at FF), electrical, drc on its 66 windows, lvs, routing, equiv, rtl,
gatesim, mutants (the four survivors of the specification's Mutants section)
and faults (7 of 7). R24's closed database had read 58.1 ps on the same pin.
The leaf net ``clknet_3_6__leaf__039485_`` has its buffer
(``clkbuf_3_6__f__039485_``, BUFx16f SLVT, 16 ps at its output) in the
channel east of bank 1, at x = 80.5 um, and reaches 17 of its 31 registers
(``u_ingress.rc_spare[*]``) in the channel east of bank 2, at x = 102.7 to
105.1 um, across the macro; those 17 read 59.6 to 63.7 ps at TT, the others
30 to 48 ps. The ECO database's run was stopped during its checks, and the
project's own checks did not run: the closed database was to be replaced.
The verdict lines are in ``r25_signoff_closed.txt`` beside this record. The
figures that ``--record`` wrote for the failed database are not committed:
``runs/signoff.csv`` still holds release 2.0's record (R22).

Route ECO round 2 now gives each group of register clock pins over a 55 ps
guard (read at SS, the slowest loaded corner) on one net a clone of the net's
buffer, driven from the same upper net and placed among them (commit
6be75ae). On R25's round-2 database the round found the 17 pins and placed
one BUFx16f clone among them, at (103.95, 138.24) um.

R26
---

R26 is ``make -j 3 signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` in R25's
clone and build folder at commit 6be75ae, from 01:20 UTC on 2026-12-25. The
content stamps showed every input up to route ECO round 1 unchanged, so make
redid route ECO round 2 (2,617 s) and was to redo everything after it.

Round 2 repeated R25's 21 SLVT swaps (setup +2.9 ps), found no hold endpoint
under its floor, and put the clone ``route_eco_clk_0`` (BUFx16f SLVT) among
the 17 pins; its incremental route took two passes to 0 violations (45, 0).
The 17 pins then read 14.6 to 15.3 ps of slew at SS, where they had read
61.9 to 65.7 ps. But the clone clocks them earlier: at FF
``u_ingress.rc_spare[7]`` is clocked at 194.2 ps, and the register that it
feeds through two gates, ``u_ingress.rc_head[7]`` on the old leaf net, at
251.7 ps, so that path reads -8.2 ps of hold. Nine such ``rc_spare[i]`` to
``rc_head[i]`` paths read -8.2 to -0.5 ps at FF (``r26_route_eco_round2.txt``
beside this record). The round reads its hold endpoints before the clone, on
R25's parasitics, so it did not mend them. R26 was stopped after round 2,
since a database with hold misses at FF cannot pass sign-off; the stages
after it did not run.

The project's clock report on R26's round-2 database (placement parasitics
at SS, ``r26_clock_report.txt`` beside this record) reads 431.6 ps at the
latest ``clk`` register (mean 392.2 ps, skew 68.2 ps, port registers up to
431.4 ps), against the specification's 400 ps: the clock-tree stage's script is
release 2.0's, which read 434.9 ps.

Next step: the round's hold repair must read the endpoints after the clone's
route, so a third round (or a second pass of round 2 on its routed result)
puts delay cells in front of the ``rc_head`` pins that fall under the floor.

CI
--

``.ci/run`` on a clean clone with an empty HOME (``THREADS=4
SIGNOFF_JOBS=2``): at commit efb1a5d, 20:56 to 21:14 UTC on 2026-12-24, 11
passed, 0 failed; at commit 6be75ae, 01:23 to 01:42 UTC on 2026-12-25, 11
passed, 0 failed. Later commits change only the documents and ``runs/``.
