# Libraries of both timing corners, for the stages from the clock tree on

set kit $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold, and TT, which sign-off times as well, for the
# reports. A session can be limited to one corner through CORNERS, as the timing views need.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {ss SS tt TT ff FF} $corner]
    foreach vt {R L} {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    # SLVT buffers and inverters only, for the clock tree and late repair
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz
    # The SRAM views are typical only and serve both corners, derated in the SDC.
    read_liberty -corner $corner $kit/lib/NLDM/fakeram7_2048x39.lib
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x128.lib
}

set_dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Signals route on M2 to M7 with M1 left to the pins inside the cells. Clock trunks keep to M6
# and M7, whose resistance is about 60% of M4's and M5's, and the leaves use the signal layers.
proc wire_models {} {
    global kit
    source $kit/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M6-M7
}

source flow/options.tcl

# Routed parasitics from the SPEF that flow/extract.tcl wrote, read for each corner
proc read_routed_parasitics {spef} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Shift mode. The first set_mode of a session takes over the default mode and drops its
# constraints, so the shift SDC then times the same corners alone.
proc shift_mode {} {
    set ::clock_tree_built 1
    set_mode shift
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
}

# The port budgets count from a register near the mean clock arrival (the SDC's at_mean_arrival).
# With several corners loaded that register is picked for all of them at once, while sign-off
# times one corner a session and picks the register nearest that corner's own mean. On the routed
# layout of run 7 the two picks stood 5.5 ps apart at FF, and two ingress inputs that passed hold
# here by 4.8 ps missed it at sign-off by 3.1 ps. For repair, the core_clk ports' minimum delays
# are therefore moved by the gap at FF between the register that this session picked and the mean
# arrival there, so that hold is timed as sign-off times it, and by another 2 ps, which the two
# timers' models of the port driver differed by. The reports keep the SDC's figures.
proc port_hold_margin {} {
    set outside [at_mean_arrival core_clk]
    set reference [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]
    set picked [clock_arrival $reference core_clk ff]
    set mean [mean [register_arrivals core_clk ff]]
    set gap [expr {$picked - $mean}]
    set inputs [get_ports {in_valid in_sop in_eop in_bytes[*] in_data[*] in_meta[*] out_ready}]
    set outputs [get_ports {in_ready out_valid out_sop out_eop out_bytes[*] out_data[*] out_meta[*]}]
    set_input_delay {*}$outside -min [expr {-$gap - 2.0}] $inputs
    set_output_delay {*}$outside -min [expr {$gap - 2.0}] $outputs
    puts [format "port hold: the picked register arrives %.1f ps after the mean at FF" $gap]
}

# Hold repair. Each cell that it adds is marked with the stage (the hold_repair property), so that
# the hold-buffer figures count exactly these cells, whatever their names.
proc mark_new_cells {before stage pattern} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] || ![string match $pattern [$inst getName]]} continue
        odb::dbStringProperty_create $inst hold_repair $stage
        incr added
    }
    return $added
}

proc cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc repair_hold {stage args} {
    set before [cell_names]
    repair_timing -hold {*}$args {*}$::repair_hold_options
    puts "$stage: hold repair added [mark_new_cells $before $stage *] cells"
}

# Setup repair. The layout tool's setup repair also mends hold where it finds ends that miss, and
# names those buffers as hold repair does (hold<N>), so they are marked too.
proc repair_setup {stage args} {
    set before [cell_names]
    repair_timing -setup {*}$args
    puts "$stage: setup repair added [mark_new_cells $before ${stage}_setup hold*] hold buffers"
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}
