# Alcor-SMP

Alcor-SMP is the logit sampling unit of one inference cluster: a flat ASAP7 block, `alcor_smp`, that takes up to
eight rows of BF16 logits over a vocabulary of up to 131,072 tokens, scales them to Q8.8, bins them into 1,024
bins held in eight register-file macros, finds the top-k/top-p boundary, collects the candidates in two RAM macros
and accepts or resamples the draft tokens with a seeded xoshiro128+ generator. It runs at 1.0 GHz at the SS corner
(0.63 V, 100 C) with an APB control port on its own 100 MHz clock. Eight instances go on the chip.

![Routed layout, R10 (M4 to M7)](runs/layout_routed.png)

![Placed layout, R12: one band density and spread pins](runs/layout_placed_r12.png)

The design is **not signed off**. The table below gives every target of the Alcor-SMP requirements against the
latest measured figure, with the commit and run behind it; the open items are listed under Status.

## Targets and figures

Each figure names the run behind it: Rnn is a record in `runs/`, "bench" is the testbench's run of that name under
`signoff run --only bench`, and "CI" is the test suite of the commit that carries this table.

| Target (Alcor-SMP requirements) | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | last sign-off (routed R10): setup -71.4 ps at SS (func), +143.3 ps at TT, +231.3 ps at FF; hold -4.0, -15.4 and -24.0 ps; shift setup -4.17 ns and hold -153.7 ps, both causes since fixed in the SDC and flow. Global route: R12 setup +10.4 ps, hold +5.1 ps; R12 after detailed route (flow SDC, SS and FF, extracted): setup +16.4 ps, hold -3.9 ps; R13 one endpoint at -31.0 ps (lg_last into the beat count), next +9.5 ps, hold +5.0 ps; neither signed off yet | R10 sign-off, commit 7c4fcd2; R12 commit 6428285; R13 commit e626c8c |
| Placed cells | about 50,000 planned; the locked limit plans 100,000 at synthesis and its size check allows 1.5 times that | 100,441 synthesised (95,162 logic cells, sign-off `size` passes); 109,423 after R12's tree with 3,374 hold cells, against 115,740 in R10 | R10 sign-off, R12 |
| Sizing parameter `LANES` | 8 to 16 | 16; at 8 lanes the bench passes all twelve runs, and a conflict-free row takes 33,311 cycles (16,655 scaled to 16 lanes); 8 lanes was synthesised only in R01 (95,597 cells) | `make bench-lanes8`, this commit; R01 |
| Macros | ten SRAM macros | eight fakeregfile_128x64 banks, two fakeram7_256x34 candidate RAMs | R06 |
| Conflict-free 131,072-token row, first beat to token | at most 24,000 cycles at 16 lanes | 16,935 cycles | bench workload, this commit |
| Ordinary row (sigma 2) | no limit | 33,242 cycles | bench typical, this commit |
| Scaled beat east after acceptance | at most 5 cycles | exactly 5 on all 37,005 pass-1 beats of eleven runs (`make east-latency`) | CI, this commit |
| Clock uncertainty | 30 ps setup, 10 ps hold | in the SDC; early sign-off `sdc` passes | CI |
| Port budgets | lg 400, desc 450, sl 450, res 500 ps; APB 4.5 ns | in the SDC through `at_mean_arrival`; early sign-off `sdc` passes | CI |
| Modes | functional and scan shift | SDC for both; early sign-off `constrained` passes | CI |
| Full scan | 16 chains, with clock gating | 16 chains of 874 or 875 flops, chain 0 from `apb_pclk` into `clk` through a lock-up latch; 54 clock gates on `scan_en`; shift simulation passes all chains | R08 |
| Clock tree (specification) | insertion at most 400 ps, skew at most 100 ps | `clk` insertion 387.0 ps, skew 48.9 ps, port registers within 18 ps of the register mean (R13 after global route, clock report passes); R12 421.5 and 86.5 ps; `apb_pclk` 160.0 and 7.3 ps; macros clocked ahead of the registers | R13 commit e626c8c, R12 (`make clock-report`) |
| Outline | 1.5:1, 54 % starting utilisation; die at most 31,600 um2 (locked goal) | core 212.22 x 141.48 um (1.500), die 216.54 x 145.80 um = 31,572 um2, 53.3 % at the floorplan; bands sized for one density of 0.497 | R12 |
| Edges | lg_, desc_ west; sl_, res_ east; apb_, scan_ north | floorplan check passes | CI |
| Layers | signals M1 to M7, power on M8 and M9 | R12 global route without overflow after 10 extra iterations, 26.6 % usage (M2 51.0 %) against R10's 31.0 % (57.9 %); R12 detailed route converged to 0 violations in five passes (24,070, 2,666, 1,662, 27, 0) in 2 h 43 min on 12 threads, 639,058 um of wire; the sign-off `routing` check has not run on it yet | R12, commit 6428285 |
| Static IR drop | 3 % per rail | last sign-off VDD 2.85 %, VSS 3.87 % (miss, R10 grid); the R12 grid (M7 at 10.8 um, M8 at 10 um) gave VDD 1.38 % and VSS 1.60 % in the same analysis on R10's placement, not yet in a sign-off run | R10 sign-off; R12 grid |
| Power (no limit) | estimate | 85.6 mW at TT on the workload run, 52.3 mW of it in the macros' stated powers | R10 sign-off |
| Vt mix before recovery | SLVT at most 28 % of cells | SLVT 6.8 %, LVT 93.2 % (routed R10, `make vt-share`) | R10 |
| Vt mix after recovery | RVT at least 30 %, setup and hold met at both corners | trial of the ECO stage on R10's routed database (not closed): RVT 32.0 %, LVT 62.3 %, SLVT 5.7 %, no endpoint worse than before at SS, TT or FF in either mode, cell leakage at TT 226.6 to 183.8 uW an instance; sign-off `frozen` passes on it; not yet run on a closed database | runs/r10_leakage_eco_trial.rst, commit 9cbcbd1 |
| Coverage | 90 % of lines and branches | 100 % lines, 99.4 % branches | CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | CI |
| Netlist against RTL | sign-off `equiv`, `rtl`, `gatesim` | all three pass on the routed R10 netlist; 144 of 43,592 rtl points (lane multipliers) rest on 20,000 random cycles | R10 sign-off |
| DRC, LVS, antennas | clean | last sign-off: DRC 262 markers in 10 judged rules (66 of 330 windows), LVS 266 shorts, both left by R10's router; no antenna rules in the kit | R10 sign-off, open |

