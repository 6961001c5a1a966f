# Functional ECO of release 1.1 on release 1.0's routed database: the edits of
# scripts/eco_cones.py, new cells legalized around held ones, changed nets
# routed incrementally
source flow/setup.tcl
set block_db [ord::get_db_block]

proc eco_remove {name} {
    set inst [$::block_db findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name to remove" }
    lappend ::eco_removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}

proc eco_add {name master x y} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    if {[$::block_db findInst $name] ne "NULL"} { error "eco: cell $name exists already" }
    set inst [odb::dbInst_create $::block_db $cell $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_new_cells $name
}

proc eco_connect {name pin net_name} {
    set inst [$::block_db findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
    set net [$::block_db findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block_db $net_name] }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# The router follows every change from here to the end of the incremental session.
global_route -start_incremental

# edits
set eco_removed {}
set eco_new_cells {}
source $::env(EDITS)
set removed_nets 0
foreach net [$block_db getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
global_connect
puts "eco: [llength $eco_removed] cells removed, [llength $eco_new_cells] added, $removed_nets empty nets removed"

# placement
# Every released cell is locked while the new ones are legalized, so only new
# cells take sites, and fillers give way where they land.
set eco_new_cells [lsort $eco_new_cells]
remove_fillers
set held {}
foreach inst [$block_db getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $eco_new_cells [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
global_connect
check_placement

# routing of the nets whose pins changed
set rerouted 0
foreach name $eco_touched_nets {
    set net [$block_db findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.txt
set router_violations [detailed_route_num_drvs]
check_placement

# outputs
set report [open $stage_dir/edits.txt w]
puts $report "cells_removed [llength $eco_removed]"
puts $report "cells_added [llength $eco_new_cells]"
puts $report "nets_cleared $rerouted"
puts $report "router_violations $router_violations"
foreach line $eco_removed { puts $report "removed $line" }
foreach name $eco_new_cells { puts $report "added $name [[[$block_db findInst $name] getMaster] getName]" }
close $report
set channel [open $stage_dir/new_cells.txt w]
puts $channel [join $eco_new_cells "\n"]
close $channel

write_db $stage_dir/$block.odb
write_def $stage_dir/$block.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $stage_dir/$block.v

extract_for_timing $platform_dir/rcx_patterns.rules
source flow/report.tcl
report_stage route
set summary [open $stage_dir/summary.txt a]
puts $summary "router_violations $router_violations"
close $summary
