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
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set measured  [expr {$area / $core_area}]
judge utilisation [expr {abs($measured - $target_utilisation) <= 0.01}] [format "%.3f (cells and macros over core, taps aside)" $measured]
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
# Layers
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7, and only the supplies reach M8 and M9.
set top_signal [lsearch $layer_order M7]
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set level [lsearch $layer_order [[$shape getTechLayer] getName]]
        if {$level > $top_signal} {
            incr high_signal
        }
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
judge signal_layers [expr {$high_signal == 0 && [llength $wrong_layer] == 0}] "$high_signal signal shapes above M7"
judge supply_layers [expr {$supply_high > 0}] "$supply_high supply shapes on M8 and M9"

puts "$passed passed, $failed failed, $not_judged not judged"
if {$failed > 0} {
    exit 1
}
