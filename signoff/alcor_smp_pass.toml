# ============================================================================
# alcor_smp_pass.toml
# Sign-off configuration of the second-pass check ECO
# ============================================================================

include  = "signoff/alcor_smp.limits.toml"

# The RTL, bench and case files are those of the patched copy that
# eco/pass_check.mk assembles. Its design.json, written by
# make pass-check-design, names every file by its path from this root. A copy
# elsewhere is judged with -D pass_check=FOLDER and PASS_CHECK_DIR=FOLDER.
design   = "$pass_check/design.json"

# Time-outs for about 100,000 cells
patience = 4

[vars]
pass_check = "build/pass_check"
results    = "build/alcor_smp"

# The logic reference is the patched RTL synthesised by the frozen script
# (make pass-check-synth). The ECO database is the leakage-recovery ECO
# database of release 1.0.1 with the second-pass check added.
[files]
synth = "$results/pass_synth/1_synth.v"
odb   = "$results/8_pass_final.odb"
gds   = "$results/8_pass_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/alcor_smp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alcor_smp_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.v"]

# ----------------------------------------------------------------------------
# Port budgets of the scan ports in the functional mode
# ----------------------------------------------------------------------------

# The specification's Scan section derives these. Chain 0 starts on the APB
# flops, so scan_in[0] has the APB budget and comes before the general entry.
[[timing.port]]
name      = "scan_in[0]"
modes     = ["func"]
input_ns  = [0.0, 4.5]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Port budgets in scan shift
# ----------------------------------------------------------------------------

# The limits budget the ports in the functional mode only. In shift both clocks
# run at 10 ns and every port keeps the APB budget of 4.5 ns.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The shift entry comes first, because the reset bypass of test mode breaks
# the reset scheme there.
[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "scan_mode drives each reset net straight from its pin, past the synchroniser, and the shift SDC times both pins as test inputs of their own clocks"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each reset pin is asynchronous and enters a two-flop synchroniser on its own clock (u_core_reset_sync, u_apb_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.ctrl_req", "u_cdc.status_ack"]
reason = "control request and status acknowledge, APB to core, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.status_req", "u_cdc.ctrl_ack"]
reason = "status request and control acknowledge, core to APB, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.ctrl_hold*", "u_cdc.status_hold*"]
reason = "hold registers change only while request and synchronised acknowledge are low, and are captured on the first cycle of the synchronised request"

# ----------------------------------------------------------------------------
# Scan insertion
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains, the scan_en buffer tree and the scan_out buffers are added after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lock-up latch where chain 0 passes from its apb_pclk segment to its clk segment"

# ----------------------------------------------------------------------------
# Constant and unread ports
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[1]", "apb_prdata[2]", "apb_prdata[3]", "apb_prdata[4]",
          "apb_prdata[5]", "apb_prdata[6]", "apb_prdata[7]"]
reason = "read-data bits 7:1 are zero in ID, CTRL and STATUS"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[1]",  "apb_pwdata[2]",  "apb_pwdata[3]",  "apb_pwdata[4]",  "apb_pwdata[5]",
          "apb_pwdata[6]",  "apb_pwdata[7]",  "apb_pwdata[8]",  "apb_pwdata[9]",  "apb_pwdata[10]",
          "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
          "apb_pwdata[31]"]
