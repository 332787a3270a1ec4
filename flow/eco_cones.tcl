# ECO: cones of the new netlist brought into the released layout, dead logic swept

source flow/setup.tcl
read_db $::env(ECO_BASE)/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Fill and decap cells go, so that the new cells find room. Finishing puts them back.
remove_fillers
set start_cells [llength [$block getInsts]]

# Every net that gains or loses a pin is noted, and loses its wires at the end.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc reference {kind name {pin ""}} {
    set block [ord::get_db_block]
    switch $kind {
        net { set net [$block findNet $name] }
        port {
            # Logic reads an input behind its port buffer, as the release's logic does, so that
            # the port keeps its one buffer.
            set net [[$block findBTerm $name] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match "BUF*" [[$buffer getMaster] getName]]} {
                    foreach output [$buffer getITerms] {
                        if {[$output isOutputSignal]} { set net [$output getNet] }
                    }
                }
            }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name in the layout" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_open_[incr ::open_nets]"]
                $iterm connect $net
            }
        }
    }
    if {$net eq "NULL"} { error "eco: no net for $kind $name $pin" }
    return $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

# edits written by scripts/eco_cones.py, one a line, fields parted by tabs
set file [open $build/cones/edits.txt]
set edits [split [string trim [read $file]] \n]
close $file
set open_nets 0
set counts {cell 0 register 0 gate 0 net 0 connect 0 anchor 0 output 0 clock 0 remove 0}
set removed_masters {}
foreach line $edits {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    dict incr counts $kind
    switch $kind {
        cell - register - gate {
            lassign $fields kind name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} { error "eco: could not create $name ($master)" }
            odb::dbStringProperty_create $inst eco_new $kind
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        connect - anchor {
            lassign $fields kind name pin
            attach [$block findInst $name] $pin [reference {*}[lrange $fields 3 end]]
        }
        output {
            # An output port changes behind its port buffer, which stays.
            set port_net [[$block findBTerm [lindex $fields 1]] getNet]
            set driver [$port_net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                error "eco: output [lindex $fields 1] has no port buffer to reconnect"
            }
            attach [$driver getInst] A [reference {*}[lrange $fields 2 end]]
        }
        clock {
            lassign $fields kind name pin root
            set source [$block findInst $root]
            if {$source eq "NULL"} { error "eco: no clock source $root for $name" }
            set output ""
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
            }
            set inst [$block findInst $name]
            attach $inst $pin $output
            odb::dbStringProperty_create $inst eco_clock $root
        }
        remove {
            set inst [$block findInst [lindex $fields 1]]
            if {$inst eq "NULL"} { error "eco: no instance [lindex $fields 1] to remove" }
            dict incr removed_masters [[$inst getMaster] getName]

            # The chain closes over a removed scan flop: what its QN fed now hangs on its SI.
            set scan_in [$inst findITerm SI]
            set output [$inst findITerm QN]
            set previous [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
            set next [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
            odb::dbInst_destroy $inst
            touch $previous
            if {$previous ne "NULL" && $next ne "NULL"} {
                foreach iterm [$next getITerms] {
                    $iterm disconnect
                    $iterm connect $previous
                }
                foreach bterm [$next getBTerms] {
                    error "eco: removed flop [lindex $fields 1] drives port [$bterm getName]"
                }
                odb::dbNet_destroy $next
            }
        }
        default { error "eco: unknown edit $kind" }
    }
}
puts "eco: edits $counts"

# Sweep: a cell whose outputs reach no pin goes, then the drivers of its inputs are looked at
# again. Registers, clock gates, macros, taps and cells without outputs stay.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^(SDF|DFF|ICG|TAPCELL|DECAP|FILLER)} [$master getName]]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {$other ne $iterm} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

proc sweep_kind {inst} {
    if {[odb::dbStringProperty_find $inst hold_repair] ne "NULL"} { return "hold buffers" }
    if {[odb::dbStringProperty_find $inst eco_new] ne "NULL"} { return "cells of this ECO" }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return "clock tree cells"
        }
    }
    if {[string match scan_en* $name]} { return "scan enable tree buffers" }
    if {[string match TIE* $master]} { return "tie cells" }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} { return "buffers and inverters" }
    return "logic gates"
}

set queue {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend queue [$iterm getInst] }
    }
}
set swept {}
set swept_masters {}
set gone {}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    if {[dict exists $gone $inst] || ![sweepable $inst]} continue
    dict set gone $inst 1
    dict incr swept [sweep_kind $inst]
    dict incr swept_masters [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        touch $net
        if {![$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND}} { lappend inputs $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend queue [$iterm getInst] }
        }
    }
}

# Nets left without pins go, and the others that changed lose their wires.
set rewired 0
set dropped 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr dropped
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
global_connect

set report [open $reports/eco_cones.txt w]
puts $report "cells before (fill and decap removed): $start_cells"
puts $report "cells after: [llength [$block getInsts]]"
puts $report ""
puts $report [format "%-34s %d" "cells added" [expr {[dict get $counts cell] + [dict get $counts register] + [dict get $counts gate]}]]
puts $report [format "%-34s %d" "  registers" [dict get $counts register]]
puts $report [format "%-34s %d" "  clock gates" [dict get $counts gate]]
puts $report [format "%-34s %d" "  logic" [dict get $counts cell]]
puts $report [format "%-34s %d" "ends reconnected" [dict get $counts anchor]]
puts $report [format "%-34s %d" "output ports reconnected" [dict get $counts output]]
puts $report [format "%-34s %d" "clock pins moved" [dict get $counts clock]]
puts $report [format "%-34s %d" "cells removed (registers, gates)" [dict get $counts remove]]
dict for {master count} $removed_masters { puts $report [format "  %-32s %d" $master $count] }
set total 0
dict for {kind count} $swept { incr total $count }
puts $report [format "%-34s %d" "cells swept" $total]
dict for {kind count} $swept { puts $report [format "  %-32s %d" $kind $count] }
puts $report [format "%-34s %d" "cells resized" 0]
puts $report [format "%-34s %d" "nets without wires now" $rewired]
puts $report [format "%-34s %d" "nets removed" $dropped]
puts $report ""
puts $report "swept by master:"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $swept_masters] {
    puts $report [format "  %-32s %d" $master $count]
}
close $report

save_stage 6_1_cones
