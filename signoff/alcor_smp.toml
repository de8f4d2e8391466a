# ============================================================================
# alcor_smp.toml
# Sign-off configuration of the routed block
# ============================================================================

include  = "signoff/alcor_smp.limits.toml"
design   = "design.json"

# Time-outs for about 100,000 cells
patience = 4

# A trial layout elsewhere is judged with -D results=FOLDER. The logic
# checks before layout read the synthesised netlist's database with
# -D final=1_synth.
[vars]
results = "build/alcor_smp"
final   = "6_final"

[files]
synth = "$results/1_synth.v"
odb   = "$results/$final.odb"
gds   = "$results/$final.gds"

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

# Synthesis merges eo_q[22] of the scan unit's weight into eo_q[21], since
# bits 22 and 21 of the EO table are equal in all 64 entries. The RTL
# comparison finds no partner for it there, so what it feeds rests on the
# random runs.
[[retimed]]
registers = ["u_scan.u_weight.eo_q[22]"]
reason    = "synthesis merges it into eo_q[21], whose next state is equal in every entry of the EO table"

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

# Pad centres lie at x = 20 + 40i um (VDD) and 40 + 40i um (VSS), y = 16.8 +
# 40j um, from the core origin. The strap of each rail under a 16 um pad is
# fed at points 4 um apart, ends included, because some pads hold no M8
# crossing of their rail. The block below is written again by
# scripts/bump_sources.py whenever the outline changes.
# Generated by scripts/bump_sources.py from the flow's 3_place.def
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
# Each patch applies to rtl/ and must fail the bench in the run named, which
# holds the case written against it. The case files over 1 MB are named in
# needs, because a project copy past 3 GB leaves such files out.
[[fault]]
patch = "tb/faults/flag_last_row.patch"
needs = ["tests/cases/*/logits.hex"]
fails = "bench:run/test=multirow"

[[fault]]
patch = "tb/faults/lane_left_out.patch"
needs = ["tests/cases/*/logits.hex"]
fails = "bench:run/test=errors"

[[fault]]
patch = "tb/faults/flag_cleared_early.patch"
needs = ["tests/cases/*/logits.hex"]
fails = "bench:run/test=errors"

[[fault]]
patch = "tb/faults/first_signature_not_held.patch"
needs = ["tests/cases/*/logits.hex"]
fails = "bench:run/test=workload"

[[fault]]
patch = "tb/faults/flag_leaks.patch"
needs = ["tests/cases/*/logits.hex"]
fails = "bench:run/test=reject"

[[fault]]
patch = "tb/faults/flag_cleared_while_held.patch"
needs = ["tests/cases/*/logits.hex"]
fails = "bench:run/test=buffer_reuse"

# ----------------------------------------------------------------------------
# Fault of the clean stop
# ----------------------------------------------------------------------------

# The patch takes the partly received descriptor out of desc_ready again. The
# apb run stops four descriptors between their beats and must fail on it.
[[fault]]
patch = "tb/faults/enable_every_beat.patch"
needs = ["tests/cases/*/logits.hex"]
fails = "bench:run/test=apb"
