# Scheduled SRAM clock offsets on the routed layout, with and without each, for doc/clock_offsets.rst

source scripts/target_common.tcl
timing_session
set database [target_database]
set digest [database_digest $database]
set figures_dir build/targets/offsets
set document [expr {[info exists ::env(OFFSET_DOC)] ? $::env(OFFSET_DOC) : "doc/clock_offsets.rst"}]

# Setup is judged at SS and hold at FF.
set sides {ss max ff min}
foreach corner $corners {
    if {![dict exists $sides $corner]} { error "no check is judged at $corner" }
}

# Worst slack of a macro's read paths (from its clock pin) or write paths (into its address,
# data and enable pins), with the path's two ends
proc worst_path {corner side way macro} {
    set ends [dict get {read -from write -to} $way]
    set target [expr {$way eq "read" ? [get_pins $macro/clk] : [get_cells $macro]}]
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack $ends $target]
    if {![llength $paths]} { error "no $way path of $macro at $corner" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

proc macro_arrival {macro corner} {
    set arrival [clock_arrival [get_pins $macro/clk] core_clk $corner]
    if {$arrival eq ""} { error "core_clk does not reach $macro/clk at $corner" }
    midway $arrival
}

# early and late delay of a clock buffer's rising edge
proc buffer_delays {buffer corner} {
    lassign [clock_arrival [get_pins -of_objects $buffer -filter "direction == input"] core_clk $corner] early_in late_in
    lassign [clock_arrival [get_pins -of_objects $buffer -filter "direction == output"] core_clk $corner] early_out late_out
    list [expr {$early_out - $early_in}] [expr {$late_out - $late_in}]
}

# The macros and the buffer that ends each one's branch, which must clock that macro alone
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    if {[llength [$net getITerms]] != 2} { error "the clock net of [$inst getName] has other loads" }
    dict set macros [string map {\\ ""} [$inst getName]] [string map {\\ ""} [[[$net getFirstOutput] getInst] getName]]
}
if {![dict size $macros]} { error "no macro in $database" }

# An offset is the registers' mean midway arrival less the macro's. To remove it, the macro's own
# clock buffer is derated until the macro's arrival meets that mean. The branch, its OCV and the
# common path with the registers stay as built, so the slack moves exactly as it would with the
# branch rebuilt to the mean. The buffer's own derates are worked out with a factor of 1 first and
# restored afterwards.
file mkdir $figures_dir
foreach corner $corners { file delete $figures_dir/$corner.tsv }
suppress_message STA 469
foreach corner $corners {
    set side [dict get $sides $corner]
    set register_mean [mean [lmap {pin arrival} [arrivals [register_clock_pins core_clk] core_clk $corner] { midway $arrival }]]
    puts [format "%s: register mean arrival %.1f ps" $corner $register_mean]
    set rows {}
    foreach macro [lsort -dictionary [dict keys $macros]] {
        set buffer [get_cells [dict get $macros $macro]]
        set offset [expr {$register_mean - [macro_arrival $macro $corner]}]
        lassign [worst_path $corner $side read $macro] read_built from to
        lassign [worst_path $corner $side write $macro] write_built

        lassign [buffer_delays $buffer $corner] early_built late_built
        set_timing_derate -cell_delay -early 1.0 $buffer
        set_timing_derate -cell_delay -late 1.0 $buffer
        lassign [buffer_delays $buffer $corner] early_plain late_plain
        set early_derate [expr {$early_built / $early_plain}]
        set late_derate [expr {$late_built / $late_plain}]
        set added $offset
        for {set round 0} {$round < 4} {incr round} {
            set scale [expr {1 + $added / (($early_built + $late_built) / 2)}]
            if {$scale <= 0} { error "$macro is late by more than its buffer's delay at $corner" }
            set_timing_derate -cell_delay -early [expr {$early_derate * $scale}] $buffer
            set_timing_derate -cell_delay -late [expr {$late_derate * $scale}] $buffer
            set residual [expr {$register_mean - [macro_arrival $macro $corner]}]
            if {abs($residual) < 0.05} break
            set added [expr {$added + $residual}]
        }
        if {abs($residual) >= 0.5} { error [format "%s stays %.1f ps off the mean at %s" $macro $residual $corner] }
        lassign [worst_path $corner $side read $macro] read_removed
        lassign [worst_path $corner $side write $macro] write_removed
        set_timing_derate -cell_delay -early $early_derate $buffer
        set_timing_derate -cell_delay -late $late_derate $buffer

        puts [format "  %-42s offset %6.1f  read %7.1f -> %7.1f  write %7.1f -> %7.1f" $macro $offset \
            $read_built $read_removed $write_built $write_removed]
        lappend rows [join [list $macro $offset $read_built $read_removed $write_built $write_removed $from $to] \t]
    }
    set handle [open $figures_dir/$corner.tsv w]
    puts $handle "database\t$database\t$digest"
    puts $handle "parasitics\t$::parasitics"
    puts $handle [join $rows \n]
    close $handle
}

