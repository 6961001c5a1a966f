# Clock tree, SRAM clock pins and hold repair
source flow/setup.tcl
set db [ord::get_db]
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
# Each SRAM gets a buffer of its own beside its clock pin, so no leaf carries
# the pin's 25 fF and its wire on top of its registers. The buffer taps the
# tree net whose arrival, plus the buffer's own delay, lands nearest the
# flip-flops' mean arrival. Taking the nearest leaf's input net instead put the
# SRAMs up to 63 ps before and 38 ps after that mean, well outside the skew bound.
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
proc sta_pin {iterm} {
    get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc arrival {iterm} { get_property [sta_pin $iterm] arrival_max_rise }
proc slew {iterm} {
    set pin [sta_pin $iterm]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
proc microns {dbu} { ord::dbu_to_microns $dbu }

# target arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} continue
    set total [expr {$total + $time}]
    incr flops
}
set target [expr {$total / $flops}]
puts [format "SRAM clocks: flip-flops' mean arrival %.1f ps over %d pins" $target $flops]

# tap points
# Leaf nets are left out, so the registers keep the load the tree was built for.
set taps {}
foreach {pin net} $sram_clocks {
    if {[dict exists $taps $net]} continue
    dict set taps $net {}
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] getName] ni $tree_cells} continue
        set tap [[$inst getFirstOutput] getNet]
        if {![under_root $tap $net]} continue
        set points {}
        foreach load [$tap getITerms] {
            if {![$load isInputSignal] && [[$load getMTerm] getSigType] ne "CLOCK"} continue
            if {[[$load getMTerm] getSigType] eq "CLOCK"} { set points {}; break }
            lassign [$load getAvgXY] found x y
            lappend points [list [microns $x] [microns $y] $load]
        }
        if {[llength $points]} { dict lappend taps $net [list $tap $points] }
    }
}

# The cost of a tap is its miss from the target, plus a little for the input
# wire, so that of two nets that land alike the nearer one wins.
proc best_tap {candidates x y delay} {
    global target sram_tap_reach
    set best {}
    foreach candidate $candidates {
        lassign $candidate tap points
        foreach point $points {
            lassign $point px py load
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance > $sram_tap_reach} continue
            set cost [expr {abs([arrival $load] + $delay - $target) + 0.25 * $distance}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $tap] }
        }
    }
    if {![llength $best]} { error "no tree net within $sram_tap_reach um of ($x, $y)" }
    return [lindex $best 1]
}

# buffers beside the pins
set sram_buffers {}
set count 0
foreach {pin net} $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set buffer [odb::dbInst_create $block_db [$db findMaster [lindex $clock_buffers 0]] "sram_clock_buffer_$count"]
    set sram_net [odb::dbNet_create $block_db "sram_clock_$count"]
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    [$buffer findITerm A] connect [best_tap [dict get $taps $net] [microns $x] [microns $y] 0.0]
    $buffer setLocation $x [expr {$y - [ord::microns_to_dbu [expr {$sram_halo + 1.0}]]}]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $buffer $pin $net
    incr count
}

# buffer size
# Each buffer steps up through the clock buffers until its output slew meets
# the aim, which leaves room below the 60 ps limit for the routed wire.
foreach master [lrange $clock_buffers 1 end] {
    estimate_parasitics -placement
    set resized 0
    foreach {buffer pin net} $sram_buffers {
        if {[slew [$buffer findITerm Y]] <= $sram_clock_slew} continue
        $buffer swapMaster [$db findMaster $master]
        incr resized
    }
    if {!$resized} break
}

# taps by arrival
# The buffer's delay is read in place, then its tap is chosen again. Two
# rounds settle it, as a new tap changes only the buffer's input slew.
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set delays {}
    foreach {buffer pin net} $sram_buffers {
        lappend delays [expr {[arrival $pin] - [arrival [$buffer findITerm A]]}]
    }
    foreach {buffer pin net} $sram_buffers delay $delays {
        lassign [$pin getAvgXY] found x y
        set input [$buffer findITerm A]
        set tap [best_tap [dict get $taps $net] [microns $x] [microns $y] $delay]
        if {$tap eq [$input getNet]} continue
        $input disconnect
        $input connect $tap
    }
}
detailed_placement

estimate_parasitics -placement
foreach {buffer pin net} $sram_buffers {
    puts [format "SRAM clocks: %s %s on %s, arrival %.1f ps, slew %.1f ps" [[$pin getInst] getName] \
        [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName] [arrival $pin] [slew $pin]]
}
run_hook after_tree

# timing with the tree
# The port budgets count from the mean clock arrival, which the constraints take
# from the built tree, so they are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
run_hook before_tree_repair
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
