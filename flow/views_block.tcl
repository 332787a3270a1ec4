# Port timing of the routed block at one corner, which its timing view must reproduce

source flow/corners.tcl
if {[llength $corners] != 1} { error "views check: name one corner in CORNERS" }
set corner [lindex $corners 0]
set check $::env(VIEWS_CHECK)
file mkdir $check
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS)/pws_slice_$corner.spef

# The port delays count from the clock pins here, not from the mean register arrival, because the
# top has only the model, in which at_mean_arrival finds no register. Both sessions use the pins.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

source flow/views_ports.tcl
write_port_timing $check/block_$corner.tsv

# register clock arrivals from an ideal edge at the pin, which the top's clock has to allow for
source flow/report.tcl
set out [open $check/block_${corner}_clocks.tsv w]
puts $out [join {clock registers earliest_ps mean_ps latest_ps} \t]
foreach clock {core_clk hclk ts_clk} {
    set arrivals [register_arrivals $clock $corner]
    if {![llength $arrivals]} { error "views check: no register arrival on $clock" }
    puts $out [join [list $clock [llength $arrivals] [format %.1f [tcl::mathfunc::min {*}$arrivals]] \
        [format %.1f [mean $arrivals]] [format %.1f [tcl::mathfunc::max {*}$arrivals]]] \t]
}
close $out
