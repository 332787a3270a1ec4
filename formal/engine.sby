[tasks]
engine
engine_late_clear

[options]
engine: mode prove
engine: depth 4
engine_late_clear: mode bmc
engine_late_clear: depth 16
timeout 300

# ABC's pdr finds the late clear as well, but its witness does not convert back to a trace here.
[engines]
smtbmc yices

[script]
read_slang -G COMPARE=0 pws_pkg.sv pws_clock_gate.sv ICGx2_ASAP7_75t_R.sv pws_repack_engine.sv pws_repack_engine_mutant.sv engine_miter.sv --top engine_miter
prep -top engine_miter
flatten
# The header registers sit behind clock gates, which the single-clock model does not show. They
# are cut into free values, so packet_last may take any value and every real header is covered.
cutpoint w:*u_header*header_data
opt_clean

[files]
# paths from the repository root, where make runs, and the mutants from formal/formal.mk
rtl/pws_pkg.sv
rtl/pws_clock_gate.sv
tb/models/ICGx2_ASAP7_75t_R.sv
formal/engine_miter.sv
engine: rtl/pws_repack_engine.sv
engine: pws_repack_engine_mutant.sv ${FORMAL_MUTANTS}/engine_dead.sv
engine_late_clear: pws_repack_engine.sv ${FORMAL_MUTANTS}/engine_late_clear.sv
engine_late_clear: pws_repack_engine_mutant.sv ${FORMAL_MUTANTS}/engine_late_clear_dead.sv
