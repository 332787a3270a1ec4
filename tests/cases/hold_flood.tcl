# Excess hold repair: thirty thousand more buffers, marked as hold repair marks the cells it adds

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set count 0} {$count < 30000} {incr count} {
    set inst [odb::dbInst_create $block $master hold_case_$count]
    odb::dbStringProperty_create $inst hold_repair case
}
