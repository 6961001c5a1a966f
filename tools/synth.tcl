# gatesyn script: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC
lassign $argv out_dir file_list sdc_file
source flow/settings.tcl
set_thread_count $threads

# libraries, slow corner; the macro comes last so that the cells set the units
foreach group $lib_groups {
    lassign [split $group _] kind date
    read_liberty $lib_dir/asap7sc7p5t_${kind}_LVT_SS_nldm_$date.lib[expr {$kind eq "SEQ" ? "" : ".gz"}]
}
foreach group $lib_groups {
    lassign [split $group _] kind date
    if {$kind eq "SEQ"} continue
    read_liberty $lib_dir/asap7sc7p5t_${kind}_SLVT_SS_nldm_$date.lib.gz
}
# The port driver of the constraints is an RVT buffer; its library is read for
# that alone and all RVT cells are barred below.
lassign [split $port_driver_group _] kind date
read_liberty $lib_dir/asap7sc7p5t_${kind}_RVT_SS_nldm_$date.lib.gz
read_liberty $lib_dir/$sram_cell.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_base}_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_fast}_1x_220121a.lef
read_lef $platform_dir/lef/$sram_cell.lef
set_dont_use $synth_dont_use
# SLVT is capped at a quarter of the cells. At the default price of leakage the
# search pipeline came out 45% SLVT; at 0.3 it met the clock with 13%, which
# leaves room for the SLVT that timing repair adds in layout.
set_layout_estimate -figures {leak_price 0.3}

# design rules
# Registers keep their names, polarity and twins, so that equivalence and the
# sign-off RTL comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -low [list $tie_low L]

# sources
set channel [open $file_list]
set sources [split [string trim [read $channel]] "\n"]
close $channel
set defines {}
set channel [open [file join $out_dir defines.txt]]
foreach define [split [string trim [read $channel]] "\n"] {
    if {$define ne ""} { lappend defines -define $define }
}
close $channel
read_rtl -top bp_search {*}$defines {*}$sources

# constraints
set ::env(CORE_PERIOD) $core_period
read_sdc -read_dir /opt/signoff $sdc_file
# Port budgets count from the registers' own clock arrival, so the tree's depth
# must not be added to input paths or taken from output paths here.
set_clock_latency 0 [all_clocks]

# build
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/bp_search.v
write_register_record -flat $out_dir/registers.tsv

# reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