## Status

The RTL, bench, model, constraints and the flow from synthesis to the hand-off views are complete at full size,
and the RTL is frozen at commit ca19736: from here on an RTL change needs a reason from a report, a review or a
failing test. R10 took the frozen design through every stage to a GDS, the views and a whole sign-off run in both
modes (runs/r10_signoff.rst): 20 checks passed, and routing, ir, drc, lvs, slack, clocks, electrical and sdc
failed. Since then the sdc failure is fixed (the scan ports have functional budgets; sdc-only sign-off run), the
shift SDC times `scan_in[0]` on `apb_pclk`, and the flow keeps the reset pins' hold checks that shift mode needs.

R12 redesigned the floorplan from R10's violation map (runs/r12_even_floorplan.rst): every band at one density,
no channel cap, the edge pins spread, a buffer on every input port that reaches logic, delay cells for hold, double
spacing on the clock trunk only, and M7 and M8 straps at twice the density. Global-route usage fell from 31.0 to
26.6 %, setup at global route rose from -68.1 to +10.4 ps, and the hold cells halved. Its detailed route converged
to zero violations in five passes (2 h 43 min), with setup +16.4 ps and hold -3.9 ps after extraction in the flow's
view. R13 trimmed the late clock
branches (runs/r13_clock_trim.rst) and meets the insertion delay at global route. A timing-ECO stage for the
routed database (`make route-eco`) exists and has been tried only as a dry run on R10.

Not yet done: the timing ECO and a sign-off run on R12's routed database, a route of R13, the IR check on the new grid and the
leakage-recovery ECO on a closed database. The block is therefore not signed off.

Known weaknesses:

- The block is about twice the requirements' 50,000 cells. The locked limit plans 100,000 cells at synthesis and
  its size check allows 1.5 times that, which the synthesised 100,441 meet; the design was neither padded nor cut.
