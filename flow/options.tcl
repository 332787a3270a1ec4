# Tool options beyond OpenROAD's own, with OpenROAD's defaults

# Repair options that the installed layout tool adds come from its hook file in tools/, named by
# LAYOUT_HOOKS. Without it every stage runs on OpenROAD's commands alone.
set repair_design_options {}
set repair_setup_options {}
set repair_hold_options {}
set eco_repair_setup_options {}
proc eco_setup_price {} {}

# Congestion of a placement, from a global route that the stage does not keep
proc placement_congestion {report_file} {
    global_route -allow_congestion -congestion_report_file $report_file
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
