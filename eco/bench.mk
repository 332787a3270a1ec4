# Testbench of the patched copy, included by the top Makefile after eco/eco.mk

ECO_BENCH = build/tb_eco
ECO_BENCH_OBJ = $(ECO_BENCH)/obj
ECO_DESIGN = eco/design.json
ECO_JSON = python3 -c 'import json, sys; d = json.load(open("$(ECO_DESIGN)")); print(eval(sys.argv[1]))'
ECO_BENCH_RTL = $(shell $(ECO_JSON) '" ".join(d["files"])' 2>/dev/null)
ECO_BENCH_TB = $(shell $(ECO_JSON) '" ".join(d["bench"]["files"])' 2>/dev/null)
VERILATE_BENCH = verilator --binary --timing -j $(BENCH_THREADS) --top-module pws_tb --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique

.PHONY: eco-bench-build eco-bench eco-engine-rates eco-bench-misses eco-latency eco-latency-bad eco-xcheck

# the patched RTL with the patched testbench
eco-bench-build: $(ECO_BENCH_OBJ)/pws_tb
$(ECO_BENCH_OBJ)/pws_tb: $(ECO)/src/sources.sha256 $(BENCH_MODELS) eco/bench.mk
	@mkdir -p $(ECO_BENCH_OBJ)
	$(VERILATE_BENCH) -Mdir $(ECO_BENCH_OBJ) -o pws_tb $(BENCH_MODELS) $(ECO_BENCH_RTL) $(ECO_BENCH_TB) \
	  > $(ECO_BENCH)/build.log 2>&1 || { tail -40 $(ECO_BENCH)/build.log; exit 1; }

# the released RTL with the patched testbench, for the latency comparison
$(ECO_BENCH)/release/obj/pws_tb: $(ECO)/src/sources.sha256 $(BENCH_MODELS) $(RTL_FILES) eco/bench.mk
	@mkdir -p $(ECO_BENCH)/release/obj
	$(VERILATE_BENCH) -Mdir $(ECO_BENCH)/release/obj -o pws_tb $(BENCH_MODELS) $(RTL_FILES) $(ECO_BENCH_TB) \
	  > $(ECO_BENCH)/release/build.log 2>&1 || { tail -40 $(ECO_BENCH)/release/build.log; exit 1; }

# $(call eco_runs,LIST,LOGS): each run of a comma-separated list, a verdict and figures a line;
# fails while any run fails
define eco_runs
	@mkdir -p $(2)
	@failed=0; \
	for args in $$(echo "$(1)" | tr ' ,' '~ '); do \
	  args=$$(echo "$$args" | tr '~' ' ' | sed 's/^ *//'); \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  $(ECO_BENCH_OBJ)/pws_tb $$args +period_ns=$(BENCH_PERIOD) > $(2)/$$name.log 2>&1 < /dev/null; \
	  last=$$(awk '/^- (.*: Verilog \$$finish|S i m u l a t i o n)/ { exit } { line = $$0 } END { print line }' $(2)/$$name.log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "BENCH ERROR" -e "%Error" -e "Assertion failed" $(2)/$$name.log; then \
	    verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-48s %s  %s\n" "$$name" $$verdict "$$(grep -h -e '^FIGURE' -e 'BENCH ERROR' $(2)/$$name.log | tr '\n' ' ' | cut -c1-400)"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "$(2): $$failed runs failed"; exit 1; fi
endef

# the design's runs, as sign-off makes them
eco-bench: $(ECO_BENCH_OBJ)/pws_tb
	$(call eco_runs,$(shell $(ECO_JSON) '",".join(d["bench"]["plusargs"])'),$(ECO_BENCH)/logs)

# Engine rate at every outgoing payload size from 8 to 256 bytes: the ring draining, refilled by
# one to four incoming payloads at a time, and refilled under one-cycle dips of out_ready, each
# against its bound in the specification (section Engine rate in release 1.1).
ECO_ENGINE_RATES = $(foreach units,1 2 4 8 13 16 32,+test=engine_sizes +sizes_units=$(units) +long_window,)
eco-engine-rates: $(ECO_BENCH_OBJ)/pws_tb
	$(call eco_runs,$(ECO_ENGINE_RATES),$(ECO_BENCH)/rates)

# Listed misses of the patched copy: 8 bytes a cycle at 8-byte payloads (the run of release 1.0),
# min(8, P/2) at 8 and 16-byte payloads while the ring is refilled, and the two latency runs of
# release 1.0. The target fails while any of them fails.
ECO_BENCH_MISSES = +test=engine_small,+test=engine_sizes_small +sizes_units=1 +long_window,\
	+test=engine_sizes_small +sizes_units=2 +long_window,+test=random +seed=73 +spell_max=4,\
	+test=line_rate +seed=1 +dip_percent=20 +spell_max=1
eco-bench-misses: $(ECO_BENCH_OBJ)/pws_tb
	$(call eco_runs,$(ECO_BENCH_MISSES),$(ECO_BENCH)/misses)
	@echo "eco-bench-misses: every listed run passes, so the list can go"

# No plain packet may leave later than release 1.0 makes it on the same seeds: random traffic,
# with and without spells of backpressure, and line-rate traffic with one-cycle dips.
ECO_LATENCY_RUNS = $(foreach seed,$(shell seq 1 120),+test=random +seed=$(seed),+test=random +seed=$(seed) +spell_max=4,) \
	$(foreach seed,$(shell seq 1 40),+test=line_rate +seed=$(seed) +dip_percent=20 +spell_max=1,)
ECO_LATENCY = python3 scripts/eco_latency.py
eco-latency: $(ECO_BENCH_OBJ)/pws_tb $(ECO_BENCH)/release/obj/pws_tb
	$(ECO_LATENCY) --release $(ECO_BENCH)/release/obj/pws_tb --patched $(ECO_BENCH_OBJ)/pws_tb \
		--period $(BENCH_PERIOD) --work $(ECO_BENCH)/latency --jobs 6 --runs "$(ECO_LATENCY_RUNS)"

# The comparison must fail where the patched design is one cycle later on one seed.
eco-latency-bad:
	@if $(ECO_LATENCY) --compare-only tests/cases/latency_release tests/cases/latency_later; then \
		echo "eco-latency-bad: a later packet passed"; exit 1; \
	else echo "eco-latency-bad: the later packet was found, as it must be"; fi

# four-state check of the patched copy: no control output unknown after reset
eco-xcheck: $(ECO)/src/sources.sha256
	@mkdir -p $(ECO_BENCH)/xcheck
	$(SIM_FOURSTATE) $(BENCH_MODELS) $(ECO_BENCH_RTL) $(ECO)/src/tb/pws_xcheck_tb.sv $(SIM_FOURSTATE_TOP) pws_xcheck_tb \
		> $(ECO_BENCH)/xcheck/xcheck.log 2>&1 || { tail -20 $(ECO_BENCH)/xcheck/xcheck.log; exit 1; }
	@grep -q "XCHECK PASS" $(ECO_BENCH)/xcheck/xcheck.log || { tail -20 $(ECO_BENCH)/xcheck/xcheck.log; exit 1; }
	@echo "eco-xcheck: no control output unknown after reset"
