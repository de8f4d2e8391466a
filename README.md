# Alcor-SMP

Alcor-SMP is the logit sampling unit of one inference cluster: a flat ASAP7 block, `alcor_smp`, that scales up to
eight rows of BF16 logits to Q8.8, bins them into 1,024 bins in eight register-file macros, finds the
top-k/top-p boundary, collects the candidates in two RAM macros and accepts or resamples the draft tokens with a
seeded xoshiro128+ generator. It runs at 1.0 GHz at SS (0.63 V, 100 C), with APB on its own 100 MHz clock. Eight
instances go on the chip.

![Routed layout of release 2.0.1 (R27's closed database): macros in blue, spare-cell clusters in magenta, power straps in red](runs/layout_routed_r27.png)

**Release 2.0.1 is not signed off: both its databases give SIGNOFF PASS, but its clock insertion delay is 431.6 ps against the specification's 400 ps (own clock report), as in release 2.0 (434.9 ps). In R27, the `make signoff` of commit 3542315 in the build folder of R25 and R26, the closed database and the leakage-recovery ECO database (the hand-off) pass every sign-off check, with hold +6.96 ps at FF in both modes and setup +2.93 and +3.20 ps at SS; every own check but the clock report passes. R28, `make signoff` of commit f5b1860 in that build, compares both databases with R27's record: SIGNOFF PASS and SIGNOFF PASS.**
It repairs release 2.0: CTRL.ENABLE stops the descriptor stream only between descriptors, so the clean stop ends
with BUSY 0 wherever ENABLE is cleared (interface specification, Queue), and the macros' setup and hold checks
carry the specification's 10 % derate (specification, Memories). It is a new layout of every layer on release
2.0's outline, pins, grid and bump positions, with 54 clusters of spare cells for later metal-only fixes
(specification, Spare cells). The records are `runs/r25_release_201.rst` (R24 to R26) and `runs/r27_release_201.rst`
(R27 and R28). Release 2.0 (commit b127c90, runs R22 and R23) is not signed off: its clock insertion delay is 434.9 ps
against 400 ps. Release 1.0.1 (commit aca9795, run R14) is the last signed-off release; release 1.1 (commit
d1307c6, run R18) is released and not signed off.

## Targets and figures

R25 is release 2.0.1's `make signoff` from a clean checkout of commit efb1a5d (`runs/r25_release_201.rst`); R26
ran route ECO round 2 again in its build folder with commit 6be75ae, and R27 ran route ECO round 3 and every later
stage there with commit 3542315, on R26's round-2 database; R28 is `make signoff` of commit f5b1860 in the same
build, comparing with R27's record (`runs/r27_release_201.rst`). "closed"
is the sign-off of the closed database, "ECO" that of the leakage-recovery ECO database (the hand-off). R22 and R23
are release 2.0's route ECO, leakage ECO, recorded sign-off and release run (`runs/r22_release_20.rst`). "CI" is
`make test` of the commit that carries this table. `runs/signoff.csv` holds R27's recorded figures of both
databases.

| Target (Alcor-SMP requirements) | Required | Release 2.0.1 (R27, 3542315) | Release 2.0 (R22, b127c90) |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, slack at least 0 | +2.93 ps closed (TT +168.7, FF +242.6), +3.20 ps ECO | +12.4 ps closed, +13.2 ps ECO |
| Hold at FF, `func` and `shift` | at least +6.0 ps (integration notes) | +6.96 ps closed, +6.96 ps ECO | +7.05 ps closed, +7.03 ps ECO |
| Slew after the leakage ECO, SS and FF | at most 288 ps (10 % inside 320) | 278.3 ps SS, 258.2 ps FF (ECO), margin 13.0 % | margin 10.8 % |
| Capacitance | 10 % inside 23.04 fF | 13.69 fF at FF (ECO), margin 40.6 % | margin 45.6 % |
| Vt mix after recovery, without spares | RVT at least 30 %, SLVT at most 28 % | RVT 32.0 %, LVT 62.0 %, SLVT 6.0 % of 105,327 cells (own ECO Vt check; 31.7 % RVT with spares) | RVT 32.0 %, SLVT 6.0 % of 105,410 cells |
| Leakage at TT, one instance | recovered by the ECO | cells 279.7 to 240.7 uW, 1.569 to 1.530 mW with macros (own ECO leakage check) | cells 281.1 to 241.3 uW, 1.530 mW with macros |
| Cells at synthesis | 100,000 planned (locked), 1.5 times allowed | 101,073 synthesised and 10 macros, `size` passes | 101,081 |
| Spare cells (specification) | clusters on a grid of at most 25 um | 54 clusters of 16 cells, 864 cells, 11 x 6 grid at 19.29 x 23.58 um; both floorplan checks pass | 58 clusters, 928 cells |
| Outline | 1.5:1, 54 % starting utilisation; die at most 31,600 um2 | 0.5364 without spares, 0.5399 with; core 212.22 x 141.48 um, die 31,572 um2 | 0.5362, 0.5400; same outline |
| Full scan | 16 chains, with clock gating | 887 or 888 flops a chain, the 108 spare flops included; shift simulation passes | 887 or 888 flops a chain |
| Conflict-free 131,072-token row | at most 24,000 cycles at 16 lanes | 16,935 | 16,935 |
| Static IR drop | 3 % per rail | 1.51 % closed, 1.51 % ECO | 1.52 % closed, 1.51 % ECO |
| Coverage, mutants | 90 %; 26 of 30, 14 of 20 | 100 % lines, 99.4 % branches; mutants 28 of 30, control 18 of 20 | 100 %, 99.4 %; 28 of 30, 18 of 20 |
| Netlist against RTL | `equiv`, `rtl`, `gatesim` | all pass on both databases; faults 7 of 7 | all pass; faults 6 of 6 |
| Clock pins | slew at most 60 ps (specification) | 34.4 ps at TT, closed and ECO; port skew 36.3 ps | 36.4 ps; port skew 34.2 ps |
| Clock tree (specification) | insertion at most 400 ps, skew at most 100 ps | **insertion 431.6 ps, missed**, skew 68.2 ps (own clock report on the closed database, placement estimate of the clock wires); 409.3 ps and 82.1 ps with its extracted SPEF (`runs/r27_clock_report.txt`); skew 76.0 ps in sign-off | insertion 434.9 ps, missed; skew 73.2 ps |
| DRC, LVS, routing | clean | clean on both databases (drc on the deck's windows, lvs, routing); DRC seeds 1 to 4 pass on the ECO database | clean (seeds 1 to 4 pass on the ECO database) |
| Clean stop, ENABLE cleared inside a descriptor | BUSY falls (integration notes, Clocks and resets) | four stops in the `apb` run pass at 16 and 8 lanes, CI; fault `enable_every_beat` fails that run | hangs with BUSY 1 |

Every release 2.0.1 figure above is R27's sign-off or own check unless the row says otherwise; the clean-stop row is CI's.

## Status

Closed for release 2.0.1: the clean stop with ENABLE cleared inside a descriptor (the `apb` run's four stops at 16
and 8 lanes, and the fault that puts the old `desc_ready` back), and the macros' setup and hold derate in both SDCs,
laid out and signed off in R27: both databases give SIGNOFF PASS with hold +6.96 ps at FF in both modes, and
again in R28 against R27's record. R25's
clock-pin slew miss (63.7 ps at TT on 16 `u_ingress.rc_spare` registers of one leaf net) is mended by route ECO
round 2's buffer clone, and the hold that the clone took from the `rc_spare` to `rc_head` paths (12 endpoints under
the 6.5 ps floor, down to -8.2 ps at FF) by round 3's delay cells. No `tool:` row is left.

Open, in `signoff/pending` with its cause and next step:

- Clock insertion 431.6 ps (at most 400, specification; own clock report on R27's closed database, 409.3 ps with
  its extracted SPEF in place of the placement estimate; 434.9 ps in release 2.0) after six attempts (`runs/r20_clock_tree.rst`, `runs/r22_release_20.rst`): the spread inside one
  gated branch and the tree builder's overshooting delay chains. `make signoff` therefore ends with SIGN-OFF
  TARGET FAIL: clock_report.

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
- The detailed route did not repeat at a fixed thread count: from the same global-route database R24's left
  -12.1 ps of setup and R25's -22.9 ps, so a clean run's setup margin after the route ECO (+2.9 ps in R25 and R27)
  is not assured, and its recorded figures may differ from `runs/signoff.csv`.
- Release 2.0.1's databases come from one build folder across three commits (R25 to R27); no single clean run of
  commit 3542315 has built them, so route ECO rounds 2 and 3 have run together only there.
- The route ECO's round 1 stopped on a pin without an access point in R21 and R22 (`u_scan.product_carry[7]/SE`),
  and its retry costs about 18 minutes; R24 and R25 met none.
- The DRC deck judges 66 of the 330 windows in one run, and the report does not name them, so the seeds give no
  coverage figure; seeds 1 to 4 ran on the hand-off databases of release 2.0 and of release 2.0.1 (R27).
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
| `make scan-shift`, `scan-shift-placed`, `check-floorplan`, `vt-share`, `clock-report [CLOCK_DB=... CLOCK_SPEF=...]`, `xcheck`, `east-latency` | own checks |

The tools are the installed `signoff` command (the project's sign-off; only SIGNOFF PASS signs off), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, used where it lies.

## Contents

`rtl/` RTL and macro models, `tb/` testbench and faults, `model/` reference model and case generator,
`tests/cases/` case files, `constraints/` SDC, `syn/` and `flow/` the scripts by stage, `eco/` the leakage ECO,
`signoff/` configurations and pending list, `scripts/` own checks, `doc/` specification, interface, integration
notes and design review, `runs/` run table and records.
