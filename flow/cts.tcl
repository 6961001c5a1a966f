# Clock tree, SRAM clock pins and hold repair
source flow/setup.tcl
set db [ord::get_db]
set block_db [ord::get_db_block]

# SRAM clock gates beside their pins
# Each SRAM is clocked through a gate of its own. The gate stands just below
# the SRAM's clock pin, and the builder balances the gate's net with the
# registers' like any other gated net, so the pin keeps the tree's insertion
# and skew. Without the gate the builder gave the SRAMs a macro tree of their
# own, clocked well ahead of the registers around them.
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set pin [$inst findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "SRAM [$inst getName] is not clocked through a clock gate"
    }
    set gate [$driver getInst]
    lassign [$pin getAvgXY] found x y
    $gate setLocation $x [expr {$y - [ord::microns_to_dbu [expr {$sram_halo + 1.0}]]}]
    $gate setPlacementStatus PLACED
}
detailed_placement

# lanes' first stage one buffer late
# The column sums are the block's deepest logic, from the current-block and tap
# registers to the lanes' first stage, and the stage after it keeps more than
# 30 ps. A buffer ahead of each first-stage gate's clock pin makes that stage
# capture later, so repair behind the tree buffers those paths less.
set late_gates [get_cells $late_capture_gates]
if {[llength $late_gates] != 8} { error "late capture: [llength $late_gates] gates match '$late_capture_gates', not 8" }
foreach gate $late_gates {
    set clock [get_pins [get_full_name $gate]/CLK]
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    insert_buffer -buffer_cell $late_capture_buffer -load_pins $clock \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name late_capture
}
detailed_placement

# tree
# A hook may add the tool's own limits (skew, slew) to the options.
set tree_options {}
run_hook before_tree
source flow/repair_record.tcl
set gates_placed [record_gate_places]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_buffer $clock_leaf_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$tree_options
set gate_moves [record_gate_moves $gates_placed [record_gate_places]]

# SRAM clock pins one buffer later
# Each gate drives its SRAM pin directly, so the pins arrive about a buffer
# level ahead of the registers' leaves (200 against up to 256 ps at SS in
# release 1.3). That early edge set the skew, and the read data's hold against
# the window slots took about 5,700 hold buffers. A buffer between each gate
# and its pin, placed beside the gate, moves the pin toward the registers.
proc sta_pin {iterm} {
    get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [sta_pin $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_clock_delay
}
detailed_placement

# SRAM clock pins against the registers
# A pin beyond the slew aim, or clocked outside the flip-flops' spread of
# arrivals, stops the flow here rather than at the clock check.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set times {}
foreach pin [all_registers -clock [get_clocks $clock_pin] -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} continue
    lappend times $time
}
set times [lsort -real $times]
set earliest [lindex $times 0]
set latest [lindex $times end]
puts [format "SRAM clocks: flip-flops from %.1f to %.1f ps over %d pins" $earliest $latest [llength $times]]
set misses {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set pin [sta_pin [$inst findITerm clk]]
    set arrival [get_property $pin arrival_max_rise]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts [format "SRAM clocks: %s arrival %.1f ps, slew %.1f ps" [$inst getName] $arrival $slew]
    if {$slew > $sram_clock_slew || $arrival < $earliest || $arrival > $latest} {
        lappend misses [$inst getName]
    }
}
if {[llength $misses]} {
    error [format "SRAM clock pins beyond %.0f ps of slew or outside %.1f to %.1f ps: %s" \
        $sram_clock_slew $earliest $latest [join $misses]]
}
run_hook after_tree

# tree slew aim
# The builder aims at the registers' clock pins alone. A tree buffer whose
# loads see more than the aim at the placement's wire estimate steps up one
# size, up to three times. The routed figures are measured by the own clock
# check.
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set upsized 0
    foreach net [$block_db getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta_pin $iterm]
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {[string is double -strict $slew] && $slew > $worst && $slew < 1e6} { set worst $slew }
            }
        }
        if {$worst <= $clock_slew_aim} continue
        set step [lsearch -exact $clock_upsize $size]
        if {$step < 0 || $step == [llength $clock_upsize] - 1} {
            puts [format "tree slew: %s (%s) sees %.1f ps and has no larger size" [$inst getName] $master $worst]
            continue
        }
        replace_cell [get_cells [string map {\\ ""} [$inst getName]]] [lindex $clock_upsize [expr {$step + 1}]]_ASAP7_75t_$vt
        incr upsized
    }
    puts "tree slew: round $round, $upsized buffers sized up for a $clock_slew_aim ps aim"
    if {!$upsized} break
}
detailed_placement

source flow/scan_lockup.tcl
detailed_placement

# timing with the tree
# The port budgets count from the mean clock arrival, which the constraints take
# from the built tree, so they are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
run_hook before_tree_repair
# The tree's worst paths before repair, and the cells that each repair changes
file delete $stage_dir/repair_changes.txt
set tree_worst [record_worst_paths $stage_dir/tree_paths.txt 20]
set tree_gate_worst [record_gate_enable_slack]
set before_repair [record_snapshot]
repair_setup_few_cells
set after_setup [record_snapshot]
set setup_changed [record_changes $stage_dir/repair_changes.txt $before_repair $after_setup setup]
repair_hold $hold_margin
set hold_changed [record_changes $stage_dir/repair_changes.txt $after_setup [record_snapshot] hold]
detailed_placement
check_placement

run_hook after_cts
source flow/report.tcl
report_stage cts
set summary [open $stage_dir/summary.txt a]
puts $summary [format "tree_setup_wns_ps %.1f" $tree_worst]
puts $summary [format "tree_gate_enable_wns_ps %.1f" $tree_gate_worst]
puts $summary [format "tree_gate_move_max_um %.1f" [lindex $gate_moves 0]]
puts $summary "tree_gates_moved_over_20um [lindex $gate_moves 1]"
puts $summary "repair_setup_changed $setup_changed"
puts $summary "repair_hold_changed $hold_changed"
close $summary
report_clock_skew > $stage_dir/clock_skew.txt
report_clock_latency > $stage_dir/clock_latency.txt
write_db $stage_dir/$block.odb
write_def $stage_dir/$block.def
write_verilog -remove_cells [list $tap_cell] $stage_dir/$block.v
