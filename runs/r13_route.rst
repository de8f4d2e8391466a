===============================================
R13: detailed route, timing ECO and sign-off
===============================================

R13 is R12's scan database (RTL ca19736) with the trimmed clock tree of
``runs/r13_clock_trim.rst``, routed with the committed flow. The tree and the
global route ran at two threads in a build folder of their own, from a copy
of the flow equal to the committed stage scripts; the detailed route, the
timing ECO, the final stage and the views ran at the thread counts that make
pins (12 for routing, 8 otherwise), the route directly and the rest through
``make -o build/r13/3_scan.odb BUILD_DIR=build/r13``, with the stamps of the
stages before the route written by hand from the committed files.

Detailed route
--------------

The router converged to zero violations in seven passes, against five for
R12:

::

    [INFO DRT-0199]   Number of violations = 23978.
    [INFO DRT-0199]   Number of violations = 2604.
    [INFO DRT-0199]   Number of violations = 1538.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 637347 um.
    Total number of vias = 1057050.
    [INFO DRT-0267] cpu time = 27:36:10, elapsed time = 02:35:17, memory = 29872.52 (MB), peak = 35139.34 (MB)

With extraction the stage took 2 h 47 min on 12 threads, at a peak of 36.0
GB. The stage's own report, which reads the SDC before the parasitics (see
``runs/r12_layout_probe.rst``), gave setup -3.0 ps and hold +1.3 ps.

Timing ECO
----------

``make route-eco`` (``flow/route_eco.tcl`` of commit 2074f8b) read the
extracted parasitics before the SDC, repaired slew with 10 % of margin, setup,
and hold with 5 ps of margin at SS and FF, legalised only the changed cells
and routed their nets again:

::

    route_eco: before
    worst slack max -6.5
    worst slack min 1.3
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 13 buffers in 8 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    route_eco: 31 cells added or resized
    route_eco: wires of 29 nets removed
    route_eco: 0 violations after the incremental route
    route_eco: after
    worst slack max 3.1
    worst slack min 4.9
    tns max 0.0

The setup miss was the port path of ``runs/r13_clock_trim.rst``,
``lg_last`` into ``u_ingress.beat_count[13]`` (-31.0 ps at global route,
-6.5 ps here, where the port budget counts from the routed mean arrival); one
cell swapped to its SLVT twin mended it. The incremental route took four
passes (247, 9, 4, 0 violations), each over the whole block, so the stage
took 1 h 17 min on 12 threads at a peak of 38.4 GB; 637,340 um of wire and
1,057,539 vias after it.

Final stage and views
---------------------

``make final views`` took 9 min 39 s at eight threads: fill, the final
database, GDS and netlist in 2 min, then the LEF and the Liberty views at SS,
TT and FF, one session a corner. The routed picture is
``runs/layout_routed_r13.png`` (M4 to M7 and the supply straps).

The placed cells, taps and fill aside, number 104,210 (``make vt-share`` on
the final database): LVT 92.8 %, SLVT 7.2 %, RVT 0 %. The own clock report on
the final database, with its placement estimate of the clock wires, passes:

::

    clk       registers        13899   338.1   366.8   387.0    48.9
    clk       port_registers     856   348.8   370.4   383.6    34.7
    pass  clk       insertion at the registers  387.0 ps, at most 400
    pass  clk       skew between registers      48.9 ps, at most 100
    pass  apb_pclk  insertion at the registers  160.0 ps, at most 400
    CLOCK REPORT PASS

Sign-off of the closed database
-------------------------------

