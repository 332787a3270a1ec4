# pws_slice: synthesis, layout stages and checks

# the ASAP7 platform (Liberty, LEF, tracks, wire values) of the installed OpenROAD flow
export FLOW_HOME ?= /opt/orfs/flow

DESIGN = pws_slice
BUILD = build/$(DESIGN)
LOGS = $(BUILD)/logs
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null)

.PHONY: all synth floorplan place check-floorplan check-floorplan-bad early image ci signoff-quick \
	cts route gds views signoff clean FORCE
all: place

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk

# $(call stage,NAME,COMMAND) runs COMMAND for the target unless its inputs ($^ without FORCE)
# hash as they did when the target was last made. Every stage rule is forced and decides by the
# SHA-256 of its inputs' names and contents and of the tool versions (logs/NAME.inputs), because
# file dates do not survive a restored build/ folder.
define stage
	@mkdir -p $(LOGS)
	@inputs=$$( { echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ "$$(cat $(LOGS)/$(1).inputs 2>/dev/null)" = "$$inputs" ]; then \
		echo "$(1): inputs unchanged, $@ kept"; \
	else \
		echo "$(1): running, log in $(LOGS)/$(1).log"; \
		rm -f $(LOGS)/$(1).inputs; \
		if $(2) > $(LOGS)/$(1).log 2>&1; then echo "$$inputs" > $(LOGS)/$(1).inputs; \
		else tail -25 $(LOGS)/$(1).log; echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; fi; \
	fi
endef

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: design.json $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	$(call stage,synth,$(SYNTHESIZE))
	@cat $(BUILD)/reports/synth_units.txt

# floorplan, power grid and scan flops
LAYOUT_COMMON = flow/setup.tcl flow/options.tcl tools/tools.mk $(LAYOUT_HOOKS)
floorplan: $(BUILD)/2_3_scan.odb
$(BUILD)/2_1_floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(call stage,floorplan,$(LAYOUT) flow/floorplan.tcl)
	@grep '^floorplan:' $(LOGS)/floorplan.log
$(BUILD)/2_2_power.odb: $(BUILD)/2_1_floorplan.odb flow/power.tcl $(LAYOUT_COMMON) FORCE
	$(call stage,power,$(LAYOUT) flow/power.tcl)
$(BUILD)/2_3_scan.odb: $(BUILD)/2_2_power.odb flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call stage,scan_swap,$(LAYOUT) flow/scan_swap.tcl)

# placement, scan stitching and the placed timing
place: $(BUILD)/3_3_place.odb
$(BUILD)/3_1_global.odb: $(BUILD)/2_3_scan.odb flow/global_place.tcl constraints/func.sdc $(LAYOUT_COMMON) FORCE
	$(call stage,global_place,$(LAYOUT) flow/global_place.tcl)
$(BUILD)/3_2_stitch.odb: $(BUILD)/3_1_global.odb flow/scan_stitch.tcl constraints/func.sdc $(LAYOUT_COMMON) FORCE
	$(call stage,scan_stitch,$(LAYOUT) flow/scan_stitch.tcl)
$(BUILD)/3_3_place.odb: $(BUILD)/3_2_stitch.odb flow/place.tcl flow/scan_enable.tcl constraints/func.sdc $(LAYOUT_COMMON) FORCE
	$(call stage,place,$(LAYOUT) flow/place.tcl)
	@cat $(BUILD)/reports/place_summary.txt

# floorplan and scan targets on the placed design
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/setup.tcl
check-floorplan: $(BUILD)/3_3_place.odb
	$(FLOORPLAN_CHECK) --floorplan $(BUILD)/2_3_scan.def --placed $(BUILD)/3_3_place.def

# The check must reject a floorplan that breaks its rules.
check-floorplan-bad:
	@if $(FLOORPLAN_CHECK) --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def; then \
		echo "check-floorplan-bad: the check passed a floorplan that breaks the rules"; exit 1; \
	else echo "check-floorplan-bad: rejected, as it must be"; fi

