# Outline, macro row and pins of pws_slice

source flow/setup.tcl
read_technology
read_verilog $build/synth.v
link_design pws_slice

set block [ord::get_db_block]
set db [ord::get_db]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# Synthesized area. Each flop counts at the area of its scan twin, which replaces it below.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_([RL])$} [$master getName] -> size vt]} {
        set cell_area [expr {$cell_area + [master_area [$db findMaster SDFHx${size}_ASAP7_75t_$vt]]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

# Outline, fixed at RTL freeze: 927 rows of 6489 sites, a core of 350.406 by 250.290 um, and a
# 1.08 um margin, a die of 352.566 by 252.450 um (89,005 um2, against the specification's goal of
# at most 89,010 um2). These figures came from 63% starting utilization and 1.4 wide to 1 tall on
# the frozen RTL; they are written here as numbers so that a later synthesis can no longer move the
# outline. The utilization that this outline gives is printed below for the log. Taps count in it:
# one for every 50 um of row, since neighbouring rows take turns at a 25 um pitch, and an end cap
# at each row end; beside the macro row the rows are cut into pieces (edge strips and channels),
# which adds about seven cells to each of those rows.
set site_width 0.054
set row_height 0.27
set rows 927
set sites 6489
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set tap_area [expr {0.108 * $row_height}]
set macro_height [expr {max([microns [[$db findMaster fakeram7_2048x39] getHeight]], 2 * [microns [[$db findMaster fakeram_256x128] getHeight]])}]
set tap_cells [expr {$rows * ($core_width / 50.0 + 2) + 7 * $macro_height / $row_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2 (flops at their scan twin's area), macros %.1f um2, taps about %.1f um2" \
    $cell_area $macro_area [expr {$tap_cells * $tap_area}]]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, aspect %.3f" \
    $core_width $core_height $rows $sites $die_width $die_height [expr {$core_width / $core_height}]]
puts [format "floorplan: planned utilization %.2f%%" \
    [expr {100 * ($cell_area + $macro_area + $tap_cells * $tap_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# Macros, found by master and sorted by instance name
proc macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count $master instances matching $pattern, found [llength $found]"
    }
    lsort -dictionary [lmap inst $found { $inst getName }]
}
set label_ways [macros fakeram7_2048x39 *lookup* 4]
set static_context [macros fakeram7_2048x39 *static* 4]
set mutable_state [macros fakeram7_2048x39 *mutable* 2]
set tdm_banks [macros fakeram_256x128 *tdm* 4]
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$macro_count != 14} { error "floorplan: 14 macros expected, the netlist has $macro_count" }

# The row along the north edge, in data-flow order. Each entry is a facing pair: the left column
# is mirrored so that its pins open east into a 10 um channel shared with the right column, and
# neighbouring pairs abut back to back. The TDM buffer pairs two columns of two stacked macros.
set pairs [list \
    [list [lrange $label_ways 0 0] [lrange $label_ways 1 1]] \
    [list [lrange $label_ways 2 2] [lrange $label_ways 3 3]] \
    [list [lrange $static_context 0 0] [lrange $static_context 1 1]] \
    [list [lrange $static_context 2 2] [lrange $static_context 3 3]] \
    [list [lrange $mutable_state 0 0] [lrange $mutable_state 1 1]] \
    [list [lrange $tdm_banks 0 1] [lrange $tdm_banks 2 3]]]
set channel 10.0
set edge_strip 15.0
# Back-to-back and stacked macros keep half a micron apart: their M4 pins and obstructions meet
# the edge, and abutting or near-abutting macros broke M4 spacing at the router.
set back_gap 0.5
proc column_width {column} { microns [[[[ord::get_db_block] findInst [lindex $column 0]] getMaster] getWidth] }

set row_width 0.0
foreach pair $pairs {
    set row_width [expr {$row_width + [column_width [lindex $pair 0]] + $channel + [column_width [lindex $pair 1]]}]
}
set strip [expr {($core_width - $row_width) / 2}]
puts [format "floorplan: macro row %.2f um wide, %.2f um free at each end" $row_width $strip]
if {$strip < $edge_strip} {
    error [format "floorplan: the macro row leaves %.2f um at each end, under the %.1f um strips" $strip $edge_strip]
}

# Macro corners sit on the site grid in x and on the M4 track pitch in y, so that their M4 pins meet tracks.
proc snap {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }
set core_top [expr {$margin + $core_height}]
set x [snap [expr {$margin + $strip}] $site_width]
foreach pair $pairs {
    lassign $pair left right
    foreach column [list $left $right] orientation {MY R0} {
        set top $core_top
        foreach name $column {
            set height [microns [[[$block findInst $name] getMaster] getHeight]]
            set y [snap [expr {$top - $height}] 0.048]
            place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
            set top [expr {$y - $back_gap}]
        }
        set x [snap_up [expr {$x + [column_width $column] + ($orientation eq "MY" ? $channel : $back_gap)}] $site_width]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep-outs and taps. Rows stop 1 um from the macro sides, which leaves 8 um of rows in each
# channel for the address and write registers, and 2 um below the macro row.
set halo_x 1.0
set halo_y 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

set tap_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { set tap_total [expr {$tap_total + [master_area [$inst getMaster]]}] }
}
puts [format "floorplan: taps %.1f um2, utilization %.2f%%" $tap_total \
    [expr {100 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]

# Pins. Ingress fills the west edge and egress the east edge, each bus spread over the full height
# on the two horizontal layers. Host, timing card, clocks, resets and test come in on the south edge
# on the two vertical layers: host and timing in the west half, by their logic, core_clk in the middle,
# and the pins of each core scan chain below the strip of the die that the chain covers.
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}
proc spread_pins {ports side layers from to} {
    set step [expr {double($to - $from) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $side {
            west { set location [list 0 $along] }
            east { set location [list $::die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set ingress [concat in_valid in_ready in_sop in_eop [bits in_bytes 7] [bits in_meta 64] [bits in_data 512]]
set egress [concat out_valid out_ready out_sop out_eop [bits out_bytes 7] [bits out_meta 64] [bits out_data 512]]
spread_pins $ingress west {M4 M6} $margin $core_top
spread_pins $egress east {M4 M6} $margin $core_top

set host [concat hclk hresetn ahb_hsel [bits ahb_haddr 20] [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] \
    ahb_hready [bits ahb_hwdata 32] ahb_hreadyout ahb_hresp ahb_irq [bits ahb_hrdata 32] {scan_in[16]} {scan_out[16]}]
set timing_card [list ts_clk ts_rst_n ts_sync {scan_in[17]} {scan_out[17]}]
spread_pins $host south {M5 M7} [expr {0.04 * $die_width}] [expr {0.30 * $die_width}]
spread_pins $timing_card south {M5 M7} [expr {0.32 * $die_width}] [expr {0.38 * $die_width}]

set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M7 -location [list $middle 0] -force_to_die_boundary
spread_pins {scan_clk core_rst_n} south {M5} [expr {$middle - 3}] [expr {$middle - 1}]
spread_pins {scan_mode scan_en} south {M5} [expr {$middle + 1}] [expr {$middle + 3}]

set stripe [expr {$core_width / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
    set start [expr {$margin + $chain * $stripe}]
    spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south {M5} [expr {$start + 0.25 * $stripe}] [expr {$start + 0.75 * $stripe}]
}

save_stage 2_1_floorplan
