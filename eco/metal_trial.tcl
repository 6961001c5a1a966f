# Metal revision trial on release 1.6's layout: ID[7:0] from 0x01 to 0x02 by
# moving two tie straps, bit 0 to its group's TIELO and bit 1 to its TIEHI
# (the groups are eco/id_register.tcl's). The trial is not a release.
eco_connect spare_27_nand2_0 B spare_27_low
eco_connect spare_12_nand2_0 B spare_12_high
