# Alcor-SMP

Alcor-SMP is the logit sampling unit of one inference cluster: a flat ASAP7 block, `alcor_smp`, that takes up to
eight rows of BF16 logits over a vocabulary of up to 131,072 tokens, scales them to Q8.8, bins them into 1,024
bins held in eight register-file macros, finds the top-k/top-p boundary, collects the candidates in two RAM macros
and accepts or resamples the draft tokens with a seeded xoshiro128+ generator. It runs at 1.0 GHz at the SS corner
(0.63 V, 100 C) with an APB control port on its own 100 MHz clock. Eight instances go on the chip.

![Routed layout, R10 (M4 to M7)](runs/layout_routed.png)

The design is **not signed off**. The table below gives every target of the Alcor-SMP requirements against the
latest measured figure, with the commit and run behind it; the open items are listed under Status.

## Targets and figures

Each figure names the run behind it: Rnn is a record in `runs/`, "bench" is the testbench's run of that name under
`signoff run --only bench`, and "CI" is the test suite of the commit that carries this table.

| Target (Alcor-SMP requirements) | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | sign-off on the routed R10: setup -71.4 ps at SS on 16 endpoints (func), +143.3 ps at TT, +231.3 ps at FF; hold -4.0, -15.4 and -24.0 ps; shift mode setup -4.17 ns (one path, scan_in[0] timed against the wrong clock) and hold -153.7 ps (rst_n); R11 tree stage +1.6 ps, TNS 0, not yet routed | R10 sign-off, commit 7c4fcd2; R11 flow 1dbd4d1 |
| Placed cells | about 50,000; ceiling 100,000 (locked) | 100,441 synthesised (95,162 logic cells, sign-off `size` passes); 111,605 placed with the tree and 6,906 hold buffers (R10) | R10 sign-off |
| Sizing parameter `LANES` | 8 to 16 | 16 (8 lanes: 95,597 cells, only 6 % fewer) | R01 |
| Macros | ten SRAM macros | eight fakeregfile_128x64 banks, two fakeram7_256x34 candidate RAMs | R06 |
| Conflict-free 131,072-token row, first beat to token | at most 24,000 cycles at 16 lanes | 16,935 cycles | bench workload, this commit |
| Ordinary row (sigma 2) | no limit | 33,242 cycles | bench typical, this commit |
| Scaled beat east after acceptance | at most 5 cycles | exactly 5 on all 37,005 pass-1 beats of eleven runs (`make east-latency`) | CI, this commit |
| Clock uncertainty | 30 ps setup, 10 ps hold | in the SDC; early sign-off `sdc` passes | CI |
| Port budgets | lg 400, desc 450, sl 450, res 500 ps; APB 4.5 ns | in the SDC through `at_mean_arrival`; early sign-off `sdc` passes | CI |
| Modes | functional and scan shift | SDC for both; early sign-off `constrained` passes | CI |
| Full scan | 16 chains, with clock gating | 16 chains of 874 or 875 flops, chain 0 from `apb_pclk` into `clk` through a lock-up latch; 54 clock gates on `scan_en`; shift simulation passes all chains | R08 |
| Clock tree (specification) | insertion at most 400 ps, skew at most 100 ps | `clk` insertion 430.6 ps (miss), skew 68.6 ps with strong unit gates and SLVT tree buffers (R11; R10 683.9 and 149.9 ps); `apb_pclk` 132.2 and 4.1 ps; macros clocked ahead of the registers | R11 flow 1dbd4d1, R10 (`make clock-report`) |
| Outline | 1.5:1, 54 % starting utilisation | core 212.22 x 141.48 um (1.500), die 216.54 x 145.80 um, 53.3 % at the floorplan; the row count is rounded up, since R09's 208.98 x 139.32 um at 54.9 % did not route globally | R10, R09 |
| Edges | lg_, desc_ west; sl_, res_ east; apb_, scan_ north | floorplan check passes | CI |
| Layers | signals M1 to M7, power on M8 and M9 | R10 global route without overflow after 13 extra iterations (31.0 % usage); detailed route stopped after two passes with 5,289 violations (sign-off `routing`: 4,785), 40 % on M2 | R10, open |
| Static IR drop | 3 % per rail | VDD 2.85 %, VSS 3.87 % (miss) at bank 2's macro, from the specification's bump points | R10 sign-off |
| Power (no limit) | estimate | 85.6 mW at TT on the workload run, 52.3 mW of it in the macros' stated powers | R10 sign-off |
| Vt mix before recovery | SLVT at most 28 % of cells | SLVT 6.8 %, LVT 93.2 % (routed R10, `make vt-share`) | R10 |
| Vt mix after recovery | RVT at least 30 %, setup and hold met at both corners | not run (no routed database yet) | open |
| Coverage | 90 % of lines and branches | 100 % lines, 99.4 % branches | CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | CI |
| Netlist against RTL | sign-off `equiv`, `rtl`, `gatesim` | all three pass on the routed R10 netlist; 144 of 43,592 rtl points (lane multipliers) rest on 20,000 random cycles | R10 sign-off |
| DRC, LVS, antennas | clean | DRC 262 markers in 10 judged rules (66 of 330 windows), LVS 266 shorts, both left by the router; no antenna rules in the kit | R10 sign-off, open |