The first whole run, ``signoff run signoff/alcor_smp.toml -D
results=build/r13 -j 8 --record``, stopped at once on a missing
``1_synth.v`` in the build folder (the netlist of R12's synthesis, copied in)
and was started again at ``-j 10``; it took 31 min:

::

    FAIL  drc          3 of 4 items passed, 1264 s
            fail pending/*: nothing fails under the pending row alcor_smp*:drc: remove the row
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
            note: 47403 markers lie in 17 rules that stock blocks break too, and are not judged
    FAIL  clocks       16 of 17 items passed, 1638 s
            fail pending/*: nothing fails under the pending row alcor_smp*:clocks: remove the row
    SIGNOFF FAIL alcor_smp (not signed off): 26 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of every check passed; the two failures are the pending rows kept
for DRC and the clocks, under which nothing failed. Both rows and the own
clock-report row left ``signoff/pending``, which is now empty. The run wrote
its figures to ``runs/signoff.csv``.

Figures of that run, in ps unless stated:

=======================  =========  =========  =========
Figure                   SS         TT         FF
=======================  =========  =========  =========
func setup               +4.2       +172.5     +264.3
func hold                +20.8      +13.3      +4.9
shift setup              +812.9     +871.6     +904.9
shift hold               +20.8      +13.3      +4.9
port-register skew, clk  29.4       24.2       22.0
mean clk arrival         315.0      240.8      202.9
clock-pin slew (TT)                 40.2
=======================  =========  =========  =========

- Worst setup: ``lg_valid`` into ``u_ingress.beat_count[13]``; worst hold at
  FF: ``g_lane[1].u_lane.q[15]`` into ``u_bin_queue.entry[3][63]``.
- Electrical: no pin over the slew or capacitance limit (worst slew 288 ps
  against 320 at FF), no port without a buffer.
- Routing: 0 rule violations, opens or shorts on 104,971 signal nets. LVS: 0
  shorts, 0 opens of 104,973 nets, every port labelled. DRC: the deck's 258
  rules found nothing judged on the 66 windows it ran.
- IR drop at TT on the workload power: VDD 1.51 % (10.6 mV), VSS 1.31 % (9.18
  mV), both at bank 6's macro, against 3 %.
- Power 82.5 mW at TT on the workload run. Die 31,572 um2 (goal 31,600),
  core 30,025 um2, cell area 14,729 um2, wire 637,340 um.
- Bench, coverage, mutants (the same four survivors as before), gate-level
  simulation of the synthesised and the final netlist, equivalence and the
  RTL comparison (150 of 44,053 points on 20,000 random cycles) pass.

The run was repeated with the pending list empty, at ``-j 6`` beside the ECO
database's run, without ``--record``, so that its record check compared the
figures with those just written. It took 46 min:

::

    PASS  slack        36 of 36 items passed, 943 s
    PASS  clocks       16 of 16 items passed, 2100 s
    PASS  drc          3 of 3 items passed, 2727 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS alcor_smp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` on the same build: clock report pass (above),
scan shift pass (16 chains of 873 or 874 flops, 0 wrong bits, after the
check learnt the ICGx4 gates of R13's tree, which had stopped its first try
with a missing-module error), Vt share pass before the ECO and ``eco-vt`` pass
after it. The floorplan, four-state, crossing and east-latency checks read the
placed database or the RTL and ran in CI only.

Leakage-recovery ECO
--------------------

``make eco`` ran on the closed database at four threads in 19 min (pick
pass in functional mode 427 s, shift replay 406 s, functional check 233 s).
It left out the 1,353 clock-tree cells and the 13,981 registers, took the
88,876 other candidates in slack order in batches of 2,500 and backed out no
swap:

::

    eco: before: RVT 0 (0.0 %), LVT 96758 (92.8 %), SLVT 7452 (7.2 %) of 104210 cells
    eco: before: ss/setup 3.11, ss/hold 20.76, ff/setup 263.72, ff/hold 4.93
    eco: after: RVT 33348 (32.0 %), LVT 64786 (62.2 %), SLVT 6076 (5.8 %) of 104210 cells
    eco: after: ss/setup 2.12, ss/hold 26.23, ff/setup 263.49, ff/hold 4.92
    eco: steering and merge: 8586 of 28286 cells swapped

Vt share of the ECO database (``make eco-vt``, taps and fill left out):

::

    class             RVT      LVT     SLVT    cells    RVT %    LVT %   SLVT %
    flops               0    13981        0    13981     0.0%   100.0%     0.0%
    clock cells         0      182     1171     1353     0.0%    13.5%    86.5%
    buffers         10221     6723      195    17139    59.6%    39.2%     1.1%
    other logic     23127    43900     4710    71737    32.2%    61.2%     6.6%
    all logic       33348    64786     6076   104210    32.0%    62.2%     5.8%
    pass   SLVT   5.8%, at most 28%
    pass   RVT    32.0%, at least 30%

On the closed database the same check fails (RVT 0.0 %, at least 30 %). The
whole report is kept in ``r13_eco_vt.txt`` and the heads of the six timing
reports below in ``r13_eco_timing.txt``.

Timing of the ECO database, one session for each corner and mode (``make
eco-timing``), worst slack in ps:

=====  =========  ======  ======  ======
Mode   Check      SS      TT      FF
=====  =========  ======  ======  ======
func   setup      +3.2    +172.1  +264.1
func   hold       +26.2   +13.4   +4.9
shift  setup      +511.1  +673.6  +762.2
shift  hold       +26.2   +13.4   +4.9
=====  =========  ======  ======  ======

The ECO's timing counts the paths to output ports with the rest. In shift
mode its worst setup before the swaps, 624.1 ps at SS, is sign-off's output
setup of ``apb_presetn`` into ``apb_pready`` on the same database, where
sign-off's register setup is 812.9 ps.

Leakage at TT on the workload activity of sign-off's power check (``make
eco-power``, with the activity of the first sign-off run above):

=================  ============  ===========  =============  ===========
Leakage, uW        one, before   one, after   eight, before  eight, after
=================  ============  ===========  =============  ===========
LVT cells          129.6         100.0        1,036.7        800.2
SLVT cells         144.4         131.3        1,155.5        1,050.3
RVT cells          0             3.2          0              25.6
cells              274.0         234.5        2,192.2        1,876.2
macros (Liberty)   1,289.0       1,289.0      10,312.0       10,312.0
total              1,563.0       1,523.5      12,504.2       12,188.2
=================  ============  ===========  =============  ===========

Cell leakage falls by 14.4 %. The SLVT cells, 5.8 % of the count, leak more
than all LVT cells together after the ECO; 1,171 of them are clock-tree cells,
which the ECO leaves alone. The same script gives a total of 55.2 mW before and
54.8 mW after at TT, with the macros' Liberty power; sign-off's 82.5 mW uses
the macros' stated powers instead.

Sign-off of the ECO database
----------------------------

``signoff run signoff/alcor_smp_eco.toml -D results=build/r13 -j 8
--record``, with the pending list empty, took 39 min beside the repeated run
of the closed database:

::

    PASS  frozen       25 of 25 items passed, 991 s
    PASS  slack        36 of 36 items passed, 945 s
    PASS  clocks       17 of 17 items passed, 1959 s
    PASS  drc          3 of 3 items passed, 2199 s
    PASS  routing      6 of 6 items passed, 2317 s
    SIGNOFF PASS alcor_smp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Nothing was added, removed or moved, no net was rerouted and no wire or via
changed on any layer (goals ``cells_added``, ``cells_removed``,
``cells_moved`` and ``nets_rerouted`` all 0). Worst slack, in ps:

=======================  =========  =========  =========
Figure                   SS         TT         FF
=======================  =========  =========  =========
func setup               +3.2       +172.1     +264.1
func hold                +26.2      +13.4      +4.9
shift setup              +789.0     +858.6     +897.2
shift hold               +26.2      +13.4      +4.9
output setup, shift      +511.1     +673.6     +762.2
=======================  =========  =========  =========

The swaps cost 1.0 ps of setup at SS on ``lg_valid`` into
``u_ingress.beat_count[13]`` and left hold at FF at +4.9 ps. IR drop: VDD
1.51 %, VSS 1.31 %. Power 82.1 mW at TT (82.5 before). The worst slew at SS
is 319.8 ps on ``_129846_/A`` against the 320 ps limit, 0.2 ps of margin
where the closed database had 32 ps; the cause of that pin's rise was not
traced.

Stage times
-----------

Wall times of R13's stages, with the stages before the tree from R12 (the
same scripts):

=================================  =======  ==========
Stage                              Threads  Wall time
=================================  =======  ==========
floorplan, grid                    8        1 + 5 min
global placement                   8        19 min
placement repair, scan             8        1 + 3 min
clock tree                         2        13 min
global route with repair           2        85 min
detailed route with extraction     12       2 h 47 min
timing ECO, incremental route      12       1 h 17 min
final stage, views                 8        2 + 7.5 min
leakage-recovery ECO               4        19 min
ECO views                          4        12 min
ECO timing, six sessions           4        12 min
leakage before and after           4        6.4 min
sign-off, closed database          6 jobs   46 min
sign-off, ECO database             8 jobs   39 min
=================================  =======  ==========

The clock tree and global route ran at two threads beside other runs; R12's
took 7 and 32 min at eight.
