# Repair of the routed design on extracted wires, in both modes and at every corner, then
# incremental routing

source flow/corners.tcl
source flow/report.tcl
set repair_from [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "5_route"}]
set repair_to [expr {[info exists ::env(REPAIR_TO)] ? $::env(REPAIR_TO) : "5_2_eco"}]
read_db $build/$repair_from.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
wire_models
set_propagated_clock [all_clocks]
read_routed_parasitics $build/$repair_from.spef
stage_report "routed, extracted, before repair" $reports/eco_before.txt

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Setup repair keeps 2 ps in hand for what the new cells' own wires add once routed. Hold repair
# aims just under zero slack, as at the clock tree, so that it mends the ends that miss and pads
# no others, but against 6 ps more hold uncertainty than the SDC's: flat timing of a chip that
# holds the block has read hold inside a block 4 to 6 ps worse than the block alone. A positive
# margin would do the same but also pads thousands of ends that the layout tool judges narrow.
# The ports keep the 2 ps that port_hold_margin adds on top.
global_route -start_incremental
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin [expr {[info exists ::env(REPAIR_SETUP_MARGIN)] ? $::env(REPAIR_SETUP_MARGIN) : 2}]

# The nets that case analysis holds constant (scan_mode, scan_en) get no slew repair from the
# timer here, yet sign-off judges their slew, and placement's repair leaves BUFx2 drivers on them.
# Every buffer that the two ports reach through buffers alone is made at least BUFx8 on
# scan_mode's side and BUFx4 on scan_en's, in its own threshold voltage.
proc constant_net_buffers {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUFx* [[$inst getMaster] getName]]} continue
            lappend found $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $found
}
foreach {port strength} {scan_mode 8 scan_en 4} {
    set upsized 0
    foreach inst [constant_net_buffers $port] {
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx([0-9]+)[a-z]*_ASAP7_75t_([RLS]+L?)$} $master -> size vt]} continue
        if {$size >= $strength} continue
        $inst swapMaster [[ord::get_db] findMaster BUFx${strength}_ASAP7_75t_$vt]
        incr upsized
    }
    puts "eco: $upsized buffers on $port's constant nets made BUFx$strength"
}

# Hold repair sizes cells down into slow delay cells without regard to the slew that they give
# once their nets are routed again, and a rerouted net can carry a third more wire than before.
# After each hold repair, a cell that this stage gave another master and whose output slew is over
# three quarters of the limit gets its old master back and is kept from resizing, and hold is
# repaired again, so that the ends that then miss get buffers.
set ::hold_slew_kept {}
proc slew_limit {} {
    with_output_to_variable text { report_check_types -max_slew }
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+([\d.]+)\s+[-\d.]+\s+[-\d.]+} $line -> limit]} { return $limit }
    }
    error "slew check: no limit in the max slew report"
}
proc resized_slow_cells {before mark} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins [get_full_name [get_cells $name]]/[[$iterm getMTerm] getName]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $mark} { lappend found $name $slew }
        }
    }
    return $found
}
proc hold_slew_rounds {stage before} {
    set block [ord::get_db_block]
    set mark [expr {0.75 * [slew_limit]}]
    for {set round 1} {$round <= 3} {incr round} {
        set found [resized_slow_cells $before $mark]
        if {[llength $found] == 0} break
        foreach {name slew} $found {
            set inst [$block findInst $name]
            set old [lindex [dict get $before $name] 0]
            puts [format "%s: slew round %d: %s (%s, %.1f ps) goes back to %s" $stage $round $name \
                [[$inst getMaster] getName] $slew $old]
            $inst swapMaster [[ord::get_db] findMaster $old]
            set_dont_touch [get_cells $name]
            lappend ::hold_slew_kept $name
        }
        repair_hold ${stage}_slew$round -hold_margin -0.01
    }
    set left [resized_slow_cells $before $mark]
    puts [format "%s: resized cells over %.0f ps of output slew after hold repair: %d %s" $stage $mark \
        [expr {[llength $left] / 2}] $left]
}

# Setup of out_ready's paths can be repaired against a later arrival than the SDC's, where
# sign-off has read that port's paths later than the flow does.
if {[info exists ::env(REPAIR_OUT_READY_EXTRA)]} {
    set_input_delay {*}[at_mean_arrival core_clk] -max [expr {330 + $::env(REPAIR_OUT_READY_EXTRA)}] [get_ports out_ready]
}
repair_setup eco -setup_margin $setup_margin {*}$repair_setup_options
set hold_reserve 6.0
port_hold_margin
set_clock_uncertainty -hold [expr {8.0 + $hold_reserve}] [all_clocks]
repair_hold eco -hold_margin -0.01
hold_slew_rounds eco $before
shift_mode
set_clock_uncertainty -hold [expr {8.0 + $hold_reserve}] [all_clocks]
repair_hold eco_shift -hold_margin -0.01
hold_slew_rounds eco_shift $before
foreach name $::hold_slew_kept {
    unset_dont_touch [get_cells $name]
}
detailed_placement
check_placement

# The wires of every net on a cell that is new, resized or moved go, and are routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    incr changed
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
puts "eco: $changed cells new, resized or moved; [dict size $touched] nets routed again"
with_output_to_variable global_log { global_route -end_incremental -verbose }
puts $global_log
set overflow unknown
foreach line [split $global_log \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
save_stage $repair_to
route_summary $overflow $reports/eco_route_summary.txt

set summary [open $reports/eco_changes.txt w]
puts $summary "cells new, resized or moved: $changed"
puts $summary "nets routed again: [dict size $touched]"
close $summary
