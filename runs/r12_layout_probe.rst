==================================================
R12 probe: layout and electrical checks, port hold
==================================================

What was run
------------

R12's routed database (``5_route.odb``, zero router violations, RTL ca19736)
was taken through the final stage without its timing ECO: in a build folder
of its own, ``5_2_route_eco.odb`` was a link to ``5_route.odb``, and
``flow/final.tcl`` ran directly at three threads (3 min). Sign-off then ran
with ``-D results=`` on that folder, ``--only placement,macros,grid,routing,
antenna,power,ir,drc,lvs,electrical,clocks`` and ``-j 3``, beside R13's
detailed route.

The run was stopped after 40 minutes, when the detailed route and the
sign-off tools together left 0.8 GB of 47 GB free; the router was kept. A
second try with only ``drc,routing`` was stopped the same way. So
``routing``, ``drc``, ``ir`` and ``clocks`` were not judged on R12; they are
judged on R13's final database (``runs/r13_route.rst``).

Results
-------

::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 123 s
    PASS  grid         7 of 7 items passed, 177 s
    FAIL  lvs          7 of 8 items passed, 499 s
            fail pending/*: nothing fails under the pending row alcor_smp:lvs: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    OPEN  electrical   11 of 13 items passed, 1101 s
            fail slew/func/SS: 7 pins over; worst place4822/A 0.3365 ns (at most 0.32), _164233_/B 0.3325 ns (at most 0.32)
            fail slew/shift/SS: 7 pins over; worst place4822/A 0.3365 ns (at most 0.32), _164233_/B 0.3325 ns (at most 0.32)
    PASS  macros       11 of 11 items passed, 1433 s
    PASS  power        4 of 4 items passed, 1846 s

Every LVS item passed: the converged route leaves no open or short between
the cells' pins. The one failure is the pending row, which had nothing left
to excuse.

Sign-off's timing of the electrical check (one corner a session, its own
extraction) gives, in ps:

=====  =========  ======  ======  ======
Mode   Check      SS      TT      FF
=====  =========  ======  ======  ======
func   setup      +16.4   +210.6  +280.5
func   hold       -7.4    -15.6   -20.8
shift  setup      +629.2  +740.0  +799.9
shift  hold       -7.4    -15.6   -20.8
=====  =========  ======  ======  ======

The worst hold at every corner is ``lg_valid`` into ``u_ingress.e0_valid``;
at FF four more endpoints lie between -3.9 and -0.2 ps.

Diagnosis: port hold
--------------------

The flow's route stage had reported a worst hold of -3.9 ps. Timed again in
OpenROAD at FF alone with sign-off's parasitics, the path gave -20.8 ps, equal
to sign-off; with SS and FF loaded together, -21.1 ps. Only the order of
reading differs: the route stage reads the SDC before the extracted
parasitics, and the SDC measures the port budgets from the registers' mean
clock arrival when it is read. Read before the parasitics, the mean was
210.4 ps; after them 188.8 ps. The input delays then started 21.6 ps late,
which hid the miss (+0.6 ps).

The register itself is clocked at 241.2 ps, 52 ps after the mean: R12's port
registers reach 55 ps after the mean at SS, which R13's clock-tree trim
brings to 16.8 ps.

Fix
---

- ``flow/route_eco.tcl`` reads the SPEF of every corner before the SDC
  (commit 2074f8b), so the timing ECO repairs against the same mean as
  sign-off.
- The timing ECO repairs slew with 10 % of margin and hold with 5 ps, as at
  global route (commit 3235307).

Not changed: the clock-tree and global-route stages also read the SDC before
their parasitics are estimated, so their port-path repairs work against a
mean measured on unrouted clock nets. Changing them would rebuild R13 from
its tree; the routed database's timing ECO repairs what they leave.
