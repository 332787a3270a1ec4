# Damaged tree: one SRAM behind twelve extra buffers on its clock

set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq {u_context.u_mutable[1].u_macro}} { set macro $inst }
}
if {$macro eq ""} { error "late_macro: no u_context.u_mutable\[1\].u_macro in the database" }
set clock_pin [$macro findITerm clk]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$macro getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < 12} {incr stage} {
    set buffer [odb::dbInst_create $block $master case_late_macro_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block case_late_macro_net_$stage]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
