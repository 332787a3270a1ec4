# Clock trees, macro clock offsets and post-tree repair at both corners

source flow/corners.tcl
source flow/report.tcl
read_db $build/3_3_place.odb
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_sdc constraints/func.sdc
wire_models

# Clock wires are estimated at M5's resistance, between that of the M6 and M7 trunks and that of
# the leaves. The platform's clock value (51 ohm/um) is that of the lower layers.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))} }

# root clock gates, their busy registers and the scan mux
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]] && [string match u_clocking.* [$inst getName]]} {
        lappend root_gates $inst
    }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
set mux_net [[[lindex $root_gates 0] findITerm CLK] getNet]
set mux [[$mux_net getFirstOutput] getInst]
foreach iterm [[$block findNet core_clk] getITerms] {
    if {[$iterm getInst] ne $mux} { error "cts: core_clk reaches [[$iterm getInst] getName] beside the scan mux" }
}
set clock_muxes {}
foreach clock {hclk ts_clk} {
    dict set clock_muxes $clock [[lindex [[$block findNet $clock] getITerms] 0] getInst]
}
puts "cts: [llength $root_gates] root gates behind [$mux getName] ([[$mux getMaster] getName])"

# The mux, then one row for each root gate with its busy register and enable inverter, stacked
# over the core_clk pin in the middle of the south edge.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set bottom [microns [[$block getCoreArea] yMin]]
set row_height 0.27
set root_cells [list $mux]
$mux setLocation [dbu [expr {$pin_x - [microns [[$mux getMaster] getWidth]] / 2}]] [dbu $bottom]
set row 1
foreach gate $root_gates {
    set inverter [[[$gate findITerm ENA] getNet] getFirstOutput]
    set inverter [$inverter getInst]
    set busy [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
    set x [expr {$pin_x - 6.0}]
    foreach cell [list $busy $inverter $gate] {
        $cell setLocation [dbu $x] [dbu [expr {$bottom + $row * $row_height}]]
        $cell setPlacementStatus PLACED
        set x [expr {$x + [microns [[$cell getMaster] getWidth]] + 0.216}]
        lappend root_cells $cell
    }
    incr row
}

# The mux (an AND-OR cell) and every clock gate go to LVT, which the tree's budget for the mux
# and root gate needs.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$inst eq $mux || [string match ICGx* $name]} {
        if {[regsub {_R$} $name _L faster]} { $inst swapMaster [$db findMaster $faster] }
    }
}

# Synthesis gives the three muxes one inverter of scan_mode for their select, and it crosses the
# die. The select is constant in both modes, so repair never sees its slew, which was 380 ps on
# an INVx1 against Liberty's 320 (run 16). An INVx8 drives it at about 115 ps.
set select_drivers {}
foreach clock_mux [concat [list $mux] [dict values $clock_muxes]] {
    set driver [[[$clock_mux findITerm A2] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match INVx* [[[$driver getInst] getMaster] getName]]} {
        error "cts: the select of [$clock_mux getName] does not come from an inverter"
    }
    if {[lsearch -exact $select_drivers [$driver getInst]] < 0} { lappend select_drivers [$driver getInst] }
}
foreach inverter $select_drivers {
    regsub {^INVx[0-9p]+_} [[$inverter getMaster] getName] INVx8_ strong
    $inverter swapMaster [$db findMaster $strong]
    puts "cts: select inverter [$inverter getName] now $strong"
}

# A strong SLVT buffer drives the root gates, and the ungated registers hang behind a second one,
# so that the mux sees one load and the gates sit first on the tree.
proc add_clock_buffer {name master input loads x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}
set gate_pins {}
set free_pins {}
foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getInst] in $root_gates} { lappend gate_pins $iterm } else { lappend free_pins $iterm }
}
set root_buffer [add_clock_buffer core_clk_root BUFx24_ASAP7_75t_SL $mux_net $gate_pins [expr {$pin_x + 2}] $bottom]
set root_net [[$root_buffer findITerm Y] getNet]
set free_buffer [add_clock_buffer core_clk_free BUFx16f_ASAP7_75t_SL $root_net $free_pins [expr {$pin_x + 6}] $bottom]
lappend root_cells $root_buffer $free_buffer
global_connect
detailed_placement

