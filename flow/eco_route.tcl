# ECO: nets without wires routed, globally and then in detail, around the wires that stand

source flow/corners.tcl
source flow/report.tcl
read_db $build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
wire_models
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco_route: $unrouted nets without wires"

# The incremental global route takes the nets without wires and leaves the others as routed.
global_route -start_incremental -allow_congestion
with_output_to_variable global_log {
    global_route -end_incremental -verbose -congestion_report_file $reports/$::env(ECO_TO)_congestion.rpt
}
puts $global_log
set overflow unknown
foreach line [split $global_log \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
set summary [open $reports/$::env(ECO_TO)_global.txt w]
puts $summary "nets without wires: $unrouted"
puts $summary "global route overflow: $overflow"
puts $summary [join [lsearch -all -inline -regexp [split $global_log \n] {^(Layer|M\d|Total|\[INFO GRT-(9011|0014|0018)\])\s}] \n]
close $summary

detailed_route -output_drc $reports/$::env(ECO_TO)_drc.rpt -verbose 1
save_stage $::env(ECO_TO)
route_summary $overflow $reports/$::env(ECO_TO)_summary.txt