# scan shift simulation of the placed design, or of the layout given as SCAN_LAYOUT (.odb or .def)
SCAN_SIM = build/scan_sim
SCAN_LAYOUT ?= $(BUILD)/3_3_place.odb
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --top-option=$(SIM_FOURSTATE_TOP)
.PHONY: scan-sim scan-sim-bad

# The layout is copied first, so that the netlist comes from one state of a build folder that
# later stages may be rewriting.
$(SCAN_SIM)/netlist.v: $(SCAN_LAYOUT) flow/scan_netlist.tcl FORCE
	@mkdir -p $(SCAN_SIM)
	cp $(SCAN_LAYOUT) $(SCAN_SIM)/layout$(suffix $(SCAN_LAYOUT))
	@BUILD=$(SCAN_SIM) SCAN_LAYOUT=$(SCAN_SIM)/layout$(suffix $(SCAN_LAYOUT)) SCAN_NETLIST=$@ \
		$(SCAN_WRITE_NETLIST) > $(SCAN_SIM)/netlist.log 2>&1 || { tail -20 $(SCAN_SIM)/netlist.log; rm -f $@; exit 1; }

scan-sim: $(SCAN_SIM)/netlist.v
	$(SCAN_SHIFT) --netlist $< --work $(SCAN_SIM)/shift

# Both defects must be found: a link swapped between chains 0 and 1, which the trace sees, and a
# flop of chain 2 taken off its clock, which only the simulation can see. Chain 3 gets an added
# inverter and must still pass, with its parity flipped.
scan-sim-bad: $(SCAN_SIM)/netlist.v scan-sim
	@$(SCAN_SHIFT) --netlist $< --work $(SCAN_SIM)/bad --corrupt; status=$$?; \
	report=$(SCAN_SIM)/bad/scan_shift.rpt; \
	if [ $$status -ne 1 ]; then echo "scan-sim-bad: exit $$status, where a failed shift gives 1"; exit 1; fi; \
	for chain in 0 1 2; do \
		grep -Eq "^ +$$chain .* FAIL" $$report || { echo "scan-sim-bad: chain $$chain passed with a defect"; exit 1; }; \
	done; \
	grep -Eq "^ +2 .* FAIL first mismatch" $$report \
		|| { echo "scan-sim-bad: the simulation missed the stopped flop of chain 2"; exit 1; }; \
	clean=$$(awk '$$1 == 3 { print $$3 }' $(SCAN_SIM)/shift/scan_shift.rpt 2>/dev/null); \
	bad=$$(awk '$$1 == 3 && $$NF == "pass" { print $$3 }' $$report); \
	[ -n "$$bad" ] && [ -n "$$clean" ] && [ "$$bad" -eq $$((clean + 1)) ] \
		|| { echo "scan-sim-bad: chain 3 did not pass with one added inverter (clean $$clean, with it $$bad)"; exit 1; }; \
	echo "scan-sim-bad: both defects found and the added inverter passed, as they must"

CI_TARGETS += scan-sim scan-sim-bad

# netlists of the placed and the routed design, for the equivalence proof
$(BUILD)/3_3_place.v: $(BUILD)/3_3_place.odb flow/netlist.tcl $(LAYOUT_COMMON) FORCE
	$(call stage,netlist,$(LAYOUT) flow/netlist.tcl)
$(BUILD)/final.v: $(BUILD)/final.odb flow/netlist.tcl $(LAYOUT_COMMON) FORCE
	$(call stage,netlist_final,NETLIST_STAGE=final $(LAYOUT) flow/netlist.tcl)
include tools/equiv.mk
include formal/formal.mk
include tools/formal.mk
CI_TARGETS += formal

# setup slack after placement, against the open items
SLACK_CHECK = python3 scripts/check_slack.py
.PHONY: check-slack check-slack-bad
check-slack: $(BUILD)/3_3_place.odb
	$(SLACK_CHECK) --report $(BUILD)/reports/place_summary.txt --pending signoff/pending

