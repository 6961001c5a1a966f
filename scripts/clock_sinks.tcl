# Clock sinks and tree pins of the final layout at one corner: each flip-flop's
# arrival, clock gate and leaf net, and the slew at every pin of the tree
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)

# libraries of the corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_256x34.lef
foreach flavour {LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
        lassign [split $group _] kind date
        set suffix [expr {$kind eq "SEQ" ? "" : ".gz"}]
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${flavour}_${corner}_nldm_$date.lib$suffix
    }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x34.lib

# design and constraints
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block_db [ord::get_db_block]

proc known {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The gate of a clock net: its drivers are followed up through buffers and
# inverters to the first clock gate, or to the port for a free branch.
proc gate_of {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

# sinks
set gates {}
set sinks [open $::env(WORK)/sinks_$corner.tsv w]
puts $sinks "instance\tmaster\tgate\tleaf\tarrival_min\tarrival_max\tx\ty"
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && $master ne "fakeram7_256x34"} continue
    set clock [$inst findITerm [expr {$master eq "fakeram7_256x34" ? "clk" : "CLK"}]]
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $gates [$net getName]]} { dict set gates [$net getName] [gate_of $net] }
    set pin [get_pins [string map {\\ ""} "[$inst getName]/[[$clock getMTerm] getName]"]]
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![known $min] || ![known $max]} { set min nan; set max nan }
    lassign [$inst getLocation] x y
    puts $sinks [format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] $master [dict get $gates [$net getName]] \
        [$net getName] $min $max [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $sinks

# tree pins: every pin of a cell that drives a clock net
set tree [open $::env(WORK)/tree_$corner.tsv w]
puts $tree "pin\tmaster\tslew\tx\ty"
foreach net [$block_db getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set slews {}
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[known $slew]} { lappend slews $slew }
        }
        if {![llength $slews]} continue
        lassign [$inst getLocation] x y
        puts $tree [format "%s\t%s\t%.2f\t%.3f\t%.3f" $name [[$inst getMaster] getName] [tcl::mathfunc::max {*}$slews] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
close $tree
puts "clock sinks: done"
