=====================================================
R15: release 1.1, the second-pass check ECO on trial
=====================================================

R15 is the first run of the second-pass check ECO (release 1.1) on a
leakage-recovery ECO database. It is not a release run: release 1.1 is not
signed off. This record gives where it ran, the ECO's own lines, the stage
times and the figures before and after, and what is left open.

Where it ran
------------

A clean clone of commit d2dda95 (release 1.0.1's flow, RTL and scripts, with
the pass-check patches) with an empty build folder and an empty HOME ran
``make -j 3 build/alcor_smp/6_final.gds views eco-views eco-timing
SIGNOFF_JOBS=8`` from 17:30 to 20:04 UTC. The machine of R14 was replaced, so
no database of R14 was at hand and release 1.0.1's databases were built again
from the same committed inputs. The pass-check scripts were then brought to
the commits of branch ``pass-eco`` in the same clone, which change none of the
inputs of the frozen stages (content stamps), and ``make pass-check-eco`` ran
the ECO on that build: the last edit from 21:26 to 21:33 and the detailed
route after it, at commit df96399. Earlier attempts in the same clone that
stopped are listed under Attempts.

The rebuild is not bit-identical to R14. The detailed route took 4,083 s
(R14: 3,271 s, on another machine and with other work beside it), and the
route ECO left 8 cells fewer (104,247 against 104,255); the leakage-recovery
ECO then gave RVT 32.0 % (33,360 of 104,247), func setup at SS +4.52 ps and
hold at FF +7.02 ps in its own timing reports (R14: +3.1 and +7.0).

Stage times
-----------

From ``build/alcor_smp/logs/stage_times.txt``. Synthesis of the patched RTL
and the netlist comparison ran again at each new commit of the scripts,
because the patched copy holds the whole tree; both gave the same 101,091
cells and 663 cells to add each time. The edits before the last one are the
attempts below. The first detailed route of the last edit was stopped by
the kernel for lack of memory at 22:17, when sign-off runs of the rebuilt
databases ran beside it; it was started again alone at 22:22 and stopped at 22:47
unfinished (see Route).

::

    2026-12-22T17:32:18Z  1_synth                      86 s
    2026-12-22T17:32:26Z  2_1_floorplan                 8 s
    2026-12-22T17:33:28Z  2_2_pdn                      62 s
    2026-12-22T17:45:21Z  3_1_global_place            713 s
    2026-12-22T17:46:04Z  3_place                      43 s
    2026-12-22T17:46:06Z  3_image                       2 s
    2026-12-22T17:47:08Z  3_scan                       62 s
    2026-12-22T17:50:46Z  4_cts                       218 s
    2026-12-22T18:00:20Z  5_1_grt                     574 s
    2026-12-22T19:08:23Z  5_route                    4083 s
    2026-12-22T19:46:13Z  5_2_route_eco              2270 s
    2026-12-22T19:47:29Z  6_final                      76 s
    2026-12-22T19:47:39Z  6_image                      10 s
    2026-12-22T19:47:53Z  6_view_lef                   14 s
    2026-12-22T19:49:04Z  6_view_ss                    85 s
    2026-12-22T19:49:05Z  6_view_tt                    86 s
    2026-12-22T19:49:17Z  6_view_ff                    84 s
    2026-12-22T19:53:56Z  7_eco_pick                  279 s
    2026-12-22T19:57:50Z  7_eco_shift                 234 s
    2026-12-22T20:00:38Z  7_eco_check                 168 s
    2026-12-22T20:00:54Z  7_eco_view_lef               16 s
    2026-12-22T20:01:27Z  7_eco_gds                    49 s
    2026-12-22T20:01:56Z  7_eco_view_ss                78 s
    2026-12-22T20:02:11Z  7_eco_view_tt                77 s
    2026-12-22T20:02:37Z  7_eco_view_func              41 s
    2026-12-22T20:02:45Z  7_eco_view_ff                78 s
    2026-12-22T20:02:51Z  7_eco_view_shift             40 s
    2026-12-22T20:03:25Z  7_eco_timing_func_ss         48 s
    2026-12-22T20:03:33Z  7_eco_timing_shift_ss        48 s
    2026-12-22T20:03:39Z  7_eco_timing_func_tt         48 s
    2026-12-22T20:04:13Z  7_eco_timing_func_ff         48 s
    2026-12-22T20:04:20Z  7_eco_timing_shift_tt        47 s
    2026-12-22T20:04:26Z  7_eco_timing_shift_ff        47 s
    2026-12-22T20:05:50Z  8_0_pass_synth               55 s
    2026-12-22T20:06:00Z  8_0_pass_cones               10 s
    2026-12-22T20:26:54Z  8_0_pass_synth               52 s
    2026-12-22T20:27:05Z  8_0_pass_cones               11 s
    2026-12-22T20:42:47Z  8_0_pass_synth               56 s
    2026-12-22T20:42:58Z  8_0_pass_cones               11 s
    2026-12-22T20:47:43Z  8_1_pass_edit               285 s
    2026-12-22T21:03:28Z  8_0_pass_synth               60 s
    2026-12-22T21:03:40Z  8_0_pass_cones               12 s
    2026-12-22T21:09:38Z  8_1_pass_edit               358 s
    2026-12-22T21:17:07Z  8_0_pass_synth               71 s
    2026-12-22T21:17:20Z  8_0_pass_cones               13 s
    2026-12-22T21:26:35Z  8_0_pass_synth               67 s
    2026-12-22T21:26:48Z  8_0_pass_cones               13 s
    2026-12-22T21:33:34Z  8_1_pass_edit               406 s

