# ============================================================================
# check_floorplan.tcl
# Floorplan targets of alcor_smp against the placed design
# ============================================================================

set script_dir  [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set floorplan   [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results_dir/2_floorplan.odb"}]
set placed      [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results_dir/3_place.odb"}]
set stage       [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "place"}]
if {$stage ni {place global_place}} {
    error "check_floorplan: PLACED_STAGE is $stage, not place or global_place"
}
source $script_dir/../flow/settings.tcl

set passed     0
set failed     0
set not_judged 0

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-28s %s" $name $detail]
    }
}

proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_micron}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilisation 0.54
set lowest_utilisation 0.53
set target_aspect      1.5
set target_edges {
    lg_     west
    desc_   west
    sl_     east
    res_    east
    apb_    north
    scan_   north
    clk     north
    rst_n   north
}
set target_layers {
    west    {M4 M6}
    east    {M4 M6}
    north   {M5}
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

judge settings_utilisation [expr {$utilisation == $target_utilisation}] "utilisation $utilisation"
judge settings_aspect      [expr {$aspect_ratio == $target_aspect}] "aspect $aspect_ratio"
judge settings_pin_edges   [expr {$pin_edges eq $target_edges}] "edges by prefix"
judge settings_pin_layers  [expr {$side_layers eq $target_layers}] "layers by edge"
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    set low  [lsearch $layer_order [lindex $layers 0]]
    set high [lsearch $layer_order [lindex $layers 1]]
    judge settings_${kind}_layers [expr {$low >= 0 && $high >= $low && $high <= [lsearch $layer_order M7]}] "$kind [join $layers -]"
}

# ----------------------------------------------------------------------------
# Utilisation at the floorplan
# ----------------------------------------------------------------------------

if {![file exists $floorplan]} {
    error "check_floorplan: $floorplan is missing"
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set dbu_per_micron [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set area       0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $cell}]
    } else {
        set area [expr {$area + $cell}]
    }
}
set core_area      [expr {[um [$core dx]] * [um [$core dy]]}]
set with_spares    [expr {($area + $spare_area) / $core_area}]
set without_spares [expr {$area / $core_area}]
judge utilisation [expr {$with_spares <= $target_utilisation + 1e-6 && $with_spares >= $lowest_utilisation - 1e-6}] \
    [format "%.5f with spares, %.5f without (cells and macros over core, taps aside)" $with_spares $without_spares]
odb::dbDatabase_destroy $floorplan_db

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

