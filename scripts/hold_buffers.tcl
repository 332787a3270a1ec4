# Area of the hold buffers against the standard-cell area

source scripts/target_common.tcl
set database [target_database]
read_db $database
puts "database: $database"
apply_case

# Every stage marks the cells that its hold repair added with the hold_repair property, whose
# value names the stage, and the figure counts exactly those cells. Cells that hold repair only
# resized are not counted. Taps, fill and decaps are no logic and stay out of the total.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set total 0.0
set hold 0.0
set count 0
set by_stage {}
set named 0
set unmarked {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $area}]
    set mark [odb::dbStringProperty_find $inst hold_repair]
    if {[string match hold* [$inst getName]]} {
        incr named
        if {$mark eq "NULL"} { lappend unmarked [$inst getName] }
    }
    if {$mark ne "NULL"} {
        set hold [expr {$hold + $area}]
        incr count
        dict incr by_stage [$mark getValue]
    }
}
if {$total == 0} { error "no standard cells in the database" }

# A cell under hold repair's own name without the mark was added where no stage marked it, or
# the database predates the marks; either way the count would be short, so the check stops.
if {[llength $unmarked]} {
    error "[llength $unmarked] cells named like hold repair's carry no hold_repair mark, [lindex $unmarked 0] first"
}

puts [format "%d cells added by hold repair, %.1f um2 of %.1f um2 standard-cell area" $count $hold $total]
dict for {stage cells} $by_stage {
    puts [format "  added at %-12s %d" $stage $cells]
}
puts "$named cells carry the hold repair's own names (hold<N>)"
verdict hold_buffer_area [expr {100 * $hold / $total}] 7 % under
finish_targets
