# Hand-off views of the routed block at the one corner named in CORNERS

source flow/corners.tcl
if {[llength $corners] != 1} {
    error "views: name one corner in CORNERS; with two loaded, the fast view gets the slow clock-to-output"
}
set corner [lindex $corners 0]
set views $::env(VIEWS)
file mkdir $views
read_db $::env(VIEWS_DB)

# routed parasitics, extracted by flow/extract.tcl as in sign-off; one set of RC rules serves
# every corner
file copy -force $::env(VIEWS_SPEF) $views/pws_slice_$corner.spef
read_spef $views/pws_slice_$corner.spef

# Liberty, from the functional SDC less its driving cells (VIEWS_SDC). A driver on the clock
# port would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name pws_slice_$corner $views/pws_slice_$corner.lib

# abstract and netlist, once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/pws_slice.lef
    set fill {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
                lappend fill [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fill $views/pws_slice.v
}