## Status

The RTL, bench, model, constraints and the flow from synthesis to the hand-off views are complete at full size,
and the RTL is frozen at commit ca19736: from here on an RTL change needs a reason from a report, a review or a
failing test. R10 took the frozen design through every stage to a GDS, the views and a whole sign-off run in both
modes (runs/r10_signoff.rst): 20 checks pass, and routing, ir, drc, lvs, slack, clocks, electrical and sdc fail,
each listed in `signoff/pending` with its figure and cause. The detailed route was stopped after two passes with
5,289 violations. R11 rebuilt the clock tree with strong unit gates and SLVT buffers, which cut the register skew
from 149.9 to 68.6 ps and met setup at the tree stage, but its global route did not clear its overflow in three
rounds of extra iterations and was stopped. Not yet done: a clean route, timing closure in both modes, the IR drop
on VSS, and the leakage-recovery ECO. The block is therefore not signed off.

Known weaknesses:

- The block is about twice the planned 50,000 cells (R01); the placed count sits just under the locked ceiling of
  100,000, and clock-tree and hold buffers take it over.
- The core clock tree misses the specification's insertion delay by 31 ps (R11: 430.6 ps against 400). About 50 ps
  of every latency is the port's driving cell into the root buffer, and the bins gate's branch sets the depth that
  the other branches are padded to. R11's tree has not been routed yet.
- Detailed routing at this density is the main open risk: R10's router left 31,597 violations after its first
  pass and 5,289 after its second (4 h 11 min on 12 threads, 37.8 GB), 40 % of them on M2.
- The shift SDC times `scan_in[0]` against `clk`, although chain 0 starts on `apb_pclk` (shift setup -4.17 ns in
  R10), and the flow repairs hold only in the functional mode, so `rst_n` misses hold in shift by 153.7 ps.
- The flow buffers no APB input, so 30 APB ports reach logic directly (sign-off `electrical`), and the sign-off
  configuration gives no functional budget for the scan ports (`sdc`).
- VSS drops 3.87 % at bank 2's macro against the 3 % limit; VDD drops 2.85 % (R10).
- R11's global route did not converge: each round of 100 extra iterations ended by dropping the double spacing of
  one clock net (GRT-0273). The cause is not found yet.
- Surviving mutants, none reachable at a port: the inverted clock of one candidate RAM (every input of the macro is
  held for the whole cycle); bit 4 of the status crossing's start-up count (a wait of 48 instead of 64 cycles still
  exceeds the APB synchroniser delay); the candidate unit's draft enable loaded on the inverted start (it holds the same
  value whenever it is read); the reset value of bank 2's clear flag (the full clear after every reset overwrites it).
- The second pass is assumed equal to the first and is not checked; a stream error that changes it is defined only by
  the 512-entry stop and token 0 (specification, Errors).
- STATUS lags the core by the crossing delay.
- `LANES` = 8 is neither synthesised since R01 nor simulated: the bench runs at the default of 16 only.
- After a late east beat the bench compares the following beats against the wrong entries, so only its first
  message of such a failure is meaningful; the east-latency check reads the latency from its own monitor.
- The supply bump points of the sign-off configuration are written by `scripts/bump_sources.py` from the placed DEF
  and must be written again whenever the outline changes.

## Use

The test command is `make test`. It runs the reference model's tests,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with a check of its logs,
`signoff run --early` on the placed database, the floorplan check, the four-state reset check, the east-latency
check, the crossing stability check and the Vt-share report, and ends with a line `N passed, N failed`. CI runs it
through `.ci/run`; on a clean clone it took about 35 minutes.

| command | what it does |
|---|---|
| `make test` | the test suite above |
| `make synth`, `make floorplan`, `make place` | the flow stages, each with its checkpoint in `build/alcor_smp/` |
| `make scan`, `make cts`, `make global-route`, `make route`, `make final`, `make views` | the back-end stages and the hand-off views |
| `make signoff` | the whole sign-off run on the final database, then every own check; it takes hours |
| `make scan-shift`, `make xcheck`, `make east-latency`, `make vt-share`, `make clock-report`, `make check-floorplan` | the project's own checks |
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
