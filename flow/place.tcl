# Electrical repair, legal placement and the placed timing at SS

source flow/setup.tcl
read_db $build/3_2_stitch.odb
read_sdc constraints/func.sdc
wire_models

# scan_en and scan_mode are held by case analysis in both modes, so no timing repair sees them.
# scan_en gets a tree of its own, and repair then buffers what its slew limits still ask for.
source flow/scan_enable.tcl
build_scan_enable_tree
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement
improve_placement

# Setup repair on placement wires and ideal clocks, so that the clock tree starts from a
# placement that meets the period.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

save_stage 3_3_place

# reports
estimate_parasitics -placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE_WELLTAP"} { incr cells }
    }
}

set summary [open $reports/place_summary.txt w]
puts $summary [format "%-34s %s" "standard cells (taps aside)" $cells]
puts $summary [format "%-34s %.1f" "standard cell area, taps in (um2)" $cell_area]
puts $summary [format "%-34s %.1f" "macro area (um2)" $macro_area]
puts $summary [format "%-34s %.3f x %.3f" "core (um)" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "%-34s %.2f" "utilization (%)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-34s %.1f" "setup WNS at SS (ps)" [expr {min(0, [sta::worst_slack_cmd max] * 1e12)}]]
puts $summary [format "%-34s %.1f" "setup TNS at SS (ps)" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary ""

# the ten worst endpoints over all path groups
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    set stages 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr stages }
    }
    if {![get_property [get_property $path startpoint] is_port]} { incr stages -1 }
    lappend worst [list [get_property $path slack] $stages \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $summary [format "%-9s %-7s %-60s %s" slack_ps stages startpoint endpoint]
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
    puts $summary [format "%-9.1f %-7d %-60s %s" {*}$path]
}

with_output_to_variable congestion {
    placement_congestion $reports/place_congestion.rpt
}
puts $summary ""
puts $summary [string trim $congestion]
close $summary

report_checks -path_delay max -group_path_count 10 -format full -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.txt
report_design_area
