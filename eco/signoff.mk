# Sign-off of release 1.1: the whole sign-off on the ECO layout, and every project script that
# release 1.0's sign-off runs, on the ECO layout and the patched copy. Included after eco/bench.mk.

ECO_SIGNOFF_CONFIG = signoff/pws_eco.toml
ECO_TARGETS = TARGET_DB=$(ECO)/final.odb TARGET_OFFSETS=$(BUILD)/reports/offsets.txt

.PHONY: eco-signoff eco-signoff-quick eco-targets eco-scan-sim eco-views eco-offset-table

# CI: lock, design, the patched copy's bench, coverage and mutants of the changed modules
eco-signoff-quick: $(ECO)/src/sources.sha256
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff_eco_quick

# The macros' scheduled offsets are release 1.0's, since the ECO leaves the macros' clock
# buffers where they were, so the offset table of release 1.0 is the one to check against.
eco-targets: $(ECO)/final.odb $(ECO)/final.spef
	$(MAKE) --no-print-directory targets $(ECO_TARGETS)

eco-scan-sim: $(ECO)/final.odb
	$(MAKE) --no-print-directory scan-sim SCAN_LAYOUT=$(ECO)/final.def SCAN_SIM=build/scan_sim/eco

eco-views: $(ECO)/final.odb
	$(MAKE) --no-print-directory views views-check BUILD=$(ECO)

# Everything of release 1.1 after release 1.0's own sign-off. Each part runs even when an
# earlier one failed, and the target fails if any did.
eco-signoff: $(ECO)/final.gds $(ECO)/reports/final_summary.txt
	@failed=""; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 6 $(SIGNOFF_FLAGS) --out build/signoff_eco || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory eco-targets || failed="$$failed targets"; \
	$(MAKE) --no-print-directory eco-scan-sim || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory eco-equiv eco-check eco-xcheck || failed="$$failed equiv-check-xcheck"; \
	$(MAKE) --no-print-directory eco-views || failed="$$failed views"; \
	$(MAKE) --no-print-directory eco-engine-rates eco-latency || failed="$$failed engine-latency"; \
	$(MAKE) --no-print-directory eco-bench-misses || failed="$$failed bench-misses"; \
	if [ -n "$$failed" ]; then echo "eco-signoff: failed:$$failed"; exit 1; fi

CI_TARGETS += eco-signoff-quick eco-engine-rates eco-latency-bad eco-xcheck

# doc/clock_offsets_eco.rst from release 1.1's layout, with RUN_NAME naming the run
eco-offset-table: $(ECO)/final.odb
	OFFSET_DOC=doc/clock_offsets_eco.rst $(MAKE) --no-print-directory offset-table $(ECO_TARGETS)
