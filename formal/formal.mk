# Proofs on survivors of sign-off's mutant check

FORMAL_BUILD = build/formal
FORMAL_MUTANTS = $(FORMAL_BUILD)/mutants
SBY = sby

.PHONY: formal formal-mutants formal-extract formal-extract-label formal-extract-ports formal-extract-bad

# Mutant 105 and its relatives, each a copy of rtl/pws_extract.sv with one line replaced. Forced
# has the load condition of the S1 fields stuck at 1, and label loads s1_label_offset on every
# cycle and nothing else, as sign-off's mutant does. Stuck never loads s1_label_offset.
EXTRACT_MUTATE = python3 formal/mutate.py rtl/pws_extract.sv --rename pws_extract:pws_extract_mutant
formal-mutants:
	@mkdir -p $(FORMAL_MUTANTS)
	@$(EXTRACT_MUTATE) $(FORMAL_MUTANTS)/forced.sv --line 64 \
		--old 'if (s0_op != OP_IDLE) begin' --new "if (1'b1) begin"
	@$(EXTRACT_MUTATE) $(FORMAL_MUTANTS)/label.sv --line 64 \
		--old 'if (s0_op != OP_IDLE) begin' --new 's1_label_offset <= label_offset; if (s0_op != OP_IDLE) begin'
	@$(EXTRACT_MUTATE) $(FORMAL_MUTANTS)/stuck.sv --line 73 \
		--old 's1_label_offset <= label_offset;' --new 's1_label_offset <= s1_label_offset;'

# $(call formal_run,TASK) runs one task of formal/extract.sby and leaves its status word in $$status
# (PASS, FAIL, UNKNOWN, TIMEOUT or ERROR).
define formal_run
	work=$(FORMAL_BUILD)/$(1); rm -rf $$work $$work.log; start=$$(date +%s); \
	FORMAL_MUTANTS=$(FORMAL_MUTANTS) timeout 600 $(SBY) -f -d $$work formal/extract.sby $(1) > $$work.log 2>&1; \
	status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); status=$${status:-ERROR}; \
	grep -E 'summary: (engine_[0-9]+ \(.*\) returned|successful|  failed assertion)' $$work.log | sed 's/^.*summary: /  /'; \
	echo "$(1): $$status after $$(( $$(date +%s) - start )) s, log in $$work.log"
endef

TRACE_SIGNALS = core_reset s0_op u_real.label_offset u_real.s1_op u_mutant.s1_op u_real.s1_label_offset u_mutant.s1_label_offset \
	u_real.s1_malformed u_mutant.s1_malformed

# $(call formal_trace,TASK) prints the counterexample of a failed task
define formal_trace
	python3 formal/trace.py $(FORMAL_BUILD)/$(1)/engine_*/trace.vcd $(TRACE_SIGNALS)
endef

# S1 op equal at every cycle and every field equal while the op is not idle, from reset
formal-extract: formal-mutants
	@$(call formal_run,fields); \
	[ "$$status" = PASS ] || { echo "formal-extract: the forced mutant is not proven equal while the S1 op is valid"; exit 1; }

formal-extract-label: formal-mutants
	@$(call formal_run,label); \
	[ "$$status" = PASS ] || { echo "formal-extract-label: mutant 105 is not proven equal while the S1 op is valid"; exit 1; }

# Every port at every cycle. The forced mutant shows new fields behind an idle op, so this proof
# must fail, and its trace is printed.
formal-extract-ports: formal-mutants
	@$(call formal_run,ports); \
	if [ "$$status" = FAIL ]; then $(call formal_trace,ports) && echo "formal-extract-ports: differs, as it must"; \
	else echo "formal-extract-ports: $$status where a difference was expected"; exit 1; fi

# The same proof as formal-extract on a register that never loads must fail with a trace.
formal-extract-bad: formal-mutants
	@$(call formal_run,stuck); \
	if [ "$$status" = FAIL ] && grep -q 'failed assertion extract_miter.label_offset_equal' $(FORMAL_BUILD)/stuck.log; then \
		$(call formal_trace,stuck) && echo "formal-extract-bad: the stuck register was found, as it must be"; \
	else echo "formal-extract-bad: $$status where a failed label_offset_equal was expected"; exit 1; fi

# Every proof runs, so that one failure hides no other.
formal:
	@failed=""; \
	for name in formal-extract formal-extract-label formal-extract-ports formal-extract-bad; do \
		$(MAKE) --no-print-directory $$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: failed:$$failed"; exit 1; fi; \
	echo "formal: both mutants equal the RTL while the S1 op is valid, and the port and stuck cases differ"
