# Picture of one stage's layout, for the README
source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_base}_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_fast}_1x_220121a.lef
read_lef $platform_dir/lef/$sram_cell.lef
read_def $::env(DEF)

# cells and SRAMs, without the supply grid
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
