# core_clk insertion delay at SS, from the clock port to the latest register

source scripts/target_common.tcl
timing_session
if {![at_corner ss]} { error "insertion delay is judged at SS, and this session has $corners" }

# The midway arrival is the tree's own delay, since the early and late derates are symmetric.
# The late arrival is printed beside it for the setup budget.
set latest {0 0}
set latest_pin ""
set midways {}
dict for {pin arrival} [arrivals [register_clock_pins core_clk] core_clk ss] {
    lappend midways [midway $arrival]
    if {[midway $arrival] > [midway $latest]} {
        set latest $arrival
        set latest_pin $pin
    }
}
puts [format "mean register arrival at SS %.1f ps" [mean $midways]]
puts [format "latest %s, %.1f ps with the late derate" $latest_pin [lindex $latest 1]]
verdict core_clk_insertion [midway $latest] 380 ps
finish_targets
