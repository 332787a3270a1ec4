# Fill, and the final database and DEF

source flow/corners.tcl
source flow/report.tcl
read_db $build/[expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_2_eco"}].odb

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

# final database, and the DEF that extraction and sign-off read
write_db $build/final.odb
write_def $build/final.def
