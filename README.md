# Alcor-SMP

Alcor-SMP is the logit sampling unit of one inference cluster: a flat ASAP7 block, `alcor_smp`, that scales up to
eight rows of BF16 logits to Q8.8, bins them into 1,024 bins in eight register-file macros, finds the
top-k/top-p boundary, collects the candidates in two RAM macros and accepts or resamples the draft tokens with a
seeded xoshiro128+ generator. It runs at 1.0 GHz at SS (0.63 V, 100 C), with APB on its own 100 MHz clock. Eight
instances go on the chip.

![Routed layout of release 2.0 (R22's closed database): macros in blue, spare-cell clusters in magenta, power straps in red](runs/layout_routed_r22.png)

**Release 2.0 is not signed off: both databases give SIGNOFF PASS in R23, one `make signoff` of commit b127c90, which then ends in `SIGN-OFF TARGET FAIL: clock_report` on the one missed target, a clock insertion delay of 434.9 ps against 400 ps.**
It is the next base-layer revision: the second-pass check (`PASS_ERR`, result bit 31) is in the RTL, frozen at
commit 150eb66, and 58 clusters of spare cells are placed for later metal-only fixes (specification, Spare cells).
R22 and R23 ran in the clone of R21's clean-checkout run, whose stages up to the detailed route had unchanged
inputs; make redid the route ECO and everything after it (`runs/r22_release_20.rst`). One target of the
specification is missed and listed in `signoff/pending`: the clock insertion delay, 434.9 ps against 400 ps.
Release 1.0.1 (commit aca9795, run R14) was the last signed-off release before it. Release 1.1 (commit d1307c6,
run R18) is released and not signed off.

## Targets and figures

R22 is the route ECO, leakage ECO and recorded sign-off of release 2.0 (`runs/r22_release_20.rst`); "closed" is the
sign-off of its closed database, "ECO" that of its leakage-recovery ECO database (the hand-off). R23 is the release
run of `make signoff`, comparing with those records (same record). R21 is the clean-checkout run whose stages up to
the detailed route R22 reuses (`runs/r21_release_20.rst`), R19 the first layout (`runs/r19_release_20.rst`), R20 the
clock-tree trials (`runs/r20_clock_tree.rst`). R14 is release 1.0.1's `make signoff` from a clean checkout
(`runs/r14_release_101.rst`). "CI" is `make test` of the commit that carries this table.

| Target (Alcor-SMP requirements) | Required | Release 2.0 | Release 1.0.1 (R14, aca9795) |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, slack at least 0 | +12.4 ps closed, +13.2 ps ECO (TT +171.2, FF +247.3), R22, `slack` passes | +3.1 ps (TT +172.5, FF +264.0) |
| Hold at FF, `func` and `shift` | at least +6.0 ps (integration notes) | +7.05 ps closed, +7.03 ps ECO, R22 | +6.98 closed, +6.99 ECO database |
| Slew after the leakage ECO, SS and FF | at most 288 ps (10 % inside 320) | slew margin 10.8 % in the ECO's view; `electrical` passes, R22 ECO | 286.6 SS, 287.9 FF |
| Capacitance | 10 % inside 23.04 fF | margin 45.6 % in the ECO's view, R22 | 11.8 fF |
| Vt mix after recovery, without spares | RVT at least 30 %, SLVT at most 28 % | RVT 32.0 %, LVT 62.0 %, SLVT 6.0 % of 105,410 cells (31.7 % and 5.9 % with the spares), R22 | RVT 32.0 %, SLVT 5.8 % |
| Leakage at TT, one instance | recovered by the ECO | cells 281.1 to 241.3 uW, 1.570 to 1.530 mW with macros (12.24 mW for eight), R22 | cells 274.0 to 234.6 uW (R14) |
| Cells at synthesis | 100,000 planned (locked), 1.5 times allowed | 101,081 synthesised, `size` passes, R22 | 100,441 |
| Spare cells (specification) | clusters on a grid of at most 25 um | 58 clusters of 16 cells, 928 cells, 13 x 6 grid at 16.32 x 23.58 um; floorplan check 42 of 42 on both databases, R22 | none |
| Outline | 1.5:1, 54 % starting utilisation; die at most 31,600 um2 | 0.5362 without spares, 0.5400 with; core 212.22 x 141.48 um, die 31,572 um2 | 0.533, same outline |
| Full scan | 16 chains, with clock gating | 887 or 888 flops a chain, the 116 spare flops included; shift simulation of the final netlist passes, R22 | 873 or 874 |
| Conflict-free 131,072-token row | at most 24,000 cycles at 16 lanes | 16,935, R22 | 16,935 |
| Static IR drop | 3 % per rail | 1.52 % closed, 1.51 % ECO (worst rail), R22 | 1.51 % VDD, 1.31 % VSS |
| Coverage, mutants | 90 %; 26 of 30, 14 of 20 | 100 % lines, 99.4 % branches; mutants 28 of 30, control 18 of 20, R22 | same |
| Netlist against RTL | `equiv`, `rtl`, `gatesim` | all pass on both databases, R22; faults 6 of 6 | all pass |
| Clock pins | slew at most 60 ps (specification) | 36.4 ps at TT, `clocks` passes; port skew 34.2 ps, R22 | 42.9 ps (R18) |
| Clock tree (specification) | insertion at most 400 ps, skew at most 100 ps | **insertion 434.9 ps, missed** after six attempts; skew 73.2 ps; own clock report, R22 closed | 387.0, 48.9 ps (R13) |
| DRC, LVS, routing | clean | clean on both databases (DRC on 66 of 330 windows a draw; seeds 1 to 4 pass on the ECO database), R22 and R23 | clean on 66 of 330 windows |

## Status

Closed for release 2.0: the RTL fold, the faults against `rtl/`, the logic checks before layout, the spare pool
and its floorplan check, the logic checks and the shift simulation on the placed, scan-stitched database (R19),
the clock-pin slew of the register that the tree builder left on a trunk net (commit 8282e2e), the floorplan
check's signal-layer item on routed databases (commit 6f8f7dc), R21's layout failures and the hold margin at FF
(commits 417331c, 3a4f79a and 1bb242a: the route ECO wrote its databases after the extraction, which drops the
router's patches; it now writes them first, routes only the nets that changed, retries a detailed route that
stops on a pin without an access point, and mends the last hold endpoint with one delay cell), and the record of
both databases in `runs/signoff.csv`. The RTL comparison first failed on the new RTL: synthesis merges
`u_scan.u_weight.eo_q[22]` into `eo_q[21]`, so the register is listed under `[[retimed]]` (specification,
Verification); no `tool:` row is left.

Open, in `signoff/pending` with its cause and next step:

- Clock insertion 434.9 ps (at most 400, specification) after six attempts (`runs/r20_clock_tree.rst`,
  `runs/r22_release_20.rst`): the spread inside one gated branch and the tree builder's overshooting delay chains.
  Sign-off's clock checks pass; the own clock report fails, so `make signoff` ends with that failure listed.

Releases 1.0.1 and 1.1 are rebuilt from their own commits:

- release 1.0.1: `git checkout aca9795 && make signoff`
- release 1.1: `git checkout d1307c6 && make signoff` (its ECO and configuration live only there)

Known weaknesses:

- The block is about twice the requirements' 50,000 cells; the design was neither padded nor cut.
- The spares fill the outline to 0.5400 of the 0.54 target, so any growth of the netlist shrinks the pool.
- A used spare changes the nets that the floorplan check holds to the `spare_` prefix, so a fixed database needs
  the used spares named in that check.
- The clock insertion miss above; a port register sits 42 ps over the register mean on placement estimates.
- The route ECO's round 1 stops once on a pin without an access point (`u_scan.product_carry[7]/SE`) in a clean
  run, and its retry costs about 18 minutes.
- The DRC deck judges 66 of the 330 windows in one run, and the report does not name them, so the seeds give no
  coverage figure.
- Surviving mutants, none reachable at a port: the inverted clock of one candidate RAM, bit 4 of the status
  crossing's start-up count, the candidate unit's draft enable on the inverted start, and the reset value of bank
  2's clear flag.
- The ID register's revision field is 0x01 in every release, so software cannot tell them apart.
- `LANES` = 8 is simulated (`make bench-lanes8`) but not laid out.

## Use

The test command is `make test`, which CI runs through `.ci/run`. `make signoff` rebuilds everything from
synthesis to both databases, runs the sign-off and every own check, and takes hours. Other targets:

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place`, `scan`, `cts`, `global-route`, `route`, `route-eco`, `final`, `views` | the flow stages with their checkpoints in `build/alcor_smp/` |
| `make eco`, `eco-views`, `eco-timing`, `eco-vt`, `eco-power` | the leakage-recovery ECO, its hand-off views, timing, Vt share and leakage |
| `make logic-check [LOGIC_STAGE=3_scan]` | sign-off's logic checks before layout, or on the placed, scan-stitched database |
| `make scan-shift`, `scan-shift-placed`, `check-floorplan`, `vt-share`, `clock-report`, `xcheck`, `east-latency` | own checks |

The tools are the installed `signoff` command (the project's sign-off; only SIGNOFF PASS signs off), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, used where it lies.

## Contents

`rtl/` RTL and macro models, `tb/` testbench and faults, `model/` reference model and case generator,
`tests/cases/` case files, `constraints/` SDC, `syn/` and `flow/` the scripts by stage, `eco/` the leakage ECO,
`signoff/` configurations and pending list, `scripts/` own checks, `doc/` specification, interface, integration
notes and design review, `runs/` run table and records.
