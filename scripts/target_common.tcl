# Session set-up and verdicts shared by the target scripts

# A figure over its limit fails the script unless signoff/pending lists its key. A script that
# cannot measure its figure stops with a Tcl error, which fails it as well.
proc pending_keys {} {
    set file [expr {[info exists ::env(TARGET_PENDING)] ? $::env(TARGET_PENDING) : "signoff/pending"}]
    set keys {}
    if {$file eq "" || ![file exists $file]} { return $keys }
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend keys [lindex [split $line] 0]
    }
    close $handle
    return $keys
}

proc verdict {key value limit unit {bound "at most"}} {
    set met [expr {$bound eq "under" ? $value < $limit : $value <= $limit}]
    set line [format "TARGET %s %.2f %s (%s %s)" $key $value $unit $bound $limit]
    if {$met} {
        puts "$line met"
    } elseif {$key in [pending_keys]} {
        puts "$line missed, listed in signoff/pending"
    } else {
        puts "$line MISSED"
        set ::target_missed 1
    }
}

proc finish_targets {} {
    if {[info exists ::target_missed]} { exit 1 }
    exit 0
}

proc target_database {} {
    if {![info exists ::env(TARGET_DB)]} { error "TARGET_DB names no database" }
    set database $::env(TARGET_DB)
    if {![file exists $database]} { error "no database $database" }
    return $database
}

# A damaged case under tests/cases is sourced after the database and its parasitics are read, for
# the -bad runs. Its new wires get no parasitics, so the extraction always sees the real layout.
proc apply_case {} {
    if {[info exists ::env(TARGET_CASE)] && $::env(TARGET_CASE) ne ""} {
        puts "case: $::env(TARGET_CASE)"
        source $::env(TARGET_CASE)
    }
}

proc database_digest {database} {
    if {![info exists ::database_digest($database)]} {
        set ::database_digest($database) [lindex [exec sha256sum $database] 0]
    }
    return $::database_digest($database)
}

proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

# Parasitics: from the SPEF that TARGET_SPEF names, which scripts/target_corners.sh extracts as
# sign-off does, else extracted here, else estimated from placement for a database that has no
# wires yet. The extraction here takes no via resistance, and the database line says so.
proc load_parasitics {database} {
    global kit
    if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
        if {![file exists $::env(TARGET_SPEF)]} { error "no SPEF $::env(TARGET_SPEF)" }
        read_spef $::env(TARGET_SPEF)
        if {[info exists ::env(TARGET_PARASITICS)]} { return "$::env(TARGET_PARASITICS) ($::env(TARGET_SPEF))" }
        return "read from $::env(TARGET_SPEF)"
    }
    if {![routed]} {
        source $kit/setRC.tcl
        set_routing_layers -signal M2-M7 -clock M4-M7
        estimate_parasitics -placement
        return "estimated from placement"
    }

    # One extraction serves every session on the same database.
    set rules $kit/rcx_patterns.rules
    set digest "[database_digest $database] [lindex [exec sha256sum $rules] 0]"
    set spef build/targets/[file rootname [file tail $database]]_layout.spef
    set stamp [expr {[file exists $spef.inputs] ? [string trim [read_file $spef.inputs]] : ""}]
    if {![file exists $spef] || $stamp ne $digest} {
        file mkdir [file dirname $spef]
        file delete -force $spef.inputs
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef.[pid]
        file rename -force $spef.[pid] $spef
        write_file $spef.inputs $digest
    }
    read_spef $spef
    return "extracted by the layout tool without via resistance ($spef)"
}

proc read_file {name} {
    set handle [open $name]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {name text} {
    set handle [open $name w]
    puts $handle $text
    close $handle
}

# Timing session in the functional mode, with propagated clocks, at the corners that CORNERS
# names (both by default). The targets run one session a corner. Port delays play no part in
# these figures, so the SDC is read as before the tree, which saves its mean-arrival pass.
proc timing_session {} {
    set database [target_database]
    uplevel #0 source flow/corners.tcl
    read_db $database
    read_sdc constraints/func.sdc
    set ::parasitics [load_parasitics $database]
    apply_case
    set_propagated_clock [all_clocks]
    puts "database: $database, corners $::corners, parasitics $::parasitics"
}

proc at_corner {corner} { expr {$corner in $::corners} }

# Early and late arrival of a rising clock edge at a pin, at one corner; empty where the clock
# does not reach it.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    list $early $late
}

# Register clock pins of a clock. Macros, clock gates and anything else that drives a clock
# are no registers here. Macros are found by their LEF class, since the SRAM Liberty does not
# mark them.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set drives_clock 1 }
        }
        if {!$drives_clock} { lappend pins $pin }
    }
    if {![llength $pins]} { error "no register is clocked by $clock" }
    return $pins
}

# {pin {early late}} for each pin
proc arrivals {pins clock corner} {
    set found {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival eq ""} { error "$clock does not reach [get_full_name $pin] at $corner" }
        dict set found [get_full_name $pin] $arrival
    }
    return $found
}

proc midway {arrival} { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0} }

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
