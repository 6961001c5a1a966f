# Hand-off views of the routed block at one corner
source flow/setup.tcl

# A session holds one corner, since with several loaded the fast view takes
# the slow clock-to-output times.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$block.spef
read_spef $stage_dir/$block.spef
write_timing_model -library_name ${block}_[string tolower $corners] $stage_dir/$block.lib
write_sdc $stage_dir/$block.sdc
if {$corners eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$block.lef
}
