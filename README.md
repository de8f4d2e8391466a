# Alcor-SMP

Alcor-SMP is the logit sampling unit of one inference cluster: a flat ASAP7 block, `alcor_smp`, that takes up to
eight rows of BF16 logits over a vocabulary of up to 131,072 tokens, scales them to Q8.8, bins them into 1,024
bins held in eight register-file macros, finds the top-k/top-p boundary, collects the candidates in two RAM macros
and accepts or resamples the draft tokens with a seeded xoshiro128+ generator. It runs at 1.0 GHz at the SS corner
(0.63 V, 100 C) with an APB control port on its own 100 MHz clock. Eight instances go on the chip.

![Routed layout of release 1.1's database, R17](runs/layout_routed_r17.png)

**Release 1.1 (commit d1307c6): released, not signed off.** It adds the second-pass check (`PASS_ERR`, result bit
31) as an all-layer ECO on release 1.0.1's leakage-recovery ECO database, and hands off that ECO's database,
`8_pass_final`. Its release `make signoff` (run R18, `runs/r18_release_11.rst`) gives SIGNOFF PASS for
`signoff/alcor_smp.toml` and `signoff/alcor_smp_eco.toml` on release 1.0.1's two databases and SIGNOFF OPEN for
`signoff/alcor_smp_pass.toml` on `8_pass_final`: 30 checks pass, the record check among them, and one, `rtl`, is
open as a `tool:` row in `signoff/pending`, with `make pass-check-merged` standing in. Every own check passes.
Only SIGNOFF PASS is signed off, so release 1.0.1 (commit aca9795, run R14) stays the last signed-off release. R18
resumed from the build of runs R15 and R17, where every stage was up to date; a build of release 1.1 from a clean
checkout with an empty build folder has not run. The hand-off views are those of `8_pass_final`, built by make
(`make pass-check-views`) and not committed. The table gives every target of the Alcor-SMP requirements against
its measured figure, with the run and commit behind it.

## Targets and figures

Each figure names the run behind it. R18 is release 1.1's `make signoff` of commit d1307c6
(`runs/r18_release_11.rst`): "R18 pass sign-off" is its sign-off run of the second-pass check ECO database
`8_pass_final` (the database of R17, `runs/r17_pass_clock.rst`), and "R18 own checks" are the project's own checks
of that make. R14 is release 1.0.1's `make signoff` of commit aca9795 (`runs/r14_release_101.rst`), "R14 sign-off"
and "R14 ECO sign-off" its sign-off runs of the closed and the leakage-recovery ECO database, and "R14 ECO" its
leakage-recovery ECO; R13 is the routed run of `runs/r13_route.rst` (RTL ca19736). "CI" is the test suite of the
commit that carries this table. Where a row gives two releases, release 1.1's figure comes first.

| Target (Alcor-SMP requirements) | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | release 1.1: func setup +4.99 ps at SS, +173.9 at TT, +264.4 at FF; hold +26.7, +15.3 and +7.02 ps; shift setup +512.5 / +674.6 / +762.9 ps, hold as func. Release 1.0.1, ECO database: func setup +3.1 / +172.5 / +264.0 ps, hold +26.2 / +15.0 / +7.0 ps; closed database setup as the ECO database, hold +21.5 / +15.0 / +7.0 ps | R18 pass sign-off; R14 sign-off, R14 ECO sign-off |
| Hold margin for the chip (integration notes) | at least 6.0 ps at FF, both modes | release 1.1: +7.02 ps in `func` and `shift`; release 1.0.1: +6.98 ps closed, +6.99 ps ECO database; the route ECO and the second-pass check's hold ECO repair hold to 7 ps (specification, Timing margins) | R18 pass sign-off; R14 sign-off, R14 ECO sign-off |
| Slew and capacitance | at most 320 ps and 23.04 fF; 10 % inside after the leakage ECO (288 ps) | release 1.1: worst slew 287.7 ps at SS (`place4846/A`), 279.3 ps at FF, worst capacitance 13.85 fF at FF. Release 1.0.1, ECO database: 286.6 ps at SS, 287.9 ps at FF, 11.8 fF at SS | R18 pass sign-off; R14 ECO sign-off |
| Placed cells | about 50,000 planned; the locked limit plans 100,000 at synthesis and its size check allows 1.5 times that | release 1.1: 101,081 synthesised from the patched RTL (95,811 logic cells, `size` passes); 105,076 placed, taps and fill aside, of which the ECO added 830 (0.80 % of the 104,247 it started from; at most 1,042) and removed 1. Release 1.0.1: 100,441 synthesised, 104,255 placed in R14 | R18 pass sign-off; R14 sign-off |
| Second-pass check ECO of release 1.1 (Sign-off; specification, Second-pass check ECO) | cells added under 1 % of the block; the frozen logic, placement, clock tree, ports, pins, pin order and outline kept | cells added 830, removed 1, resized 0, moved 0, nets rerouted 1,781 (at most 2,600); `frozen` 8 of 8 | R18 pass sign-off |
| Sizing parameter `LANES` | 8 to 16 | 16; at 8 lanes the bench passes all twelve runs, and a conflict-free row takes 33,311 cycles (16,655 scaled to 16 lanes); 8 lanes was synthesised only in R01 (95,597 cells) | `make bench-lanes8`, commit 9cbcbd1; R01 |
| Macros | ten SRAM macros | eight fakeregfile_128x64 banks, two fakeram7_256x34 candidate RAMs; sign-off `macros` passes | R18 pass sign-off |
| Conflict-free 131,072-token row, first beat to token | at most 24,000 cycles at 16 lanes | 16,935 cycles (goal passes) | R18 pass sign-off |
| Ordinary row (sigma 2) | no limit | 33,242 cycles | R18 pass sign-off |
| Scaled beat east after acceptance | at most 5 cycles | exactly 5 on all 37,005 pass-1 beats of eleven runs (`make east-latency`) | CI |
| Clock uncertainty | 30 ps setup, 10 ps hold | in the SDC; sign-off `sdc` passes | R18 pass sign-off |
| Port budgets | lg 400, desc 450, sl 450, res 500 ps; APB 4.5 ns | in the SDC through `at_mean_arrival`; sign-off `sdc` passes | R18 pass sign-off |
| Modes | functional and scan shift | both timed at SS, TT and FF; `constrained` and `exceptions` pass | R18 pass sign-off |
| Full scan | 16 chains, with clock gating | release 1.1: 16 chains of 880 or 881 flops with the ECO's 107 new registers stitched in, chain 0 from `apb_pclk` into `clk` through a lock-up latch; the shift simulation of the final netlist passes all 16 chains (`make pass-check-scan-shift`). Release 1.0.1: 873 or 874 flops a chain, 54 clock gates on `scan_en` | R18 own checks; R13, R14 |
| Clock tree (specification) | insertion at most 400 ps, skew at most 100 ps | release 1.1: mean `clk` arrival 315.4 ps at SS, port-register skew 30.0 / 24.6 / 22.2 ps at SS / TT / FF (at most 50), clock-pin slew 42.9 ps at TT (at most 60). Release 1.0.1: `clk` insertion 387.0 ps, skew 48.9 ps (own clock report, placement estimate of the clock wires); `apb_pclk` 160.0 and 7.3 ps | R18 pass sign-off; R13 `make clock-report` |
| Outline | 1.5:1, 54 % starting utilisation; die at most 31,600 um2 (locked goal) | core 212.22 x 141.48 um (1.500), die 216.54 x 145.80 um = 31,572 um2 (goal passes), 53.3 % at the floorplan; routed, release 1.1: cell area 14,858 um2 and macros 2,997 um2 in a core of 30,025 um2, utilisation 60.0 % | R18 pass sign-off, R12 floorplan |
| Edges | lg_, desc_ west; sl_, res_ east; apb_, scan_ north | floorplan check passes | CI |
| Layers | signals M1 to M7, power on M8 and M9 | sign-off `routing`: 0 violations, opens and shorts on 105,837 nets, none above M7. Release 1.1's two incremental routes took 65 and 53 min at 12 threads (R17); release 1.0.1's detailed route 55 min at 8 threads (R14) | R18 pass sign-off; R17, R14 |
| Static IR drop | 3 % per rail | VDD 1.51 % (10.6 mV), VSS 1.31 % (9.17 mV), both at bank 6, at TT on the workload power | R18 pass sign-off |
| Power (no limit) | estimate | release 1.1: 82.95 mW at TT on the workload run (macros by their stated powers); cell leakage at TT 236.7 uW an instance (1.526 mW with the macros' Liberty leakage, 12.21 mW for eight). Release 1.0.1: 82.5 mW before and 82.1 mW after the leakage ECO; cell leakage 274.0 uW before and 234.6 uW after | R18 pass sign-off, R18 own checks (`make pass-check-power`); R14, R14 ECO |
| Vt mix before recovery | SLVT at most 28 % of cells | SLVT 7.1 %, LVT 92.9 %, RVT 0 % of 104,255 cells (`make vt-share`) | R14 |
| Vt mix after recovery | RVT at least 30 %, setup and hold met at both corners | release 1.1: RVT 31.7 %, LVT 62.4 %, SLVT 5.8 % of 105,076 cells (`make pass-check-vt` passes), setup and hold met at SS, TT and FF in both modes. Release 1.0.1: RVT 32.0 %, LVT 62.2 %, SLVT 5.8 % (33,362 swaps) | R18 own checks, R18 pass sign-off; R14 ECO |
| Coverage | 90 % of lines and branches | release 1.1 (patched RTL and testbench): 100 % of 1,317 lines, 99.4 % of 662 branches | R18 pass sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; four survivors listed under Status; the six faults of the second-pass check each fail the bench (`faults` 6 of 6) | R18 pass sign-off |
| Netlist against RTL | sign-off `equiv`, `rtl`, `gatesim` | release 1.1: `equiv` (against the synthesised patched netlist) and `gatesim` (24 of 24) pass; `rtl` is open, a `tool:` row in `signoff/pending` with `make pass-check-merged` standing in (it passes, R18 own checks). Release 1.0.1: all three pass | R18 pass sign-off; R14 sign-off |
| DRC, LVS, antennas | clean | DRC: no judged marker from the deck's 258 rules on the 66 of 330 windows it ran; LVS: 0 shorts, 0 opens; no antenna rules in the kit | R18 pass sign-off |

## Status

R18 (`runs/r18_release_11.rst`) is release 1.1's `make -j 3 signoff SIGNOFF_JOBS=8` of commit d1307c6, from 10:54
to 11:56 UTC on 2026-12-23. It ran in the clone of runs R15 to R17, whose build holds R15's rebuild of release
1.0.1's databases (a clean clone of commit d2dda95 with an empty build folder) and R17's second-pass check ECO
database, made by the scripts that main carries. Its stages are stamped by content, so make rebuilt none of them
and ran the three sign-off runs and the own checks. A build of all three databases from a clean checkout takes
about six hours and has not run for release 1.1.

| Sign-off run | Configuration | Verdict |
|---|---|---|
| R18 closed database | `signoff/alcor_smp.toml` | SIGNOFF PASS, 29 checks passed (lock among them), record 19 of 19 |
| R18 ECO database | `signoff/alcor_smp_eco.toml` | SIGNOFF PASS, 30 checks passed, record 19 of 19, frozen 25 of 25 |
| R18 second-pass check ECO database | `signoff/alcor_smp_pass.toml` | SIGNOFF OPEN, 30 checks passed, record 19 of 19, frozen 8 of 8, goals 7 of 7, faults 6 of 6; open: `rtl` (`tool:` row) |
| R14 closed database (release 1.0.1) | `signoff/alcor_smp.toml` | SIGNOFF PASS, 28 checks passed, record 19 of 19 |
| R14 ECO database (release 1.0.1) | `signoff/alcor_smp_eco.toml` | SIGNOFF PASS, 29 checks passed, record 19 of 19, frozen 25 of 25 |

Every own check of R18 passes: clock report, scan shift, Vt share before the leakage ECO and after it, ECO
power, floorplan, four-state reset, crossing, east latency, and the second-pass check's model, case files, Vt
share, leakage, scan shift, merged-register stand-in and net count.

The open item of release 1.1 is sign-off's RTL comparison of the second-pass check's configuration. It reports
25 bits of `u_scan.u_weight.part_q` as differing and `u_cand_unit.b_left[1]` as unmatched. Those are cells of the
start that the ECO does not touch, in modules the patch does not change, and each reads a register that
synthesis merged into a twin with the same next state (`eo_q[22]` into `eo_q[21]`, `a_at_before[5]` into
`a_at[0]`). The same cells pass the comparison against the frozen RTL with the same sign-off version (R17, `--only
rtl` on the ECO's start), and the comparison repeated in R18 gave the same result. The item stands in
`signoff/pending` as a `tool:` row, and `make pass-check-merged` (`eco/pass_check/merged_check.py`) stands in: it
compares those registers' next state in the final netlist with the RTL's, the merged registers read as their
twins, and fails on a wrong twin. The equivalence check against the synthesised patched netlist and the
gate-level simulation of the final netlist both pass.

Release 1.1's specification, model, RTL, testbench and fault patches are in `eco/pass_check/` and apply to a copy
(`eco/pass_check.mk`). It is an all-layer ECO, not metal-only, because the block has no spare cells: new cells go
into the rows and their wires onto every layer. The ECO (`make pass-check-eco`) runs on the leakage-recovery ECO
database. R16 (`runs/r16_pass_route.rst`) routed it for the first time, but its netlist set `PASS_ERR` in every
result: two of the three new clock gates hung on the candidate unit's gated clock. R17 (`runs/r17_pass_clock.rst`)
hangs each new gate on a gate of the same clock root, gives the new registers leaf buffers of at most 24 um of
spread under a trunk, and routes it again: the edit adds 818 cells (663 of logic, 71 read buffers, 18 clock
buffers and 4 delay buffers, 32 scan buffers, 7 scan-enable buffers, 23 repair buffers), removes the tie cell of
result bit 31, moves and resizes no cell of the start, and stitches the 107 new registers into the 16 chains (880
or 881 flops each). The detailed route ends with 0 violations after six passes (65 min at 12 threads), and the
hold ECO on the extracted routes adds 14 hold cells and takes 2 delay buffers out (its route 0 violations, 53
min). The ECO's nets: 829 new, 367 nets of the start with changed pins, 601 with changed wires alone (`make
pass-check-nets`).

R14 (`runs/r14_release_101.rst`) is release 1.0.1's `make -j 3 signoff SIGNOFF_JOBS=8` of commit aca9795 in a clean
clone with an empty build folder and an empty HOME, in one go from 11:34 to 14:23 UTC on 2026-12-22 (stage times in
`runs/r14_stage_times.txt`). The lock check was not applicable there, with no locked limits beside that clone;
`signoff run signoff/alcor_smp_eco.toml --only lock` in the project's checkout passed. The RTL of the frozen design
is that of commit ca19736.

Known weaknesses:

- The block is about twice the requirements' 50,000 cells. The locked limit plans 100,000 cells at synthesis and
  its size check allows 1.5 times that, which the synthesised 100,441 meet; the design was neither padded nor cut.
- A detailed route takes about an hour at eight threads and 36 GB, and the timing ECO's incremental route another
  half hour, since each of its passes covers the whole block. The second-pass check ECO's two incremental routes
  took 47 and 46 min at 12 threads in R16 and 65 and 53 min in R17. Two routers, or a router beside a sign-off
  run, do not fit in the machine's 47 GB: R17's first route was killed for memory when a second make in the same
  build started another.
- Sign-off's RTL comparison does not pair two registers that synthesis merged into twins (`eo_q[22]`,
  `a_at_before[5]`) in the second-pass check's configuration, though it did in release 1.0.1's, and fails the
  registers that read them (`tool:` row in `signoff/pending`); `make pass-check-merged` stands in, on random
  values and not as a proof. So release 1.1 is released but not signed off.
- Release 1.1's three databases were signed off in the build in which they were made (R15, R17, R18), not
  rebuilt from a clean checkout with an empty build folder; R15 built release 1.0.1's two databases that way.
- The second-pass check ECO's edit and hold ECO judge clock arrivals on placement estimates and then on extracted
  routes; in R17 the branch of gate `pass_check131103` ended 9.6 ps later than the start registers' mean at SS and
  4.7 ps at FF, within half a delay buffer, which the hold ECO leaves.
- Setup at SS is +3.1 ps in release 1.0.1's databases (R14) and +4.99 ps in release 1.1's; the route ECO, the
  leakage ECO and the second-pass check ECO keep it at least 0 but do not add margin to it.
- Release 1.0's leakage-recovery ECO gave its guard bands to `find_timing_paths -slack_max` in seconds, which the
  command reads in ps, so they never acted and only negative slack was backed out (runs/r14_release_101.rst).
  Release 1.0.1 fixes it; release 1.0's database kept positive slack everywhere.
- The clock-tree and global-route stages read the SDC before their parasitics exist, so their port-path repairs
  count from a mean clock arrival measured on unrouted clock nets (runs/r12_layout_probe.rst). The routed
  database's timing ECO reads the parasitics first and repairs what they leave.
- The DRC deck runs on 66 of the 330 windows of the die; the others were not checked (`--seed` draws others).
- The clock-trim thresholds (388 ps, 30 ps below the mean) were set on R12's tree only.

- The flow times the test-mode reset bypass from `rst_n` at the core period, which neither sign-off mode does
  (functional mode holds it off, shift mode runs at 10 ns), so the flow's worst setup can be a path that does not
  exist in sign-off.
- Surviving mutants, none reachable at a port: the inverted clock of one candidate RAM (every input of the macro is
  held for the whole cycle); bit 4 of the status crossing's start-up count (a wait of 48 instead of 64 cycles still
  exceeds the APB synchroniser delay); the candidate unit's draft enable loaded on the inverted start (it holds the same
  value whenever it is read); the reset value of bank 2's clear flag (the full clear after every reset overwrites it).
- In release 1.0.1 the second pass is assumed equal to the first and is not checked; a stream error that changes it
  is defined only by the 512-entry stop and token 0 (specification, Errors). Release 1.1 adds the check, whose
  escapes (two beats exchanged, several tokens changed) are given in the specification.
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
| `make signoff` | the whole sign-off runs of the final database, of the leakage-recovery ECO database and of the second-pass check ECO database, then every own check; it takes hours. The runs hold their figures to `runs/signoff.csv`; `SIGNOFF_RECORD=--record` writes them instead, for a run whose figures are meant to change, and `PASS_RECORD=--record` does so for the third run alone. Each step's wall time goes to `build/alcor_smp/logs/stage_times.txt` |
| `make eco`, `make eco-views`, `make eco-timing`, `make eco-vt`, `make eco-power` | the leakage-recovery ECO on the final database, its hand-off views, timing by corner and mode, Vt share and leakage |
| `make pass-check-src`, `make pass-check-design`, `make pass-check-model`, `make pass-check-cases` | release 1.1: the patched copy of the design in `build/pass_check/`, its design description for `signoff/alcor_smp_pass.toml`, its model tests and its case files written again by the generator |
| `make pass-check-synth`, `make pass-check-eco`, `make pass-check-views`, `make pass-check-timing`, `make pass-check-vt`, `make pass-check-power`, `make pass-check-scan-shift`, `make pass-check-merged`, `make pass-check-nets` | release 1.1: synthesis of the patched RTL, the all-layer ECO on the leakage-recovery ECO database: edit and global route, detailed route (`8_pass.odb`), hold ECO on the extracted routes with its own route (`8_pass_final.odb`, the database handed off and signed off), its hand-off views, timing by corner and mode, Vt share, leakage, the shift simulation of its chains, the stand-in for the RTL comparison of the registers that read merged registers, and the count of nets new or rerouted by kind |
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
