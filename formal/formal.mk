# Proofs on survivors of sign-off's mutant check

FORMAL_BUILD = build/formal
FORMAL_MUTANTS = $(FORMAL_BUILD)/mutants
SBY = sby

.PHONY: formal formal-mutants formal-extract formal-extract-label formal-extract-ports formal-extract-bad \
	formal-engine formal-engine-bad

# Mutant 105 and its relatives, each a copy of rtl/pws_extract.sv with one line replaced. Forced
# has the load condition of the S1 fields stuck at 1, and label loads s1_label_offset on every
# cycle and nothing else, as sign-off's mutant does. Stuck never loads s1_label_offset.
EXTRACT_MUTATE = python3 formal/mutate.py rtl/pws_extract.sv --rename pws_extract:pws_extract_mutant
# Mutant 97 of the engine holds the dead term of request_next_valid at 1. Late clear is the
# engine with an op still assured when a clear of its channel comes in the cycle of its pop, and
# late clear dead is the same with mutant 97 on top.
ENGINE_DEAD = python3 formal/mutate.py --rename pws_repack_engine:pws_repack_engine_mutant --line 622 \
	--old 'entry_assured[mark_following] && !entry_dead[mark_following];' \
	--new "entry_assured[mark_following] && 1'b1;"

formal-mutants:
	@mkdir -p $(FORMAL_MUTANTS)
	@$(EXTRACT_MUTATE) $(FORMAL_MUTANTS)/forced.sv --line 64 \
		--old 'if (s0_op != OP_IDLE) begin' --new "if (1'b1) begin"
	@$(EXTRACT_MUTATE) $(FORMAL_MUTANTS)/label.sv --line 64 \
		--old 'if (s0_op != OP_IDLE) begin' --new 's1_label_offset <= label_offset; if (s0_op != OP_IDLE) begin'
	@$(EXTRACT_MUTATE) $(FORMAL_MUTANTS)/stuck.sv --line 73 \
		--old 's1_label_offset <= label_offset;' --new 's1_label_offset <= s1_label_offset;'
	@$(ENGINE_DEAD) rtl/pws_repack_engine.sv $(FORMAL_MUTANTS)/engine_dead.sv
	@python3 formal/mutate.py rtl/pws_repack_engine.sv $(FORMAL_MUTANTS)/engine_late_clear.sv \
		--rename pws_repack_engine:pws_repack_engine --line 468 \
		--old 'assign pop_kept = pop && !queue_killed[0] && !cleared(queue[0].channel, clear_valid, config_channel_select);' \
		--new 'assign pop_kept = pop && !queue_killed[0];'
	@$(ENGINE_DEAD) $(FORMAL_MUTANTS)/engine_late_clear.sv $(FORMAL_MUTANTS)/engine_late_clear_dead.sv

# $(call formal_run,TASK[,FILE]) runs one task of formal/extract.sby, or of FILE, and leaves its
# status word in $$status (PASS, FAIL, UNKNOWN, TIMEOUT or ERROR).
define formal_run
	work=$(FORMAL_BUILD)/$(1); rm -rf $$work $$work.log; start=$$(date +%s); \
	FORMAL_MUTANTS=$(FORMAL_MUTANTS) timeout 600 $(SBY) -f -d $$work $(or $(2),formal/extract.sby) $(1) > $$work.log 2>&1; \
	status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); status=$${status:-ERROR}; \
	grep -E 'summary: (engine_[0-9]+ \(.*\) returned|successful|  failed assertion)' $$work.log | sed 's/^.*summary: /  /'; \
	echo "$(1): $$status after $$(( $$(date +%s) - start )) s, log in $$work.log"
endef

TRACE_SIGNALS = core_reset s0_op u_real.label_offset u_real.s1_op u_mutant.s1_op u_real.s1_label_offset u_mutant.s1_label_offset \
	u_real.s1_malformed u_mutant.s1_malformed

ENGINE_TRACE_SIGNALS = reset clear_valid config_channel_select event_valid event_channel read_grant \
	u_real.start u_real.start_channel u_real.walk_active u_real.emit u_real.queue_count u_real.queue_killed \
	u_real.pop u_real.assure u_real.assure_channel u_real.entry_assured u_real.entry_dead

# $(call formal_trace,TASK[,SIGNALS]) prints the counterexample of a failed task
define formal_trace
	python3 formal/trace.py $(FORMAL_BUILD)/$(1)/engine_*/trace.vcd $(or $(2),$(TRACE_SIGNALS))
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

# No entry of the engine is ever assured and dead at once, so mutant 97 changes no output. The
# miter's equality is left out: it needs the two engines' states to agree, which is not inductive.
formal-engine: formal-mutants
	@$(call formal_run,engine,formal/engine.sby); \
	[ "$$status" = PASS ] || { echo "formal-engine: no entry assured and dead at once is not proven"; exit 1; }

# An engine that still assures an op whose channel is cleared in the cycle of its pop must fail.
formal-engine-bad: formal-mutants
	@$(call formal_run,engine_late_clear,formal/engine.sby); \
	if [ "$$status" = FAIL ] && grep -q 'failed assertion engine_miter.*assured_not_dead' $(FORMAL_BUILD)/engine_late_clear.log; then \
		$(call formal_trace,engine_late_clear,$(ENGINE_TRACE_SIGNALS)) && \
		echo "formal-engine-bad: the late clear was found, as it must be"; \
	else echo "formal-engine-bad: $$status where a failed assured_not_dead was expected"; exit 1; fi

# Every proof runs, so that one failure hides no other.
formal:
	@failed=""; \
	for name in formal-extract formal-extract-label formal-extract-ports formal-extract-bad \
		formal-engine formal-engine-bad; do \
		$(MAKE) --no-print-directory $$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: failed:$$failed"; exit 1; fi; \
	echo "formal: every proof holds, and every case that must differ does"
