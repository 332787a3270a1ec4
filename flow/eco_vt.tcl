# Threshold swaps for the last setup misses of a routed, extracted layout: on the worst path at
# SS, a regular-Vt cell becomes its low-Vt twin, which has the same footprint and pins, so that no
# cell moves and no wire changes. The cell on the path with the longest delay goes first, and a
# swap that brings an end of the cell's pins under the hold floor at FF is taken back. The stage
# ends when the worst path at SS meets the margin, and fails if no swap is left for it. Scan flops
# are among the cells that the flow's repair may not choose, which only keeps it from mapping
# plain flops to them; a scan flop's low-Vt twin keeps its scan function, and release 1.0 already
# holds 630 of them from its repair.

source flow/corners.tcl
source flow/report.tcl
set vt_from $::env(VT_FROM)
set vt_to $::env(VT_TO)
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 2.0}]
set hold_floor [expr {[info exists ::env(VT_HOLD_FLOOR)] ? $::env(VT_HOLD_FLOOR) : 5.0}]
set most_swaps 40

read_db $build/$vt_from.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
wire_models
set_propagated_clock [all_clocks]
read_routed_parasitics $build/$vt_from.spef
stage_report "routed, extracted, before threshold swaps" $reports/eco_vt_before.txt

# the low-Vt twin of a regular-Vt master, if its library is loaded
proc low_vt_twin {master} {
    if {![string match *_ASAP7_75t_R $master]} { return "" }
    set twin [string range $master 0 end-1]L
    if {[llength [get_lib_cells -quiet */$twin]] == 0} { return "" }
    return $twin
}

proc worst_hold_at {inst corner} {
    set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set worst ""
    foreach side {through to} {
        if {$side eq "through"} {
            set ends [find_timing_paths -path_delay min -corner $corner -through $pins -sort_by_slack]
        } else {
            set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
            set ends [find_timing_paths -path_delay min -corner $corner -to $inputs -sort_by_slack]
        }
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set tried {}
set swaps {}
set log [open $reports/eco_vt_swaps.txt w]
for {set round 0} {$round < $most_swaps} {incr round} {
    set end [lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack] 0]
    set slack [get_property $end slack]
    if {$slack >= $setup_margin} break
    # cells on the path with their delays, the launching register included
    set candidates {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [$pin instance]
        # The path starts at the launching register's output, whose clock-to-output delay is
        # taken as 90 ps, about that of the scan flops at SS.
        if {$previous eq "" && $inst ne "NULL"} {
            set previous [list $inst [expr {$arrival - 90.0}]]
        }
        if {$inst ne "NULL" && [lindex $previous 0] eq $inst && [get_property $pin direction] eq "output"} {
            set master [get_property $inst ref_name]
            set name [get_full_name $inst]
            set twin [low_vt_twin $master]
            if {$twin ne "" && ![dict exists $tried $name]} {
                lappend candidates [list [expr {$arrival - [lindex $previous 1]}] $name $master $twin]
            }
        }
        set previous [list $inst $arrival]
    }
    # the capturing register
    set capture [[get_property [lindex [get_property $end points] end] pin] instance]
    set master [get_property $capture ref_name]
    set twin [low_vt_twin $master]
    if {$twin ne "" && ![dict exists $tried [get_full_name $capture]]} {
        lappend candidates [list 0.0 [get_full_name $capture] $master $twin]
    }
    if {[llength $candidates] == 0} {
        puts $log [format "no regular-Vt cell left on the path to %s at %.2f ps" \
            [get_full_name [get_property $end endpoint]] $slack]
        break
    }
    set pick [lindex [lsort -real -decreasing -index 0 $candidates] 0]
    lassign $pick delay name master twin
    dict set tried $name 1
    set inst [get_cells $name]
    replace_cell $inst $twin
    set hold [worst_hold_at $inst ff]
    set after [get_property [lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack] 0] slack]
    if {$hold ne "" && $hold < $hold_floor} {
        replace_cell $inst $master
        puts $log [format "%s %s -> %s taken back: hold %.2f ps at FF" $name $master $twin $hold]
        continue
    }
    lappend swaps $name
    puts $log [format "%s %s -> %s (%.1f ps on the path): worst setup %.2f -> %.2f ps at SS, hold %s ps at FF" \
        $name $master $twin $delay $slack $after [expr {$hold eq "" ? "none" : [format %.2f $hold]}]]
}
set final [get_property [lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack] 0] slack]
puts $log [format "cells swapped: %d; worst setup at SS %.2f ps, margin %.1f" [llength $swaps] $final $setup_margin]
close $log
puts [exec cat $reports/eco_vt_swaps.txt]

# Every cell keeps its place, so the database needs no new routing. Hold is read again in both
# modes at every corner, and a miss fails the stage.
proc worst_holds {} {
    set worst {}
    foreach corner $::corners {
        lappend worst [lindex [slack_figures $corner min] 0]
    }
    return [tcl::mathfunc::min {*}$worst]
}
stage_report "after threshold swaps" $reports/eco_vt_after.txt
set hold_func [worst_holds]
shift_mode
stage_report "after threshold swaps, shift mode" $reports/eco_vt_shift_after.txt
set hold_shift [worst_holds]
save_stage $vt_to
set failed 0
if {$final < $setup_margin} {
    puts stderr [format "eco_vt: worst setup at SS is %.2f ps, under the margin of %.1f ps" $final $setup_margin]
    set failed 1
}
if {$hold_func < 0 || $hold_shift < 0} {
    puts stderr [format "eco_vt: hold misses after the swaps (worst %.2f ps functional, %.2f ps shift)" $hold_func $hold_shift]
    set failed 1
}
if {$failed} { exit 1 }
