# ============================================================================
# spares.tcl
# Spare cell clusters of alcor_smp
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set skip_lef 1
source $flow_dir/setup.tcl
source $flow_dir/settings.tcl

read_db $results_dir/2_2_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

# ----------------------------------------------------------------------------
# Room in the outline
# ----------------------------------------------------------------------------

# The starting utilisation counts the cells of the netlist, the macros and
# the spares over the core, taps aside. The pool takes what the outline
# leaves up to the floorplan's utilisation.
set cell_area  0.0
set macro_area 0.0
set keepouts   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set box [$inst getBBox]
        lappend keepouts [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                               [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core      [$block getCoreArea]
set core_x0   [um [$core xMin]]
set core_y0   [um [$core yMin]]
set core_x1   [um [$core xMax]]
set core_y1   [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set room      [expr {$utilisation * $core_area - $cell_area - $macro_area}]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Each cluster is laid out in two rows, the widest cells first, each to the
# shorter row. Its two tie cells stand at the west end of the rows.
set members {}
set cluster_area 0.0
foreach {kind count} $spare_mix {
    set master [$db findMaster ${kind}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spares: no master ${kind}_ASAP7_75t_L"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend members [list [string tolower [regsub {x\d.*$} $kind {}]]_$i $master [um [$master getWidth]]]
        set cluster_area [expr {$cluster_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set tie_low  [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set cluster_area [expr {$cluster_area + 2 * [um [$tie_low getWidth]] * [um [$tie_low getHeight]]}]

set row_width [list [um [$tie_low getWidth]] [um [$tie_high getWidth]]]
set row_cells [list [list [list tie_lo $tie_low [um [$tie_low getWidth]]]] \
                    [list [list tie_hi $tie_high [um [$tie_high getWidth]]]]]
foreach member [lsort -real -decreasing -index 2 $members] {
    set row [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
    lset row_width $row [expr {[lindex $row_width $row] + [lindex $member 2]}]
    set cells [lindex $row_cells $row]
    lappend cells $member
    lset row_cells $row $cells
}
set cluster_width  [tcl::mathfunc::max {*}$row_width]
set row_height     0.270
set cluster_height [expr {2 * $row_height}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# A cluster is centred on each point of a regular grid over the core, and
# points whose cluster would touch a macro's keep-out are left out. Of the
# grids with a pitch of at most spare_pitch um, the one with the most
# clusters that still fit the room is taken, the squarer pitch on a tie.
proc overlaps {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other a0 b0 a1 b1
    return [expr {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1}]
}

proc grid_points {columns rows} {
    global core_x0 core_y0 core_x1 core_y1 cluster_width cluster_height keepouts
    set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
    set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
            set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
            set box [list [expr {$x - $cluster_width / 2 - 0.5}] [expr {$y - $cluster_height / 2 - 0.5}] \
                          [expr {$x + $cluster_width / 2 + 0.5}] [expr {$y + $cluster_height / 2 + 0.5}]]
            set free 1
            foreach keepout $keepouts {
                if {[overlaps $box $keepout]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend points [list $column $row $x $y]
            }
        }
    }
    return $points
}

set least_columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set least_rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set best ""
for {set columns $least_columns} {$columns < $least_columns + 8} {incr columns} {
    for {set rows $least_rows} {$rows < $least_rows + 8} {incr rows} {
        set points [grid_points $columns $rows]
        set area   [expr {[llength $points] * $cluster_area}]
        if {$area > $room} continue
        set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
        set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
        set skew    [expr {abs($pitch_x - $pitch_y)}]
        if {$best eq "" || [llength $points] > [lindex $best 0] ||
            ([llength $points] == [lindex $best 0] && $skew < [lindex $best 1])} {
            set best [list [llength $points] $skew $columns $rows]
        }
    }
}
if {$best eq ""} {
    error [format "spares: %.1f um2 of room holds no grid of %.1f um2 clusters" $room $cluster_area]
}
lassign $best count skew columns rows
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Rows by their bottom edge, and the taps that stand in each
set row_info [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_info [$box yMin] [list [$row getOrient] [$row getSite]]
}
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}

# Returns the first x from start at which a cell of the width fits in the
# row beside the taps
proc free_x {row_y start width} {
    global taps
    set x $start
    set moved 1
    while {$moved} {
        set moved 0
        if {![dict exists $taps $row_y]} break
        foreach tap [dict get $taps $row_y] {
            lassign $tap tap_x0 tap_x1
            if {$x < $tap_x1 && $tap_x0 < $x + $width} {
                set x $tap_x1
                set moved 1
            }
        }
    }
    return $x
}

set site_dbu   [dbu 0.054]
set row_dbu    [dbu $row_height]
set core_x0_db [$core xMin]
set core_y0_db [$core yMin]
set flop_count 0
set placed     {}
set nets       {}
foreach point [grid_points $columns $rows] {
    lassign $point column row x y
    set prefix [format "spare_c%02d_r%02d" $column $row]
    set first_row [expr {$core_y0_db + int(round(([dbu $y] - $row_dbu - $core_y0_db) / double($row_dbu))) * $row_dbu}]
    set start_x   [expr {$core_x0_db + int(round(([dbu [expr {$x - $cluster_width / 2}]] - $core_x0_db) / double($site_dbu))) * $site_dbu}]

    set low  [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    lappend nets $low $high

    for {set line 0} {$line < 2} {incr line} {
        set row_y [expr {$first_row + $line * $row_dbu}]
        if {![dict exists $row_info $row_y]} {
            error "spares: no row at [um $row_y] um for $prefix"
        }
        set orient [lindex [dict get $row_info $row_y] 0]
        set cursor $start_x
        foreach member [lindex $row_cells $line] {
            lassign $member name master width
            set cursor [free_x $row_y $cursor [$master getWidth]]
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + [$master getWidth]}]
            lappend placed $inst
        }
    }

    # Ties and inputs. The low tie takes the inverters, buffers, NAND gates
    # and the flops' data, the high tie the rest, which keeps each tie near
    # a dozen loads. Scan input and enable are left for the scan stage.
    [[$block findInst ${prefix}_tie_lo] findITerm L] connect $low
    [[$block findInst ${prefix}_tie_hi] findITerm H] connect $high
    foreach inst $placed {
        if {![string match ${prefix}_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} continue
        if {[string match SDFH* $master]} {
            [$inst findITerm D] connect $low
            [$inst findITerm CLK] connect [[$block findBTerm clk] getNet]
            incr flop_count
            continue
        }
        set tie [expr {[regexp {^(INV|BUF|NAND)} $master] ? $low : $high}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie
            }
        }
    }
}

# Supplies first, since global_connect passes over dont-touch cells
global_connect
foreach inst $placed {
    $inst setDoNotTouch 1
}
foreach net $nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Figures for the floorplan check
# ----------------------------------------------------------------------------

set spare_area 0.0
set by_master [dict create]
foreach inst $placed {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr by_master [$master getName]
}
odb::dbIntProperty_create    $block spare_clusters $count
odb::dbIntProperty_create    $block spare_cells    [llength $placed]
odb::dbDoubleProperty_create $block spare_pitch_x  $pitch_x
odb::dbDoubleProperty_create $block spare_pitch_y  $pitch_y

set file [open $reports_dir/spares.txt w]
puts $file [format "grid              %d x %d points, pitch %.2f x %.2f um" $columns $rows $pitch_x $pitch_y]
puts $file [format "clusters          %d (points in macro keep-outs left out)" $count]
puts $file [format "cells             %d, %d of them scan flops" [llength $placed] $flop_count]
puts $file [format "cluster           %.3f um2, %.2f x %.2f um" $cluster_area $cluster_width $cluster_height]
puts $file [format "room              %.1f um2 up to utilisation %.2f" $room $utilisation]
puts $file [format "spare area        %.1f um2" $spare_area]
puts $file [format "utilisation       %.4f without spares, %.4f with spares" \
    [expr {($cell_area + $macro_area) / $core_area}] [expr {($cell_area + $macro_area + $spare_area) / $core_area}]]
puts $file ""
puts $file "cells by master"
dict for {master number} $by_master {
    puts $file [format "  %-26s %5d" $master $number]
}
close $file

write_db $results_dir/2_floorplan.odb
