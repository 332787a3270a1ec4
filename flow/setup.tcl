# Libraries, cell restrictions and wire models shared by the layout stages

set kit $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# slow corner, RVT and LVT as in synthesis
foreach vt {R L} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $kit/lib/NLDM/fakeram7_2048x39.lib
read_liberty $kit/lib/NLDM/fakeram_256x128.lib

# Repairs may not add flops, latches or clock gates, nor the weak xp cells that crowd the routing.
set_dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

proc read_technology {} {
    global kit
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit/lef/fakeram7_2048x39.lef
    read_lef $kit/lef/fakeram_256x128.lef
}

# Signals route on M2 to M7, with M1 left to the pins inside the cells, and M8 and M9 carry
# only the supply mesh.
proc wire_models {} {
    global kit
    source $kit/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
}

source flow/options.tcl

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}
