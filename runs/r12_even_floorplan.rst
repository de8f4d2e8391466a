===================================================
R12: one density, spread pins and a denser top grid
===================================================

R12 took the frozen netlist (RTL ca19736) through a new floorplan, power grid
and placement, with the flow of commits 81aff0c, 10d022d, 4f56e84 and
6428285, in a build folder of its own. Synthesis was not repeated. R12b, a
variant with a capped channel, ran beside it to global route.

Diagnosis
---------

R10's router left 5,289 violations after two passes. Binned into 20 um tiles,
1,792 of them lay in the south-west tile and 199 in the tile above it. The
pin placer had put all 342 west pins into the southern 40 um of the edge, at
0.096 um pitch on M4, and the 83 APB pins into 7.9 um of the north edge. The
west band held 2,320 violations and the east band 1,846, against 1,123 in the
centre band. The placed picture showed the centre channel sparse and the outer
bands packed: global placement ran at a target of 0.79 against 78.9 % of the
free area, because the channel's 0.55 cap counted as fixed area.

The VSS drop of 3.87 % was measured along the sign-off's own grid model. Banks
2, 3, 6 and 7 had no M7 strap of either rail over them, and the north row of
VSS bumps reached the grid through no M8 crossing close by, so the north third
was fed sideways through M7 and M6 (17 mV at M8, 24 mV on M7 and 27.1 mV at
bank 2's bars).

Fixes
-----

* The west, east and APB pins are spread evenly along their stretch of edge,
  on the nearest M4 or M5 track (0.40, 0.47 and 0.40 um apart).
* Every band is sized for one density, 0.497, and global placement has no
  channel cap. It runs routability-driven at a target of 0.70 in a stage of
  its own (``3_1_global_place.odb``), which CI also runs.
* Every input port that reaches logic other than a register gets a buffer
  (99 ports, the 30 APB inputs among them).
* M7 straps at 10.8 um and M8 at 10 um, against 21.6 and 20 um.
* Hold repair may use the LVT HB delay cells.
* Only clock nets that drive clock cells alone get double spacing (312 nets),
  and the 823 leaf nets keep normal spacing.
* The flow keeps the hold checks of the reset pins, which shift mode times.

The same analysis that sign-off runs, on R10's placement with the grid
rebuilt, gave VDD 1.38 % and VSS 1.60 %.

Results
-------

From ``reports/floorplan_bands.txt``:

::

    band          x0_um      x1_um  cells_um2    density
    west          2.160     39.420     2622.0      0.497
    centre       39.420    129.114     4857.8      0.497
    east        129.114    214.380     5519.5      0.497

From the global route's congestion report:

::

    M2              550715        280667           50.96%             0 /  0 /  0
    M3              905771        379628           41.91%             0 /  0 /  0
    Total          4154391       1104887           26.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 803506 um

The table below compares the stages with R10 and with R12b, whose global
placement capped the channel between the bank rows at 0.60.

====================================  ==============  ==============  ==============
Figure                                R10             R12             R12b
====================================  ==============  ==============  ==============
global placement, utilisation         78.9 %          67.5 %          67.5 %
placement setup, SS                   +9.3 ps         +12.0 ps        +15.6 ps
hold cells after the tree             6,882           3,374           not counted
clock tree setup, SS                  -19.3 ps        -15.3 ps        not read
extra global-route iterations         13              10              10
global-route usage, all layers        31.0 %          26.6 %          28.5 %
global-route usage, M2                57.9 %          51.0 %          54.0 %
global-route wire length              931,112 um      803,506 um      853,512 um
setup after global-route repair, SS   -68.1 ps        +10.4 ps        not run
hold after global-route repair        -7.0 ps         +5.1 ps         not run
====================================  ==============  ==============  ==============

The capped channel pushed the steering into longer wires and used more of
every layer, so the common density stays. The hold cells are HB4xp67 delay
cells, half as many as R10's buffers.

Global route first ran with 15 ps of hold margin. That put 6,239 endpoints
into hold repair (worst -40.4 ps, on scan inputs), which had inserted nothing
after an hour and was stopped. The stage was run again on the same clock-tree
database with 5 ps (204 endpoints, 208 hold cells), and the routed database's
timing ECO repairs what detailed routing takes away. The clock tree of R12
misses the specification's insertion delay: the clock report gives 421.5 ps
at the registers (skew 86.5 ps), and the latest registers are port registers
55 ps after the register mean.

Detailed route
--------------

The router ran from R12's global route without a pass cap, on 12 threads, and
converged after five passes in 2 h 43 min (pin access 7 min), with a peak of
35.3 GB:

::

    [INFO DRT-0199]   Number of violations = 24070.
    [INFO DRT-0199]   Number of violations = 2666.
    [INFO DRT-0199]   Number of violations = 1662.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 639058 um.
    Total number of vias = 1059310.

The passes are compared with R10 in the table below.

======  ================  ===========  ================  ===========
Pass    R10 violations    R10 time     R12 violations    R12 time
======  ================  ===========  ================  ===========
0       31,597            1 h 41 min   24,070            42 min
1       5,289             2 h 30 min   2,666             56 min
2       not run           n/a          1,662             39 min
3       not run           n/a          27                16 min
4       not run           n/a          0                 10 min
======  ================  ===========  ================  ===========

After extraction, with the flow's functional SDC at SS and FF, worst setup was
+16.4 ps with no negative slack, and worst hold -3.9 ps. The routed wire is
639,058 um against R10's 758,745 um after two passes.

Not run or not checked: R12b beyond its global route, DRC on the new grid
before routing, and a sign-off run of R12's routed database.