if {![file exists $placed]} {
    error "check_floorplan: $placed is missing"
}
read_db $placed
set block [ord::get_db_block]
set dbu_per_micron [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set aspect [expr {double([$core dx]) / [$core dy]}]
judge aspect [expr {abs($aspect - $target_aspect) <= 0.01}] [format "%.3f (%.2f x %.2f um core)" $aspect [um [$core dx]] [um [$core dy]]]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
judge all_placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {box die} {
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

set wrong_edge  {}
set wrong_layer {}
set position    [dict create]
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set want  ""
    foreach {prefix edge} $target_edges {
        if {[string match $prefix* $name]} {
            set want $edge
            break
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] == 0} {
        lappend wrong_edge "$name:unplaced"
        continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set edge  [pin_edge $box $die]
    set layer [[$box getTechLayer] getName]
    if {$want eq "" || $edge ne $want} {
        lappend wrong_edge "$name:$edge"
    }
    if {$want ne "" && $layer ni [dict get $target_layers $want]} {
        lappend wrong_layer "$name:$layer"
    }
    dict set position $name [expr {($edge eq "north") ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}
judge pin_sides  [expr {[llength $wrong_edge] == 0}] "[llength $wrong_edge] off their edge [lrange $wrong_edge 0 5]"
judge pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] on another layer [lrange $wrong_layer 0 5]"

# Buses run in bit order from south to north, lane 0 at the south.
foreach bus {lg_data sl_data desc_data res_data} {
    set out_of_order 0
    set last -1
    for {set bit 0} {[dict exists $position "$bus\[$bit\]"]} {incr bit} {
        set here [dict get $position "$bus\[$bit\]"]
        if {$here <= $last} {
            incr out_of_order
        }
        set last $here
    }
    judge bus_order_$bus [expr {$bit > 0 && $out_of_order == 0}] "$bit bits, $out_of_order out of order"
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {clk rst_n} {
    set offset [expr {[dict exists $position $name] ? abs([dict get $position $name] - $middle) : 1e9}]
    judge centre_$name [expr {[um $offset] <= 2.0}] [format "%.2f um from the middle of the north edge" [um $offset]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set west_x1   [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block west_band_x1] getValue]]
set centre_x1 [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block centre_band_x1] getValue]]

set macros {}
set banks  [dict create]
set cands  [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeregfile_128x64" && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        dict set banks $index $inst
    } elseif {$master eq "fakeram7_256x34" && [regexp {g_cand\\?\[(\d+)\\?\]} $name -> index]} {
        dict set cands $index $inst
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
judge macro_count [expr {[dict size $banks] == 8 && [dict size $cands] == 2 && [llength $macros] == 10}] \
    "[dict size $banks] banks, [dict size $cands] candidate RAMs, [llength $macros] macros"

set pocket [ord::microns_to_dbu $pocket_width]
dict for {index inst} $banks {
    set box    [$inst getBBox]
    set north  [expr {$index < 4}]
    set orient [expr {$north ? "MX" : "R0"}]
    set flush  [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set inside [expr {[$box xMin] >= $west_x1 + $pocket && [$box xMax] <= $centre_x1}]
    set order  1
    if {$index % 4 != 0} {
        set previous [[dict get $banks [expr {$index - 1}]] getBBox]
        set order    [expr {[$previous xMax] + $pocket <= [$box xMin]}]
    }
    judge bank_$index [expr {[$inst getOrient] eq $orient && $flush && $inside && $order && [$inst isFixed]}] \
        [format "%s at (%.2f, %.2f), %s edge, pocket %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
            [expr {$north ? "north" : "south"}] [expr {$order ? "clear" : "blocked"}]]
}
dict for {index inst} $cands {
    set box    [$inst getBBox]
    set north  [expr {$index == 0}]
    set orient [expr {$north ? "R180" : "MY"}]
    set flush  [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set inside [expr {[$box xMin] >= $centre_x1 && [$box xMax] <= [$core xMax]}]
    judge cand_$index [expr {[$inst getOrient] eq $orient && $flush && $inside && [$inst isFixed]}] \
        [format "%s at (%.2f, %.2f) in the east band" [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row and no standard cell may reach into a macro or its halo.
set halo      [expr {[ord::microns_to_dbu $macro_halo] - 1}]
set keepouts  {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box keepouts} {
    foreach area $keepouts {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}
set rows_in 0
foreach row [$block getRows] {
    incr rows_in [overlaps [$row getBBox] $keepouts]
}
set cells_in 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr cells_in [overlaps [$inst getBBox] $keepouts]
}
judge keepout_rows  [expr {$rows_in == 0}] "$rows_in rows inside a macro halo"

# Global placement leaves cells over the macros and their halos until the
# legaliser moves them onto rows (tie cells, for example, sit on the macro
# pins that they drive), so cells are judged on the legalised database.
if {$stage eq "place"} {
    judge keepout_cells [expr {$cells_in == 0}] "$cells_in cells inside a macro halo"
} else {
    incr not_judged
    puts [format "N/A   %-28s %s" keepout_cells "$cells_in cells inside a macro halo before legalisation, judged after it"]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set recorded [dict create]
foreach {name type} {spare_clusters Int spare_cells Int spare_pitch_x Double spare_pitch_y Double} {
    set property [odb::db${type}Property_find $block $name]
    dict set recorded $name [expr {$property eq "NULL" ? -1 : [$property getValue]}]
}

set spares   {}
set clusters [dict create]
set strays   0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend spares $inst
    if {[regexp {^spare_c\d+_r\d+(?=_)} [$inst getName] prefix]} {
        dict lappend clusters $prefix $inst
    } else {
        incr strays
    }
}
set spare_count   [llength $spares]
set cluster_count [dict size $clusters]
set record [expr {[dict get $recorded spare_cells] < 0 ? "none on the block" :
                  "block records [dict get $recorded spare_cells] in [dict get $recorded spare_clusters]"}]
judge spare_count [expr {$spare_count > 0 && $strays == 0 && $spare_count == [dict get $recorded spare_cells] &&
                         $cluster_count == [dict get $recorded spare_clusters]}] \
    "$spare_count cells in $cluster_count clusters, $strays outside a cluster, $record"

# Cluster contents
set mix [dict create TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1]
foreach {kind count} $spare_mix {
    dict incr mix ${kind}_ASAP7_75t_L $count
}
set mix       [lsort -stride 2 $mix]
set off_mix   {}
set few_flops {}
dict for {prefix members} $clusters {
    set found [dict create]
    set flops 0
    foreach inst $members {
        set master [[$inst getMaster] getName]
        dict incr found $master
        if {[string match SDFH* $master]} {
            incr flops
        }
    }
    if {[lsort -stride 2 $found] ne $mix} {
        lappend off_mix $prefix
    }
    if {$flops < 2} {
        lappend few_flops $prefix
    }
}
judge spare_mix   [expr {$cluster_count > 0 && [llength $off_mix] == 0}] \
    "[llength $off_mix] of $cluster_count clusters off the mix [lrange $off_mix 0 3]"
judge spare_flops [expr {$cluster_count > 0 && [llength $few_flops] == 0}] \
    "[llength $few_flops] of $cluster_count clusters with fewer than two scan flops [lrange $few_flops 0 3]"

# Grid
set pitch_x [dict get $recorded spare_pitch_x]
set pitch_y [dict get $recorded spare_pitch_y]
set pitches [lmap pitch [list $pitch_x $pitch_y] {if {$pitch < 0} {string cat none} else {format %.2f $pitch}}]
judge spare_pitch [expr {$pitch_x > 0 && $pitch_y > 0 && $pitch_x <= $spare_pitch + 1e-6 && $pitch_y <= $spare_pitch + 1e-6}] \
    "[join $pitches { x }] um, at most $spare_pitch um"

# Rows and taps move a cluster off its grid point by a few tenths of a micron.
set grid_tolerance 1.0
set channel_x0 $west_x1
set channel_x1 $centre_x1
set channel_y0 [$core yMax]
set channel_y1 [$core yMin]
if {[dict size $banks] == 8} {
    set channel_y0 [tcl::mathfunc::max {*}[lmap index {4 5 6 7} {[[dict get $banks $index] getBBox] yMax}]]
    set channel_y1 [tcl::mathfunc::min {*}[lmap index {0 1 2 3} {[[dict get $banks $index] getBBox] yMin}]]
}
set off_grid   {}
set worst      0.0
set in_channel 0
dict for {prefix members} $clusters {
    scan $prefix spare_c%d_r%d column row
    set x0 [$core xMax]
    set y0 [$core yMax]
    set x1 [$core xMin]
    set y1 [$core yMin]
    foreach inst $members {
        set box [$inst getBBox]
        set x0  [expr {min($x0, [$box xMin])}]
        set y0  [expr {min($y0, [$box yMin])}]
        set x1  [expr {max($x1, [$box xMax])}]
        set y1  [expr {max($y1, [$box yMax])}]
    }
    set point_x [expr {[um [$core xMin]] + ($column + 0.5) * $pitch_x}]
    set point_y [expr {[um [$core yMin]] + ($row + 0.5) * $pitch_y}]
    set offset  [expr {max(abs([um [expr {$x0 + $x1}]] / 2 - $point_x), abs([um [expr {$y0 + $y1}]] / 2 - $point_y))}]
    set worst   [expr {max($worst, $offset)}]
    if {$offset > $grid_tolerance || $point_x > [um [$core xMax]] || $point_y > [um [$core yMax]]} {
        lappend off_grid $prefix
    }
    if {$x0 >= $channel_x0 && $x1 <= $channel_x1 && $y0 >= $channel_y0 && $y1 <= $channel_y1} {
        incr in_channel
    }
}
judge spare_grid    [expr {$cluster_count > 0 && [llength $off_grid] == 0}] \
    [format "%d of %d clusters off their grid point, worst %.2f um %s" [llength $off_grid] $cluster_count $worst [lrange $off_grid 0 3]]
judge spare_channel [expr {$in_channel > 0}] \
    [format "%d clusters between the bank rows (%.2f to %.2f um) of the centre band" $in_channel [um $channel_y0] [um $channel_y1]]

# Status
set movable     0
set loose_cells 0
set keepout     0
foreach inst $spares {
    incr movable     [expr {![$inst isFixed] || ![$inst isPlaced]}]
    incr loose_cells [expr {![$inst isDoNotTouch]}]
    incr keepout     [overlaps [$inst getBBox] $keepouts]
}
set spare_nets 0
set loose_nets 0
foreach net [$block getNets] {
    if {![string match spare_* [$net getName]]} continue
    incr spare_nets
    incr loose_nets [expr {![$net isDoNotTouch]}]
}
judge spare_fixed      [expr {$spare_count > 0 && $movable == 0}] "$movable of $spare_count not fixed in place"
judge spare_dont_touch [expr {$spare_count > 0 && $loose_cells == 0 && $loose_nets == 0}] \
    "$loose_cells of $spare_count cells and $loose_nets of $spare_nets nets without dont-touch"
judge spare_keepout    [expr {$spare_count > 0 && $keepout == 0}] "$keepout inside a macro halo"

# The scan and clock stages join the scan input, scan enable, clock and
# output of each spare flop to nets of the chains and the tree, some of them
# with the prefix, so a net on those pins alone is not judged. Every other
# signal pin of a spare must be on a spare net that reaches spares alone.
set misnamed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set owned  0
    set shared 0
    set others [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]]} {
            incr others
        } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {SI SE CLK QN}} {
            incr shared
        } else {
            incr owned
        }
    }
    set named [string match spare_* [$net getName]]
    if {$owned > 0 ? !$named || $others > 0 : $named && $others > 0 && $shared == 0} {
        lappend misnamed [$net getName]
    }
}
judge spare_prefix [expr {$spare_count > 0 && [llength $misnamed] == 0}] \
    "[llength $misnamed] nets that mix spare and other pins or lack the prefix [lrange $misnamed 0 3]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7, and only the supplies reach M8 and M9.
# This OpenROAD's dbWire has no shape list, so each routed wire is read
# with the wire decoder: a path, point or rectangle is on the decoder's
# present layer, and a via reaches both of its layers.
set top_signal [lsearch $layer_order M7]
set high_signal 0
set high_nets   {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set high 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_ITERM || $opcode == $odb::dbWireDecoder_BTERM || $opcode == $odb::dbWireDecoder_RULE} continue
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via    [$decoder getTechVia]
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via    [$decoder getVia]
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
            set layers [list [[$decoder getLayer] getName]]
        }
        foreach layer $layers {
            if {[lsearch $layer_order $layer] > $top_signal} {
                incr high
            }
        }
    }
    if {$high > 0} {
        incr high_signal $high
        lappend high_nets [$net getName]
    }
}
set supply_high 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[[$sbox getTechLayer] getName] in {M8 M9}} {
                incr supply_high
            }
        }
    }
}
judge signal_layers [expr {$high_signal == 0 && [llength $wrong_layer] == 0}] "$high_signal signal wire steps above M7 on [llength $high_nets] nets [lrange $high_nets 0 3]"
judge supply_layers [expr {$supply_high > 0}] "$supply_high supply shapes on M8 and M9"

puts "$passed passed, $failed failed, $not_judged not judged"
if {$failed > 0} {
    exit 1
}
