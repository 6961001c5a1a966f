# Libraries, technology and design of one flow stage
source flow/settings.tcl
set block bp_search
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $threads

# hooks of the place-and-route tool, if it has any for this point
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set hook [file join $::env(FLOW_HOOKS) $name.tcl]
        if {[file exists $hook]} { uplevel #0 [list source $hook] }
    }
}

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_base}_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_fast}_1x_220121a.lef
read_lef $platform_dir/lef/$sram_cell.lef

# Liberty, the slow corner alone until the clock tree, then slow and fast
set stage [file tail $stage_dir]
set corners [dict get $stage_corners $stage]
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt [list $vt_base $vt_fast] {
        set flavour [dict get {L LVT SL SLVT} $vt]
        foreach group $lib_groups {
            lassign [split $group _] kind date
            set suffix [expr {$kind eq "SEQ" ? "" : ".gz"}]
            read_liberty {*}$scope $lib_dir/asap7sc7p5t_${kind}_${flavour}_${corner}_nldm_$date.lib$suffix
        }
    }
    lassign [split $port_driver_group _] kind date
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_${kind}_RVT_${corner}_nldm_$date.lib.gz
    read_liberty {*}$scope $lib_dir/$sram_cell.lib
}

# design
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $block
}
# Behind the tree the port budgets count from the clock's mean arrival, which
# the constraints read only once clock_tree_built is set.
if {$stage ni {floorplan place cts}} { set ::clock_tree_built 1 }
set ::env(CORE_PERIOD) $core_period
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
set_dont_use $layout_dont_use

# Hold repair, with the settings' hold cells open to it alone
proc repair_hold {margin} {
    global hold_cells
    set open [expr {[info exists hold_cells] && [llength $hold_cells]}]
    if {$open} { unset_dont_use $hold_cells }
    repair_timing -hold -hold_margin $margin
    if {$open} { set_dont_use $hold_cells }
}

# wires
source $platform_dir/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, which is nearer M2 than the
# M5 that the tree is routed on (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(INPUT_DB)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

run_hook after_setup
