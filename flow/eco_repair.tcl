# ECO: setup and hold repair on extracted wires, both modes and all corners

source flow/corners.tcl
source flow/report.tcl
read_db $build/6_4_1_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
wire_models
set_propagated_clock [all_clocks]
read_routed_parasitics $build/6_4_1_route.spef
stage_report "ECO routed and extracted, before repair" $reports/eco_repair_before.txt

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The copied cones come with synthesis's fanout, which suited their gates side by side and not
# spread over the engine (a select net of 234 loads took 457 ps at SS). Nets of the patch are
# therefore buffered to a fanout of 12 first, the release's nets being held as they are: setup
# repair alone stopped at -246 ps with 3,385 ends failing, and this took it to -80 ps and 48.
# Without the hold on the release's nets the buffering went into 4,311 nets instead of 796, for
# the same slack. Timing margins then follow the release's repair on extracted wires: 2 ps of
# setup in hand, and hold aimed just under zero against 6 ps more uncertainty than the SDC's.
global_route -start_incremental -allow_congestion
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 13} continue
    set patched 0
    foreach iterm [$net getITerms] {
        if {[odb::dbStringProperty_find [$iterm getInst] eco_new] ne "NULL"} {
            set patched 1
            break
        }
    }
    if {!$patched} { lappend held [$net getName] }
}
set_max_fanout 12 [current_design]
set_dont_touch [get_nets $held]
repair_design {*}$repair_design_options
unset_dont_touch [get_nets $held]
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
eco_setup_price
repair_setup eco -setup_margin 2 {*}$eco_repair_setup_options
set hold_reserve 6.0
port_hold_margin
set_clock_uncertainty -hold [expr {8.0 + $hold_reserve}] [all_clocks]
repair_hold eco -hold_margin -0.01
detailed_placement
check_placement
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
stage_report "ECO repaired, before detailed route" $reports/eco_repair_after.txt
report_checks -corner ss -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} -digits 1 \
    > $reports/eco_repair_setup_paths.txt
report_checks -corner ff -path_delay min -group_path_count 5 -format full -digits 1 > $reports/eco_repair_hold_paths.txt

shift_mode
stage_report "ECO routed and extracted, shift mode, before its hold repair" $reports/eco_repair_shift_before.txt
set_clock_uncertainty -hold [expr {8.0 + $hold_reserve}] [all_clocks]
repair_hold eco_shift -hold_margin -0.01
detailed_placement
check_placement
shift_mode
stage_report "ECO repaired, shift mode, before detailed route" $reports/eco_repair_shift_after.txt
report_checks -corner ff -path_delay min -group_path_count 5 -format full -digits 1 > $reports/eco_repair_shift_hold_paths.txt

# Wires of every net on a cell that is new, resized or moved go, and their global routes are made.
set touched {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
        incr resized
    } else {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
with_output_to_variable global_log { global_route -end_incremental -verbose }
puts $global_log
set summary [open $reports/eco_repair_changes.txt w]
puts $summary "cells added: $added"
puts $summary "cells resized: $resized"
puts $summary "cells moved: $moved"
puts $summary "nets to route again: [dict size $touched]"
puts $summary [join [lsearch -all -inline -regexp [split $global_log \n] {^(Total|\[INFO GRT-(9011|0014)\])\s}] \n]
close $summary

save_stage 6_4_repair
