# ECO: new flops and clock gates on the clock tree, the scan chains and the scan_en tree

source flow/corners.tcl
source flow/report.tcl
source flow/scan_enable.tcl
source flow/scan_reorder.tcl
read_db $build/6_2_place.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
wire_models
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set touched {}
proc move_pin {iterm net} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest item by place: items {key x y} are kept in square bins of 20 um, and the search widens
# ring by ring until a ring beyond the first hit.
proc make_grid {items} {
    set size [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set grid [dict create size $size]
    foreach item $items {
        lassign $item key x y
        dict lappend grid "[expr {$x / $size}],[expr {$y / $size}]" $item
    }
    return $grid
}

proc nearest {grid x y} {
    set size [dict get $grid size]
    set bx [expr {$x / $size}]
    set by [expr {$y / $size}]
    set best ""
    set best_distance 0
    for {set ring 0} {$ring < 200} {incr ring} {
        for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
            for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $grid "$i,$j"]} continue
                foreach item [dict get $grid "$i,$j"] {
                    lassign $item key item_x item_y
                    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $key
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne "" && $best_distance < $ring * $size} break
    }
    return $best
}

proc is_flop {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

# Leaf nets of a clock: nets behind the root through buffers alone that clock a flop
proc clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

proc leaf_grid {root} {
    set items {}
    foreach net [clock_leaves $root] {
        lassign [center [[$net getFirstOutput] getInst]] x y
        lappend items [list $net $x $y]
    }
    make_grid $items
}

set new_flops {}
set new_gates {}
set clocked {}
foreach inst [$block getInsts] {
    set kind [odb::dbStringProperty_find $inst eco_new]
    if {$kind ne "NULL"} {
        if {[$kind getValue] eq "register"} { lappend new_flops $inst }
        if {[$kind getValue] eq "gate"} { lappend new_gates $inst }
    }
    if {[odb::dbStringProperty_find $inst eco_clock] ne "NULL"} { lappend clocked $inst }
}
puts "eco_tree: [llength $new_flops] new flops, [llength $new_gates] new clock gates, [llength $clocked] clock pins to hang"

# Trees behind the new clock gates: leaf buffers of up to 24 flops and levels of up to eight
# buffers, as the scan_en tree is cut. Where each gate hangs in its parent tree is chosen below.
set tree_cells {}
foreach gate $new_gates {
    set gated [[$gate findITerm GCLK] getNet]
    set items {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [center [$iterm getInst]] x y
        lappend items [list $iterm $x $y]
    }
    set level 0
    foreach {size master} {24 BUFx8_ASAP7_75t_SL 8 BUFx12f_ASAP7_75t_SL 8 BUFx12f_ASAP7_75t_SL} {
        if {[llength $items] <= 1} break
        set next {}
        set index 0
        foreach group [split_by_place $items $size] {
            set name "[$gate getName]_tree_${level}_$index"
            set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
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
            lappend tree_cells $buffer
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        set items $next
        incr level
    }
    foreach item $items { [lindex $item 0] connect $gated }
    $gated setSigType CLOCK
    puts "eco_tree: [$gate getName] drives [llength [$gated getITerms]] pins over $level buffer levels"
}

# Every flop and gate that the patch hung on a root (a clock gate's or the clock mux's output)
# moves to the nearest leaf of that root.
set grids {}
set hung 0
set gate_leaves {}
set leaf_flops {}
foreach inst $clocked {
    set clock [$inst findITerm CLK]
    set root [$clock getNet]
    set driver [[$root getFirstOutput] getInst]
    if {[lsearch -exact $new_gates $driver] >= 0 || [lsearch -exact $tree_cells $driver] >= 0} continue
    if {![dict exists $grids [$root getName]]} { dict set grids [$root getName] [leaf_grid $root] }
    lassign [center $inst] x y
    set leaf [nearest [dict get $grids [$root getName]] $x $y]
    if {$leaf eq ""} {
        puts "eco_tree: [$inst getName] stays on [$root getName], which has no tree"
        continue
    }
    move_pin $clock $leaf
    if {[lsearch -exact $new_gates $inst] >= 0} {
        dict set gate_leaves $inst [list $root $leaf]
    } else {
        lassign [center $inst] x y
        dict lappend leaf_flops [$leaf getName] [list $clock $x $y]
    }
    incr hung
}
puts "eco_tree: $hung clock pins hung on leaves"

# A leaf that now clocks more than 24 pins keeps its own and hands the new flops, in groups of
# up to 24, to twins of its buffer driven from the same parent net. One leaf buffer had been
# left with 42 new flops and clocked them 60 ps after the mean at SS.
set twins 0
dict for {name items} $leaf_flops {
    set leaf [$block findNet $name]
    if {[llength [$leaf getITerms]] <= 25} continue
    set driver [[$leaf getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    set index 0
    foreach group [split_by_place $items 24] {
        set twin [odb::dbInst_create $block [$driver getMaster] "${name}_eco_twin_buffer_$index"]
        set output [odb::dbNet_create $block "${name}_eco_twin_$index"]
        $output setSigType CLOCK
        [$twin findITerm A] connect $parent
        [$twin findITerm Y] connect $output
        foreach item $group { move_pin [lindex $item 0] $output }
        set x [expr {int([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group])}]
        set y [expr {int([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group])}]
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        lappend tree_cells $twin
        dict set touched [$parent getName] 1
        incr index
        incr twins
    }
}
puts "eco_tree: $twins twin leaf buffers"

# A new gate then climbs from its leaf towards the root, one buffer at a time, and stays where
# its flops' mean arrival at SS comes nearest to that of the other core_clk registers.
estimate_parasitics -placement
set others {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![is_flop $inst] || [odb::dbStringProperty_find $inst eco_new] ne "NULL"} continue
    if {[incr sampled] % 16 == 0} { lappend others $pin }
}
set target_arrival [mean [lmap pin $others { clock_arrival $pin core_clk ss }]]
puts [format "eco_tree: core_clk registers arrive at %.1f ps on average at SS" $target_arrival]

proc gated_flops {gate} {
    set flops {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    for {set index 0} {$index < [llength $queue] && [llength $flops] < 24} {incr index} {
        foreach iterm [[lindex $queue $index] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} { lappend queue [[$inst findITerm Y] getNet] }
            if {[is_flop $inst]} { lappend flops [sta::find_pin "[$inst getName]/CLK"] }
        }
    }
    return $flops
}

set climbed 0
set offsets {}
dict for {gate nets} $gate_leaves {
    lassign $nets root net
    set clock [$gate findITerm CLK]
    set flops [gated_flops $gate]
    set best ""
    while 1 {
        if {[$clock getNet] ne $net} {
            move_pin $clock $net
            estimate_parasitics -placement
        }
        set arrival [mean [lmap pin $flops { clock_arrival $pin core_clk ss }]]
        if {$best eq "" || abs($arrival - $target_arrival) < abs([lindex $best 1] - $target_arrival)} {
            set best [list $net $arrival]
        }
        if {$net eq $root || $arrival < $target_arrival} break
        set driver [[$net getFirstOutput] getInst]
        if {![is_buffer $driver]} break
        set net [[$driver findITerm A] getNet]
        incr climbed
    }
    # A gate that is best at the root itself hangs on a buffer beside the root's driver, so that
    # the root's own tree sees one pin more and no long wire: four gates hung on an engine gate's
    # output made all its registers about 80 ps late.
    if {[lindex $best 0] eq $root} {
        set branch [$block findNet "[$root getName]_eco_branch"]
        if {$branch eq "NULL"} {
            set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] "[$root getName]_eco_branch_buffer"]
            set branch [odb::dbNet_create $block "[$root getName]_eco_branch"]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $root
            [$buffer findITerm Y] connect $branch
            $buffer setLocation {*}[[[$root getFirstOutput] getInst] getLocation]
            $buffer setPlacementStatus PLACED
            lappend tree_cells $buffer
            dict set ::touched [$root getName] 1
        }
        lset best 0 $branch
    }
    if {[$clock getNet] ne [lindex $best 0]} {
        move_pin $clock [lindex $best 0]
        estimate_parasitics -placement
        lset best 1 [mean [lmap pin $flops { clock_arrival $pin core_clk ss }]]
    }
    lappend offsets [format "%-56s %-40s %8.1f" [$gate getName] [[lindex $best 0] getName] \
        [expr {[lindex $best 1] - $target_arrival}]]
}
puts "eco_tree: new gates climbed $climbed buffers in all"

# scan_en: each new SE pin goes to the nearest leaf of the scan_en tree.
set items {}
set new_enables {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    if {[lsearch -exact $new_flops $inst] >= 0 || [lsearch -exact $new_gates $inst] >= 0} {
        lappend new_enables $enable
        continue
    }
    if {![is_flop $inst]} continue
    set net [$enable getNet]
    if {[dict exists $items [$net getName]]} continue
    lassign [center [[$net getFirstOutput] getInst]] x y
    dict set items [$net getName] [list $net $x $y]
}
set enable_grid [make_grid [dict values $items]]
foreach enable $new_enables {
    lassign [center [$enable getInst]] x y
    move_pin $enable [nearest $enable_grid $x $y]
}
puts "eco_tree: [llength $new_enables] scan enable pins on [dict size $items] leaves"

# Scan chains: each new flop goes into a chain of its own clock, ahead of the nearest flop there.
# The chains' flops are found from their scan inputs, and a flop's clock by the mux that its tree
# starts from, through buffers and clock gates.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set cell [$driver getInst]
        if {[is_buffer $cell]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [$cell getName]
        }
    }
    error "eco_tree: the clock of [$inst getName] does not end"
}
set chain_items {}
set chains 0
for {set chain 0} {[$block findNet scan_chain${chain}_in] ne "NULL"} {incr chain} {
    set passed {}
    foreach flop [chain_flops $chain passed] {
        if {[lsearch -exact $new_flops $flop] >= 0} continue
        lassign [center $flop] x y
        dict lappend chain_items [clock_source $flop] [list $flop $x $y]
    }
    incr chains
}
set chain_grids {}
dict for {source items} $chain_items { dict set chain_grids $source [make_grid $items] }
set inserted 0
foreach flop $new_flops {
    set source [clock_source $flop]
    if {![dict exists $chain_grids $source]} { error "eco_tree: no chain runs on the clock of [$flop getName] ($source)" }
    lassign [center $flop] x y
    set next [nearest [dict get $chain_grids $source] $x $y]
    set link [[$next findITerm SI] getNet]
    [$flop findITerm SI] connect $link
    dict set touched [$link getName] 1
    set output [[$flop findITerm QN] getNet]
    move_pin [$next findITerm SI] $output
    incr inserted
}
puts "eco_tree: $inserted new flops stitched into $chains chains"

# The tree buffers are legalized with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $tree_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set rewired 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}

set report [open $reports/eco_tree.txt w]
puts $report [format "%-40s %d" "new flops" [llength $new_flops]]
puts $report [format "%-40s %d" "new clock gates" [llength $new_gates]]
puts $report [format "%-40s %d" "clock tree buffers added" [llength $tree_cells]]
puts $report [format "%-40s %d" "clock pins hung on leaves" $hung]
puts $report [format "%-40s %d" "twin leaf buffers for them" $twins]
puts $report [format "%-40s %d" "scan enable pins on the tree" [llength $new_enables]]
puts $report [format "%-40s %d" "flops stitched into chains" $inserted]
puts $report [format "%-40s %d" "routed nets that lost their wires" $rewired]
puts $report ""
puts $report [format "%-56s %-40s %8s" "new clock gate" "hung on" "flops' arrival - mean at SS (ps)"]
foreach line $offsets { puts $report $line }
close $report

save_stage 6_3_tree
