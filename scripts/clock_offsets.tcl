# Scheduled macro clock offsets: the clock-tree table checked row by row, and each offset measured again

source scripts/target_common.tcl

set table [expr {[info exists ::env(TARGET_OFFSETS)] ? $::env(TARGET_OFFSETS) : "$::env(BUILD)/reports/offsets.txt"}]
if {![file exists $table]} { error "no offset table $table" }

# The heading names the figure columns, and whatever follows them on a row is the path that
# the offset serves.
set columns {macro offset_ps read_before read_after hold_before hold_after}
set handle [open $table]
set lines [lmap line [split [read $handle] \n] { if {[string trim $line] eq ""} continue; set line }]
close $handle
if {![llength $lines]} { error "$table is empty" }
if {[lrange [lindex $lines 0] 0 5] ne $columns} { error "$table: unexpected heading: [lindex $lines 0]" }
set rows {}
foreach line [lrange $lines 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields macro offset read_before read_after hold_before hold_after
    set macro [string map {\\ ""} $macro]
    set path [lrange $fields 6 end]
    foreach value [list $offset $read_before $read_after $hold_before $hold_after] {
        if {![string is double -strict $value]} { error "$table: unreadable row: $line" }
    }
    if {![llength $path]} { error "$table: row without its path: $line" }
    if {[dict exists $rows $macro]} { error "$table: $macro has two rows" }
    dict set rows $macro [list $offset $read_before $read_after $hold_before $hold_after $path]
}

timing_session
if {![at_corner ss]} { error "the offsets are judged at SS, and this session has $corners" }

# Every macro on core_clk needs its row, and every row its macro and path.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [string map {\\ ""} [$inst getName]] }
}
foreach macro $macros {
    if {![dict exists $rows $macro]} { error "$table has no row for $macro" }
}
dict for {macro row} $rows {
    if {$macro ni $macros} { error "$table names $macro, which is not in the database" }
    foreach point [lindex $row 5] {
        if {$point eq "->"} continue
        if {[get_pins -quiet $point] eq "" && [get_ports -quiet $point] eq ""} {
            error "$table: the path of $macro names $point, which is not in the database"
        }
    }
}

# offsets on this database, against the registers' mean arrival at SS
set register_mean [mean [lmap {pin arrival} [arrivals [register_clock_pins core_clk] core_clk ss] { midway $arrival }]]
puts [format "table %s, register mean arrival at SS %.1f ps" $table $register_mean]
puts [format "%-44s %8s %8s %8s %8s %8s %8s  %s" macro table_ps now_ps read_bef read_aft hold_bef hold_aft path]
set largest -1e9
set latest -1e9
foreach macro [lsort -dictionary $macros] {
    lassign [dict get $rows $macro] offset read_before read_after hold_before hold_after path
    set arrival [clock_arrival [get_pins $macro/clk] core_clk ss]
    if {$arrival eq ""} { error "core_clk does not reach $macro/clk" }
    set now [expr {$register_mean - [midway $arrival]}]
    set largest [expr {max($largest, $offset, $now)}]
    if {-min($offset, $now) > $latest} {
        set latest [expr {-min($offset, $now)}]
        set latest_macro $macro
    }
    puts [format "%-44s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $macro $offset $now \
        $read_before $read_after $hold_before $hold_after [join $path]]
}

# Every offset is planned early. A macro clocked after the registers is unplanned skew and
# takes the 60 ps skew limit, which clock_skew.tcl cannot apply because it leaves the macros out.
puts [format "latest macro %s, at %+.1f ps from the register mean" $latest_macro $latest]
verdict clock_offsets $largest 100 ps
verdict clock_offsets_late $latest 60 ps
finish_targets
