# ECO: new cells placed beside what they connect to, with every other cell locked

source flow/setup.tcl
read_db $build/6_1_cones.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set new_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { lappend new_cells $inst }
}

# Each new cell starts at the centre of the placed cells and new cells that it shares a net with.
# Clock nets are not counted, nor at first nets of over 32 pins (scan_en, the copies of
# synthesis's high-fanout buffers). Rounds repeat so that cells that see only new cells follow
# the others, and the last rounds take the large nets too for cells that still have no place.
proc start_point {inst fanout} {
    global target
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[$neighbour isPlaced]} {
                lassign [$neighbour getLocation] x y
            } elseif {[dict exists $target $neighbour]} {
                lassign [dict get $target $neighbour] x y
            } else continue
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} { return "" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set target {}
foreach fanout {32 1000000} {
    for {set round 0} {$round < 12} {incr round} {
        set moved 0
        foreach inst $new_cells {
            if {$fanout > 32 && [dict exists $target $inst]} continue
            set point [start_point $inst $fanout]
            if {$point eq ""} continue
            if {![dict exists $target $inst] || [dict get $target $inst] ne $point} { incr moved }
            dict set target $inst $point
        }
        if {!$moved} break
    }
}
set lost 0
foreach inst $new_cells {
    if {![dict exists $target $inst]} {
        incr lost
        puts "eco_place: [$inst getName] shares no net with a placed cell"
    }
}
if {$lost} { error "eco_place: $lost new cells have no placed neighbour" }

# Old cells are locked while the placer spreads the new ones from their start points, with
# routes in view, and legalizes them. Legalized at their start points alone, the new cells left
# 0.9% of the die over routing capacity (151% at the tightest spot) and an overflow of 83 on the
# global route; spread at a target density of 0.6, none of the die was over capacity.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $new_cells {
    lassign [dict get $target $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect
global_placement -incremental -routability_driven -density 0.6
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# displacement from the start points, and the density of the changed region
set total 0.0
set worst 0.0
set far 0
set xs {}
set ys {}
foreach inst $new_cells {
    lassign [dict get $target $inst] x0 y0
    lassign [$inst getLocation] x y
    set distance [microns [expr {abs($x - $x0) + abs($y - $y0)}]]
    set total [expr {$total + $distance}]
    if {$distance > $worst} { set worst $distance }
    if {$distance > 10.0} { incr far }
    lappend xs $x
    lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $new_cells]
set low [expr {int(0.05 * $count)}]
set high [expr {int(0.95 * $count)}]
set region_box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]

proc overlap {box inst} {
    lassign $box x0 y0 x1 y1
    set cell [$inst getBBox]
    set width [expr {min($x1, [$cell xMax]) - max($x0, [$cell xMin])}]
    set height [expr {min($y1, [$cell yMax]) - max($y0, [$cell yMin])}]
    if {$width <= 0 || $height <= 0} { return 0.0 }
    expr {double($width) * $height}
}
set area_new 0.0
set area_old 0.0
set area_macro 0.0
foreach inst [$block getInsts] {
    set area [overlap $region_box $inst]
    if {$area == 0.0} continue
    if {[[$inst getMaster] isBlock]} {
        set area_macro [expr {$area_macro + $area}]
    } elseif {[lsearch -exact $new_cells $inst] >= 0} {
        set area_new [expr {$area_new + $area}]
    } else {
        set area_old [expr {$area_old + $area}]
    }
}
lassign $region_box x0 y0 x1 y1
set free [expr {double($x1 - $x0) * ($y1 - $y0) - $area_macro}]

set report [open $reports/eco_place.txt w]
puts $report [format "%-44s %d" "new cells placed" $count]
puts $report [format "%-44s %.2f" "mean displacement from start point (um)" [expr {$total / $count}]]
puts $report [format "%-44s %.2f" "largest displacement (um)" $worst]
puts $report [format "%-44s %d" "cells moved over 10 um" $far]
puts $report [format "%-44s (%.1f %.1f) (%.1f %.1f)" "changed region, 90% of new cells (um)" \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
puts $report [format "%-44s %.1f%%" "its utilization before (old cells)" [expr {100 * $area_old / $free}]]
puts $report [format "%-44s %.1f%%" "its utilization after" [expr {100 * ($area_old + $area_new) / $free}]]
close $report

save_stage 6_2_place
