# Placement regions
# A region holds its unit's registers and clock gates, which synthesis names
# by instance, and the logic between them follows. The placer keeps every
# other cell out of it.
set block_db [ord::get_db_block]
foreach {name box patterns} $place_regions {
    set region [odb::dbRegion_create $block_db $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block_db getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} { error "region $name: no cell matches $patterns" }
    puts "region $name: $count cells in $box um"
}
