=========================
R10: first full sign-off
=========================

The whole ``signoff run signoff/alcor_smp.toml --record`` ran on the R10 final
database (RTL ca19736; flow c5b72f5 to the global route, route stage of
c51c38e, final stage unchanged), in both modes, at SS, TT and FF, with 8 cores
in 53 minutes. It ended before the pending list held these checks:

::

    SIGNOFF FAIL alcor_smp (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack,
    clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing check now has a row in ``signoff/pending`` with its figure and
cause. The figures went to ``runs/signoff.csv``.

Verdicts
--------

The table below lists each check with its result.

===========  ======  ==========================================================
Check        Result  Figure or first failing item
===========  ======  ==========================================================
lock         pass    2 of 2
design       pass    14 of 14
bench        pass    16 of 16
coverage     pass    100 % lines, 99.4 % branches
mutants      pass    93.3 % of 30, 90 % of 20 in control
gatesim      pass    24 of 24
size         pass    100,441 cells synthesised, 95,162 logic
equiv        pass    6 of 6, with scan_en = 0
rtl          pass    7 of 7; 144 of 43,592 points on 20,000 random cycles
structure    pass    7 of 7
crossings    pass    7 of 7 (42 crossings)
placement    pass    111,605 cells, 61.1 % of the core
macros       pass    11 of 11
grid         pass    7 of 7
routing      fail    4,785 violations, most of them end-of-line keep-outs on M2
antenna      n/a     the kit has no antenna rules
power        pass    85.6 mW at TT on the workload run (52.3 mW of it macros)
ir           fail    VSS 3.87 % (27.1 mV) at bank 2, VDD 2.85 %
drc          fail    262 markers in 10 judged rules, on 66 of 330 windows
lvs          fail    266 shorts
corners      pass    11 of 11
parasitics   pass    3 of 3
slack        fail    see below
clocks       fail    port-register skew 70.7 ps at SS, clock slew 143.7 ps at TT
electrical   fail    107 pins over the slew limit, 30 APB inputs unbuffered
sdc          fail    no functional budget configured for the scan ports
constrained  pass    19 of 19
exceptions   pass    14 exceptions on 170 endpoints
goals        pass    16,935 cycles a row at 16 lanes (at most 24,000)
===========  ======  ==========================================================

Slack
-----

The table below gives the worst slack of each mode and corner in ps.

=======  =====  =========  ========
Mode     Corner Setup      Hold
=======  =====  =========  ========
func     SS     -71.4      -4.0
func     TT     +143.3     -15.4
func     FF     +231.3     -24.0
shift    SS     -4,174.7   -153.7
shift    TT     -3,985.9   -123.2
shift    FF     -3,881.8   -106.0
=======  =====  =========  ========

The functional setup misses (16 endpoints) are the two pairs with the R10
tree's largest skew, ingress E0 into the lane products and the bin queue into
the candidate count. The functional hold misses start at ``desc_data`` and the
lane outputs, and grow towards FF (189 endpoints), which the flow's repair at
global route did not see after routing. In shift, the setup miss is one path:
the shift SDC times ``scan_in[0]`` against ``clk`` while chain 0 starts on
``apb_pclk``, so the crossing's 1 ns bound applies to a 4.5 ns input budget.
The shift hold misses are ``rst_n`` into the reset synchronisers, which the
flow never repairs in shift mode.

Not judged here
---------------

The record check compared nothing, as this run wrote the first
``runs/signoff.csv``. The DRC deck ran on 66 of the 330 windows, and 32,823
markers in 17 rules that stock blocks also break were not judged. Power and IR
drop rest on the macros' stated powers, so both are estimates.

Own checks
----------

The project's own checks ran on the same build with the commands of
``make signoff``; the floorplan check reads its placed database, and the
four-state, crossing and east-latency checks simulate the RTL. The table
below gives their results.

=============  ======  ====================================================
Check          Result  Figure
=============  ======  ====================================================
clock report   fail    clk insertion 686.7 ps, skew 149.6 ps (400, 100)
scan shift     pass    16 chains of 873 or 874 flops, 0 wrong bits
Vt share       pass    LVT 93.2 %, SLVT 6.8 %, RVT 0 % of 111,605 cells
floorplan      pass    32 of 32
four-state     pass    no control output unknown after reset
crossings      pass    crossing stability bench
east latency   pass    exactly 5 cycles
=============  ======  ====================================================

From the scan shift simulation of the final netlist:

::

    chain  0  length  874  bits checked  3223  wrong     0
    chain 15  length  874  bits checked  3223  wrong     0
    SCAN SHIFT PASS
