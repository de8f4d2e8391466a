# ============================================================================
# settings.tcl
# Flow settings of alcor_smp by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilisation     0.54
set aspect_ratio    1.5
set core_margin     2.16
set pocket_width    8.0
set macro_halo      1.08
set tap_distance    25

# Spare cells: one cluster on each point of a grid of at most this pitch,
# with the mix that the specification derives (Spare cells)
set spare_pitch     25.0
set spare_mix {
    SDFHx1      2
    INVx1       2
    BUFx2       2
    NAND2x1     2
    NOR2x1      2
    AOI21x1     1
    OAI21x1     1
    AO22x1      1
    XOR2x1      1
}

# Units by band, west to east. The top module's own glue goes to the centre.
set band_units {
    west    {smp_ingress smp_desc smp_scale_lane smp_bin_queue smp_pass_check smp_max smp_apb smp_cdc smp_sync smp_reset_sync}
    centre  {alcor_smp smp_bin_steer smp_bank smp_bank_ram smp_ctrl smp_clock_gate}
    east    {smp_egress smp_scan smp_cand smp_cand_ram smp_sampler smp_weight}
}

# Pin edges and layers by interface
set pin_edges {
    lg_     west
    desc_   west
    sl_     east
    res_    east
    apb_    north
    scan_   north
    clk     north
    rst_n   north
}
set side_layers {
    west    {M4 M6}
    east    {M4 M6}
    north   {M5}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.70
set repair_tns_percent 20
set repair_iterations  300
set signal_layers      {M2 M7}
set clock_layers       {M5 M7}
