# Skew of the Gray timestamp bus at the first synchronizer stage, at SS and FF

source scripts/target_common.tcl
timing_session

# launch and capture flops, paired by bit
set launch {}
set capture {}
# The database keeps the brackets of bus bits escaped, and the timer wants them bare.
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_timestamp\.ts_gray\[(\d+)\]} $name -> bit]} { dict set launch $bit $name }
    if {[regexp {^u_ts_receiver\.u_gray_sync\.first_stage\[(\d+)\]} $name -> bit]} { dict set capture $bit $name }
}
if {![dict size $launch] || [lsort -integer [dict keys $launch]] ne [lsort -integer [dict keys $capture]]} {
    error "the Gray bus flops do not pair up: launch bits [dict keys $launch], capture bits [dict keys $capture]"
}
puts "[dict size $launch] bits"

# A bit arrives at its capture pin with the ts_clk edge at its launch flop, clock tree and data
# path together. Each corner compares the latest late arrival with the earliest early one, and
# the limit holds at every corner.
foreach corner $corners {
    set earliest 1e9
    set latest -1e9
    foreach bit [lsort -integer [dict keys $capture]] {
        set pin [get_pins [dict get $capture $bit]/D]
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp {\(ts_clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
            error "no ts_clk arrival at [get_full_name $pin] at $corner"
        }
        set early [expr {min($rise_early, $fall_early)}]
        set late [expr {max($rise_late, $fall_late)}]
        if {$early < $earliest} { set earliest $early; set earliest_bit $bit }
        if {$late > $latest} { set latest $late; set latest_bit $bit }
    }
    set skew [expr {$latest - $earliest}]
    puts [format "%s: earliest bit %d at %.1f ps, latest bit %d at %.1f ps, skew %.1f ps" $corner \
        $earliest_bit $earliest $latest_bit $latest $skew]
    verdict gray_bus_skew $skew 740.7 ps
}
finish_targets
