# A small top that holds the block as a macro, timed by its LEF abstract and Liberty view alone

set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "views check: name one corner in CORNERS" }
set check $::env(VIEWS_CHECK)
set tag [expr {[info exists ::env(VIEWS_TAG)] ? $::env(VIEWS_TAG) : "top"}]
define_corners $corner

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)
read_verilog $::env(VIEWS_TOP)
link_design pws_slice_top

# The SDC's SRAM derates name cells that only the block holds, and are left with a warning.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Ports of the block that the abstract or the view lacks, and abstract pins that the block lacks.
# The top has exactly the ports of the block.
set master [[ord::get_db] findMaster pws_slice]
if {$master eq "NULL"} { error "views check: the LEF has no macro pws_slice" }
set missing [open $check/${tag}_${corner}_missing.tsv w]
puts $missing [join {port view fault} \t]
set ports {}
foreach object [get_ports *] {
    set port [get_full_name $object]
    lappend ports $port
    if {[$master findMTerm $port] eq "NULL"} { puts $missing [join [list $port lef missing] \t] }
    if {![llength [get_lib_pins -quiet */pws_slice/$port]]} { puts $missing [join [list $port liberty missing] \t] }
}
foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    if {[$terminal getName] ni $ports} { puts $missing [join [list [$terminal getName] lef extra] \t] }
}
close $missing

source flow/views_ports.tcl
write_port_timing $check/${tag}_$corner.tsv
