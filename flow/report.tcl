# Figures reported after every stage from the clock tree on

proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# worst slack (also where it is positive), total negative slack in ps and the count of failing ends
proc slack_figures {corner side} {
    set worst [get_property [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]
    set failing [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    list $worst $total [llength $failing]
}

# Rising clock arrival at a pin, midway between early and late as sign-off reads it, at one
# corner; empty where the clock does not reach it.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

# arrivals at the register clock pins of a clock, macros and clock gates left out
proc register_arrivals {clock corner} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_property [$pin instance] liberty_cell] name]
        if {[string match fakeram* $master] || [string match ICG* $master]} continue
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    return $arrivals
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc stage_report {stage file} {
    set out [open $file w]
    puts $out "$stage"
    puts $out ""
    puts $out [format "%-6s %-6s %10s %12s %8s" corner check worst_ps tns_ps failing]
    foreach corner $::corners {
        foreach side {max min} {
            lassign [slack_figures $corner $side] worst total count
            puts $out [format "%-6s %-6s %10.1f %12.1f %8d" $corner [dict get {max setup min hold} $side] $worst $total $count]
        }
    }

    puts $out ""
    puts $out [format "%-9s %-6s %8s %10s %10s %10s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach corner $::corners {
            set arrivals [register_arrivals $clock $corner]
            if {![llength $arrivals]} continue
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            puts $out [format "%-9s %-6s %8d %10.1f %10.1f %10.1f %8.1f" $clock $corner [llength $arrivals] \
                $low [mean $arrivals] $high [expr {$high - $low}]]
        }
    }

    # cells, hold buffers and threshold voltages
    set cells 0
    set area 0.0
    set slvt 0
    set hold_cells 0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr cells
        set area [expr {$area + [um2 $master]}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[odb::dbStringProperty_find $inst hold_repair] ne "NULL"} {
            incr hold_cells
            set hold_area [expr {$hold_area + [um2 $master]}]
        }
    }
    puts $out ""
    puts $out [format "%-34s %d" "standard cells (taps, fill aside)" $cells]
    puts $out [format "%-34s %.1f" "standard cell area (um2)" $area]
    puts $out [format "%-34s %d, %.1f um2, %.2f%% of cell area" "hold buffers" $hold_cells $hold_area \
        [expr {100 * $hold_area / $area}]]
    puts $out [format "%-34s %d, %.2f%% of cells" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
    close $out
}

# Router's markers left by the last detailed route, and signal nets with two or more pins and
# no wire
proc route_summary {overflow file} {
    set markers [drt::detailed_route_num_drvs]
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} { incr unrouted }
    }
    set summary [open $file w]
    puts $summary "global route overflow: $overflow"
    puts $summary "router DRC markers: $markers"
    puts $summary "unrouted nets: $unrouted"
    close $summary
}
