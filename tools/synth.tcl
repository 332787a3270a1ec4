# Synthesis of pws_slice at SS in RVT and LVT
# gatesyn tools/synth.tcl NETLIST REPORT_FOLDER SDC [-include DIR ..] SOURCES..

set netlist [lindex $argv 0]
set reports [lindex $argv 1]
set constraints [lindex $argv 2]
set include_options {}
set sources {}
set words [lrange $argv 3 end]
for {set i 0} {$i < [llength $words]} {incr i} {
    if {[lindex $words $i] eq "-include"} {
        incr i
        lappend include_options -include [lindex $words $i]
    } else {
        lappend sources [lindex $words $i]
    }
}
file mkdir $reports

set_thread_count 8

# libraries, standard cells first because the first file sets the units
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $kit/lib/NLDM/fakeram7_2048x39.lib
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Flops must map to DFFHQN, whose SDFH twin the layout swaps in. DFFHQx4 and the falling-edge
# flops have no scan twin, and latches and scan flops never come from synthesis.
# The weak xp cells are barred as in the kit's own flow, because they crowd the routing.
set_dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers pair by name with the RTL and keep their polarity, so that equivalence and sign-off's
# register checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimized across module borders, and every cell is then grouped back into its
# module, so that the cell report goes by module and the flat netlist keeps module paths in its names.
set_keep_hierarchy -all -across

read_rtl -top pws_slice {*}$include_options {*}$sources
link_design

# The wrappers' clock gates and clock muxes stay as instantiated.
set_dont_touch [get_cells -hierarchical *u_icg*]
set_dont_touch [get_cells -hierarchical *u_mux]

read_sdc -read_dir /opt/signoff $constraints

# The inner stages guide the equivalence check through the synthesis and leave the netlist as
# it would be without them.
set stages [file dirname $netlist]/synth_stages
file delete -force $stages
synthesize -effort high -stages $stages
report_results
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
write_netlist -flat -paths $netlist

# cells and area by unit of the top level
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "pws_slice"}]
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit) 0.0
    }
    incr unit_cells($unit)
    set unit_area($unit) [expr {$unit_area($unit) + [get_property [get_lib_cells */[get_property $cell ref_name]] area]}]
}
set report [open $reports/synth_units.txt w]
puts $report [format "%-32s %8s %12s" unit cells area_um2]
foreach unit [lsort [array names unit_cells]] {
    puts $report [format "%-32s %8d %12.1f" $unit $unit_cells($unit) $unit_area($unit)]
}
close $report
