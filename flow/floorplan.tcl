# ============================================================================
# floorplan.tcl
# Outline, bands, macros, pins and taps of alcor_smp
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/settings.tcl

read_verilog $results_dir/1_synth.v
link_design alcor_smp

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set row_height 0.270
set site_width 0.054
set core_area   [expr {($cell_area + $macro_area) / $utilisation}]

# The row count is held at 4 modulo 8, so that macros flush with both core
# edges have their M4 pins on track. It is rounded up, so the utilisation
# never starts above its target: rounding to the nearest count once gave a
# core 3 % smaller, whose global route did not clear its overflow (R09).
set rows        [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $row_height))}]
set rows        [expr {$rows + (4 - $rows) % 8}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# ----------------------------------------------------------------------------
# Band widths
# ----------------------------------------------------------------------------

# The unit areas come from the per-instance report of synthesis and are
# scaled to the area of the final netlist.
set band_area [dict create west 0.0 centre 0.0 east 0.0]
set unit_band [dict create]
dict for {band units} $band_units {
    foreach unit $units {
        dict set unit_band $unit $band
    }
}
set report [open $reports_dir/synth_area.tsv]
gets $report
while {[gets $report line] >= 0} {
    lassign [split $line \t] unit instance area
    if {![dict exists $unit_band $unit]} {
        error "floorplan: unit $unit ($instance) belongs to no band"
    }
    set band [dict get $unit_band $unit]
    dict set band_area $band [expr {[dict get $band_area $band] + $area}]
}
close $report

set estimated [expr {[dict get $band_area west] + [dict get $band_area centre] + [dict get $band_area east]}]
dict for {band area} $band_area {
    dict set band_area $band [expr {$area * $cell_area / $estimated}]
}

set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set cand_master [[ord::get_db] findMaster fakeram7_256x34]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set cand_width  [ord::dbu_to_microns [$cand_master getWidth]]
set cand_height [ord::dbu_to_microns [$cand_master getHeight]]

# Macros sit flush with the core edge, so the halo counts on three sides.
set bank_blocked [expr {8 * ($bank_width + 2 * $macro_halo) * ($bank_height + $macro_halo)}]
set cand_blocked [expr {2 * ($cand_width + 2 * $macro_halo) * ($cand_height + $macro_halo)}]
set free_area    [expr {$core_width * $core_height - $bank_blocked - $cand_blocked}]

# Every band is sized for the same density. R10's centre band, sized for
# 0.36, stayed sparse while the outer bands packed and held 78 % of the
# router's violations.
set band_density [expr {$cell_area / $free_area}]
set centre_free  [expr {[dict get $band_area centre] / $band_density}]
set outer_free   [expr {$free_area - $centre_free}]
set west_share   [expr {[dict get $band_area west] / ([dict get $band_area west] + [dict get $band_area east])}]
set west_width   [expr {$outer_free * $west_share / $core_height}]
set east_width   [expr {($outer_free * (1 - $west_share) + $cand_blocked) / $core_height}]
set centre_width [expr {$core_width - $west_width - $east_width}]

set centre_least [expr {4 * ($pocket_width + $bank_width + $macro_halo)}]
if {$centre_width < $centre_least} {
    set shortfall    [expr {$centre_least - $centre_width}]
    set west_width   [expr {$west_width - $shortfall * $west_share}]
    set east_width   [expr {$east_width - $shortfall * (1 - $west_share)}]
    set centre_width $centre_least
}

set west_x1   [expr {round(($core_x0 + $west_width) / $site_width) * $site_width}]
set centre_x1 [expr {round(($west_x1 + $centre_width) / $site_width) * $site_width}]
set bank_slot [expr {floor(($centre_x1 - $west_x1) / 4 / $site_width) * $site_width}]

# The band edges stay in the database for the floorplan check.
odb::dbDoubleProperty_create $block west_band_x1   $west_x1
odb::dbDoubleProperty_create $block centre_band_x1 $centre_x1

set file [open $reports_dir/floorplan_bands.txt w]
puts $file [format "%-8s %10s %10s %10s %10s" band x0_um x1_um cells_um2 density]
foreach {band x0 x1 macros_blocked} [list \
        west   $core_x0   $west_x1   0 \
        centre $west_x1   $centre_x1 $bank_blocked \
        east   $centre_x1 $core_x1   $cand_blocked] {
    set free [expr {($x1 - $x0) * $core_height - $macros_blocked}]
    puts $file [format "%-8s %10.3f %10.3f %10.1f %10.3f" $band $x0 $x1 [dict get $band_area $band] [expr {[dict get $band_area $band] / $free}]]
}
puts $file [format "core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilisation %.3f" \
    $core_width $core_height $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $file

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Banks 0 to 3 run west to east along the north edge and 4 to 7 along the
# south edge. Each pin edge faces its own pocket to the west.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeregfile_128x64"} {
        if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
            error "floorplan: bank $name has no g_bank index"
        }
        set column [expr {$index % 4}]
        set x [expr {$west_x1 + $column * $bank_slot + $pocket_width}]
        if {$index < 4} {
            place_macro -macro_name $name -location [list $x [expr {$core_y1 - $bank_height}]] -orientation MX
        } else {
            place_macro -macro_name $name -location [list $x $core_y0] -orientation R0
        }
    } elseif {$master eq "fakeram7_256x34"} {
        if {![regexp {g_cand\\?\[(\d+)\\?\]} $name -> index]} {
            error "floorplan: candidate RAM $name has no g_cand index"
        }
        # Candidate RAMs face east, towards the candidate unit and sampler.
        set x [expr {$centre_x1 + $macro_halo}]
        if {$index == 0} {
            place_macro -macro_name $name -location [list $x [expr {$core_y1 - $cand_height}]] -orientation R180
        } else {
            place_macro -macro_name $name -location [list $x $core_y0] -orientation MY
        }
    }
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set west_pins {}
set east_pins {}
for {set lane 0} {$lane < 16} {incr lane} {
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend west_pins "lg_data\[$bit\]"
        lappend east_pins "sl_data\[$bit\]"
    }
    lappend west_pins "lg_pmask\[$lane\]"
}
lappend west_pins lg_valid lg_last lg_ready desc_valid desc_ready desc_last
for {set bit 0} {$bit < 64} {incr bit} {
    lappend west_pins "desc_data\[$bit\]"
}
lappend east_pins sl_valid sl_last sl_ready res_valid res_ready
for {set bit 0} {$bit < 32} {incr bit} {
    lappend east_pins "res_data\[$bit\]"
}

