# core_clk skew over the registers, at SS against the limit and at FF for the record

source scripts/target_common.tcl
timing_session

# Skew is taken between midway arrivals, so that the OCV derates, which the setup and hold
# checks already carry, do not count twice. The macros hold the scheduled offsets and stay out.
set pins [register_clock_pins core_clk]
foreach corner $corners {
    set spread {}
    dict for {pin arrival} [arrivals $pins core_clk $corner] { lappend spread [list [midway $arrival] $pin] }
    set spread [lsort -real -index 0 $spread]
    lassign [lindex $spread 0] early early_pin
    lassign [lindex $spread end] late late_pin
    set skew [expr {$late - $early}]
    puts [format "%s: %d registers, arrivals %.1f to %.1f ps, mean %.1f ps" $corner [llength $spread] \
        $early $late [mean [lmap item $spread {lindex $item 0}]]]
    puts "  earliest $early_pin"
    puts "  latest   $late_pin"
    if {$corner eq "ss"} {
        verdict core_clk_skew $skew 60 ps
    } else {
        puts [format "core_clk skew at %s: %.1f ps" [string toupper $corner] $skew]
    }
}
finish_targets
