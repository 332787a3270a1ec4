# Port timing table, shared by the block and the top sessions of the views check

# One line a signal port: slack and arrival, late and early, in ps. INF marks a side that nothing
# times.
proc write_port_timing {file} {
    set out [open $file w]
    puts $out [join {port direction slack_max slack_min arrival_max arrival_min} \t]
    set ports {}
    foreach object [get_ports *] {
        if {[get_property $object direction] in {power ground}} continue
        dict set ports [get_full_name $object] $object
    }
    foreach port [lsort -dictionary [dict keys $ports]] {
        set object [dict get $ports $port]
        set line [list $port [get_property $object direction]]
        foreach name {slack_max slack_min arrival_max arrival_min} {
            set value [get_property $object $name]
            if {[string is double -strict $value] && abs($value) < 1e20} {
                lappend line [format %.2f $value]
            } else {
                lappend line INF
            }
        }
        puts $out [join $line \t]
    }
    close $out
}
