# Scan flip-flops: each DFFHQNxN becomes its scan twin SDFHxN
set block_db [ord::get_db_block]
set enable_net [[$block_db findBTerm scan_en] getNet]
set swapped 0

# The twin has two more pins, so it is made anew under the same name and takes
# over D, CLK and QN; SE goes to scan_en, and SI stays open until the chains
# are stitched.
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin for [$inst getName] ($master)" }
    set name [$inst getName]
    set scan [odb::dbInst_create $block_db $twin "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SE] connect $enable_net
    incr swapped
}

set plain 0
foreach inst [$block_db getInsts] {
    if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} { incr plain }
}
puts "scan: $swapped flip-flops swapped, $plain sequential cells without scan left"
if {$plain} { error "sequential cells without a scan twin remain" }
