# Verilog netlist of a placed or routed layout, for the scan shift simulation

set layout $::env(SCAN_LAYOUT)
if {[string match *.def $layout]} {
    source flow/setup.tcl
    read_technology
    # The clock tree and the routed fill add SLVT cells.
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_def $layout
} else {
    read_db $layout
}
write_verilog $::env(SCAN_NETLIST)
