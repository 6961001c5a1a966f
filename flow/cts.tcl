# Clock tree, SRAM clock pins and hold repair
source flow/setup.tcl
set block_db [ord::get_db_block]

# SRAM clock pins off the net
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flip-flops around them, so their pins wait until the tree stands.
set sram_clocks {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
}

# tree
# A hook may add the tool's own limits (skew, slew) to the options.
set tree_options {}
run_hook before_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$tree_options

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside the nearest leaf buffer of its
# clock, driven from the same net, so it sees the leaves' latency and no leaf
# carries the SRAM's pin and wire on top of its registers.
set tree_cells [concat $clock_buffers $clock_root_buffer]
proc under_root {net root} {
    global tree_cells
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $root} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $tree_cells} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
set leaves {}
foreach {pin net} $sram_clocks {
    if {[dict exists $leaves $net]} continue
    dict set leaves $net {}
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] getName] ni $tree_cells} continue
        set leaf [[$inst getFirstOutput] getNet]
        set sinks 0
        foreach load [$leaf getITerms] {
            if {[[$load getMTerm] getSigType] eq "CLOCK"} { incr sinks }
        }
        if {$sinks && [under_root $leaf $net]} { dict lappend leaves $net [list $inst {*}[$inst getLocation]] }
    }
}
set count 0
foreach {pin net} $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set nearest [lindex [lsort -real -index 0 [lmap leaf [dict get $leaves $net] {
        list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
    }]] 0 1]
    if {$nearest eq ""} { error "no leaf of [$net getName] for [[$pin getInst] getName]" }
    set buffer [odb::dbInst_create $block_db [$nearest getMaster] "sram_clock_buffer_$count"]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set sram_net [odb::dbNet_create $block_db "sram_clock_$count"]
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation $x [expr {$y - [ord::microns_to_dbu [expr {$sram_halo + 1.0}]]}]
    $buffer setPlacementStatus PLACED
    incr count
}
detailed_placement
run_hook after_tree

# timing with the tree
# The port budgets count from the mean clock arrival, which the constraints take
# from the built tree, so they are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

run_hook after_cts
source flow/report.tcl
report_stage cts
report_clock_skew > $stage_dir/clock_skew.txt
report_clock_latency > $stage_dir/clock_latency.txt
write_db $stage_dir/$block.odb
write_def $stage_dir/$block.def
write_verilog -remove_cells [list $tap_cell] $stage_dir/$block.v
