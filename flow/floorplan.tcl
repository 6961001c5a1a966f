# Floorplan: outline, SRAM row, scan flip-flops, taps and power grid
source flow/setup.tcl
set block_db [ord::get_db_block]

# outline
set row_height 0.27
set site_width 0.054
set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-6))}]
set core_right [expr {$core_margin + $sites * $site_width}]
set core_top [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [ord::get_core_area] core_left core_bottom core_right core_top

# SRAM row
# Slice s keeps SRAM s (line 0) on the left in R180 and SRAM 8 + s (line 1) on
# the right in MX, so their pin edges face one channel and the clock, enable
# and address pins sit at the bottom, next to the window logic. Pairs stand
# back to back, slice 0 at the west end.
set srams {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    if {![regexp $sram_index_pattern [string map {\\ ""} [$inst getName]] -> index]} {
        error "SRAM [$inst getName] does not match $sram_index_pattern"
    }
    dict set srams $index [$inst getName]
}
if {[dict size $srams] != 2 * $sram_line_stride} {
    error "found [dict size $srams] SRAMs, expected [expr {2 * $sram_line_stride}]"
}
set sram_master [[ord::get_db] findMaster $sram_cell]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set row_length [expr {$sram_line_stride * $pair_width}]
set row_left [expr {$site_width * round(($core_left + $core_right - $row_length) / 2 / $site_width)}]
set row_bottom [expr {$core_top - $sram_height}]
for {set slice 0} {$slice < $sram_line_stride} {incr slice} {
    set left [expr {$row_left + $slice * $pair_width}]
    place_macro -macro_name [dict get $srams $slice] \
        -location [list $left $row_bottom] -orientation R180
    place_macro -macro_name [dict get $srams [expr {$slice + $sram_line_stride}]] \
        -location [list [expr {$left + $sram_width + $sram_channel}] $row_bottom] -orientation MX
}

# scan flip-flops
source flow/scan_swap.tcl

# pins
source flow/pins.tcl

# taps
# Row pieces narrower than row_min_width (the channels between SRAMs) are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $row_min_width

# power grid
source flow/pdn.tcl
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning -error_file $stage_dir/grid_$net.txt }

run_hook after_floorplan
source flow/report.tcl
report_stage floorplan
write_db $stage_dir/$block.odb
write_def $stage_dir/$block.def