# Negative slack with no row, a missing report and a slack line without a number must all fail.
check-slack-bad:
	@for case in "tests/cases/place_summary_negative.txt tests/cases/pending_without_slack" \
		"tests/cases/no_such_summary.txt signoff/pending" "tests/cases/place_summary_garbled.txt signoff/pending"; do \
		set -- $$case; \
		if $(SLACK_CHECK) --report $$1 --pending $$2; then echo "check-slack-bad: $$1 passed"; exit 1; fi; \
	done; \
	echo "check-slack-bad: every bad report rejected, as it must be"

CI_TARGETS += check-slack check-slack-bad

# constraints and taps on the placed DEF
early: $(BUILD)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(BUILD)/3_3_place.def --out $(BUILD)/signoff_early

# picture of the placed layout
image: doc/pws_slice_placed.png
doc/pws_slice_placed.png: $(BUILD)/3_3_place.odb flow/picture.tcl FORCE
	$(call stage,picture,QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/3_3_place.def PICTURE=$@ openroad -no_init -no_splash -exit flow/picture.tcl)

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_quick

CI_TARGETS += signoff-quick place check-floorplan check-floorplan-bad early

# clock tree, repair at both corners, routing and fill
LAYOUT_LATE = flow/corners.tcl flow/report.tcl flow/options.tcl constraints/func.sdc constraints/shift.sdc \
	tools/tools.mk $(LAYOUT_HOOKS)
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/3_3_place.odb flow/cts.tcl flow/scan_reorder.tcl $(LAYOUT_LATE) FORCE
	$(call stage,cts,$(LAYOUT) flow/cts.tcl)
	@cat $(BUILD)/reports/cts_summary.txt $(BUILD)/reports/cts_shift_summary.txt $(BUILD)/reports/offsets.txt

route: $(BUILD)/final.odb $(BUILD)/reports/final_summary.txt doc/pws_slice_routed.png
$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb flow/route.tcl $(LAYOUT_LATE) FORCE
	$(call stage,route,$(LAYOUT) flow/route.tcl)
	@cat $(BUILD)/reports/route_summary.txt

# Routed parasitics, extracted from the DEF by OpenROAD with the platform's rules and via
# resistances, as sign-off extracts them. The layout tool's own extraction leaves the cuts'
# resistance out (tools/README.rst).
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb flow/extract.tcl tools/tools.mk FORCE
	$(call stage,extract_route,EXTRACT_DEF=$(BUILD)/5_route.def EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl)

