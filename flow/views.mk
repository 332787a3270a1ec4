# Hand-off views of the routed block and their check

# The views are cut from the database in VIEWS_DB and the GDS beside it. Neither is a
# prerequisite, so that cutting views never reruns the layout: make route and make gds build them.
VIEWS = $(BUILD)/views
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_SDC = $(VIEWS)/work/model_func.sdc
VIEWS_SPEF ?= $(VIEWS_DB:.odb=.spef)
VIEWS_ENV = VIEWS=$(VIEWS) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC)
VIEWS_CHECK = build/views_check
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
.PHONY: views views-check views-check-bad views-check-ss views-check-ff views-check-case views-pins views-scan-en

# $(call views_stage,NAME,COMMAND,OUTPUTS): a stage as in the Makefile, whose hash also covers the
# database, and which runs again when one of its outputs is gone
define views_stage
	@mkdir -p $(LOGS)
	@test -f $(VIEWS_DB) || { echo "$(1): no database $(VIEWS_DB)"; exit 1; }
	@inputs=$$( { echo "$(TOOL_VERSIONS)"; sha256sum $(VIEWS_DB) $(filter-out FORCE,$^); } | sha256sum | cut -c1-64 ); \
	if ls $(3) > /dev/null 2>&1 && [ "$$(cat $(LOGS)/$(1).inputs 2>/dev/null)" = "$$inputs" ]; then \
		echo "$(1): inputs unchanged, views kept"; \
	else \
		echo "$(1): running, log in $(LOGS)/$(1).log"; \
		rm -f $(LOGS)/$(1).inputs; \
		if $(2) > $(LOGS)/$(1).log 2>&1; then echo "$$inputs" > $(LOGS)/$(1).inputs; \
		else tail -25 $(LOGS)/$(1).log; echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; fi; \
	fi
endef

views: $(VIEWS)/pws_slice_ss.lib $(VIEWS)/pws_slice_ff.lib
	@test -f $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS), run make gds"; exit 1; }
	@if [ $(VIEWS_GDS) -ot $(VIEWS_DB) ]; then echo "views: note, $(VIEWS_GDS) is older than $(VIEWS_DB)"; fi
	@cmp -s $(VIEWS_GDS) $(VIEWS)/pws_slice.gds || cp $(VIEWS_GDS) $(VIEWS)/pws_slice.gds
	@cp constraints/func.sdc $(VIEWS)/pws_slice_func.sdc
	@cp constraints/shift.sdc $(VIEWS)/pws_slice_shift.sdc
	@echo "views: in $(VIEWS), from $(VIEWS_DB)"

# The timing models are written from the functional SDC less its driving cells, because a
# driver on the clock port is counted into every arc of a model.
$(VIEWS_SDC): constraints/func.sdc FORCE
	@mkdir -p $(dir $@)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -n 'set_driving_cell' $@; then echo "views: set_driving_cell left in $@"; rm -f $@; exit 1; fi

# Each corner has a session of its own: with both loaded, the fast model got the slow
# clock-to-output. The slow session also writes the abstract and the netlist.
VIEWS_INPUTS = flow/views.tcl flow/corners.tcl $(VIEWS_SDC) tools/tools.mk FORCE
VIEWS_SS = $(VIEWS)/pws_slice_ss.lib $(VIEWS)/pws_slice_ss.spef $(VIEWS)/pws_slice.lef $(VIEWS)/pws_slice.v
VIEWS_FF = $(VIEWS)/pws_slice_ff.lib $(VIEWS)/pws_slice_ff.spef
$(VIEWS)/pws_slice_ss.lib: $(VIEWS_INPUTS)
	$(call views_stage,views_ss,CORNERS=ss $(VIEWS_ENV) $(TARGET_LAYOUT) flow/views.tcl,$(VIEWS_SS))
$(VIEWS)/pws_slice_ff.lib: $(VIEWS_INPUTS)
	$(call views_stage,views_ff,CORNERS=ff $(VIEWS_ENV) $(TARGET_LAYOUT) flow/views.tcl,$(VIEWS_FF))

# Check of the views: the block's own port timing on its database and SPEF, against a small top
# that holds the block as a macro by its LEF and Liberty alone, both with the model's SDC. Each
# port's setup and hold at inputs and clock-to-output at outputs must agree within the tolerance.
VIEWS_CHECK_CORNERS ?= ss ff

