# Parasitics of a routed DEF, extracted as sign-off extracts them

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_2048x39.lef
read_lef $kit/lef/fakeram_256x128.lef
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so each takes the platform's value per via
# from setRC.tcl (in kohm there). V9 has none and takes V8's.
set ohms {}
set file [open $kit/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
        dict set ohms $layer [expr {$kohms * 1000.0}]
    }
}
close $file
dict set ohms V9 [dict get $ohms V8]
dict for {layer value} $ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $value
}
puts "extraction: cut resistances $ohms"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
