# Alcor-SMP

Alcor-SMP is the logit sampling unit of one inference cluster: a flat ASAP7 block, `alcor_smp`, that takes up to
eight rows of BF16 logits over a vocabulary of up to 131,072 tokens, scales them to Q8.8, bins them into 1,024
bins held in eight register-file macros, finds the top-k/top-p boundary, collects the candidates in two RAM macros
and accepts or resamples the draft tokens with a seeded xoshiro128+ generator. It runs at 1.0 GHz at the SS corner
(0.63 V, 100 C) with an APB control port on its own 100 MHz clock. Eight instances go on the chip.

![Routed layout, R14 (M4 to M7 and the supply straps)](runs/layout_routed_r14.png)

**Release 1.0.1 (commit aca9795): signed off.** One `make signoff` of that commit from a clean checkout with an
empty build folder (run R14, 2 h 49 min, `runs/r14_release_101.rst`) gives SIGNOFF PASS for `signoff/alcor_smp.toml`
on the closed, routed database and for `signoff/alcor_smp_eco.toml` on the leakage-recovery ECO database, with the
record check comparing against `runs/signoff.csv` and every own check passing. Hold at FF is +7.0 ps in both modes
and both databases, the worst slew at SS after the ECO 286.6 ps, and the Vt mix is met (RVT 32.0 %, SLVT 5.8 %).
The hand-off views are those of the ECO database, built by make (`make eco-views`) and not committed. Release 1.0
(commit 6174ec8, run R13) is superseded. The table gives every target of the Alcor-SMP requirements against its measured figure, with
the run and commit behind it.

## Targets and figures

Each figure names the run behind it: R14 is release 1.0.1's `make signoff` of commit aca9795
(`runs/r14_release_101.rst`), "R14 sign-off" and "R14 ECO sign-off" its sign-off runs of the closed and the ECO
database, and "R14 ECO" its leakage-recovery ECO; R13 is the routed run of `runs/r13_route.rst` (RTL ca19736, flow scripts of
commit 2074f8b), "R13 sign-off" its whole sign-off run, "R13 ECO" the leakage-recovery ECO on it and "R13 ECO sign-off" the whole sign-off run of the ECO database; "bench" is the
testbench's run of that name under `signoff run --only bench`, and "CI" is the test suite of the commit that
carries this table.

