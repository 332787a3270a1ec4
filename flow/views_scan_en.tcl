# When scan_en may change, against scan_clk at the pins, at the one corner named in CORNERS

source flow/corners.tcl
if {[llength $corners] != 1} { error "scan_en window: name one corner in CORNERS" }
set corner [lindex $corners 0]
set check $::env(VIEWS_CHECK)
file mkdir $check
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS)/pws_slice_$corner.spef

# The shift SDC with scan_en free (VIEWS_SCAN_SDC). Both SDCs hold scan_en constant, so its
# changes are timed here from an ideal edge at the pin, as a change right at a scan_clk edge.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SCAN_SDC)
set_propagated_clock [all_clocks]
set_input_delay -clock scan_clk 0 [get_ports scan_en]

set setup [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0] slack]
set period [get_property [get_clocks scan_clk] period]

# arrivals at the scan enables of the flops and clock gates
set earliest {}
set latest {}
set count 0
foreach pin [get_pins -hierarchical */SE] {
    set late [get_property $pin arrival_max]
    set early [get_property $pin arrival_min]
    if {![string is double -strict $late] || abs($late) > 1e20} continue
    incr count
    if {$latest eq "" || $late > $latest} { set latest $late }
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
}
if {!$count} { error "scan_en window: scan_en reaches no SE pin" }

set out [open $check/scan_en_$corner.txt w]
puts $out [format "scan_en at %s: %d SE pins, reached %.1f to %.1f ps after the pin" $corner $count $earliest $latest]
puts $out [format "scan_en at %s: change it no sooner than %.1f ps after a rising scan_clk edge and no later than %.1f ps before the next" \
    $corner [expr {max(0.0, -$hold)}] [expr {$period - $setup}]]
close $out