# The tree builder moves clock gates towards their loads unless they are fixed.
foreach cell $root_cells { $cell setPlacementStatus FIRM }
set report [open $reports/cts_root.txt w]
foreach cell $root_cells {
    lassign [$cell getLocation] x y
    puts $report [format "%-50s %-24s %8.2f %8.2f" [$cell getName] [[$cell getMaster] getName] [microns $x] [microns $y]]
}
close $report

# Each clock port gets a buffer of its own ahead of the scan muxes, since sign-off wants a buffer
# between every switching port and the logic. A strong SLVT one keeps its delay small.
set port_nets {}
foreach port {core_clk hclk ts_clk scan_clk} {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $port -buffer_name ${port}_port_buffer \
        -net_name ${port}_port -location [list [microns [$pin_box xMin]] [expr {$bottom + 0.3}]]
    set port_buffer [[lindex [[$block findNet $port] getITerms] 0] getInst]
    lappend port_nets [[[$port_buffer findITerm Y] getNet] getName]
}
# Placement repair can take a port's buffer out where the port feeds a few gates (out_ready did),
# so every data input is checked and buffered again.
set clocks {core_clk hclk ts_clk scan_clk}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks || [$bterm getSigType] ne "SIGNAL"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$bterm getNet] getName] -buffer_name input_buffer \
        -net_name input_buffered -location [list [microns [$box xMin]] [microns [$box yMin]]]
    puts "cts: input [$bterm getName] buffered again"
}
global_connect
detailed_placement

# The SRAM clock pins come off the tree and are hung back on it afterwards, early.
set macro_groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    dict set macro_groups [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}

# Trees of SLVT buffers. The tree takes about 1,500 of the 86,000 cells, far inside the SLVT
# share, and it is what keeps insertion delay within its limit.
set_cts_config -skip_nets [concat {core_clk hclk ts_clk scan_clk} $port_nets [list [$mux_net getName]]]
unset_dont_use {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -max_skew 40 -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The register trees behind every root gate and behind the ungated buffer start with the same
# delay cell, placed at the tree's first buffer so that it drives no long wire. The macro
# branches tap the gates ahead of it, so the macros run early by that much plus what their
# shorter branches save. A second cell would take insertion delay past its limit. An SLVT cell
# took 13 ps off insertion but left label way 1 clocked after the registers (run 17).
# Where the tree builder gave a tree no single first buffer, a strong one goes at the centre of
# its loads behind the delay cell: on run 19 the cell drove the ungated tree's two halves
# across the die, 13 fF in 88 ps, and left those registers 30 ps after the rest.
proc delay_branch {net masters} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    set loads [lsearch -all -inline -not [$net getITerms] $driver]
    if {[llength $loads] > 1} {
        set x 0
        set y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $loads]}]
        set y [expr {$y / [llength $loads]}]
        lappend masters BUFx12f_ASAP7_75t_SL
    } else {
        lassign [[[lindex $loads 0] getInst] getLocation] x y
    }
    set input $net
    set index 0
    foreach master $masters {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$net getName]_delay_$index"]
        set output [odb::dbNet_create $block "[$net getName]_delayed_$index"]
        $output setSigType CLOCK
        [$cell findITerm A] connect $input
        [$cell findITerm Y] connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set input $output
        incr index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    return $input
}
foreach net [concat [lmap gate $root_gates { [$gate findITerm GCLK] getNet }] [list [[$free_buffer findITerm Y] getNet]]] {
    delay_branch $net BUFx2_ASAP7_75t_R
}
estimate_parasitics -placement

# In shift mode scan_clk runs all three trees, and the paths between their registers are timed
# for hold there, though they are crossings in the functional mode. The hclk and ts_clk trees are
# therefore delayed at their muxes to the core_clk registers' mean arrival at SS, in two rounds.
# The delay cells are SLVT like most of the core_clk tree, so that the trees also stay together
# at FF, where an RVT chain left the ts_clk registers 44 ps early. ts_clk is aimed 10 ps late,
# since its Gray bits go straight into the first synchronizer stages on core_clk.
set core_mean [mean [register_arrivals core_clk ss]]
foreach clock {hclk ts_clk} {
    set tree_net [[[dict get $clock_muxes $clock] findITerm Y] getNet]
    for {set round 0} {$round < 2} {incr round} {
        set gap [expr {$core_mean + [dict get {hclk 0.0 ts_clk 10.0} $clock] - [mean [register_arrivals $clock ss]]}]
        set count [expr {int(round($gap / 16.0))}]
        if {$count < 1} break
        set tree_net [delay_branch $tree_net [lrepeat $count BUFx2_ASAP7_75t_SL]]
        estimate_parasitics -placement
        puts [format "cts: %s delayed by %d more cells for a gap of %.1f ps" $clock $count $gap]
    }
    puts [format "cts: %s now %.1f ps from core_clk" $clock [expr {$core_mean - [mean [register_arrivals $clock ss]]}]]
}

