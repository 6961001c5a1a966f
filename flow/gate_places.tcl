# Clock gates at their loads

# Moves every clock gate to the centre of the registers that it clocks, or
# below the clock pin of the SRAM that it clocks, marks it FIRM and returns
# the gates so moved.
proc place_gates_at_sinks {} {
    global sram_cell sram_halo
    set block_db [ord::get_db_block]
    lassign [ord::get_core_area] core_left core_bottom core_right core_top
    set moved {}
    set distance 0.0
    set farthest 0.0
    foreach inst [$block_db getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set out [$inst findITerm GCLK]
        set net [$out getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] getName] eq $sram_cell} {
                lassign [$iterm getAvgXY] found x y
                set y [expr {$y - [ord::microns_to_dbu [expr {$sram_halo + 1.0}]]}]
            } else {
                lassign [$load getLocation] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set x [expr {max([ord::microns_to_dbu $core_left], min($x, [ord::microns_to_dbu $core_right] - [[$inst getMaster] getWidth]))}]
        set y [expr {max([ord::microns_to_dbu $core_bottom], min($y, [ord::microns_to_dbu $core_top] - [[$inst getMaster] getHeight]))}]
        lassign [$inst getLocation] old_x old_y
        set step [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
        set distance [expr {$distance + $step}]
        set farthest [expr {max($farthest, $step)}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend moved $inst
    }
    puts [format "gate places: %d clock gates moved to their loads, %.1f um on average, %.1f um at most" \
        [llength $moved] [expr {$distance / max(1, [llength $moved])}] $farthest]
    return $moved
}
