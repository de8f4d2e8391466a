# Alcor-SMP

Alcor-SMP is the logit sampling unit of one inference cluster: a flat ASAP7 block, `alcor_smp`, that scales up to
eight rows of BF16 logits to Q8.8, bins them into 1,024 bins in eight register-file macros, finds the
top-k/top-p boundary, collects the candidates in two RAM macros and accepts or resamples the draft tokens with a
seeded xoshiro128+ generator. It runs at 1.0 GHz at SS (0.63 V, 100 C), with APB on its own 100 MHz clock. Eight
instances go on the chip.

![Placement of release 2.0 (R19): macros in blue, spare-cell clusters in magenta](runs/layout_placed_r19.png)

**Release 2.0 is in progress and not signed off.** It is the next base-layer revision: the second-pass check
(`PASS_ERR`, result bit 31) is in the RTL, frozen at commit 150eb66, and 58 clusters of spare cells are placed for
later metal-only fixes (specification, Spare cells). Its first layout, R19, routes clean and meets setup, but
misses the clock-pin slew limit on one register and the chip's hold margin on one scan hop, so its sign-off is
SIGNOFF FAIL on `clocks`. Release 1.0.1 (commit aca9795, run R14) is the last signed-off release. Release 1.1
(commit d1307c6, run R18) is released and not signed off.

## Targets and figures

R19 is release 2.0's first layout (`runs/r19_release_20.rst`): the flow of commit a86218b in a build of its own and
the sign-off of its closed database ("R19 sign-off") and of its leakage-recovery ECO database ("R19 ECO"). R14 is release 1.0.1's `make signoff` from a clean checkout (`runs/r14_release_101.rst`). "CI" is
`make test` of the commit that carries this table.

| Target (Alcor-SMP requirements) | Required | Release 2.0 | Release 1.0.1 (R14, aca9795) |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, slack at least 0 | +3.4 ps (TT +198.5, FF +269.5), R19 sign-off; +3.8 ps, R19 ECO | +3.1 ps (TT +172.5, FF +264.0) |
| Hold at FF, `func` and `shift` | at least +6.0 ps (integration notes) | **+4.82 ps, missed** (one scan hop), in both databases, R19 | +6.98 closed, +6.99 ECO database |
| Slew after the leakage ECO, SS and FF | at most 288 ps (10 % inside 320) | 287 ps at SS, 279.5 ps at FF, R19 ECO sign-off | 286.6 SS, 287.9 FF |
| Capacitance | 10 % inside 23.04 fF | 12.2 fF at SS, R19 ECO sign-off | 11.8 fF |
| Vt mix after recovery, without spares | RVT at least 30 %, SLVT at most 28 % | RVT 32.0 %, LVT 61.9 %, SLVT 6.1 % of 105,218 cells (33,670 swaps), R19 ECO | RVT 32.0 %, SLVT 5.8 % |
| Cells at synthesis | 100,000 planned (locked), 1.5 times allowed | 101,081 (95,811 logic) by sign-off's count, `size` passes; 106,146 placed, R19 sign-off | 100,441 |
| Spare cells (specification) | clusters on a grid of at most 25 um | 58 clusters of 16 cells, 928 cells, 13 x 6 grid at 16.32 x 23.58 um, R19 | none |
| Outline | 1.5:1, 54 % starting utilisation; die at most 31,600 um2 | 0.5362 without spares, 0.5400 with; core 212.22 x 141.48 um, die 31,572 um2, R19 | 0.533, same outline |
| Full scan | 16 chains, with clock gating | 887 or 888 flops a chain, the 116 spare flops included; shift simulation of the placed netlist passes, R19 | 873 or 874 |
| Conflict-free 131,072-token row | at most 24,000 cycles at 16 lanes | 16,935, R19 | 16,935 |
| Scaled beat east after acceptance | at most 5 cycles | exactly 5 on every pass-1 beat | CI |
| Port budgets, uncertainty, modes | SDC per the requirements | `sdc`, `constrained`, `exceptions` pass; port-register skew 35.3 ps at SS (at most 50), R19 sign-off | `sdc`, `constrained` pass |
| Edges, layers | pins by interface; signals M1 to M7 | floorplan check passes, CI | routing clean |
| Static IR drop | 3 % per rail | 1.52 % VDD, 1.30 % VSS; power 83.8 mW at TT, R19 sign-off | 1.51 % VDD, 1.31 % VSS |
| Coverage, mutants | 90 %; 26 of 30, 14 of 20 | 100 % lines, 99.4 % branches; 28 of 30, 18 of 20; faults 6 of 6, R19 | same coverage and mutants |
| Netlist against RTL | `equiv`, `rtl`, `gatesim` | all pass before layout, on the placed, scan-stitched database and on the routed one, R19 | all pass |
| Clock pins | slew at most 60 ps (specification) | **89.6 ps at TT on one register, missed**, R19 sign-off | 42.9 ps (R18) |
| Clock tree (specification) | insertion at most 400 ps, skew at most 100 ps | **insertion 434.9 ps, missed**; skew 73.2 ps (own clock report), R19 | 387.0, 48.9 ps (R13) |
| DRC, LVS, routing | clean | DRC 0 on 66 of 330 windows, LVS and routing clean, R19 sign-off | clean on 66 of 330 windows |

## Status

Closed for release 2.0: the RTL fold, the faults against `rtl/`, the logic checks before layout, the spare pool
and its floorplan check, the logic checks and the shift simulation on the placed, scan-stitched database (R19).
The RTL comparison first failed on the new RTL: synthesis merges `u_scan.u_weight.eo_q[22]` into `eo_q[21]` and
the comparison found no partner for it, so the register is listed under `[[retimed]]` (specification,
Verification). It was the project's to fix, and no `tool:` row is left.

Open for release 2.0, each in `signoff/pending` with its cause and the fix to make: the clock-pin slew of
`g_lane[4].u_lane.q[0]`, which the clock stage's trim left on a trunk net, the hold margin at FF on one scan
hop, which the route ECO's incremental route took under 6 ps, the clock insertion of 434.9 ps, and the
floorplan check on the ECO database, which passes its spare items and then stops on routed wires. Both
sign-off runs of R19 are SIGNOFF FAIL on `clocks` alone (28 passed each; the ECO database's frozen check 25 of
25). After them come a sign-off of the rebuilt
databases that records their figures in `runs/signoff.csv` (it still holds release 1.0.1's), one `make signoff`
of the release commit from a clean checkout with an empty build folder, and the DRC seeds on the hand-off
database. Releases 1.0.1 and 1.1 are rebuilt from their own commits:

- release 1.0.1: `git checkout aca9795 && make signoff`
- release 1.1: `git checkout d1307c6 && make signoff` (its ECO and configuration live only there)

Known weaknesses:

- The block is about twice the requirements' 50,000 cells; the design was neither padded nor cut.
- The spares fill the outline to 0.5400 of the 0.54 target, so any growth of the netlist shrinks the pool.
- A used spare changes the nets that the floorplan check holds to the `spare_` prefix, so a fixed database needs
  the used spares named in that check.
- R19's clock tree is 26 ps later on average than release 1.0.1's, and the cause was not found
  (`runs/r19_release_20.rst`).
- The DRC deck judges 66 of the 330 windows in one run.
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
