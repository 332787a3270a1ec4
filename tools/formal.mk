# Equivalence checker on mutant 105 of pws_extract (formal/formal.mk makes the mutants)

FORMAL_EQUIV_DIR = $(FORMAL_BUILD)/equiv
FORMAL_KIT := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
FORMAL_LIBRARIES = $(addprefix $(FORMAL_KIT)/asap7sc7p5t_,SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz \
	SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz)

# eqcheck compares a reference of the RTL with a mapped netlist, so the mutant is synthesized.
# The reference of formal/pws_extract_observed.sv gives x for every S1 field while the op is
# idle, which golden_x: dont_care turns into the claim of formal-extract.
FORMAL_REFERENCE = gatesyn ref --threads 4 $(addprefix --lib ,$(FORMAL_LIBRARIES))
FORMAL_SYNTHESIZE = gatesyn --threads 4 $(addprefix --lib ,$(FORMAL_LIBRARIES)) --same-polarity \
	--dont-use 'DFFHQx4_*' --dont-use 'DFFLQ*' --dont-use 'DHLx*' --dont-use 'DLLx*' --dont-use 'SDF*'

# $(call formal_equiv_job,JOB,REFERENCE,TOP,MODE) writes one job. MODE is empty for registers
# paired by name, or reset for both sides compared after one cycle of core_reset.
define formal_equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(2).v', 'in/$(2).v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/$(2).v.boxes']"; \
	  echo "verilog_design1_top: '$(3)'"; \
	  echo "verilog_design2_top: 'pws_extract_mutant'"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(FORMAL_LIBRARIES) | sed 's/, $$//')"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_lookup]"; \
	  if [ -n "$(4)" ]; then \
	    echo "mode: $(4)"; echo "reset: {core_reset: 1}"; echo "reset_cycles: 1"; echo "golden_x: dont_care"; \
	  fi; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 300"; \
	  echo "report_json: '$(1).json'"; \
	  echo "log_file: '$(1)_run.log'"; \
	  echo "trace_vcd: '$(1).vcd'"; } > $$folder/$(1).yaml
endef

# $(call formal_equiv_run,JOB) runs one job in the real folder and leaves its exit code in $$code
define formal_equiv_run
	start=$$(date +%s); \
	( cd $$folder && timeout 600 eqcheck --config $(1).yaml > $(1).out 2>&1 ); code=$$?; \
	grep -h 'Verdict' $$folder/$(1).out | sed 's/^.*Verdict/  Verdict/'; \
	echo "$(1): exit $$code after $$(( $$(date +%s) - start )) s, log in $$folder/$(1).out"
endef

.PHONY: formal-extract-equiv

# The paired and the plain job must differ (exit 1). The observed job is formal-extract's claim,
# and the target passes only if eqcheck proves it (exit 0). With eqcheck 0.14.0 it printed:
#
#   paired    Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers names do not pair all
#             registers, and a trace differs in the job's mode
#             diagnosis: points that differ, with registers paired by name or behaviour (104)
#   plain     Verdict: NOT-EQUIVALENT (exit 1), the designs differ at s1_key[0] in frame 3
#   observed  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
#             diagnosis: registers without partner (moved): golden _77_[0] ... and 100 more
#             (after 90 s on 4 threads; hints from the netlist's --stages changed nothing)
#
# so sby proves the claim in formal/formal.mk.
formal-extract-equiv: formal-mutants
	@folder=$$(realpath -m $(FORMAL_EQUIV_DIR)) && rm -rf $$folder && mkdir -p $$folder/in && \
	$(FORMAL_REFERENCE) --top pws_extract -o $$folder/in/plain.v rtl/pws_pkg.sv rtl/pws_extract.sv \
		> $$folder/plain.log 2>&1 && \
	$(FORMAL_REFERENCE) --top pws_extract_observed -o $$folder/in/observed.v \
		rtl/pws_pkg.sv rtl/pws_extract.sv formal/pws_extract_observed.sv > $$folder/observed.log 2>&1 && \
	$(FORMAL_SYNTHESIZE) --top pws_extract_mutant -o $$folder/in/mutant.v \
		rtl/pws_pkg.sv $(FORMAL_MUTANTS)/forced.sv > $$folder/synthesis.log 2>&1 \
		|| { tail -20 $$folder/*.log; echo "formal-extract-equiv: the reference or the netlist was not written"; exit 1; }; \
	$(call formal_equiv_job,paired,plain,pws_extract,); \
	$(call formal_equiv_job,plain,plain,pws_extract,reset); \
	$(call formal_equiv_job,observed,observed,pws_extract_observed,reset); \
	$(call formal_equiv_run,paired); paired=$$code; \
	$(call formal_equiv_run,plain); plain=$$code; \
	$(call formal_equiv_run,observed); \
	[ $$paired -eq 1 ] && [ $$plain -eq 1 ] || echo "formal-extract-equiv: paired exit $$paired, plain exit $$plain, where 1 was expected"; \
	if [ $$code -ne 0 ]; then echo "formal-extract-equiv: the observed outputs are not proven equal"; exit 1; fi
