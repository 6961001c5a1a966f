# Metal-only ECO: a netlist change made from spare cells, routed on the final layout
# The change file may only reconnect pins, through the procedures below, so no
# cell is added, removed, resized or moved. Only the nets whose pins changed
# lose their wires and are routed again.
source flow/setup.tcl
set block_db [ord::get_db_block]
set touched {}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal ECO: no cell $name" }
    return $inst
}

proc eco_touch {net} {
    global touched
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} { lappend touched $net }
}

# the nearest spare cell of a master that is still unused, by the place of a cell
proc eco_spare {master near} {
    set anchor [eco_find_inst $near]
    lassign [$anchor getLocation] x y
    set best ""
    set best_distance -1
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::spare_name [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {$net ne "NULL" && ![string match $::spare_name [$net getName]]} { set used 1 }
        }
        if {$used} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "metal ECO: no unused spare $master" }
    puts [format "metal ECO: spare %s (%s), %.1f um from %s" [$best getName] $master \
        [ord::dbu_to_microns $best_distance] $near]
    return [$best getName]
}

# pin INST/PIN onto NET, made if it does not exist yet
proc eco_connect {inst_name pin net_name} {
    set block_db [ord::get_db_block]
    set inst [eco_find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal ECO: $inst_name has no pin $pin" }
    set net [$block_db findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block_db $net_name] }
    # The spare cells and their tie nets are dont_touch, so the mark is lifted
    # for the change and put back after it.
    set old [$iterm getNet]
    set marks [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} { lappend marks $old [$old isDoNotTouch] }
    foreach {object mark} $marks { $object setDoNotTouch 0 }
    eco_touch $old
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
    foreach {object mark} $marks { $object setDoNotTouch $mark }
    puts "metal ECO: $inst_name/$pin to $net_name"
}

# a buffer into a net: the driver keeps the net, and its loads move behind the buffer
proc eco_insert_buffer {buffer net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "metal ECO: no net $net_name" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    if {![llength $loads] || [llength [$net getBTerms]]} { error "metal ECO: $net_name has no cell loads alone" }
    foreach load $loads { eco_connect {*}$load ${net_name}_eco }
    eco_connect $buffer A $net_name
    eco_connect $buffer Y ${net_name}_eco
}

# cells and places before the change
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places]

# change and routing
global_route -start_incremental
source $::env(CHANGE)
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.txt
set router_violations [detailed_route_num_drvs]

# The stage fails here on any change to the cells, before the sign-off
# comparison with the base layout.
set after [cell_places]
if {$before ne $after} { error "metal ECO: the cells or their places changed" }

write_db $stage_dir/$block.odb
write_def $stage_dir/$block.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $stage_dir/$block.v

extract_for_timing $platform_dir/rcx_patterns.rules
source flow/report.tcl
report_stage metal_eco
# slew, capacitance and fanout misses, which the change must not add
set limits [open $stage_dir/limits.txt]
set limit_violations [regexp -all {\(VIOLATED\)} [read $limits]]
close $limits
set summary [open $stage_dir/summary.txt a]
puts $summary "router_violations $router_violations"
puts $summary "limit_violations $limit_violations"
puts $summary "nets_touched [llength $touched]"
foreach net $touched { puts $summary "net [$net getName]" }
close $summary