# 10 ps is under half the setup uncertainty (22 ps) and near the hold uncertainty (8 ps), so an
# error that passes stays within the margin that every path already carries. A sound view agrees
# to about 1 ps, the interpolation of its tables at the SDC's 4 fF loads.
VIEWS_TOLERANCE = 10
VIEWS_COMPARE = python3 scripts/check_views.py --tolerance $(VIEWS_TOLERANCE)

# $(call views_block,CORNER): the block's port table and the top generated from its ports
define views_block
	@mkdir -p $(VIEWS_CHECK)
	@CORNERS=$(1) VIEWS_CHECK=$(VIEWS_CHECK) $(VIEWS_ENV) $(TARGET_LAYOUT) flow/views_block.tcl \
		> $(VIEWS_CHECK)/block_$(1).log 2>&1 || { tail -15 $(VIEWS_CHECK)/block_$(1).log; echo "views-check $(1): the block session failed"; exit 1; }
	@python3 scripts/views_top.py --ports $(VIEWS_CHECK)/block_$(1).tsv --out $(VIEWS_CHECK)/top_$(1).v
endef

# $(call views_top,CORNER,TAG,LEF,LIBERTY): the top's port table and missing pins, then the
# comparison, which fails on the missing tables of a failed session
define views_top
	@rm -f $(VIEWS_CHECK)/$(2)_$(1).tsv $(VIEWS_CHECK)/$(2)_$(1)_missing.tsv
	@CORNERS=$(1) VIEWS_TAG=$(2) VIEWS_CHECK=$(VIEWS_CHECK) VIEWS_LEF=$(3) VIEWS_LIB=$(4) VIEWS_TOP=$(VIEWS_CHECK)/top_$(1).v \
		VIEWS_SDC=$(VIEWS_SDC) $(TARGET_LAYOUT) flow/views_top.tcl > $(VIEWS_CHECK)/$(2)_$(1).log 2>&1 \
		|| { tail -15 $(VIEWS_CHECK)/$(2)_$(1).log; echo "views-check $(1): the top session failed"; }
	@$(VIEWS_COMPARE) --corner $(1) --block $(VIEWS_CHECK)/block_$(1).tsv --top $(VIEWS_CHECK)/$(2)_$(1).tsv \
		--missing $(VIEWS_CHECK)/$(2)_$(1)_missing.tsv > $(VIEWS_CHECK)/$(2)_$(1).rpt; \
		status=$$?; cat $(VIEWS_CHECK)/$(2)_$(1).rpt; exit $$status
endef

views-check-ss: $(VIEWS)/pws_slice_ss.lib
	$(call views_block,ss)
	$(call views_top,ss,top,$(VIEWS)/pws_slice.lef,$(VIEWS)/pws_slice_ss.lib)
views-check-ff: $(VIEWS)/pws_slice_ss.lib $(VIEWS)/pws_slice_ff.lib
	$(call views_block,ff)
	$(call views_top,ff,top,$(VIEWS)/pws_slice.lef,$(VIEWS)/pws_slice_ff.lib)

views-check:
	@failed=""; \
	for corner in $(VIEWS_CHECK_CORNERS); do $(VIEWS_MAKE) views-check-$$corner || failed="$$failed $$corner"; done; \
	if [ -n "$$failed" ]; then echo "views-check: failed at$$failed"; exit 1; fi; \
	echo "views-check: the views agree with the block at $(VIEWS_CHECK_CORNERS)"