reason = "only CTRL is writable, and write-data bits outside ENABLE and TOPK_DEFAULT are ignored"

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# The ECO keeps the outline and the grid, so the feed points are those of
# signoff/alcor_smp.toml, where scripts/bump_sources.py writes them.
[power]
sources.VDD = [
    ["M9",   29.36,   10.96], ["M9",   29.36,   14.96], ["M9",   29.36,   18.96], ["M9",   29.36,   22.96], ["M9",   29.36,   26.96],
    ["M9",   29.36,   50.96], ["M9",   29.36,   54.96], ["M9",   29.36,   58.96], ["M9",   29.36,   62.96], ["M9",   29.36,   66.96],
    ["M9",   29.36,   90.96], ["M9",   29.36,   94.96], ["M9",   29.36,   98.96], ["M9",   29.36,  102.96], ["M9",   29.36,  106.96],
    ["M9",   29.36,  130.96], ["M9",   29.36,  134.96], ["M9",   29.36,  138.96], ["M9",   29.36,  142.96], ["M9",   69.36,   10.96],
    ["M9",   69.36,   14.96], ["M9",   69.36,   18.96], ["M9",   69.36,   22.96], ["M9",   69.36,   26.96], ["M9",   69.36,   50.96],
    ["M9",   69.36,   54.96], ["M9",   69.36,   58.96], ["M9",   69.36,   62.96], ["M9",   69.36,   66.96], ["M9",   69.36,   90.96],
    ["M9",   69.36,   94.96], ["M9",   69.36,   98.96], ["M9",   69.36,  102.96], ["M9",   69.36,  106.96], ["M9",   69.36,  130.96],
    ["M9",   69.36,  134.96], ["M9",   69.36,  138.96], ["M9",   69.36,  142.96], ["M9",  109.36,   10.96], ["M9",  109.36,   14.96],
    ["M9",  109.36,   18.96], ["M9",  109.36,   22.96], ["M9",  109.36,   26.96], ["M9",  109.36,   50.96], ["M9",  109.36,   54.96],
    ["M9",  109.36,   58.96], ["M9",  109.36,   62.96], ["M9",  109.36,   66.96], ["M9",  109.36,   90.96], ["M9",  109.36,   94.96],
    ["M9",  109.36,   98.96], ["M9",  109.36,  102.96], ["M9",  109.36,  106.96], ["M9",  109.36,  130.96], ["M9",  109.36,  134.96],
    ["M9",  109.36,  138.96], ["M9",  109.36,  142.96], ["M9",  149.36,   10.96], ["M9",  149.36,   14.96], ["M9",  149.36,   18.96],
    ["M9",  149.36,   22.96], ["M9",  149.36,   26.96], ["M9",  149.36,   50.96], ["M9",  149.36,   54.96], ["M9",  149.36,   58.96],
    ["M9",  149.36,   62.96], ["M9",  149.36,   66.96], ["M9",  149.36,   90.96], ["M9",  149.36,   94.96], ["M9",  149.36,   98.96],
    ["M9",  149.36,  102.96], ["M9",  149.36,  106.96], ["M9",  149.36,  130.96], ["M9",  149.36,  134.96], ["M9",  149.36,  138.96],
    ["M9",  149.36,  142.96], ["M9",  189.36,   10.96], ["M9",  189.36,   14.96], ["M9",  189.36,   18.96], ["M9",  189.36,   22.96],
    ["M9",  189.36,   26.96], ["M9",  189.36,   50.96], ["M9",  189.36,   54.96], ["M9",  189.36,   58.96], ["M9",  189.36,   62.96],
    ["M9",  189.36,   66.96], ["M9",  189.36,   90.96], ["M9",  189.36,   94.96], ["M9",  189.36,   98.96], ["M9",  189.36,  102.96],
    ["M9",  189.36,  106.96], ["M9",  189.36,  130.96], ["M9",  189.36,  134.96], ["M9",  189.36,  138.96], ["M9",  189.36,  142.96],
]
sources.VSS = [
    ["M9",   46.16,   10.96], ["M9",   46.16,   14.96], ["M9",   46.16,   18.96], ["M9",   46.16,   22.96], ["M9",   46.16,   26.96],
    ["M9",   46.16,   50.96], ["M9",   46.16,   54.96], ["M9",   46.16,   58.96], ["M9",   46.16,   62.96], ["M9",   46.16,   66.96],
    ["M9",   46.16,   90.96], ["M9",   46.16,   94.96], ["M9",   46.16,   98.96], ["M9",   46.16,  102.96], ["M9",   46.16,  106.96],
    ["M9",   46.16,  130.96], ["M9",   46.16,  134.96], ["M9",   46.16,  138.96], ["M9",   46.16,  142.96], ["M9",   86.16,   10.96],
    ["M9",   86.16,   14.96], ["M9",   86.16,   18.96], ["M9",   86.16,   22.96], ["M9",   86.16,   26.96], ["M9",   86.16,   50.96],
    ["M9",   86.16,   54.96], ["M9",   86.16,   58.96], ["M9",   86.16,   62.96], ["M9",   86.16,   66.96], ["M9",   86.16,   90.96],
    ["M9",   86.16,   94.96], ["M9",   86.16,   98.96], ["M9",   86.16,  102.96], ["M9",   86.16,  106.96], ["M9",   86.16,  130.96],
    ["M9",   86.16,  134.96], ["M9",   86.16,  138.96], ["M9",   86.16,  142.96], ["M9",  126.16,   10.96], ["M9",  126.16,   14.96],
    ["M9",  126.16,   18.96], ["M9",  126.16,   22.96], ["M9",  126.16,   26.96], ["M9",  126.16,   50.96], ["M9",  126.16,   54.96],
    ["M9",  126.16,   58.96], ["M9",  126.16,   62.96], ["M9",  126.16,   66.96], ["M9",  126.16,   90.96], ["M9",  126.16,   94.96],
    ["M9",  126.16,   98.96], ["M9",  126.16,  102.96], ["M9",  126.16,  106.96], ["M9",  126.16,  130.96], ["M9",  126.16,  134.96],
    ["M9",  126.16,  138.96], ["M9",  126.16,  142.96], ["M9",  166.16,   10.96], ["M9",  166.16,   14.96], ["M9",  166.16,   18.96],
    ["M9",  166.16,   22.96], ["M9",  166.16,   26.96], ["M9",  166.16,   50.96], ["M9",  166.16,   54.96], ["M9",  166.16,   58.96],
    ["M9",  166.16,   62.96], ["M9",  166.16,   66.96], ["M9",  166.16,   90.96], ["M9",  166.16,   94.96], ["M9",  166.16,   98.96],
    ["M9",  166.16,  102.96], ["M9",  166.16,  106.96], ["M9",  166.16,  130.96], ["M9",  166.16,  134.96], ["M9",  166.16,  138.96],
    ["M9",  166.16,  142.96], ["M9",  206.16,   10.96], ["M9",  206.16,   14.96], ["M9",  206.16,   18.96], ["M9",  206.16,   22.96],
    ["M9",  206.16,   26.96], ["M9",  206.16,   50.96], ["M9",  206.16,   54.96], ["M9",  206.16,   58.96], ["M9",  206.16,   62.96],
    ["M9",  206.16,   66.96], ["M9",  206.16,   90.96], ["M9",  206.16,   94.96], ["M9",  206.16,   98.96], ["M9",  206.16,  102.96],
    ["M9",  206.16,  106.96], ["M9",  206.16,  130.96], ["M9",  206.16,  134.96], ["M9",  206.16,  138.96], ["M9",  206.16,  142.96],
]

