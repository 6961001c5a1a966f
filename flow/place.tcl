# Placement: scan chains, pins, timing-driven placement and repair
source flow/setup.tcl

source flow/regions.tcl
source flow/spares.tcl

# metal revision straps
# Every cell of the ID register's straps is dont_touch, with its nets, so no
# stage removes, sizes or swaps them. Each bit's spare tie stands beside its
# buffer once the cells are placed.
set straps [get_cells -hierarchical $id_strap_cells]
if {[llength $straps] != 24} { error "straps: [llength $straps] cells match '$id_strap_cells', not 24" }
foreach cell $straps {
    set inst [sta::sta_to_db_inst $cell]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
    }
}

# first global placement, for the placer's scan chains
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl

# timing-driven placement
global_placement -timing_driven -density $place_density

# clock gates beside their registers
# The placer leaves clock nets out, so a gate stands by the logic of its enable,
# and the tree builder later moves it to its registers with the enable wire
# left behind: slot 0's write gate moved 250 um in release 1.6 and its enable,
# driven by an INVx1, missed setup by 268 ps behind the tree. Each gate now
# moves to the centre of its registers, or just below its SRAM's clock pin,
# and stays there while the placer places the rest again around it.
source flow/gate_places.tcl
set moved_gates [place_gates_at_sinks]
global_placement -incremental -timing_driven -density $place_density
foreach gate $moved_gates { $gate setPlacementStatus PLACED }

# straps beside their buffers
# Each bit's tie-low stands just left of its buffer and its tie-high just
# right, and all three are locked once legal, so a strap move stays a few um.
set block_db [ord::get_db_block]
set strap_buffers {}
foreach cell $straps {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match TIE* [[$inst getMaster] getName]]} continue
    lappend strap_buffers $inst
    lassign [$inst getLocation] x y
    foreach {suffix side} {tie_low -1 tie_high 1} {
        regsub {\.gate$} [$inst getName] ".$suffix" tie_name
        set tie [$block_db findInst $tie_name]
        if {$tie eq "NULL"} { error "straps: no cell $tie_name beside [$inst getName]" }
        set offset [expr {$side < 0 ? -[[$tie getMaster] getWidth] : [[$inst getMaster] getWidth]}]
        $tie setLocation [expr {$x + $offset}] $y
    }
}
detailed_placement
foreach buffer $strap_buffers {
    set box [$buffer getBBox]
    foreach suffix {tie_low tie_high} {
        regsub {\.gate$} [$buffer getName] ".$suffix" tie_name
        set tie [$block_db findInst $tie_name]
        set tie_box [$tie getBBox]
        set gap [expr {max(0, max([$tie_box xMin] - [$box xMax], [$box xMin] - [$tie_box xMax])) + abs([$tie_box yMin] - [$box yMin])}]
        if {$gap > [ord::microns_to_dbu $strap_reach]} {
            error [format "straps: %s stands %.2f um from its buffer" $tie_name [ord::dbu_to_microns $gap]]
        }
        $tie setPlacementStatus LOCKED
    }
    $buffer setPlacementStatus LOCKED
}

# chains by clock gate, on the placed flip-flops
wire_chains [gate_chains [gate_members]]

# ports and electrical limits
# scan_en is held by case analysis in the functional constraints, so its net is
# buffered only on request; it reaches every flip-flop and needs a tree.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design_case_ports
detailed_placement

# setup
# The clock tree costs the lanes' paths about 34 ps of this slack (their
# capture clocks arrive 3 to 12 ps ahead of their launch clocks, and the
# derate on the unshared clock paths takes the rest), so placement repairs to
# that margin and the repair behind the tree has a few hundred cells to change.
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

run_hook after_place
source flow/report.tcl
report_stage place
write_db $stage_dir/$block.odb
write_def $stage_dir/$block.def
write_verilog -remove_cells [list $tap_cell] $stage_dir/$block.v