# Two damaged views must fail at SS: the early clock-to-output arc of out_data[7] made 50 ps
# later, as a view that hides a hold miss would be, and an abstract without the pin in_data[5].
# So must a top report with a number that cannot be read.
VIEWS_BAD = $(VIEWS_CHECK)/bad
views-check-bad: $(VIEWS)/pws_slice_ss.lib
	@mkdir -p $(VIEWS_BAD)
	$(call views_block,ss)
	python3 scripts/views_damage.py --input $(VIEWS)/pws_slice_ss.lib --out $(VIEWS_BAD)/slow_arc.lib \
		--port 'out_data[7]' --slow-arc 50
	python3 scripts/views_damage.py --input $(VIEWS)/pws_slice.lef --out $(VIEWS_BAD)/no_pin.lef \
		--port 'in_data[5]' --drop-pin
	@if $(VIEWS_MAKE) views-check-case VIEWS_CASE=slow_arc VIEWS_CASE_LEF=$(VIEWS)/pws_slice.lef \
		VIEWS_CASE_LIB=$(VIEWS_BAD)/slow_arc.lib > $(VIEWS_BAD)/slow_arc.out 2>&1; then \
		cat $(VIEWS_BAD)/slow_arc.out; echo "views-check-bad: the slowed arc passed"; exit 1; fi
	@grep -q '^FAIL out_data\[7\]: clock to output' $(VIEWS_CHECK)/slow_arc_ss.rpt \
		|| { cat $(VIEWS_BAD)/slow_arc.out; echo "views-check-bad: the slowed arc failed for another reason"; exit 1; }
	@if $(VIEWS_MAKE) views-check-case VIEWS_CASE=no_pin VIEWS_CASE_LEF=$(VIEWS_BAD)/no_pin.lef \
		VIEWS_CASE_LIB=$(VIEWS)/pws_slice_ss.lib > $(VIEWS_BAD)/no_pin.out 2>&1; then \
		cat $(VIEWS_BAD)/no_pin.out; echo "views-check-bad: the abstract without in_data[5] passed"; exit 1; fi
	@grep -q '^FAIL in_data\[5\]: missing in the lef' $(VIEWS_CHECK)/no_pin_ss.rpt \
		|| { cat $(VIEWS_BAD)/no_pin.out; echo "views-check-bad: the missing pin failed for another reason"; exit 1; }
	@$(VIEWS_COMPARE) --corner ss --block $(VIEWS_CHECK)/block_ss.tsv --top tests/cases/views_top_garbled.tsv \
		--missing tests/cases/views_missing_none.tsv > $(VIEWS_BAD)/garbled.out 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'unreadable report' $(VIEWS_BAD)/garbled.out; then \
		cat $(VIEWS_BAD)/garbled.out; echo "views-check-bad: the garbled report was not refused (exit $$status)"; exit 1; fi
	@grep -h '^FAIL\|unreadable' $(VIEWS_CHECK)/slow_arc_ss.rpt $(VIEWS_CHECK)/no_pin_ss.rpt $(VIEWS_BAD)/garbled.out
	@echo "views-check-bad: both damaged views and the garbled report rejected, as they must be"

views-check-case:
	$(call views_top,ss,$(VIEWS_CASE),$(VIEWS_CASE_LEF),$(VIEWS_CASE_LIB))

CI_TARGETS += views-check views-check-bad

# pin tables of the integration notes, from the abstract
views-pins: $(VIEWS)/pws_slice_ss.lib
	python3 scripts/pin_table.py --lef $(VIEWS)/pws_slice.lef --out doc/integration_pins.rst

# When scan_en may change in test, which both SDCs hold constant: the shift SDC with scan_en
# free and without drivers, at each corner
VIEWS_SCAN_SDC = $(VIEWS)/work/scan_en_free.sdc
$(VIEWS_SCAN_SDC): constraints/shift.sdc FORCE
	@mkdir -p $(dir $@)
	@grep -v -e '^[[:space:]]*set_driving_cell' -e '^set_case_analysis 1 \[get_ports scan_en\]$$' $< > $@
	@if grep -n -e 'set_driving_cell' -e 'scan_en\]' $@; then echo "views: $@ still holds scan_en or a driver"; rm -f $@; exit 1; fi

views-scan-en: $(VIEWS)/pws_slice_ss.lib $(VIEWS)/pws_slice_ff.lib $(VIEWS_SCAN_SDC)
	@mkdir -p $(VIEWS_CHECK)
	@for corner in ss ff; do \
		CORNERS=$$corner VIEWS_CHECK=$(VIEWS_CHECK) VIEWS_SCAN_SDC=$(VIEWS_SCAN_SDC) $(VIEWS_ENV) $(TARGET_LAYOUT) \
			flow/views_scan_en.tcl > $(VIEWS_CHECK)/scan_en_$$corner.log 2>&1 \
			|| { tail -15 $(VIEWS_CHECK)/scan_en_$$corner.log; echo "views-scan-en: the $$corner session failed"; exit 1; }; \
		cat $(VIEWS_CHECK)/scan_en_$$corner.txt; \
	done