# repair on extracted wires at SS, TT and FF in both modes, and incremental routing
$(BUILD)/5_2_eco.odb: $(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/eco.tcl $(LAYOUT_LATE) FORCE
	$(call stage,eco,CORNERS="ss tt ff" $(LAYOUT) flow/eco.tcl)
	@cat $(BUILD)/reports/eco_before.txt $(BUILD)/reports/eco_changes.txt $(BUILD)/reports/eco_route_summary.txt
$(BUILD)/final.odb: $(BUILD)/5_2_eco.odb flow/finish.tcl $(LAYOUT_LATE) FORCE
	$(call stage,finish,$(LAYOUT) flow/finish.tcl)
$(BUILD)/final.spef: $(BUILD)/final.odb flow/extract.tcl tools/tools.mk FORCE
	$(call stage,extract_final,EXTRACT_DEF=$(BUILD)/final.def EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl)
$(BUILD)/reports/final_summary.txt: $(BUILD)/final.odb $(BUILD)/final.spef flow/final_report.tcl $(LAYOUT_LATE) FORCE
	$(call stage,final_report,CORNERS="ss tt ff" $(LAYOUT) flow/final_report.tcl)
	@cat $(BUILD)/reports/final_summary.txt $(BUILD)/reports/final_shift_summary.txt

# routed database without the picture, for CI
routed: $(BUILD)/final.odb $(BUILD)/reports/final_summary.txt

# router markers, overflow, unrouted nets and routed slack in both modes, against the open items
ROUTE_CHECK = python3 scripts/check_route.py
.PHONY: routed check-route check-route-bad
check-route: $(BUILD)/reports/final_summary.txt
	$(ROUTE_CHECK) --route $(BUILD)/reports/eco_route_summary.txt --timing $(BUILD)/reports/final_summary.txt \
		--shift-timing $(BUILD)/reports/final_shift_summary.txt --pending signoff/pending

# Markers, unrouted nets and a hold miss with no row in either mode must each fail. A missing
# report and a missing or truncated shift summary must fail, and their message must name the file.
check-route-bad:
	@output=$$($(ROUTE_CHECK) --route tests/cases/route_summary_dirty.txt --timing tests/cases/final_summary_hold_miss.txt \
		--shift-timing tests/cases/final_shift_summary_hold_miss.txt --pending signoff/pending 2>&1) \
		&& { echo "$$output"; echo "check-route-bad: a dirty route passed"; exit 1; }; \
	echo "$$output"; \
	for key in routed_drc routed_unrouted routed_hold_ff routed_shift_hold_ff; do \
		echo "$$output" | grep -q "^FAIL  check-route: $$key " || { echo "check-route-bad: $$key did not fail"; exit 1; }; \
	done
	@for case in "tests/cases/no_such_summary.txt tests/cases/final_shift_summary_hold_miss.txt" \
		"tests/cases/route_summary_dirty.txt tests/cases/no_such_summary.txt" \
		"tests/cases/route_summary_dirty.txt tests/cases/final_shift_summary_truncated.txt"; do \
		set -- $$case; \
		if output=$$($(ROUTE_CHECK) --route $$1 --timing tests/cases/final_summary_hold_miss.txt --shift-timing $$2 \
			--pending signoff/pending 2>&1); then echo "check-route-bad: $$1 with $$2 passed"; exit 1; fi; \
		echo "$$output" | grep -E "^FAIL  check-route: (cannot read tests/cases/no_such|tests/cases/final_shift_summary_truncated)" \
			|| { echo "$$output"; echo "check-route-bad: $$1 with $$2 failed for another reason"; exit 1; }; \
	done
	@echo "check-route-bad: rejected, as it must be"

CI_TARGETS += routed check-route check-route-bad equiv

# small picture of the routed layout for the README
readme-image: doc/pws_slice.png
doc/pws_slice.png: doc/pws_slice_routed.png
	convert $< -resize 720x $@

# picture of the routed layout
doc/pws_slice_routed.png: $(BUILD)/final.odb flow/picture_routed.tcl FORCE
	$(call stage,picture_routed,QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final.def PICTURE=$@ openroad -no_init -no_splash -exit flow/picture_routed.tcl)

# GDS, with the platform's layer map and the cells kept as instances. The platform ships no
# layout for the two SRAMs, so they stay empty cells (black boxes).
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py tools/tools.mk FORCE
	$(call stage,gds,$(GDS_MERGE) --def $(BUILD)/final.def --top $(DESIGN) --out $@)

# hand-off views and their check against the block's own timing
include flow/views.mk

# Targets of the specification that sign-off does not measure, on the routed layout by default
# (TARGET_DB= another database, TARGET_OFFSETS= its offset table). Run them after route. A miss
# fails unless signoff/pending lists its key: core_clk_skew, core_clk_insertion, clock_offsets,
# clock_offsets_late, gray_bus_skew, hold_buffer_area, slvt_cells or idle_power. Utilization at
# the floorplan is held by check-floorplan.
TARGET_DB ?= $(BUILD)/final.odb
TARGET_LOGS = build/targets/logs
TARGET_OFFSETS ?= $(BUILD)/reports/offsets.txt
# the routed parasitics that the flow extracted beside the database, for the power windows
TARGET_SPEF ?= $(TARGET_DB:.odb=.spef)
TARGET_ENV = TARGET_DB=$(TARGET_DB) TARGET_OFFSETS=$(TARGET_OFFSETS)
TARGET_RUN = $(TARGET_ENV) $(TARGET_LAYOUT)
TARGET_SESSIONS = LAYOUT="$(TARGET_LAYOUT)" EXTRACT="$(EXTRACT)" scripts/target_corners.sh
TARGET_CHECKS = clock-skew insertion-delay clock-offsets gray-skew hold-buffers slvt-cells idle-power
.PHONY: offset-table targets $(TARGET_CHECKS) $(addsuffix -bad,$(TARGET_CHECKS))

# $(call target_check,NAME,COMMAND): a check passes only with its figure printed and exit 0
define target_check
	@mkdir -p $(TARGET_LOGS)
	@$(2) > $(TARGET_LOGS)/$(1).log 2>&1; status=$$?; \
	if grep -q '^TARGET ' $(TARGET_LOGS)/$(1).log; then sed -n '/^database:/,$$p' $(TARGET_LOGS)/$(1).log; \
	else tail -15 $(TARGET_LOGS)/$(1).log; echo "$(1): no figure, the check could not run"; status=1; fi; \
	exit $$status
endef

# $(call target_bad,NAME,COMMAND): the check must report a miss on a damaged input, pending list aside
define target_bad
	@mkdir -p $(TARGET_LOGS)
	@TARGET_PENDING= $(2) > $(TARGET_LOGS)/$(1)-bad.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^TARGET .* MISSED$$' $(TARGET_LOGS)/$(1)-bad.log; then \
		grep '^TARGET ' $(TARGET_LOGS)/$(1)-bad.log; echo "$(1)-bad: missed, as it must be"; \
	else tail -15 $(TARGET_LOGS)/$(1)-bad.log; echo "$(1)-bad: the damaged input was not reported as a miss"; exit 1; fi
endef

clock-skew:
	$(call target_check,$@,$(TARGET_ENV) $(TARGET_SESSIONS) scripts/clock_skew.tcl ss ff)
insertion-delay:
	$(call target_check,$@,$(TARGET_ENV) $(TARGET_SESSIONS) scripts/insertion_delay.tcl ss)
clock-offsets:
	$(call target_check,$@,$(TARGET_ENV) $(TARGET_SESSIONS) scripts/clock_offsets.tcl ss)
gray-skew:
	$(call target_check,$@,$(TARGET_ENV) $(TARGET_SESSIONS) scripts/gray_skew.tcl ss ff)
hold-buffers:
	$(call target_check,$@,$(TARGET_RUN) scripts/hold_buffers.tcl)
slvt-cells:
	$(call target_check,$@,$(TARGET_RUN) scripts/slvt_cells.tcl)
idle-power:
	$(call target_check,$@,TARGET_DB=$(TARGET_DB) TARGET_SPEF=$(TARGET_SPEF) LAYOUT="$(TARGET_LAYOUT)" \
		SIM_NETLIST="$(SIM_NETLIST)" SIM_NETLIST_TOP="$(SIM_NETLIST_TOP)" PERIOD=$(BENCH_PERIOD) scripts/idle_power.sh)

clock-skew-bad:
	$(call target_bad,clock-skew,TARGET_CASE=tests/cases/late_register.tcl $(TARGET_ENV) $(TARGET_SESSIONS) scripts/clock_skew.tcl ss ff)
insertion-delay-bad:
	$(call target_bad,insertion-delay,TARGET_CASE=tests/cases/late_register.tcl $(TARGET_ENV) $(TARGET_SESSIONS) scripts/insertion_delay.tcl ss)
gray-skew-bad:
	$(call target_bad,gray-skew,TARGET_CASE=tests/cases/gray_detour.tcl $(TARGET_ENV) $(TARGET_SESSIONS) scripts/gray_skew.tcl ss ff)
hold-buffers-bad:
	$(call target_bad,hold-buffers,TARGET_CASE=tests/cases/hold_flood.tcl $(TARGET_RUN) scripts/hold_buffers.tcl)
slvt-cells-bad:
	$(call target_bad,slvt-cells,TARGET_CASE=tests/cases/slvt_swap.tcl $(TARGET_RUN) scripts/slvt_cells.tcl)

# The clock-tree table with its first offset raised to 130 ps, and then one SRAM clocked late
clock-offsets-bad:
	@test -f $(TARGET_OFFSETS) || { echo "$@: no offset table to damage"; exit 1; }
	@mkdir -p build/targets
	awk 'NR == 2 { $$2 = "130.0" } 1' $(TARGET_OFFSETS) > build/targets/offsets_bad.txt
	$(call target_bad,clock-offsets,$(TARGET_ENV) TARGET_OFFSETS=build/targets/offsets_bad.txt $(TARGET_SESSIONS) scripts/clock_offsets.tcl ss)
	$(call target_bad,clock-offsets-late,TARGET_CASE=tests/cases/late_macro.tcl $(TARGET_ENV) $(TARGET_SESSIONS) scripts/clock_offsets.tcl ss)

# The two activity dumps of idle-power, swapped
idle-power-bad:
	@test -f build/targets/power/load.vcd -a -f build/targets/power/idle.vcd || { echo "$@: run idle-power first"; exit 1; }
	@mkdir -p build/targets/power_bad
	ln -sf ../power/idle.vcd build/targets/power_bad/load.vcd
	ln -sf ../power/load.vcd build/targets/power_bad/idle.vcd
	$(call target_bad,idle-power,POWER_DIR=build/targets/power_bad TARGET_SPEF=$(TARGET_SPEF) $(TARGET_RUN) scripts/idle_power.tcl)

# doc/clock_offsets.rst from the routed layout, with RUN_NAME naming the run in its first line
RUN_NAME ?=
offset-table:
	@mkdir -p $(TARGET_LOGS)
	@TARGET_RUN_NAME="$(RUN_NAME)" $(TARGET_ENV) $(TARGET_SESSIONS) scripts/offset_table.tcl ss ff \
		> $(TARGET_LOGS)/offset-table.log 2>&1 || { tail -15 $(TARGET_LOGS)/offset-table.log; exit 1; }
	@grep -E '^(database|wrote)' $(TARGET_LOGS)/offset-table.log

# Every check and every damaged case, run through so that one failure hides no other. A clock-path
# slew limit in the SDC would need a check of its own, which does not exist.
targets:
	@failed=""; \
	for name in $(TARGET_CHECKS) $(addsuffix -bad,$(TARGET_CHECKS)); do \
		$(MAKE) --no-print-directory $$name || failed="$$failed $$name"; \
	done; \
	if grep -n 'set_max_transition.*-clock_path' constraints/*.sdc; then \
		echo "targets: the SDC limits clock-path slew, and no check measures it"; failed="$$failed clock-slew"; \
	fi; \
	if [ -n "$$failed" ]; then echo "targets: failed:$$failed"; exit 1; fi; \
	echo "targets: every target met or pending, and every damaged case missed"

# Everything from the RTL to GDS, then the whole sign-off and the project's own checks. Each
# part runs even when an earlier one failed, and the target fails if any did. SIGNOFF_FLAGS=--record
# has the sign-off write runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final.gds $(BUILD)/reports/final_summary.txt
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j 6 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory targets || failed="$$failed targets"; \
	$(MAKE) --no-print-directory scan-sim SCAN_LAYOUT=$(BUILD)/final.def SCAN_SIM=build/scan_sim/final || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory equiv check-route xcheck || failed="$$failed equiv-route-xcheck"; \
	$(MAKE) --no-print-directory views views-check || failed="$$failed views"; \
	$(MAKE) --no-print-directory engine-rates bench-more bench-engines || failed="$$failed bench-runs"; \
	$(MAKE) --no-print-directory bench-misses || failed="$$failed bench-misses"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)

FORCE:

# continuous integration, after every include has added its targets
ci: $(CI_TARGETS)