| Target (Alcor-SMP requirements) | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | closed database, sign-off: func setup +3.1 ps at SS, +172.5 at TT, +264.0 at FF; hold +21.5, +15.0 and +7.0 ps; shift setup +624.1 / +735.9 / +796.4 ps, hold as func. ECO database, sign-off: func setup +3.1 / +172.5 / +264.0 ps, hold +26.2 / +15.0 / +7.0 ps; shift setup +511.1 / +673.6 / +762.2 ps, hold as func | R14 sign-off; R14 ECO sign-off |
| Hold margin for the chip (integration notes) | at least 6.0 ps at FF, both modes, both databases | +6.98 ps closed, +6.99 ps ECO database, in `func` and `shift`; the route ECO repairs hold to 7 ps (specification, Timing margins) | R14 sign-off; R14 ECO sign-off |
| Slew and capacitance | at most 320 ps and 23.04 fF; 10 % inside after the leakage ECO (288 ps) | ECO database: worst slew 286.6 ps at SS, 287.9 ps at FF (`_159659_/A1`, a pin no swap touches); worst capacitance 11.8 fF at SS; closed database 286.8 ps at SS | R14 ECO sign-off; R14 sign-off |
| Placed cells | about 50,000 planned; the locked limit plans 100,000 at synthesis and its size check allows 1.5 times that | 100,441 synthesised (95,162 logic cells, sign-off `size` passes); 104,255 placed, taps and fill aside, 62 hold buffers and 13 slew buffers of them from the timing ECO | R14 sign-off |
| Sizing parameter `LANES` | 8 to 16 | 16; at 8 lanes the bench passes all twelve runs, and a conflict-free row takes 33,311 cycles (16,655 scaled to 16 lanes); 8 lanes was synthesised only in R01 (95,597 cells) | `make bench-lanes8`, commit 9cbcbd1; R01 |
| Macros | ten SRAM macros | eight fakeregfile_128x64 banks, two fakeram7_256x34 candidate RAMs; sign-off `macros` passes | R14 sign-off |
| Conflict-free 131,072-token row, first beat to token | at most 24,000 cycles at 16 lanes | 16,935 cycles (goal passes) | R14 sign-off |
| Ordinary row (sigma 2) | no limit | 33,242 cycles | R14 sign-off |
| Scaled beat east after acceptance | at most 5 cycles | exactly 5 on all 37,005 pass-1 beats of eleven runs (`make east-latency`) | CI |
| Clock uncertainty | 30 ps setup, 10 ps hold | in the SDC; sign-off `sdc` passes | R14 sign-off |
| Port budgets | lg 400, desc 450, sl 450, res 500 ps; APB 4.5 ns | in the SDC through `at_mean_arrival`; sign-off `sdc` passes | R14 sign-off |
| Modes | functional and scan shift | both timed at SS, TT and FF; `constrained` and `exceptions` pass | R14 sign-off |
| Full scan | 16 chains, with clock gating | 16 chains of 873 or 874 flops, chain 0 from `apb_pclk` into `clk` through a lock-up latch; 54 clock gates on `scan_en`; the shift simulation of the final netlist passes all 16 chains (`make scan-shift`) | R13; R14 (scan shift passes) |
| Clock tree (specification) | insertion at most 400 ps, skew at most 100 ps | `clk` insertion 387.0 ps, skew 48.9 ps (own clock report on the final database, placement estimate of the clock wires); sign-off: port-register skew 29.4 / 24.2 / 22.0 ps at SS / TT / FF (at most 50), clock-pin slew 40.2 ps at TT (at most 60); `apb_pclk` 160.0 and 7.3 ps; R14's own clock report passes and its figures were not extracted | R13 `make clock-report`; port skew and clock slew R14 sign-off |
| Outline | 1.5:1, 54 % starting utilisation; die at most 31,600 um2 (locked goal) | core 212.22 x 141.48 um (1.500), die 216.54 x 145.80 um = 31,572 um2 (goal passes), 53.3 % at the floorplan; routed: cell area 14,734 um2 and macros 2,997 um2 in a core of 30,025 um2, utilisation 59.6 % (sign-off `placement`) | R14 sign-off, R12 floorplan |
| Edges | lg_, desc_ west; sl_, res_ east; apb_, scan_ north | floorplan check passes | CI |
| Layers | signals M1 to M7, power on M8 and M9 | sign-off `routing`: 0 violations, opens and shorts on 105,016 nets, none above M7; detailed route converged in seven passes (55 min at the pinned eight threads), timing ECO with its incremental route 34 min | R14 sign-off |
| Static IR drop | 3 % per rail | VDD 1.51 % (10.6 mV), VSS 1.31 % (9.18 mV), both at bank 6, at TT on the workload power | R14 sign-off |
| Power (no limit) | estimate | 82.5 mW at TT on the workload run (macros by their stated powers), 82.1 mW after the ECO; cell leakage at TT 274.0 uW an instance before the ECO, 234.6 uW after (2,192 and 1,876 uW for eight), 1.563 and 1.524 mW with the macros' Liberty leakage (12.50 and 12.19 mW for eight) | R14 sign-off; R14 ECO (`make eco-power`, `runs/r14_eco_power.txt`) |
| Vt mix before recovery | SLVT at most 28 % of cells | SLVT 7.1 %, LVT 92.9 %, RVT 0 % of 104,255 cells (`make vt-share`) | R14 |
| Vt mix after recovery | RVT at least 30 %, setup and hold met at both corners | RVT 32.0 %, LVT 62.2 %, SLVT 5.8 % (33,362 swaps, 8,588 in the steering and merge logic, 46 backed out by the ECO's checks); setup and hold met at SS, TT and FF in both modes (row 1); `make eco-vt` passes; sign-off of the ECO database: SIGNOFF PASS, with nothing added, removed, moved or rerouted | R14 ECO, R14 ECO sign-off |
| Coverage | 90 % of lines and branches | 100 % of 1,272 lines, 99.4 % of 642 branches | R14 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; four survivors listed under Status | R14 sign-off |
| Netlist against RTL | sign-off `equiv`, `rtl`, `gatesim` | all three pass on the routed netlist; 150 of 44,053 rtl points (lane multipliers) rest on 20,000 random cycles | R14 sign-off |
| DRC, LVS, antennas | clean | DRC: no judged marker from the deck's 258 rules on the 66 of 330 windows it ran; LVS: 0 shorts, 0 opens; no antenna rules in the kit | R14 sign-off |

## Status

The RTL is frozen at commit ca19736. R14 (runs/r14_release_101.rst) is release 1.0.1's `make -j 3 signoff
SIGNOFF_JOBS=8` of commit aca9795 in a clean clone with an empty build folder and an empty HOME, in one go from
11:34 to 14:23 UTC. It runs the committed flow through the detailed route (seven passes to zero violations), the
timing ECO on the routed database (`make route-eco`: 13 slew buffers, 62 hold buffers repairing hold to 7 ps, one
Vt swap, with an incremental route), the leakage-recovery ECO (33,362 swaps, 46 backed out by its slew,
capacitance and timing checks), both sign-off runs and every own check. Stage wall times are in
`runs/r14_stage_times.txt`.

| Sign-off run | Configuration | Verdict |
|---|---|---|
| R14 closed database | `signoff/alcor_smp.toml` | SIGNOFF PASS, 28 checks passed, record check compares 19 of 19 figures with `runs/signoff.csv` |
| R14 ECO database | `signoff/alcor_smp_eco.toml` | SIGNOFF PASS, 29 checks passed, record 19 of 19, frozen 25 of 25 (no cell added, removed or moved, no net rerouted) |

The own checks of `make signoff` pass on the same build: clock report, scan shift, Vt share before the ECO and
after it (`eco-vt`), ECO power, floorplan, four-state reset, crossing and east latency. The lock check is not
applicable in a clone without the locked limits beside it; `signoff run signoff/alcor_smp_eco.toml --only lock` in
the project's checkout passes. R13 (release 1.0) was put together from runs in several build folders; R14 replaces
it.

Release 1.1 (the second-pass check, `PASS_ERR`) is in progress and not released. Its specification, model, RTL,
testbench and fault patches are in `eco/pass_check/` and apply to a copy (`eco/pass_check.mk`). It is an all-layer
ECO, not metal-only, because the block has no spare cells: new cells go into the rows and their wires onto every
layer. The ECO (`make pass-check-eco`) runs on the leakage-recovery ECO database of run R15 (a rebuild of release
1.0.1's databases, `runs/r15_pass_check.rst`). R16 (`runs/r16_pass_route.rst`) routed it for the first time, but
its netlist set `PASS_ERR` in every result: two of the three new clock gates hung on the candidate unit's gated
clock. Run R17 (`runs/r17_pass_clock.rst`, branch commits bb7181f to 41a61dc for the ECO) hangs each new gate on a
gate of the same clock root, gives the new registers leaf buffers of at most 24 um of spread under a trunk, and
routes it again: the edit adds 818 cells (663 of logic, 71 read buffers, 18 clock buffers and 4 delay buffers, 32
scan buffers, 7 scan-enable buffers, 23 repair buffers), removes the tie cell of result bit 31, moves and resizes
no cell of the start, and stitches the 107 new registers into the 16 chains (880 or 881 flops each); the detailed
route ends with 0 violations after six passes (65 min at 12 threads), and the hold ECO on the extracted routes
adds 14 hold cells and takes 2 delay buffers out (its route 0 violations, 53 min).

| R17 figure of `8_pass_final` | Value | Source |
|---|---|---|
| Cells added, removed, resized, moved | 830, 1 (the tie cell), 0, 0 (bounds 1,042, 1, 0, 0) | R17 sign-off `goals`, `frozen` 8 of 8 |
| Nets rerouted | 1,781 (bound 2,600); 829 new nets, 367 nets of the start with changed pins, 601 with changed wires alone | R17 sign-off `goals`; `make pass-check-nets` |
| Setup | func +4.99 ps at SS, +173.9 at TT, +264.4 at FF; shift +512.5 / +674.6 / +762.9 ps (output ports included) | R17 sign-off `slack` |
| Hold, func and shift | +26.7 ps at SS, +15.3 at TT, +7.02 at FF (at least 6.0 at FF) | R17 sign-off `slack` |
| Slew and capacitance | worst slew 287.7 ps at SS (`place4846/A`, at most 288 with the 10 % margin), 279.3 at FF; worst capacitance 13.85 fF at FF; clock-pin slew 42.9 ps at TT (at most 60) | R17 sign-off `electrical`, `clocks` |
| Vt mix | RVT 31.7 %, LVT 62.4 %, SLVT 5.8 % of 105,076 cells (`make pass-check-vt` passes) | R17 |
| IR drop, power | VDD 1.51 %, VSS 1.31 %; 82.95 mW at TT on the workload | R17 sign-off `ir`, `power` |
| Leakage at TT | cells 234.5 uW an instance before the ECO, 236.7 after (+0.9 %); 1.524 and 1.526 mW with the macros' Liberty leakage (12.19 and 12.21 mW for eight) | R17 `make pass-check-power` |
| Function | bench 12 of 12, gate-level 24 of 24 (synthesised and final netlists), equivalence with the synthesised patched netlist proved for all 14,089 registers, faults 6 of 6 caught, mutants 28 of 30, coverage 100 % of lines, 99.4 % of branches; scan shift of all 16 chains passes (`make pass-check-scan-shift`) | R17 sign-off; R17 |

The sign-off of `8_pass_final` (`signoff/alcor_smp_pass.toml`, R17) gives SIGNOFF OPEN: 28 checks pass (frozen,
goals, faults, gatesim, equiv, slack, clocks, electrical, DRC, LVS, routing, IR among them) and one is open, `rtl`,
which reports 25 bits of `u_scan.u_weight.part_q` as differing and `u_cand_unit.b_left[1]` as unmatched. Those are
cells of the start that the ECO does not touch, in modules the patch does not change, and each reads a register
that synthesis merged into a twin with the same next state; the same cells pass the comparison against the frozen
RTL with the same sign-off version (R17, `--only rtl` on the ECO's start). The item stands in `signoff/pending` as a
`tool:` row, and `make pass-check-merged` (`eco/pass_check/merged_check.py`) stands in for it: it compares those
registers' next state in the final netlist with the RTL's, the merged
registers read as their twins, and fails on a wrong twin. R15's rebuild of release 1.0.1's two databases, the ECO's start, gives
SIGNOFF PASS for both configurations with the same sign-off version (R17: `signoff/alcor_smp.toml` 28 passed,
`signoff/alcor_smp_eco.toml` 29 passed with frozen 25 of 25; record 19 of 19 in each). The release `make signoff` of all
three databases from a clean checkout has not been run for release 1.1; release 1.0.1 stays the signed-off release.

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
  values and not as a proof.
- The second-pass check ECO's edit and hold ECO judge clock arrivals on placement estimates and then on extracted
  routes; in R17 the branch of gate `pass_check131103` ended 9.6 ps later than the start registers' mean at SS and
  4.7 ps at FF, within half a delay buffer, which the hold ECO leaves.
- Setup at SS is +3.1 ps in both databases; the route ECO and the leakage ECO keep it at least 0 but do not add
  margin to it.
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
  is defined only by the 512-entry stop and token 0 (specification, Errors). Release 1.1 adds the check.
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
