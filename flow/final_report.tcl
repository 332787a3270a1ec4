# Timing of the routed, filled and extracted layout in both modes

source flow/corners.tcl
source flow/report.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_routed_parasitics $build/final.spef
stage_report "routed and extracted" $reports/final_summary.txt
report_clock_skew -corner ss > $reports/final_skew.txt
report_checks -corner ss -path_delay max -group_path_count 10 -format full -fields {slew capacitance fanout} -digits 1 \
    > $reports/final_paths.txt
report_checks -corner ff -path_delay min -group_path_count 10 -format full -digits 1 > $reports/final_hold_paths.txt
report_design_area

shift_mode
stage_report "routed and extracted, shift mode" $reports/final_shift_summary.txt
report_checks -corner ff -path_delay min -group_path_count 10 -format full -digits 1 > $reports/final_shift_hold_paths.txt
