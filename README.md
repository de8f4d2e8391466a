# Alcor-SMP

Alcor-SMP is the logit sampling unit of one inference cluster: a flat ASAP7 block, `alcor_smp`, that scales up to
eight rows of BF16 logits to Q8.8, bins them into 1,024 bins in eight register-file macros, finds the
top-k/top-p boundary, collects the candidates in two RAM macros and accepts or resamples the draft tokens with a
seeded xoshiro128+ generator. It runs at 1.0 GHz at SS (0.63 V, 100 C), with APB on its own 100 MHz clock. Eight
instances go on the chip.

![Routed layout of release 2.0.1 (R25's closed database): macros in blue, spare-cell clusters in magenta, power straps in red](runs/layout_routed_r25.png)

**Release 2.0.1 is not signed off. In R25, one `make signoff` of commit efb1a5d from a clean checkout, the closed database gives SIGNOFF FAIL on one check, `clocks`: a register clock-pin slew of 63.7 ps at TT against 60 ps, on 16 pins of one leaf net; every other check passes. Route ECO round 2 now mends that net (commit 6be75ae, 15 ps in R26), but its clone clocks nine registers earlier and leaves hold at -8.2 ps at FF, so R26 was stopped after that round. The own clock report reads a clock insertion delay of 431.6 ps against 400 ps on R26's round-2 database, as in release 2.0 (434.9 ps).**
It repairs release 2.0: CTRL.ENABLE stops the descriptor stream only between descriptors, so the clean stop ends
with BUSY 0 wherever ENABLE is cleared (interface specification, Queue), and the macros' setup and hold checks
carry the specification's 10 % derate (specification, Memories). It is a new layout of every layer on release
2.0's outline, pins, grid and bump positions, with 54 clusters of spare cells for later metal-only fixes
(specification, Spare cells). The record of R24 to R26 is `runs/r25_release_201.rst`. Release 2.0 (commit b127c90, runs R22
and R23) is not signed off: its clock insertion delay is 434.9 ps against 400 ps. Release 1.0.1 (commit aca9795, run R14) is the last
signed-off release; release 1.1 (commit d1307c6, run R18) is released and not signed off.

## Targets and figures

R25 is release 2.0.1's `make signoff` from a clean checkout of commit efb1a5d (`runs/r25_release_201.rst`):
"closed" is the sign-off of its closed database; the sign-off of its leakage-recovery ECO database (the hand-off)
was stopped before its verdict, and the project's own checks did not run, once the closed database had failed.
R26 ran route ECO round 2 again with commit 6be75ae. R22 and R23 are release 2.0's route ECO, leakage ECO, recorded
sign-off and release run (`runs/r22_release_20.rst`). "CI" is `make test` of the commit that carries this table.
`runs/signoff.csv` still holds release 2.0's record (R22), so a `make signoff` of this commit compares with it.

| Target (Alcor-SMP requirements) | Required | Release 2.0.1 (R25, efb1a5d) | Release 2.0 (R22, b127c90) |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, slack at least 0 | +2.93 ps closed (TT +168.3, FF +242.3), R25 sign-off; ECO +3.20 ps in its own timing reports, R25 | +12.4 ps closed, +13.2 ps ECO |
| Hold at FF, `func` and `shift` | at least +6.0 ps (integration notes) | +6.96 ps closed, R25 sign-off; ECO +6.96 ps in its own timing reports, R25 | +7.05 ps closed, +7.03 ps ECO |
| Slew after the leakage ECO, SS and FF | at most 288 ps (10 % inside 320) | `electrical` passes on the closed database, R25; ECO database not signed off | margin 10.8 % |
| Capacitance | 10 % inside 23.04 fF | as above | margin 45.6 % |
| Vt mix after recovery, without spares | RVT at least 30 %, SLVT at most 28 % | RVT 32.0 %, LVT 62.0 %, SLVT 6.0 % of 105,314 cells, the ECO stage's report, R25 | RVT 32.0 %, SLVT 6.0 % of 105,410 cells |
| Leakage at TT, one instance | recovered by the ECO | not measured (`eco-power` did not run in R25) | cells 281.1 to 241.3 uW, 1.530 mW with macros |
| Cells at synthesis | 100,000 planned (locked), 1.5 times allowed | 101,073 synthesised and 10 macros, `size` passes | 101,081 |
| Spare cells (specification) | clusters on a grid of at most 25 um | 54 clusters of 16 cells, 864 cells, 11 x 6 grid at 19.29 x 23.58 um; floorplan check not run on R25's databases | 58 clusters, 928 cells |
| Outline | 1.5:1, 54 % starting utilisation; die at most 31,600 um2 | 0.5364 without spares, 0.5399 with; core 212.22 x 141.48 um, die 31,572 um2 | 0.5362, 0.5400; same outline |
| Full scan | 16 chains, with clock gating | 887 or 888 flops a chain, the 108 spare flops included; shift simulation not run on R25's databases | 887 or 888 flops a chain |
| Conflict-free 131,072-token row | at most 24,000 cycles at 16 lanes | 16,935 | 16,935 |
| Static IR drop | 3 % per rail | 1.51 % closed, R25 | 1.52 % closed, 1.51 % ECO |
| Coverage, mutants | 90 %; 26 of 30, 14 of 20 | 100 % lines, 99.4 % branches; mutants 28 of 30, control 18 of 20, R25 | 100 %, 99.4 %; 28 of 30, 18 of 20 |
| Netlist against RTL | `equiv`, `rtl`, `gatesim` | all pass on the closed database, R25; faults 7 of 7 | all pass; faults 6 of 6 |
| Clock pins | slew at most 60 ps (specification) | **63.7 ps at TT on 16 pins, failed** (R25 closed); port skew 36.3 ps | 36.4 ps; port skew 34.2 ps |
| Clock tree (specification) | insertion at most 400 ps, skew at most 100 ps | **insertion 431.6 ps, missed**, skew 68.2 ps (own clock report on R26's round-2 database, `runs/r26_clock_report.txt`); skew 76.0 ps in R25's sign-off | insertion 434.9 ps, missed; skew 73.2 ps |
| DRC, LVS, routing | clean | clean on the closed database (drc on its 66 windows, lvs, routing), R25 | clean (seeds 1 to 4 pass on the ECO database) |
| Clean stop, ENABLE cleared inside a descriptor | BUSY falls (integration notes, Clocks and resets) | four stops in the `apb` run pass at 16 and 8 lanes, CI; fault `enable_every_beat` fails that run | hangs with BUSY 1 |

## Status

Closed for release 2.0.1: the clean stop with ENABLE cleared inside a descriptor (the `apb` run's four stops at 16
and 8 lanes, and the fault that puts the old `desc_ready` back), and the macros' setup and hold derate in both SDCs,
laid out in R25, whose closed database passes every sign-off check but `clocks`. No `tool:` row is left.

Open, in `signoff/pending` with its cause and next step:

- Clock-pin slew 63.7 ps at TT on 16 pins of `clknet_3_6__leaf__039485_` (at most 60, specification; R25 closed
  sign-off): the net's buffer stands east of bank 1 and reaches 17 `u_ingress.rc_spare` registers east of bank 2,
  across the macro. Route ECO round 2's clone of that buffer among them gives 14.6 to 15.3 ps (R26), but clocks
  them earlier (`rc_spare[7]` 57.5 ps before the `u_ingress.rc_head[7]` that it feeds, at FF), and nine such paths
  read -8.2 to -0.5 ps of hold at FF (R26, `runs/r26_route_eco_round2.txt`). Next: hold repair read after the clone's route.
- Clock insertion 431.6 ps (at most 400, specification; own clock report on R26's round-2 database; 434.9 ps in
  release 2.0) after six attempts (`runs/r20_clock_tree.rst`, `runs/r22_release_20.rst`): the spread inside one
  gated branch and the tree builder's overshooting delay chains.
- Release 2.0.1's leakage-recovery ECO database: not signed off, and the own checks (scan shift,
  Vt share, ECO leakage, floorplan checks, reset X check, crossing check, east latency) not run on it.

Earlier releases are rebuilt from their own commits:

- release 2.0: `git checkout b127c90 && make signoff`
- release 1.0.1: `git checkout aca9795 && make signoff`
- release 1.1: `git checkout d1307c6 && make signoff` (its ECO and configuration live only there)

Known weaknesses:

- The block is about twice the requirements' 50,000 cells; the design was neither padded nor cut.
- The spares fill the outline to 0.5399 of the 0.54 target, so any growth of the netlist shrinks the pool (58
  clusters in release 2.0, 54 in release 2.0.1).
- A used spare changes the nets that the floorplan check holds to the `spare_` prefix, so a fixed database needs
  the used spares named in that check.
- The clock insertion miss above.
- The detailed route did not repeat at 8 threads: from the same global-route database R24's left -12.1 ps of setup
  and R25's -22.9 ps, so a clean run's setup margin after the route ECO (+2.9 ps in R25) is not assured.
- The route ECO's round 1 stopped on a pin without an access point in R21 and R22 (`u_scan.product_carry[7]/SE`),
  and its retry costs about 18 minutes; R24 and R25 met none.
- The DRC deck judges 66 of the 330 windows in one run, and the report does not name them, so the seeds give no
  coverage figure; seeds 1 to 4 ran on release 2.0's hand-off database only.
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