set apb_pins {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend apb_pins "apb_paddr\[$bit\]"
}
foreach bus {apb_pwdata apb_prdata} {
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend apb_pins "$bus\[$bit\]"
    }
}
lappend apb_pins apb_pready apb_pslverr

# The west, east and APB pins are spread evenly along their stretch of edge,
# lane 0 at the south. Packed at the pin placer's minimum pitch, R10's west
# pins left 1,792 of the router's 5,289 violations in one corner.
proc spread_pins {pins edge layer from to} {
    global die_width die_height
    set track_offset 0.012
    set track_pitch  0.048
    set step [expr {($to - $from) / ([llength $pins] - 1)}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + $index * $step}]
        set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
        switch $edge {
            west  { place_pin -pin_name $pin -layer $layer -location [list 0 $along] -pin_size {0.084 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $pin -layer $layer -location [list $die_width $along] -pin_size {0.084 0.024} -force_to_die_boundary }
            north { place_pin -pin_name $pin -layer $layer -location [list $along $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
        }
        incr index
    }
}
spread_pins $west_pins west  M4 [expr {$core_y0 + 2}] [expr {$core_y1 - 2}]
spread_pins $east_pins east  M4 [expr {$core_y0 + 2}] [expr {$core_y1 - 2}]
spread_pins $apb_pins  north M5 [expr {$core_x0 + 2}] [expr {$west_x1 - 2}]

# Clock and reset enter at the centre of the north edge. The scan pins are
# spread over the north edge east of the APB group.
set die_top    $die_height
set middle     [expr {$die_width / 2}]
set m5_track   0.048
set pin_x      [expr {0.012 + round(($middle - 0.012) / $m5_track) * $m5_track}]
place_pin -pin_name clk   -layer M5 -location [list [expr {$pin_x - 10 * $m5_track}] $die_top] -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$pin_x + 10 * $m5_track}] $die_top] -pin_size {0.024 0.192} -force_to_die_boundary

set scan_pins {scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_x0   [expr {$west_x1 + 2}]
set scan_x1   [expr {$core_x1 - 2}]
set scan_step [expr {($scan_x1 - $scan_x0) / ([llength $scan_pins] - 1)}]
set index 0
foreach pin $scan_pins {
    set x [expr {$scan_x0 + $index * $scan_step}]
    if {abs($x - $pin_x) < 1.0} {
        set x [expr {$pin_x + ($x < $pin_x ? -1.0 : 1.0)}]
    }
    set x [expr {0.012 + round(($x - 0.012) / $m5_track) * $m5_track}]
    place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
}

place_pins -hor_layers [dict get $side_layers west] -ver_layers [dict get $side_layers north] -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $results_dir/2_1_floorplan.odb
