# Worst setup and hold slack through each net of a metal-only change, one corner and mode
# DEF, SPEF, SDC, CORNER, NETS (a file of net names) and REPORT come from the environment.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CORNER)
foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x34.lib
set platform_dir $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_256x34} {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set nets {}
set file [open $::env(NETS)]
foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} { lappend nets [string trim $line] }
}
close $file
if {![llength $nets]} { error "eco_paths: no nets in $::env(NETS)" }

# A net that no path crosses (a tie net, say) is reported as such, never skipped.
set report [open $::env(REPORT) w]
foreach net $nets {
    set object [get_nets -quiet $net]
    if {![llength $object]} { error "eco_paths: no net $net in the layout" }
    set line [list $net]
    foreach delay {max min} {
        set paths [find_timing_paths -through $object -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            lappend line none - -
            continue
        }
        set path [lindex $paths 0]
        lappend line [format %.1f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
    puts $report [join $line " "]
}
close $report
