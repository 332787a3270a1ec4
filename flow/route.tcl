# Global route, repair on routed wires, antenna check and detailed route

source flow/corners.tcl
source flow/report.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
wire_models
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Global route. The route is allowed to end with overflow so that the hot spots can be read,
# and the stage stops there rather than hand an overfull die to the detailed router.
with_output_to_variable global_log {
    global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose
}
puts $global_log
set overflow 0
foreach line [split $global_log \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
set summary [open $reports/route_global.txt w]
puts $summary "global route overflow: $overflow"
puts $summary [join [lsearch -all -inline -regexp [split $global_log \n] {^(Layer|M\d|Total|\[INFO GRT-9011\])\s}] \n]
close $summary
if {$overflow > 0} {
    save_stage 5_1_global_route
    error "route: global route ends with $overflow overflow, see $reports/route_congestion.rpt"
}

# Repair on global routes, then the routes of the cells that moved. Setup repair goes path by
# path where the layout tool offers it (tools/), and hold repair aims just under zero slack, as
# at the clock tree.
estimate_parasitics -global_routing
stage_report "global route" $reports/route_global_timing.txt
global_route -start_incremental
repair_design
repair_setup route -setup_margin 5 {*}$repair_setup_options
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
port_hold_margin
repair_hold route -hold_margin -0.01
detailed_placement
estimate_parasitics -global_routing
stage_report "global route, repaired" $reports/route_global_repaired.txt

# shift mode, as at the clock tree
shift_mode
estimate_parasitics -global_routing
repair_hold route_shift -hold_margin -0.01
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_report "global route, repaired, shift mode" $reports/route_global_shift.txt

# ASAP7's technology LEF carries no antenna rules and the kit no diode cell, so any count here
# means the rules changed, and the stage stops rather than route past it.
set antennas [check_antennas -report_file $reports/route_antenna_global.txt]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
    error "route: $antennas antenna violations on global routes, see $reports/route_antenna_global.txt"
}

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
save_stage 5_route

route_summary $overflow $reports/route_summary.txt
