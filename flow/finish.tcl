# Fill, the final database and DEF, and the routed timing

source flow/corners.tcl
source flow/report.tcl
read_db $build/5_2_eco.odb

# Decap cells take the larger gaps and fillers the rest. Each Vt needs its own, since a gap
# takes the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement

# The DEF is written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc $build/final.sdc
extract_routed $build/final.spef
stage_report "routed and extracted" $reports/final_summary.txt
report_clock_skew -corner ss > $reports/final_skew.txt
report_checks -corner ss -path_delay max -group_path_count 10 -format full -fields {slew capacitance fanout} -digits 1 \
    > $reports/final_paths.txt
report_checks -corner ff -path_delay min -group_path_count 10 -format full -digits 1 > $reports/final_hold_paths.txt
report_design_area

shift_mode
stage_report "routed and extracted, shift mode" $reports/final_shift_summary.txt
report_checks -corner ff -path_delay min -group_path_count 10 -format full -digits 1 > $reports/final_shift_hold_paths.txt