# ----------------------------------------------------------------------------
# Faults of the second-pass check
# ----------------------------------------------------------------------------

# The check is a small part of the RTL, so the mutant draw seldom lands on it.
# Each patch applies to the patched copy and must fail the bench in the run
# named, which holds the case written against it. The case files over 1 MB
# are named in needs, because a project copy past 3 GB leaves such files out.
[[fault]]
patch = "eco/pass_check/faults/flag_last_row.patch"
needs = ["build/pass_check/src/tests/cases/*/logits.hex"]
fails = "bench:run/test=multirow"

[[fault]]
patch = "eco/pass_check/faults/lane_left_out.patch"
needs = ["build/pass_check/src/tests/cases/*/logits.hex"]
fails = "bench:run/test=errors"

[[fault]]
patch = "eco/pass_check/faults/flag_cleared_early.patch"
needs = ["build/pass_check/src/tests/cases/*/logits.hex"]
fails = "bench:run/test=errors"

[[fault]]
patch = "eco/pass_check/faults/first_signature_not_held.patch"
needs = ["build/pass_check/src/tests/cases/*/logits.hex"]
fails = "bench:run/test=workload"

[[fault]]
patch = "eco/pass_check/faults/flag_leaks.patch"
needs = ["build/pass_check/src/tests/cases/*/logits.hex"]
fails = "bench:run/test=reject"

[[fault]]
patch = "eco/pass_check/faults/flag_cleared_while_held.patch"
needs = ["build/pass_check/src/tests/cases/*/logits.hex"]
fails = "bench:run/test=buffer_reuse"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# The ECO adds the second-pass check to the leakage-recovery ECO database of
# release 1.0.1 and keeps every cell of it where it stands. What it keeps and
# the bounds on what it changes are derived in the specification (Second-pass
# check ECO).
[frozen]
start  = "$results/7_eco.odb"
keep   = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = [
    # New logic: the smp_pass_check registers, the cells, nets and buffers
    # that the ECO adds under the pass_check prefix, and the three new
    # registers of the flag's path in smp_ctrl, smp_sampler and smp_egress
    "u_pass_check.*", "pass_check*",
    "u_ctrl.pass2_pass_err*", "u_sampler.row_pass_err*", "u_egress.res_data[31]*",
    # Result bit 31: its tie cell is removed and the new result register
    # drives the port
    "alcor_smp_6246", "res_data[31]",
    # The stage of each chain after its spliced segment: its scan input now
    # comes from the segment's last new register
    "u_ingress.e0_data[5]", "u_steer.s2_carry[18]", "u_steer.s1_exp[453]", "u_steer.s1_exp[440]",
    "u_steer.s1_exp[357]", "g_lane[2].u_lane.q[15]", "u_egress.credit_return", "u_bin_queue.out_word[66]",
    "u_bin_queue.out_word[64]", "g_lane[12].u_lane.q[4]", "u_steer.s1_addr[53]", "u_max.a_max[43]",
    "u_egress.e4_q[83]", "u_egress.entry[1][91]", "u_egress.entry[6][114]", "u_egress.entry[2][146]",
]
reason = "the second-pass check is new logic (the smp_pass_check registers, the flag's registers in smp_ctrl, smp_sampler and smp_egress, and the ECO's cells and buffers under the pass_check prefix); result bit 31 loses its tie cell to the new result register; and the stage after each chain's new segment takes its scan input from that segment, which the ECO's scan stitching chooses (eco/pass_check/eco.tcl reports each chain's end)"

# Bounds on the change, derived in the specification (Second-pass check ECO,
# Frozen design and bounds) from the size of the change
[[goal]]
figure = "cells_added"
max    = 1042

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2600
