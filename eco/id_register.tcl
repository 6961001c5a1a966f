# Release 1.6: the ID register at 0x028, made from spare cells on release 1.5's
# layout (doc/change_1_6.rst). Sourced by flow/metal_eco.tcl.
set block_db [ord::get_db_block]

proc pin_net {inst pin} {
    set iterm [[eco_find_inst $inst] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "metal ECO: $inst/$pin has no net" }
    return [$net getName]
}

# the output buffer that drives a port
proc port_buffer {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "metal ECO: no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    error "metal ECO: no cell drives $port"
}

# Address check: index 10 joins STATUS and BLOCKS as mapped and read-only.
# The OA33 gives (a5 | X) & (a3 | a4 | hwrite) with X = a2 & a3 & !a4, and is
# high for an unmapped index or a write to a read-only one. With X in place of
# a3 the second term reads (a2 & a3) | a4 | hwrite, which lets a read of index
# 10 through and changes nothing for any other index.
set address_check _117207_
eco_connect $address_check B1 [pin_net _117206_ Y]

# Index 10 decode from the phase index flip-flops, which hold the index
# inverted on QN, and the inverters that the read mux already has.
set index3_n [pin_net {registers.phase_index[3]$_DFFE_PP_} QN]
set index1_n [pin_net {registers.phase_index[1]$_DFFE_PP_} QN]
set index2 [pin_net _083392_ Y]
set index0 [pin_net _083390_ Y]
set read_phase_n [pin_net {registers.read_phase$_SDFF_PP0_} QN]

eco_connect spare_13_nor2_2 A $index3_n
eco_connect spare_13_nor2_2 B $index1_n
eco_connect spare_13_nor2_2 Y id_index_high
eco_connect spare_13_nor2_3 A $index2
eco_connect spare_13_nor2_3 B $index0
eco_connect spare_13_nor2_3 Y id_index_low
eco_connect spare_13_nand2_0 A id_index_high
eco_connect spare_13_nand2_0 B id_index_low
eco_connect spare_13_nand2_0 Y id_index_n

# Read mux: the default branch's select of LAMBDA2 (high when not selected) is
# true at index 6, 10 and 14. Its read loads move to a copy that is also high
# at index 10; the lambda write decode keeps the original.
set lambda2_skip [pin_net _083738_ Y]
eco_connect spare_13_inv_4 A $lambda2_skip
eco_connect spare_13_inv_4 Y lambda2_select
eco_connect spare_13_nand2_1 A lambda2_select
eco_connect spare_13_nand2_1 B id_index_n
eco_connect spare_13_nand2_1 Y lambda2_read_skip
foreach {inst pin} {_083741_ C2 _083753_ C2 _083758_ C2 _083762_ C2 _083748_ A} {
    eco_connect $inst $pin lambda2_read_skip
}

# ID read select, high in the data phase of a read of index 10. A NOR2x1
# alone reached 350 ps of slew at SS over 15 loads up to 76 um away, so the
# far groups take it through group 27's two buffers.
eco_connect spare_27_nor2_3 A id_index_n
eco_connect spare_27_nor2_3 B $read_phase_n
eco_connect spare_27_nor2_3 Y id_read
eco_connect spare_27_buf_6 A id_read
eco_connect spare_27_buf_6 Y id_read_middle
eco_connect spare_27_buf_7 A id_read
eco_connect spare_27_buf_7 Y id_read_far
set select_net {27 id_read 12 id_read 26 id_read_middle 41 id_read_middle 40 id_read_middle
    11 id_read_far 25 id_read_far 39 id_read_far}

# With LAMBDA2 cut off, the read word is zero at index 10, so the ID's set bits
# are ORed in ahead of the output buffers.

# ID[7:0]: each bit from its own group's tie cell through that group's NAND2,
# so a metal revision changes a bit by moving one pin between the group's
# TIEHI and TIELO. Bit 0 is set (revision 0x01).
set id_metal 0x01
set metal_groups {27 12 26 41 11 40 25 39}
for {set bit 0} {$bit < 8} {incr bit} {
    set group [lindex $metal_groups $bit]
    set buffer [port_buffer "ahb_hrdata\[$bit\]"]
    set word [pin_net $buffer A]
    set tie [expr {($id_metal >> $bit) & 1 ? "spare_${group}_high" : "spare_${group}_low"}]
    eco_connect spare_${group}_nand2_0 A [dict get $select_net $group]
    eco_connect spare_${group}_nand2_0 B $tie
    eco_connect spare_${group}_nand2_0 Y id_bit_${bit}_n
    eco_connect spare_${group}_inv_4 A $word
    eco_connect spare_${group}_inv_4 Y hrdata_${bit}_n
    eco_connect spare_${group}_nand2_1 A hrdata_${bit}_n
    eco_connect spare_${group}_nand2_1 B id_bit_${bit}_n
    eco_connect spare_${group}_nand2_1 Y hrdata_${bit}_id
    eco_connect $buffer A hrdata_${bit}_id
}

# ID[31:8] = 0x4250_15: the set bits, each a NOR2 and an inverter
set set_bits {8 10 12 20 22 25 30}
set set_groups {27 12 26 41 11 40 25}
foreach bit $set_bits group $set_groups {
    set buffer [port_buffer "ahb_hrdata\[$bit\]"]
    set word [pin_net $buffer A]
    eco_connect spare_${group}_nor2_2 A $word
    eco_connect spare_${group}_nor2_2 B [dict get $select_net $group]
    eco_connect spare_${group}_nor2_2 Y hrdata_${bit}_n
    eco_connect spare_${group}_inv_5 A hrdata_${bit}_n
    eco_connect spare_${group}_inv_5 Y hrdata_${bit}_id
    eco_connect $buffer A hrdata_${bit}_id
}