# Macro clock offsets. Each macro gets a buffer of its own at its clock pin. For the figures
# before, the buffer hangs on the leaf net nearest to the macro, which clocks the macro like the
# registers around it. It then heads a branch of its own from the group's gate, and the repeater
# count that puts the macro closest to its planned offset ahead of the registers' mean arrival
# at SS is kept. Offsets, paths and slacks go to reports/offsets.txt.
# The TDM buffer's read data goes straight into registers beside the macros, whose hold at SS an
# early clock eats into, and its read paths have hundreds of ps to spare, so it is planned at a
# smaller offset. The limit leaves 8 ps of the specification's 100 for routing.
set offset_targets {u_repack.* 45.0 * 80.0}
set offset_limit 92.0
set register_mean [mean [register_arrivals core_clk ss]]
puts [format "cts: core_clk registers' mean arrival at SS %.1f ps" $register_mean]

proc clock_subtree {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    return $nets
}

proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc distance {net iterm} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set box [$iterm getBBox]
    microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

proc hang {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set pin [[lindex [lsearch -all -inline -not [[[$buffer findITerm Y] getNet] getITerms] [$buffer findITerm Y]] 0] getBBox]
    $buffer setLocation [expr {($x + [$pin xMin]) / 2}] [expr {($y + [$pin yMin]) / 2}]
    estimate_parasitics -placement
}

# Repeaters from the tap net's driver to the macro's clock pin, first along the row and then up
# the channel, replacing those of an earlier call. The first stands at the driver, so that the
# gate sees no long wire, and the macro's own buffer stands at the clock pin, which loads it
# with 25 fF.
proc branch {buffer tap count} {
    set block [ord::get_db_block]
    set name [$buffer getName]
    for {set index 0} {[set old [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
        set net [[$old findITerm Y] getNet]
        odb::dbInst_destroy $old
        odb::dbNet_destroy $net
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }

    lassign [[[$tap getFirstOutput] getInst] getLocation] x0 y0
    set pin [[lindex [lsearch -all -inline -not [[[$buffer findITerm Y] getNet] getITerms] [$buffer findITerm Y]] 0] getBBox]
    set x1 [$pin xMin]
    set y1 [expr {[$pin yMin] - 2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set horizontal [expr {abs($x1 - $x0)}]
    set length [expr {$horizontal + abs($y1 - $y0)}]
    set net $tap
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * $index / double($count - 1)}]
        if {$along <= $horizontal} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $horizontal)}]
        }
        if {$index == $count - 1} {
            set cell $buffer
        } else {
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] ${name}_$index]
            set output [odb::dbNet_create $block ${name}_${index}_net]
            $output setSigType CLOCK
            [$cell findITerm Y] connect $output
        }
        [$cell findITerm A] connect $net
        $cell setLocation [expr {int($x)}] [expr {int($y)}]
        $cell setPlacementStatus PLACED
        set net [[$cell findITerm Y] getNet]
    }
    estimate_parasitics -placement
}