- A detailed route takes 2 h 43 min on 12 threads and 35 GB (R12), so each floorplan or tree change costs most of
  a working session before sign-off can judge it.
- With one density for every band the channel between the bank rows is the densest part of the core (design
  review FP-1), and the core M5 straps stand 1.5 to 4 um in front of every bank pin edge (FP-3). R12's route
  decides both.
- R13's clock trim costs setup on one port path (-31.0 ps at global route), which the routed database's timing
  ECO must repair, and its thresholds were set on R12's tree only.
- Global route repairs hold with 5 ps of margin, since 15 ps put 6,239 endpoints into a repair that did not end
  within an hour. The routed database's timing ECO repairs what detailed routing takes away.
- The flow times the test-mode reset bypass from `rst_n` at the core period, which neither sign-off mode does
  (functional mode holds it off, shift mode runs at 10 ns), so the flow's worst setup can be a path that does not
  exist in sign-off.
- The denser grid has not been through DRC yet. R10's VSS drop of 3.87 % is fixed only in the analysis on R10's
  placement (1.60 %).
- Surviving mutants, none reachable at a port: the inverted clock of one candidate RAM (every input of the macro is
  held for the whole cycle); bit 4 of the status crossing's start-up count (a wait of 48 instead of 64 cycles still
  exceeds the APB synchroniser delay); the candidate unit's draft enable loaded on the inverted start (it holds the same
  value whenever it is read); the reset value of bank 2's clear flag (the full clear after every reset overwrites it).
- The second pass is assumed equal to the first and is not checked; a stream error that changes it is defined only by
  the 512-entry stop and token 0 (specification, Errors).
- STATUS lags the core by the crossing delay.
- `LANES` = 8 is simulated (`make bench-lanes8`, all twelve runs pass) but not synthesised since R01 nor laid out.
- After a late east beat the bench compares the following beats against the wrong entries, so only its first
  message of such a failure is meaningful; the east-latency check reads the latency from its own monitor.
- The supply bump points of the sign-off configuration are written by `scripts/bump_sources.py` from the placed DEF
  and must be written again whenever the outline changes.

## Use

The test command is `make test`. It runs the reference model's tests and
`signoff run --only lock,design,bench,coverage,mutants` in the background while the flow runs through global
placement with a check of its logs, then `signoff run --early` on the global-placement database, the floorplan
check, the Vt-share report, the four-state reset check, the east-latency check and the crossing stability check,
and ends with a line `N passed, N failed`. CI runs it through `.ci/run`; THREADS and SIGNOFF_JOBS set the flow's
threads and the sign-off's jobs (8 and 4 by default).

| command | what it does |
|---|---|
| `make test` | the test suite above |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages, each with its checkpoint in `build/alcor_smp/` |
| `make scan`, `make cts`, `make global-route`, `make route`, `make route-eco`, `make final`, `make views` | the back-end stages, the timing ECO on the routed database and the hand-off views |
| `make signoff` | the whole sign-off run on the final database, then every own check; it takes hours |
| `make eco`, `make eco-views`, `make eco-timing`, `make eco-vt`, `make eco-power` | the leakage-recovery ECO on the final database, its hand-off views, timing by corner and mode, Vt share and leakage |
| `make scan-shift`, `make xcheck`, `make east-latency`, `make vt-share`, `make clock-report`, `make check-floorplan` | the project's own checks |
| `make bench-lanes8` | the bench's workload run at `LANES` = 8 |
| `python3 model/gen_cases.py` | rewrites the bench's case files in `tests/cases/` |

Each stage is redone when the content of its inputs changes, whatever their dates. The tools are the installed
`signoff` command (the project's sign-off; only its SIGNOFF PASS signs the design off), Yosys with read_slang,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and the project's own models of the two macros |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | the bench's case files, written by `model/gen_cases.py` |
| `constraints/` | the SDC of the functional and scan-shift modes |
| `syn/`, `flow/` | the Yosys script and the OpenROAD scripts, one per stage |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, interface, integration notes and design review |
| `runs/` | the run table, run records and report excerpts |
