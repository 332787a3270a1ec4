# Scan chains ordered along the clock tree
#
# The chains were stitched by placement before the tree existed, so two flops in a row often sit
# on different leaves, and where the second is clocked later its SI needs hold buffers. Once the
# tree stands each chain keeps its flops and ports but visits them leaf by leaf: the flops of a
# leaf in a row, nearest first, then the next leaf, picked by wire length with a price on every ps
# by which it is clocked later than the leaf before. A chain that moves to an earlier leaf, or to
# one within the tolerance, needs no hold buffer on that step.

# The flop whose SI a net reaches, directly or through the buffers and inverter pairs that
# placement repair put on long links. The cells passed go to the list named by visited.
proc next_scan_flop {net visited} {
    upvar $visited passed
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set found [next_scan_flop [[$inst findITerm Y] getNet] passed]
        if {$found ne ""} {
            lappend passed $inst
            return $found
        }
    }
    return ""
}

# flops of one chain, from its scan input's buffer to the last before its scan output
proc chain_flops {chain visited} {
    upvar $visited passed
    set net [[ord::get_db_block] findNet scan_chain${chain}_in]
    set flops {}
    while {[set next [next_scan_flop $net passed]] ne ""} {
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# The buffer input from which buffers and inverter pairs lead to a scan output port and to
# nothing else. Repair can put one buffer in front of both the port's buffer and functional
# loads, and that buffer must stay on its flop: moving it to the new last flop moved those loads
# too (count_tx's readers went to a context register in a trial layout).
proc scan_out_pin {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
        set next [[[$iterm getInst] findITerm Y] getNet]
        set loads [llength [$next getITerms]]
        foreach bterm [$next getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                if {$loads > 1} { error "scan: [$bterm getName] shares its net with other loads" }
                return $iterm
            }
        }
        set deeper [scan_out_pin $next]
        if {$deeper eq ""} continue
        if {$loads == 2 && [llength [$next getBTerms]] == 0} { return $iterm }
        return $deeper
    }
    return ""
}

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reorder_scan_chain {chain corner tolerance price} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set link_buffers {}
    set flops [chain_flops $chain link_buffers]
    set input [$block findNet scan_chain${chain}_in]
    set out_buffer [scan_out_pin [[[lindex $flops end] findITerm QN] getNet]]
    if {$out_buffer eq ""} { error "scan: chain $chain does not end at a scan output" }

    # leaves with their flops, clock arrival and centre
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set arrival {}
    set center {}
    dict for {leaf members} $leaves {
        set pin [sta::find_pin "[[lindex $members 0] getName]/CLK"]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        dict set arrival $leaf [clock_arrival $pin $clock $corner]
        set xs [lmap inst $members { lindex [flop_center $inst] 0 }]
        set ys [lmap inst $members { lindex [flop_center $inst] 1 }]
        dict set center $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }

    # leaves in turn, from the scan input's buffer
    set source [[$input getFirstOutput] getInst]
    lassign [flop_center $source] x y
    set previous ""
    set order {}
    set uphill 0
    set remaining [dict keys $leaves]
    while {[llength $remaining]} {
        set best ""
        foreach leaf $remaining {
            lassign [dict get $center $leaf] cx cy
            set cost [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
            if {$previous ne ""} {
                set later [expr {[dict get $arrival $leaf] - [dict get $arrival $previous] - $tolerance}]
                if {$later > 0} { set cost [expr {$cost + $price * $later}] }
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $leaf
                set best_cost $cost
            }
        }
        if {$previous ne "" && [dict get $arrival $best] - [dict get $arrival $previous] > $tolerance} { incr uphill }
        set remaining [lsearch -all -inline -not -exact $remaining $best]

        # flops of the leaf, nearest first
        set members [dict get $leaves $best]
        while {[llength $members]} {
            set nearest ""
            foreach inst $members {
                lassign [flop_center $inst] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $inst
                    set nearest_distance $distance
                }
            }
            lappend order $nearest
            lassign [flop_center $nearest] x y
            set members [lsearch -all -inline -not -exact $members $nearest]
        }
        set previous $best
    }

    # A chain may not end on a synchronizer's first stage, whose scan output would be a second
    # reader of an asynchronous signal, so such a flop moves to the head.
    while {[string match *first_stage* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    # stitch again
    foreach inst $flops { [$inst findITerm SI] disconnect }
    $out_buffer disconnect
    set net $input
    set index 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block scan_chain${chain}_step$index] }
        set net [$qn getNet]
        incr index
    }
    $out_buffer connect $net

    # Link buffers left without a load go. The list holds the ones nearer the next flop first.
    set removed 0
    foreach inst $link_buffers {
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts [format "scan: chain %d, %d flops on %d leaves, %d steps to a leaf clocked over %.0f ps later, %d link buffers removed" \
        $chain [llength $order] [dict size $leaves] $uphill $tolerance $removed]
}