# One buffer at each gate feeds that group's macro branches, so the gate and the register tree
# behind it see a single extra pin.
proc macro_root {gate_net} {
    set block [ord::get_db_block]
    set name "[$gate_net getName]_macros"
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $gate_net
    [$inst findITerm Y] connect $net
    lassign [[[$gate_net getFirstOutput] getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

proc macro_figures {name} {
    set read [lindex [find_timing_paths -from [get_pins $name/clk] -path_delay max -corner ss -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -to [get_cells $name] -path_delay min -group_path_count 1] 0]
    list [expr {$::register_mean - [clock_arrival [get_pins $name/clk] core_clk ss]}] \
        [get_property $read slack] [get_full_name [get_property $read startpoint]] \
        [get_full_name [get_property $read endpoint]] [get_property $hold slack]
}

set offsets [open $reports/offsets.txt w]
puts $offsets [format "%-44s %9s %9s %9s %9s %9s  %s" macro offset_ps read_before read_after hold_before hold_after \
    "worst read path at SS"]
foreach name [lsort -dictionary [dict keys $macro_groups]] {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm clk]
    set nets [clock_subtree [$block findNet [dict get $macro_groups $name]]]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] "[$inst getName]_clock_buffer"]
    set output [odb::dbNet_create $block "[$inst getName]_clock"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    $buffer setPlacementStatus PLACED

    set nearest ""
    foreach net $nets {
        if {[is_leaf $net] && ($nearest eq "" || [distance $net $clock_pin] < [distance $nearest $clock_pin])} {
            set nearest $net
        }
    }
    hang $buffer $nearest
    lassign [macro_figures $name] offset_before read_before from_before to_before hold_before

    # A branch of its own runs from the group's gate to the macro: repeaters spaced evenly along
    # the way up to the clock pin, with the macro's buffer last. Its cells carry little load, so
    # it is faster than the register tree, and the repeater count sets the offset.
    set tap [macro_root [$block findNet [dict get $macro_groups $name]]]
    foreach {pattern offset_target} $offset_targets {
        if {[string match $pattern $name]} break
    }
    set best ""
    foreach count {3 4 5 6 7 8 9 10} {
        branch $buffer $tap $count
        set offset [lindex [macro_figures $name] 0]
        puts [format "cts: %s with %d repeaters, offset %.1f ps" $name $count $offset]
        if {$offset <= $offset_limit && ($best eq "" || abs($offset - $offset_target) < abs([lindex $best 1] - $offset_target))} {
            set best [list $count $offset]
        }
    }
    if {$best eq ""} { set best {10 0} }
    branch $buffer $tap [lindex $best 0]
    lassign [macro_figures $name] offset read_after from_after to_after hold_after
    puts $offsets [format "%-44s %9.1f %9.1f %9.1f %9.1f %9.1f  %s -> %s" $name $offset \
        $read_before $read_after $hold_before $hold_after $from_after $to_after]
}
close $offsets
global_connect
detailed_placement

# scan chains along the built tree, at FF, where hold binds
source flow/scan_reorder.tcl
estimate_parasitics -placement
for {set chain 0} {[[ord::get_db_block] findNet scan_chain${chain}_in] ne "NULL"} {incr chain} {
    reorder_scan_chain $chain ff 5.0 10.0
}

# Port budgets count from the registers' mean arrival once the tree stands, so the SDC is read
# again before any repair.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
save_stage 4_1_tree
stage_report "clock tree, before repair" $reports/cts_tree.txt

# Repair at both corners. Hold repair aims just under zero slack, on top of the SDC's 8 ps of
# uncertainty: at zero or above, the layout tool also pads hundreds of ends that meet hold
# narrowly, and the routed design is repaired again on extracted wires anyway.
repair_setup cts -setup_margin 10
estimate_parasitics -placement
# The HB delay cells, which the flow otherwise bars with the other weak xp cells, give more delay
# per area than the smallest buffer and keep hold buffers within their share of cell area.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
port_hold_margin
repair_hold cts -hold_margin -0.01
detailed_placement
check_placement
estimate_parasitics -placement
stage_report "clock tree, repaired" $reports/cts_summary.txt
report_clock_skew -corner ss > $reports/cts_skew.txt
report_checks -corner ss -path_delay max -group_path_count 10 -format full -fields {slew capacitance fanout} -digits 1 \
    > $reports/cts_paths.txt
report_checks -corner ff -path_delay min -group_path_count 10 -format full -digits 1 > $reports/cts_hold_paths.txt

# In shift mode scan_clk runs every register, and the crossings of the functional mode (the Gray
# timestamp, the request and acknowledge toggles) become paths on one clock, timed for hold.
shift_mode
estimate_parasitics -placement
repair_hold cts_shift -hold_margin -0.01
detailed_placement
check_placement
estimate_parasitics -placement
stage_report "clock tree, repaired, shift mode" $reports/cts_shift_summary.txt

save_stage 4_cts
