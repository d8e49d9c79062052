# ----------------------------------------------------------------------------
# spares.tcl : spare cell clusters over the core
# ----------------------------------------------------------------------------

# Sourced after the first global placement. Each cluster fills two rows
# side by side, inputs on one tie-low cell, outputs open, clock pins tied
# as well, so that neither the scan chains nor the clock tree take them.
# The cells are fixed in place before the incremental placement, which
# then moves the logic out of their way.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc spare_um {value} { return [expr {round($value * $::dbu)}] }

# Obstacles: fixed cells, macros with their halo, blockages and the strip
# in front of each macro's pin face
set obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo_x [spare_um $macro_halo_x]
        set halo_y [spare_um $macro_halo_y]
        lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                               [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        # The strip in front of the edge that holds the signal pins
        set sum_x 0
        set sum_y 0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} continue
            incr sum_x $pin_x
            incr sum_y $pin_y
            incr pins
        }
        if {!$pins} { error "spares: macro [$inst getName] has no placed signal pin" }
        set mean_x [expr {$sum_x / $pins}]
        set mean_y [expr {$sum_y / $pins}]
        set clear [spare_um $spare_face_clear]
        set edges [list \
            [expr {$mean_x - [$box xMin]}] [list [expr {[$box xMin] - $clear}] [$box yMin] [$box xMin] [$box yMax]] \
            [expr {[$box xMax] - $mean_x}] [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clear}] [$box yMax]] \
            [expr {$mean_y - [$box yMin]}] [list [$box xMin] [expr {[$box yMin] - $clear}] [$box xMax] [$box yMin]] \
            [expr {[$box yMax] - $mean_y}] [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clear}]]]
        set face ""
        foreach {distance strip} $edges {
            if {$face eq "" || $distance < $nearest} {
                set face $strip
                set nearest $distance
            }
        }
        lappend obstacles $face
    } elseif {[$inst isFixed]} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

# Cells of one cluster, split into two rows of about equal width
set members {}
dict for {master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set i 0} {$i < $count} {incr i} { lappend members $master }
}
lappend members [$db findMaster $spare_tie]
set total_width 0
foreach master $members { incr total_width [$master getWidth] }
set row_members {{} {}}
set row_widths {0 0}
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $members] {
    set side [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    lset row_members $side [concat [lindex $row_members $side] $master]
    lset row_widths $side [expr {[lindex $row_widths $side] + [$master getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# Rows by their bottom edge
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[[lindex [dict get $rows [lindex $row_ys 0]] 0] getSite] getWidth]

proc spare_row_at {y x0 x1} {
    if {![dict exists $::rows $y]} { return "" }
    foreach row [dict get $::rows $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} { return $row }
    }
    return ""
}

# A legal spot for a cluster near a grid point, searched outward by rows
# and sites, or {} where none lies within half a pitch
proc spare_spot {x y} {
    set reach [spare_um [expr {$::spare_pitch / 2.0}]]
    set best {}
    set best_distance 0
    foreach row_y $::row_ys {
        if {abs($row_y - $y) > $reach} continue
        set upper [expr {$row_y + $::row_height}]
        if {![dict exists $::rows $upper]} continue
        for {set dx 0} {$dx <= $reach} {incr dx $::site_width} {
            foreach sx [list [expr {$x - $dx}] [expr {$x + $dx}]] {
                set row [spare_row_at $row_y $sx [expr {$sx + $::cluster_width}]]
                if {$row eq ""} continue
                set origin [[$row getBBox] xMin]
                set sx [expr {$origin + (($sx - $origin) / $::site_width) * $::site_width}]
                set x1 [expr {$sx + $::cluster_width}]
                if {[spare_row_at $upper $sx $x1] eq ""} continue
                if {![spare_free $sx $row_y $x1 [expr {$upper + $::row_height}]]} continue
                set distance [expr {abs($sx - $x) + abs($row_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $sx $row_y]
                    set best_distance $distance
                }
                break
            }
            if {$best ne ""} break
        }
    }
    return $best
}

# Clusters on the grid
set core [$block getCoreArea]
set pitch [spare_um $spare_pitch]
set cluster 0
set spare_count 0
set spare_area 0
set spare_flops 0
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
    for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
        set spot [spare_spot $gx $gy]
        if {$spot eq ""} continue
        lassign $spot x0 y0
        set name [format "%sc%02d" $spare_prefix $cluster]
        set tie_net [odb::dbNet_create $block ${name}_tie]
        set index 0
        foreach side {0 1} {
            set y [expr {$y0 + $side * $row_height}]
            set row [spare_row_at $y $x0 [expr {$x0 + $cluster_width}]]
            set x $x0
            foreach master [lindex $row_members $side] {
                set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $name \
                    [string map {_ASAP7_75t_R ""} [$master getName]] $index]]
                incr index
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                    if {[$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
                    if {[$master getName] eq $spare_tie && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net }
                }
                if {[$master isSequential]} { incr spare_flops }
                incr x [$master getWidth]
                incr spare_count
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
            }
        }
        incr cluster
    }
}

set_dont_touch [get_cells ${spare_prefix}*]
set_dont_touch [get_nets ${spare_prefix}*]

set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
puts [format "spares: %d clusters, %d cells (%d flip-flops), %.1f um2, %.2f%% of the standard-cell area" \
    $cluster $spare_count $spare_flops [expr {$spare_area / double($dbu * $dbu)}] \
    [expr {100.0 * $spare_area / $cell_area}]]
