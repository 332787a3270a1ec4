[tasks]
ports
fields
label
stuck

[options]
mode prove
depth 6
timeout 300

[engines]
smtbmc yices
abc pdr

[script]
ports: read_slang -G EVERY_CYCLE=1 pws_pkg.sv pws_extract.sv pws_extract_mutant.sv extract_miter.sv --top extract_miter
~ports: read_slang -G EVERY_CYCLE=0 pws_pkg.sv pws_extract.sv pws_extract_mutant.sv extract_miter.sv --top extract_miter
prep -top extract_miter
# Both sides start from the same state here, so that a difference can only come from the change.
ports: setundef -zero -init

[files]
# paths from the repository root, where make runs, and the mutants from formal/formal.mk
rtl/pws_pkg.sv
rtl/pws_extract.sv
formal/extract_miter.sv
ports: pws_extract_mutant.sv ${FORMAL_MUTANTS}/forced.sv
fields: pws_extract_mutant.sv ${FORMAL_MUTANTS}/forced.sv
label: pws_extract_mutant.sv ${FORMAL_MUTANTS}/label.sv
stuck: pws_extract_mutant.sv ${FORMAL_MUTANTS}/stuck.sv
