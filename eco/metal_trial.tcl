# Metal revision trial on the final layout: METAL_REVISION from 0x00 to 0x01 by
# moving bit 0's strap from its tie-low to the tie-high beside it. The trial is
# not a release.
set bit {registers.id_straps.strap\[0\]}
set high_net [[[eco_find_inst "$bit.tie_high"] findITerm H] getNet]
if {$high_net eq "NULL"} { error "metal trial: $bit.tie_high drives no net" }
eco_connect "$bit.gate" A [$high_net getName]
