# One flop is clocked through twelve extra buffers at its own location
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 12} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master delayed_leaf_buffer_$stage]
    set output [odb::dbNet_create $block delayed_leaf_net_$stage]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
}
$clock_pin connect $net
