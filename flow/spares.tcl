# Spare cells on a grid over the standard-cell area
# Each group sits in one row piece near its grid point, with its own tie cells,
# every input tied and every output left open. The cells are locked and marked
# dont_touch before global placement, so no later stage moves, sizes or removes
# them. The flip-flops' clock is tied low, so the tree builder never sees them.
set block_db [ord::get_db_block]
set db [ord::get_db]

# standard-cell area: the core below the SRAM row's halo, and the two pieces
# beside the row at its ends
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set sram_left $core_right
set sram_right $core_left
set cells_top $core_top
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set box [$inst getBBox]
    set cells_top [expr {min($cells_top, [ord::dbu_to_microns [$box yMin]] - $sram_halo)}]
    set sram_left [expr {min($sram_left, [ord::dbu_to_microns [$box xMin]] - $sram_halo)}]
    set sram_right [expr {max($sram_right, [ord::dbu_to_microns [$box xMax]] + $sram_halo)}]
}
# A piece narrower than row_min_width has no rows, as in the compact outline.
set areas [list [list $core_left $core_bottom $core_right $cells_top]]
if {$sram_left - $core_left >= $row_min_width} { lappend areas [list $core_left $cells_top $sram_left $core_top] }
if {$core_right - $sram_right >= $row_min_width} { lappend areas [list $sram_right $cells_top $core_right $core_top] }

# the cells of a group, in the order they stand in the row
set group_cells {}
foreach {master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} { lappend group_cells $master }
}
set group_width 0
foreach master [concat $group_cells [list $spare_tie_high $spare_tie_low]] {
    set group_width [expr {$group_width + [[$db findMaster $master] getWidth]}]
}

# placed cells of each row, as x ranges in dbu, by the row's bottom
set obstacles {}
foreach inst [$block_db getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach row [$block_db getRows] {
        set row_box [$row getBBox]
        if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
        dict lappend obstacles [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
}

# The first free stretch of a row piece at or after x that holds the group,
# in dbu, or -1.
proc free_start {row x width} {
    global obstacles
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set start [expr {$origin + (($x - $origin) / $site) * $site}]
    if {$start < $origin} { set start $origin }
    set ranges {}
    if {[dict exists $obstacles [$box yMin]]} { set ranges [lsort -integer -index 0 [dict get $obstacles [$box yMin]]] }
    foreach range $ranges {
        lassign $range left right
        if {$right <= $start} continue
        if {$left >= $start + $width} break
        set start [expr {$origin + (($right - $origin + $site - 1) / $site) * $site}]
    }
    if {$start + $width > [$box xMax]} { return -1 }
    return $start
}

set tie_high_master [$db findMaster $spare_tie_high]
set tie_low_master [$db findMaster $spare_tie_low]
set spare_count 0
set spare_area 0
set group 0
set points {}
foreach area $areas {
    lassign $area left bottom right top
    set columns [expr {int(ceil(($right - $left) / $spare_pitch))}]
    set grid_rows [expr {int(ceil(($top - $bottom) / $spare_pitch))}]
    set step_x [expr {($right - $left) / $columns}]
    set step_y [expr {($top - $bottom) / $grid_rows}]
    puts [format "spares: %d x %d groups at %.1f x %.1f um in %s" $columns $grid_rows $step_x $step_y $area]
    for {set grid_y 0} {$grid_y < $grid_rows} {incr grid_y} {
        for {set grid_x 0} {$grid_x < $columns} {incr grid_x} {
            # A staggered row wraps its last point to the area's left edge, so
            # that every group still fits in a row piece of the area.
            set offset [expr {$grid_y % 2 && $columns > 1 ? $spare_row_offset : 0.0}]
            set column [expr {fmod($grid_x + 0.5 + $offset, $columns)}]
            lappend points [list [expr {$left + $column * $step_x}] [expr {$bottom + ($grid_y + 0.5) * $step_y}] $area]
        }
    }
}
foreach point $points {
    lassign $point point_x point_y area
    lassign [lmap value $area { ord::microns_to_dbu $value }] area_left area_bottom area_right area_top
    set x [ord::microns_to_dbu $point_x]
    set y [ord::microns_to_dbu $point_y]

    # nearest row piece of the area that holds the whole group
    set best ""
    set best_distance 0
    foreach row [$block_db getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $area_bottom || [$box yMax] > $area_top} continue
        if {[$box xMax] <= $area_left || [$box xMin] >= $area_right} continue
        set left [free_start $row [expr {max([$box xMin], $x - $group_width / 2)}] $group_width]
        if {$left < 0} continue
        set distance [expr {abs([$box yMin] - $y) + abs($left + $group_width / 2 - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $row $left]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spares: no row holds group $group near its grid point" }
    lassign $best row left
    set bottom [[$row getBBox] yMin]
    set orient [$row getOrient]

    # ties first, then the spare cells
    set prefix [format "spare_%02d" $group]
    set high_net [odb::dbNet_create $block_db ${prefix}_high]
    set low_net [odb::dbNet_create $block_db ${prefix}_low]
    set members [list [list $spare_tie_high tie_high] [list $spare_tie_low tie_low]]
    set index 0
    foreach master $group_cells {
        lappend members [list $master [format "%s_%d" [string tolower [lindex [split $master x_] 0]] $index]]
        incr index
    }
    foreach member $members {
        lassign $member master_name suffix
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block_db $master ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus LOCKED
        set left [expr {$left + [$master getWidth]}]
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]

        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$inst findITerm [$mterm getName]]
            if {$suffix eq "tie_high"} {
                $pin connect $high_net
            } elseif {$suffix eq "tie_low"} {
                $pin connect $low_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                set high 0
                foreach pattern $spare_tie_high_cells {
                    if {[string match $pattern $master_name]} { set high 1 }
                }
                $pin connect [expr {$high ? $high_net : $low_net}]
            }
        }
        $inst setDoNotTouch 1
    }
    set group_left [lindex $best 1]
    dict lappend obstacles $bottom [list $group_left $left]
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
    incr group
}
global_connect
puts [format "spares: %d groups of %d cells, %.1f um2" \
    $group [llength $members] [expr {$spare_area / pow([$block_db getDbUnitsPerMicron], 2)}]]