The ECO's lines
---------------

``build/alcor_smp/reports/8_1_pass_edit.txt`` of the last edit:

::

    pass_check: build/alcor_smp/7_eco.odb read at 74 s
    pass_check: before: setup 5.0 ps, hold 7.0 ps
    pass_check: removed 1 tie cells: alcor_smp_6246
    pass_check: 663 cells added, 107 registers, 3 clock gates, 663 new nets
    pass_check: 403392 fillers taken out
    pass_check: new cells placed, largest legalising move 10.2 um
    pass_check: 216 reads moved to a nearer buffered copy
    pass_check: 293 start nets read, 71 of them critical, 71 read buffers added
    pass_check: clock gate pass_check131101 drives 34 registers through pass_check_clkbuf_0
    pass_check: clock gate pass_check131102 drives 32 registers through pass_check_clkbuf_1
    pass_check: clock gate pass_check131103 drives 33 registers through pass_check_clkbuf_2
    pass_check: clock gate pass_check131101 on delaynet_2_clk, beside gate _111240_ of the start (1.5 um)
    pass_check: clock gate pass_check131102 on clknet_1_1__leaf_clk_cand, beside gate _114002_ of the start (5.5 um)
    pass_check: clock gate pass_check131103 on clknet_1_1__leaf_clk_cand, beside gate _114004_ of the start (6.1 um)
    pass_check: new registers on 5 clock leaves
    pass_check: start registers' mean clock arrival 340.7 ps at SS, 186.9 ps at FF
    pass_check: clock gate pass_check131101: 4 delay buffers, its registers' mean arrival 333.3 ps at SS (-7.3), 181.2 ps at FF (-5.8)
    pass_check: clock gate pass_check131102: 5 delay buffers, its registers' mean arrival 345.2 ps at SS (+4.5), 185.9 ps at FF (-1.0)
    pass_check: clock gate pass_check131103: 5 delay buffers, its registers' mean arrival 345.4 ps at SS (+4.7), 186.0 ps at FF (-0.9)
    pass_check: 7 scan enable buffers added
    pass_check: chain lengths before: 874 873 874 874 873 874 874 874 873 874 874 874 873 874 874 874
    pass_check: chain lengths after: 881 880 881 881 880 881 881 881 880 881 880 880 880 880 880 880, 1653 um of splice wire
    pass_check: 375 nets into cells of the start held (fan-in and scan segment ends), 776 nets free for repair
    pass_check: after the edit: setup 5.8 ps, hold -44.4 ps
    pass_check: chain 0 ends on u_ingress.e0_data[5]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 100.075424 ps
    pass_check: chain 1 ends on u_steer.s2_carry[18]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 58.933746 ps
    pass_check: chain 2 ends on u_steer.s1_exp[453]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 70.483421 ps
    pass_check: chain 3 ends on u_steer.s1_exp[440]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 68.889824 ps
    pass_check: chain 4 ends on u_steer.s1_exp[357]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 45.458138 ps
    pass_check: chain 5 ends on g_lane[2].u_lane.q[15]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 67.944176 ps
    pass_check: chain 6 ends on u_egress.credit_return$_SDFF_PP0_/SI through BUFx2_ASAP7_75t_L, hold slack 13.296891 ps
    pass_check: chain 7 ends on u_bin_queue.out_word[66]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 39.234894 ps
    pass_check: chain 8 ends on u_bin_queue.out_word[64]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 36.953800 ps
    pass_check: chain 9 ends on g_lane[12].u_lane.q[4]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 24.198116 ps
    pass_check: chain 10 ends on u_steer.s1_addr[53]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 19.328455 ps
    pass_check: chain 11 ends on u_max.a_max[43]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 40.098385 ps
    pass_check: chain 12 ends on u_egress.e4_q[83]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 32.462547 ps
    pass_check: chain 13 ends on u_egress.entry[1][91]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 32.782764 ps
    pass_check: chain 14 ends on u_egress.entry[6][114]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 43.701195 ps
    pass_check: chain 15 ends on u_egress.entry[2][146]$_DFF_P_/SI through BUFx2_ASAP7_75t_L, hold slack 38.548553 ps
    pass_check: repair added 22 cells
    pass_check: repair cells placed, largest legalising move 6.9 um
    pass_check: wires of 362 nets removed, 1173 nets to route
    pass_check: fillers: 403392 in the start, 284805 back under their names, 118587 gone, 114383 new
    pass_check: cells added 812, removed 1, resized 0, moved 0, fillers aside
    pass_check: on global routes: setup 5.8 ps, hold -44.4 ps
    pass_check: edit took 392 s

