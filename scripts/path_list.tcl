# Worst path to each endpoint at one corner, for the path classes of a run record
# ODB, SPEF, SDC, CORNER, LIMIT (ps, setup and hold paths up to this slack) and REPORT come from the environment.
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
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(LIMIT) -sort_by_slack]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $report [format "%s %.1f %s %s" $delay [get_property $path slack] $start $end]
    }
}
close $report