# The document, from the FF session, once SS has been measured on this database as well
if {![at_corner ff]} {
    puts "$document is written by the FF session"
    exit 0
}

proc corner_figures {file digest} {
    if {![file exists $file]} { return "" }
    set lines [split [string trim [read_file $file]] \n]
    if {[lindex [split [lindex $lines 0] \t] 2] ne $digest} { return "" }
    set found [dict create parasitics [lindex [split [lindex $lines 1] \t] 1]]
    foreach line [lrange $lines 2 end] {
        set fields [split $line \t]
        dict set found macros [lindex $fields 0] [lrange $fields 1 end]
    }
    return $found
}
set ss [corner_figures $figures_dir/ss.tsv $digest]
set ff [corner_figures $figures_dir/ff.tsv $digest]
if {$ss eq ""} { error "no SS figures of this database in $figures_dir, so $document stays as it is" }
if {[lsort [dict keys [dict get $ss macros]]] ne [lsort [dict keys [dict get $ff macros]]]} {
    error "the SS and FF figures name different macros"
}

if {[info exists ::env(TARGET_RUN_NAME)] && $::env(TARGET_RUN_NAME) ne ""} {
    set run $::env(TARGET_RUN_NAME)
} elseif {[file exists [file dirname $database]/logs/finish.inputs]} {
    set run "flow build [string range [string trim [read_file [file dirname $database]/logs/finish.inputs]] 0 11]"
} else {
    set run "an unnamed build"
}

# Each slack cell names the side that limits it.
proc worse {read write} {
    expr {$read <= $write ? [format "%.1f (read)" $read] : [format "%.1f (write)" $write]}
}

# Lines of at most 100 characters
proc paragraph {words} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $words] {
        if {$line ne "" && [string length "$line $word"] > 100} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line ""
    return $lines
}

set text [list ".. Generated by scripts/offset_table.tcl from $database ([string range $digest 0 11]), $run. Do not edit." ""]
lappend text "Scheduled clock offsets" "=======================" ""
lappend text {*}[paragraph "Every SRAM is clocked early by a branch of its own from its group's root gate, which the\
    clock-tree stage builds. The table gives each offset on the routed layout, timed at SS for setup and at FF for hold\
    in one session for each corner, with parasitics [dict get $ss parasitics]."]
lappend text {*}[paragraph "An offset is the mean clock arrival of the ``core_clk`` registers less the SRAM's own, both\
    midway between early and late. To time an SRAM without its offset, the buffer that ends its branch is derated\
    until the SRAM's clock arrives at that mean. The rest of the branch, its OCV and the path it shares with the\
    registers' clocks stay as built, so the slack moves as it would with the branch rebuilt to the mean. Slack is the\
    worst over the SRAM's read paths (from its clock pin) and write paths (into its address, data and enable pins),\
    and the side that sets it is named. The path served is the worst read path at SS as built. Every offset must be\
    100 ps or less."]
lappend text ".. list-table::"
lappend text "   :header-rows: 1"
lappend text "   :widths: 18 34 8 8 8 8 8 8"
lappend text ""
foreach heading {"SRAM" "path served" "offset at SS (ps)" "offset at FF (ps)" "setup slack at SS, built (ps)" \
        "setup slack at SS, without offset (ps)" "hold slack at FF, built (ps)" "hold slack at FF, without offset (ps)"} {
    lappend text [expr {$heading eq "SRAM" ? "   * - $heading" : "     - $heading"}]
}
foreach macro [lsort -dictionary [dict keys [dict get $ss macros]]] {
    lassign [dict get $ss macros $macro] offset_ss setup_read setup_read_removed setup_write setup_write_removed from to
    lassign [dict get $ff macros $macro] offset_ff hold_read hold_read_removed hold_write hold_write_removed
    lappend text "   * - ``$macro``"
    lappend text "     - ``$from`` to ``$to``"
    lappend text [format "     - %.1f" $offset_ss]
    lappend text [format "     - %.1f" $offset_ff]
    lappend text "     - [worse $setup_read $setup_write]"
    lappend text "     - [worse $setup_read_removed $setup_write_removed]"
    lappend text "     - [worse $hold_read $hold_write]"
    lappend text "     - [worse $hold_read_removed $hold_write_removed]"
}
write_file $document [join $text \n]
puts "wrote $document"
exit 0
