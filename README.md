# Alcor-SMP

Alcor-SMP is the logit sampling unit of one inference cluster: a flat ASAP7 block, `alcor_smp`, that takes up to
eight rows of BF16 logits over a vocabulary of up to 131,072 tokens, scales them to Q8.8, bins them into 1,024
bins held in eight register-file macros, finds the top-k/top-p boundary, collects the candidates in two RAM macros
and accepts or resamples the draft tokens with a seeded xoshiro128+ generator. It runs at 1.0 GHz at the SS corner
(0.63 V, 100 C) with an APB control port on its own 100 MHz clock. Eight instances go on the chip.

![Placed layout, R10](runs/layout_placed.png)

The design is **not signed off**. The table below gives every target of the Alcor-SMP requirements against the
latest measured figure, with the commit and run behind it; the open items are listed under Status.

## Targets and figures

Each figure names the run behind it: Rnn is a record in `runs/`, "bench" is the testbench's run of that name under
`signoff run --only bench`, and "CI" is the test suite of the commit that carries this table.

| Target (Alcor-SMP requirements) | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | placed: WNS +9.3 ps, TNS 0 (R10, ideal clock); global route after repair: WNS -68.1 ps, TNS -584.8 ps, 189 ps of it clock skew on the worst path (R10); clock tree with strong unit gates: +1.6 ps, TNS 0 at the tree stage (R11); not yet signed off | R10 flow c5b72f5; R11 flow 1dbd4d1 |
| Placed cells | about 50,000; ceiling 100,000 (locked) | 99,123 placed (R10), 100,451 synthesised (95,174 logic cells); the tree and 6,872 to 7,542 hold buffers come on top (R08, R09) | R10, R09, R08 |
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
| Layers | signals M1 to M7, power on M8 and M9 | global route on M2 to M7 without overflow after 13 extra iterations (31.0 % usage, R10); R08 detailed route left 28,854 violations after its first pass | R10, R08, open |
| Static IR drop | 3 % per rail | not run | open |
| Vt mix before recovery | SLVT at most 28 % of cells | SLVT 4.8 %, LVT 95.2 % (placed) | CI (`make vt-share`) |
| Vt mix after recovery | RVT at least 30 %, setup and hold met at both corners | not run (no routed database yet) | open |
| Coverage | 90 % of lines and branches | 100 % lines, 99.4 % branches | CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | CI |
| Netlist against RTL | sign-off `equiv`, `rtl`, `gatesim` | R09 (state encodings kept): rtl and equiv pass, 150 of 43,592 rtl points (lane multipliers) on 20,000 random cycles; R08: gatesim 24 of 24, structure and crossings pass, rtl failed on the recoded state machines | R09, R08 (`--only` on the tree and global-route databases) |
| DRC, LVS, antennas | clean | not run | open |

## Status

The RTL, bench, model, constraints and the flow through global routing are complete at full size, and the RTL is
frozen at commit ca19736: from here on an RTL change needs a reason from a report, a review or a failing test. The
bench passes all twelve runs. The scan, clock-tree and global-route stages ran on the full design (R08), and the
logic checks of the sign-off passed on its netlist except the comparison with the RTL, which passes on R09,
synthesised with the state encodings kept. R10 placed the frozen design on the R08 outline and routed it globally
without overflow; the repair on global-route parasitics left the core clock 68.1 ps short, mostly from clock skew.
R11 rebuilt the clock tree with strong unit gates and SLVT buffers, which cut the skew from 149.9 to 68.6 ps and
met setup at the tree stage; it is not routed yet. Not yet done: a clean detailed route, GDS, the full sign-off run
in both modes, IR drop, power, DRC and LVS, the hand-off views of a routed database and the leakage-recovery ECO.
The block is therefore not signed off.

Known weaknesses:

- The block is about twice the planned 50,000 cells (R01); the placed count sits just under the locked ceiling of
  100,000, and clock-tree and hold buffers take it over.
- The core clock tree misses the specification's insertion delay by 31 ps (R11: 430.6 ps against 400). About 50 ps
  of every latency is the port's driving cell into the root buffer, and the bins gate's branch sets the depth that
  the other branches are padded to. R11's tree has not been routed yet.
- The first pass of detailed routing on R08 left 28,854 violations, 60 % on M2, and a global route that kept more
  of M2 and M3 free did not clear its overflow (R09), so detailed routing at this density is the main open risk.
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