Route
-----

The detailed route of the changed nets (``eco/pass_check/route.tcl``, eight
threads) started at 21:33 and was stopped by the kernel for lack of memory at
22:17 (33 GB, with two sign-off runs beside it), in its first pass at 50 %
with 1,918 violations. Started again alone at 22:22, it was stopped at 22:47 in
its first pass (40 %, 1,918 violations), since it could not end with its
views and timing before the session's landing and the test suite's check
needed the machine.
No routed ECO database exists, so there are no extracted timing, slew, Vt or
leakage figures of it.

Sign-off
--------

The sign-off configuration ``signoff/alcor_smp_pass.toml`` was run with
``--only frozen`` on the global-route database of the edit of 20:42, the
second attempt below (the method before the clock-branch delay buffers;
its 812 cells added were 36 repair buffers and no delay buffers):

::

    PASS  frozen       8 of 8 items passed, 170 s
            pass logic: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass listed: 0 frozen.except names that match no change
    figures: cells_added=812 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=452

An earlier try with the except names written with ``?`` in place of the
brackets failed on 17 names that matched nothing; the names are matched with
their brackets. Fill is not counted in cells added or removed. The whole
sign-off of the ECO database, its faults check and its record were not run.
A whole sign-off run of the rebuilt closed database was started beside the
route and stopped (19 checks had passed, none failed) to free memory; the
rebuilt leakage-recovery ECO database was not signed off again.

Attempts
--------

Each stopped attempt of the edit ran on the same start database:

* an error in the filler step: the placer found no RVT filler for the gaps
  beside the leakage ECO's RVT cells (DPL-0050); RVT fillers were added;
* fillers restored under their names overlapped the placer's new ones, since
  the filler placer does not see fillers that are already placed (DPL-0033);
  the rows are now filled by the placer alone, and a filler at a start
  filler's place and master takes its name back;
* the new gates' registers were clocked about 60 ps early at FF (137 ps
  against 199 ps), since a new gate reached its registers through one
  buffer and the start's gates through three levels, which broke hold at the
  scan segment ends on the global routes (-47.3 ps); delay buffers now
  balance each new gate's branch (within 7.3 ps at SS and 5.8 ps at FF);
* a second hold repair on the global routes added 2 cells, saw no violation
  where the reports showed one, and its incremental global route stopped on
  the start's congestion (GRT-0116); it was taken out again.

Trials of the edit on the global-route database of the rebuild, with
estimated parasitics, found the earlier faults of the script: the chain check
overwrote the variable that names the start database; the clock gates drove
their 32 to 34 registers unbuffered (165 ps of skew at FF); the repair stopped
on RSZ-3006 where a new net also fed a held cell of the start; and the flow's
SDC, with ``scan_mode`` free, timed ``rst_n`` through the test-mode reset bypass
against the 1 ns reset budget (-174 ps), a path that no sign-off mode has.

Open
----

* Hold at FF. The flow's view of the global-route database in shift mode
  (shift SDC at FF, global-route estimates for the changed nets, extracted
  parasitics of the start) shows six endpoints below zero::

      u_pass_check.b_last$_SDFFE_PP1P_/SI      -43.3  from u_sampler.row_pass_err
      u_egress.credit_return$_SDFF_PP0_/SI     -21.1  end of chain 6
      u_pass_check.row_done$_SDFF_PP0_/D       -12.5
      u_egress.res_data[31]$_DFF_P_/D           -8.3
      u_egress.entry[1][91]$_DFF_P_/SI          -8.2  end of chain 13
      u_steer.s1_addr[53]$_DFF_P_/SI            -7.1  end of chain 10

  The edit's hold repair ended at +7.02 ps on the placement estimate and did
  not mend them: the chain ends are checked on that estimate only, and the
  others lie on nets that the repair holds because they also feed cells of
  the start. The fix is a scripted hold ECO on the routed ECO database that
  buffers these endpoints' input pins with hold cells and slows the chain
  ends' buffers, with an incremental route, judged by sign-off.
* The detailed route of the ECO, the views, the timing by corner and mode,
  the Vt share, leakage and the shift simulation of the new chains.
* The ECO database's sign-off (SIGNOFF PASS of its configuration, with the
  frozen, goals and faults checks), its first record (``PASS_RECORD=--record``)
  and the release ``make signoff`` of all three databases.
* The functional sign-off of the patched design was not run again in this
  session.
* The rebuilt release 1.0.1 databases were not signed off again.
