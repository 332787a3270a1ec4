# Verilog netlist of a stage's database, without fill and decap cells

source flow/setup.tcl
set stage [expr {[info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "3_3_place"}]
set database [expr {[info exists ::env(NETLIST_DB)] ? $::env(NETLIST_DB) : "$build/$stage.odb"}]
set netlist [expr {[info exists ::env(NETLIST_OUT)] ? $::env(NETLIST_OUT) : "$build/$stage.v"}]
read_db $database

set fill {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match DECAP* [$cell getName]] || [string match FILLER* [$cell getName]]} {
            lappend fill [$cell getName]
        }
    }
}
write_verilog -remove_cells $fill $netlist
