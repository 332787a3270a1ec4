# laypnr's own options and commands, read by every layout stage through LAYOUT_HOOKS

# Placement repair also buffers the nets that case analysis holds constant (scan_en, scan_mode),
# which reach every scan flop.
set repair_design_options {-case_ports}

# Setup repair after global route goes path by path, and keeps the port buffers that sign-off
# wants at every port. Its default resizes cells across the die before detailed routing, which
# at one run upset hold at 199 ends and cost 4,600 hold buffers.
set repair_setup_options {-few_cells -skip_buffer_removal}

# Hold repair aims at the margin and not past it, where the default had padded 5,900 ends for 39
# that missed.
set repair_hold_options {-hold_beyond 0}

# congestion of a placement without a global route
proc placement_congestion {report_file} {
    check_routability -allow_congestion -report_file $report_file
}

# Setup repair of a functional ECO goes past a few cells a path: the copied cones arrive placed
# but unsized for their new wires, and the path-by-path repair stopped at -275 ps with 3,419
# ends failing, finding further steps not worth their area at its default price.
set eco_repair_setup_options {-skip_buffer_removal}
proc eco_setup_price {} {
    set_opt_config -area_per_period 10
}
