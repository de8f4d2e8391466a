# Alcor-SMP

Alcor-SMP is the logit sampling unit of one inference cluster: a flat ASAP7 block, `alcor_smp`, that scales up to
eight rows of BF16 logits to Q8.8, bins them into 1,024 bins in eight register-file macros, finds the
top-k/top-p boundary, collects the candidates in two RAM macros and accepts or resamples the draft tokens with a
seeded xoshiro128+ generator. It runs at 1.0 GHz at SS (0.63 V, 100 C), with APB on its own 100 MHz clock. Eight
instances go on the chip.

![Placement of release 2.0 (R19, same netlist and floorplan as R21): macros in blue, spare-cell clusters in magenta](runs/layout_placed_r19.png)

**Release 2.0 is not signed off.** It is the next base-layer revision: the second-pass check
(`PASS_ERR`, result bit 31) is in the RTL, frozen at commit 150eb66, and 58 clusters of spare cells are placed for
later metal-only fixes (specification, Spare cells). Its release run R21 (flow of commit 7fa7137, from a clean
checkout of 9d6410b, resumed twice in the same build folder at the route ECO) gives SIGNOFF FAIL for the closed database (25 checks passed; failed: `routing`, `drc`, `lvs`, and `clocks` on its stale pending row alone): sign-off's routing rules find about 7,900 corner-spacing violations, the GDS holds 22,410 DRC markers and misses 7 database wires, all from the route ECO's incremental route of 7,335 nets. Release 1.0.1
(commit aca9795, run R14) is the last signed-off release. Release 1.1 (commit d1307c6, run R18) is released and
not signed off.

## Targets and figures

R21 is release 2.0's release run (`runs/r21_release_20.rst`): "R21 sign-off" is the sign-off of its closed
database, "R21 ECO" that of its leakage-recovery ECO database. R19 is the first layout (`runs/r19_release_20.rst`),
R20 the clock-tree trials (`runs/r20_clock_tree.rst`). R14 is release 1.0.1's `make signoff` from a clean
checkout (`runs/r14_release_101.rst`). "CI" is `make test` of the commit that carries this table.

| Target (Alcor-SMP requirements) | Required | Release 2.0 | Release 1.0.1 (R14, aca9795) |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, slack at least 0 | +13.9 ps (TT +172.0, FF +249.5), R21 sign-off, `slack` passes | +3.1 ps (TT +172.5, FF +264.0) |
| Hold at FF, `func` and `shift` | at least +6.0 ps (integration notes) | **+4.96 ps, missed** (scan hop into `u_steer.s1_exp[290]`), R21 sign-off | +6.98 closed, +6.99 ECO database |
| Slew after the leakage ECO, SS and FF | at most 288 ps (10 % inside 320) | slew margin 10.9 % in the ECO's view, R21; 287 / 279.5 ps, R19 ECO sign-off | 286.6 SS, 287.9 FF |
| Capacitance | 10 % inside 23.04 fF | margin 44.4 % in the ECO's view, R21; 12.2 fF, R19 ECO sign-off | 11.8 fF |
| Vt mix after recovery, without spares | RVT at least 30 %, SLVT at most 28 % | RVT 32.0 %, LVT 62.0 %, SLVT 6.0 % of 105,409 cells, R21 | RVT 32.0 %, SLVT 5.8 % |
| Cells at synthesis | 100,000 planned (locked), 1.5 times allowed | 101,091 synthesised, `size` passes, R21 | 100,441 |
| Spare cells (specification) | clusters on a grid of at most 25 um | 58 clusters of 16 cells, 928 cells, 13 x 6 grid at 16.32 x 23.58 um, R19 and R21 | none |
| Outline | 1.5:1, 54 % starting utilisation; die at most 31,600 um2 | 0.5362 without spares, 0.5400 with; core 212.22 x 141.48 um, die 31,572 um2 | 0.533, same outline |
| Full scan | 16 chains, with clock gating | 887 or 888 flops a chain, the 116 spare flops included; shift simulation of the placed netlist passes, R19 | 873 or 874 |
| Conflict-free 131,072-token row | at most 24,000 cycles at 16 lanes | 16,935, R19 | 16,935 |
| Static IR drop | 3 % per rail | `ir` passes, R21 sign-off; 1.52 % VDD, 1.30 % VSS, R19 | 1.51 % VDD, 1.31 % VSS |
| Coverage, mutants | 90 %; 26 of 30, 14 of 20 | `coverage` and `mutants` pass, R21 sign-off | same |
| Netlist against RTL | `equiv`, `rtl`, `gatesim` | all pass on the closed database, R21 sign-off | all pass |
| Clock pins | slew at most 60 ps (specification) | `clocks` slew items pass (R19's register moved off its trunk net), R21 sign-off; its pending row went | 42.9 ps (R18) |
| Clock tree (specification) | insertion at most 400 ps, skew at most 100 ps | **insertion 434.9 ps, missed** after three attempts; skew 73.2 ps, R21 global route | 387.0, 48.9 ps (R13) |
| DRC, LVS, routing | clean | **routing about 7,900 corner-spacing violations (M2 789, M3 6,067, M4 960, M5 51), DRC 22,410 markers, LVS 7 database wires missing from the GDS**, R21 sign-off (R19: clean) | clean on 66 of 330 windows |

## Status

Closed for release 2.0: the RTL fold, the faults against `rtl/`, the logic checks before layout, the spare pool
and its floorplan check, the logic checks and the shift simulation on the placed, scan-stitched database (R19),
the clock-pin slew of the register that the tree builder left on a trunk net (commit 8282e2e), and the floorplan
check's signal-layer item on routed databases (commit 6f8f7dc). The RTL comparison first failed on the new RTL:
synthesis merges `u_scan.u_weight.eo_q[22]` into `eo_q[21]`, so the register is listed under `[[retimed]]`
(specification, Verification); no `tool:` row is left.

Open for release 2.0, each in `signoff/pending` with its cause and next step:

- Routing, DRC and LVS of R21's layout (above): the route ECO's round 1 rerouted 7,335 nets under the neighbour rule of
  commit b2c5b92, added after the router stopped on a pin without an access point (DRT-1231); R19's GDS was clean.
- Hold at FF +4.96 ps on one scan hop (at least +6.0): the second hold round crashed in its detailed route and is
  switched off (commit 7fa7137).
- Clock insertion 434.9 ps (at most 400) after three attempts (`runs/r20_clock_tree.rst`).
- The record of the new databases' figures in `runs/signoff.csv` (it still holds release 1.0.1's), a `make
  signoff` of the release commit with the record comparing, and the DRC seeds on a clean hand-off database. The
  sign-off report does not name the windows it judged; the window clips did not map one to one onto the die's
  10 um grid by the box of their small shapes, so no coverage figure is given.

Releases 1.0.1 and 1.1 are rebuilt from their own commits:

- release 1.0.1: `git checkout aca9795 && make signoff`
- release 1.1: `git checkout d1307c6 && make signoff` (its ECO and configuration live only there)

Known weaknesses:

- The block is about twice the requirements' 50,000 cells; the design was neither padded nor cut.
- The spares fill the outline to 0.5400 of the 0.54 target, so any growth of the netlist shrinks the pool.
- A used spare changes the nets that the floorplan check holds to the `spare_` prefix, so a fixed database needs
  the used spares named in that check.
- The tree builder pads every branch to two synthesis gates' branches and overshoots by up to 40 ps, and the
  ungated registers and spare flops get a shallow tree across the die (`runs/r20_clock_tree.rst`).
- The route ECO's second hold round is switched off: its detailed route crashed in R21.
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
