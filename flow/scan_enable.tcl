# scan_en buffer tree by placement clusters
#
# scan_en reaches every scan flop and clock gate, about 29,000 pins. Each leaf buffer drives the
# pins of one cluster of at most 24, found by cutting the set along its longer side in proportion
# to the clusters on each side, and each level above drives up to eight buffers of the level
# below, found the same way, up to the port's own buffer. At SS
# a BUFx4 leaf then sees about 15 fF and a level buffer eight inputs spread over a few tens of um;
# repair_design later adds repeaters where an upper level's wire runs long.

proc split_by_place {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {([llength $sorted] + $size - 1) / $size}]
    set cut [expr {int(round(double([llength $sorted]) * ($groups / 2) / $groups))}]
    concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_by_place [lrange $sorted $cut end] $size]
}

# Input pins behind a net, through the buffers and inverter pairs that an earlier repair put
# there, which are removed. A pin behind an odd number of inverters would need the enable's
# complement, and stops the stage.
proc unbuffered_sinks {net {inverted 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inverting [regexp {^(INV|CKINV)} $master]
        if {!$inverting && ![regexp {^(BUF|HB)} $master]} {
            if {$inverted} { error "scan_en: [$inst getName] reads the enable inverted" }
            lappend sinks $iterm
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set sinks [concat $sinks [unbuffered_sinks $output [expr {$inverted ^ $inverting}]]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    return $sinks
}

proc build_scan_enable_tree {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Everything behind the port's own buffer is built anew.
    set loads {}
    foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set port_buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        error "scan_en: the port does not drive one buffer alone"
    }
    set root_net [[$port_buffer findITerm Y] getNet]
    set sinks [unbuffered_sinks $root_net]
    foreach iterm $sinks {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $root_net
    }

    # sinks as {iterm x y}
    set items {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set sinks [llength $items]

    set level 0
    foreach {size master} {24 BUFx4_ASAP7_75t_R 8 BUFx8_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R} {
        if {[llength $items] <= 1} break
        set next {}
        set index 0
        foreach group [split_by_place $items $size] {
            set buffer [odb::dbInst_create $block [$db findMaster $master] scan_en_tree_${level}_$index]
            set output [odb::dbNet_create $block scan_en_${level}_$index]
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm Y] connect $output
            set x [expr {int([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group])}]
            set y [expr {int([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        puts "scan_en: level $level, [llength $next] $master for [llength $items] loads"
        set items $next
        incr level
    }
    foreach item $items {
        [lindex $item 0] connect $root_net
    }
    puts "scan_en: $sinks pins behind $level levels"
}
