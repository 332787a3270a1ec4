# Functional ECO of the released layout, included by the top Makefile

ECO = build/pws_eco
ECO_LOGS = $(ECO)/logs

# The release is read where it lies and never remade from here. Its files are named by their
# full path, so that make does not match them to the release's own forced stage rules.
ECO_BASE = $(CURDIR)/build/$(DESIGN)

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO)/src/rtl/%,$(RTL_FILES))
ECO_RUN = ECO_BASE=$(ECO_BASE) $(LAYOUT)
ECO_LATE = flow/corners.tcl flow/report.tcl flow/options.tcl constraints/func.sdc constraints/shift.sdc \
	tools/tools.mk $(LAYOUT_HOOKS)

.PHONY: eco eco-src eco-synth eco-cones eco-place eco-tree eco-repair eco-route eco-repair-second eco-repair-third eco-vt eco-final eco-picture eco-equiv eco-equiv-bad

$(ECO)/%: BUILD = $(ECO)
$(ECO)/%: LOGS = $(ECO_LOGS)

# patched copy of the sources
eco-src: $(ECO)/src/sources.sha256
$(ECO)/src/sources.sha256: $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/models/*.sv) $(ECO_PATCHES) eco/eco.mk FORCE
	$(call stage,eco_src,{ rm -rf $(ECO)/src && mkdir -p $(ECO)/src && cp -r rtl tb $(ECO)/src/ \
		&& cat $(ECO_PATCHES) | patch -p1 --batch -d $(ECO)/src \
		&& ( cd $(ECO)/src && sha256sum rtl/* ) > $(ECO)/src/rtl.sha256 \
		&& ( cd $(ECO)/src && sha256sum rtl/* tb/*.sv ) > $@; })
$(ECO)/src/rtl.sha256: $(ECO)/src/sources.sha256

# synthesis of the patched RTL with the release's script and constraints
eco-synth: $(ECO)/synth.v
$(ECO)/synth.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO)/synth.v: $(ECO)/src/rtl.sha256 tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$(call stage,eco_synth,$(SYNTHESIZE))
	@cat $(ECO)/reports/synth_units.txt

# netlist of the released layout, which the patch is worked out against
$(ECO)/base.v: $(ECO_BASE)/final.odb flow/netlist.tcl tools/tools.mk FORCE
	$(call stage,eco_base,NETLIST_DB=$(ECO_BASE)/final.odb NETLIST_OUT=$@ $(LAYOUT) flow/netlist.tcl)

# changed ends and the cones to copy, compared by value over random sources
ECO_CONES = python3 scripts/eco_cones.py --new $(ECO)/synth.v --ignore-port scan_out
$(ECO)/cones/edits.txt: $(ECO)/synth.v $(ECO_BASE)/synth.v $(ECO)/base.v scripts/eco_cones.py scripts/scan_shift.py FORCE
	$(call stage,eco_diff,$(ECO_CONES) --release $(ECO_BASE)/synth.v --layout $(ECO)/base.v --out $(ECO)/cones)
	@head -9 $(ECO)/cones/cones.txt

eco-cones: $(ECO)/6_1_cones.odb
$(ECO)/6_1_cones.odb: $(ECO)/cones/edits.txt $(ECO_BASE)/final.odb flow/eco_cones.tcl $(LAYOUT_COMMON) FORCE
	$(call stage,eco_cones,$(ECO_RUN) flow/eco_cones.tcl)
	@cat $(ECO)/reports/eco_cones.txt

# Every end of the patched layout (ECO_CHECK, the cones' stage by default, or $(ECO)/final.v)
# must equal the new netlist's by value on vectors that the patch was not made with, and the
# release's layout must fail the same comparison.
ECO_CHECK ?= $(ECO)/6_1_cones.v
$(ECO)/6_1_cones.v: $(ECO)/6_1_cones.odb flow/netlist.tcl FORCE
	$(call stage,eco_cones_netlist,NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT) flow/netlist.tcl)
.PHONY: eco-check eco-check-bad
eco-check: $(ECO_CHECK)
	$(ECO_CONES) --check --seed 2 --layout $<
eco-check-bad: $(ECO)/base.v $(ECO)/synth.v
	@if $(ECO_CONES) --check --seed 2 --layout $<; then echo "eco-check-bad: the release passed as patched"; exit 1; \
	else echo "eco-check-bad: the release differs from the new netlist, as it must"; fi

eco-place: $(ECO)/6_2_place.odb
$(ECO)/6_2_place.odb: $(ECO)/6_1_cones.odb flow/eco_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stage,eco_place,$(ECO_RUN) flow/eco_place.tcl)
	@cat $(ECO)/reports/eco_place.txt

eco-tree: $(ECO)/6_3_tree.odb
$(ECO)/6_3_tree.odb: $(ECO)/6_2_place.odb flow/eco_tree.tcl flow/scan_enable.tcl flow/scan_reorder.tcl $(ECO_LATE) FORCE
	$(call stage,eco_tree,CORNERS=ss $(ECO_RUN) flow/eco_tree.tcl)
	@cat $(ECO)/reports/eco_tree.txt

# first route of the patched layout, so that the repair sees extracted wires
$(ECO)/6_4_1_route.odb: $(ECO)/6_3_tree.odb flow/eco_route.tcl $(ECO_LATE) FORCE
	$(call stage,eco_route_first,ECO_FROM=6_3_tree ECO_TO=6_4_1_route $(LAYOUT) flow/eco_route.tcl)
	@cat $(ECO)/reports/6_4_1_route_global.txt $(ECO)/reports/6_4_1_route_summary.txt
$(ECO)/6_4_1_route.spef: $(ECO)/6_4_1_route.odb flow/extract.tcl tools/tools.mk FORCE
	$(call stage,eco_extract_first,EXTRACT_DEF=$(ECO)/6_4_1_route.def EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl)

eco-repair: $(ECO)/6_4_repair.odb
$(ECO)/6_4_repair.odb: $(ECO)/6_4_1_route.odb $(ECO)/6_4_1_route.spef flow/eco_repair.tcl $(ECO_LATE) FORCE
	$(call stage,eco_repair,CORNERS="ss tt ff" $(LAYOUT) flow/eco_repair.tcl)
	@cat $(ECO)/reports/eco_repair_before.txt $(ECO)/reports/eco_repair_after.txt \
		$(ECO)/reports/eco_repair_shift_before.txt $(ECO)/reports/eco_repair_shift_after.txt \
		$(ECO)/reports/eco_repair_changes.txt

eco-route: $(ECO)/6_5_route.odb
$(ECO)/6_5_route.odb: $(ECO)/6_4_repair.odb flow/eco_route.tcl $(ECO_LATE) FORCE
	$(call stage,eco_route,ECO_FROM=6_4_repair ECO_TO=6_5_route $(LAYOUT) flow/eco_route.tcl)
	@cat $(ECO)/reports/6_5_route_global.txt $(ECO)/reports/6_5_route_summary.txt

# A second round of repair on the extracted route, with release 1.0's own ECO stage, for the
# paths that the first round's cells and wires left short. Its setup margin is 10 ps, because
# sign-off read the copied path from out_ready to in_ready 5.6 ps worse than the flow did
# (-3.1 against +2.5 ps at SS) with the release's margin of 2 ps. With that margin sign-off still
# read the path 12.1 ps worse (-2.2 against +9.9 ps), so out_ready's paths are repaired as if the
# port's input came 15 ps later.
$(ECO)/6_5_route.spef: $(ECO)/6_5_route.odb flow/extract.tcl tools/tools.mk FORCE
	$(call stage,eco_extract_second,EXTRACT_DEF=$(ECO)/6_5_route.def EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl)
eco-repair-second: $(ECO)/6_6_eco.odb
$(ECO)/6_6_eco.odb: $(ECO)/6_5_route.odb $(ECO)/6_5_route.spef flow/eco.tcl $(ECO_LATE) FORCE
	$(call stage,eco_repair_second,REPAIR_FROM=6_5_route REPAIR_TO=6_6_eco REPAIR_SETUP_MARGIN=10 REPAIR_OUT_READY_EXTRA=15 CORNERS="ss tt ff" $(LAYOUT) flow/eco.tcl)
	@cat $(ECO)/reports/eco_before.txt $(ECO)/reports/eco_changes.txt $(ECO)/reports/eco_route_summary.txt

# A third round on the second's extracted route, for the few ends that its incremental route
# took back: the second round's repair reached +2.3 ps at SS on the engine's select paths, and
# its route left them at -5.7 ps (run 24a).
$(ECO)/6_6_eco.spef: $(ECO)/6_6_eco.odb flow/extract.tcl tools/tools.mk FORCE
	$(call stage,eco_extract_third,EXTRACT_DEF=$(ECO)/6_6_eco.def EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl)
eco-repair-third: $(ECO)/6_7_eco.odb
$(ECO)/6_7_eco.odb: $(ECO)/6_6_eco.odb $(ECO)/6_6_eco.spef flow/eco.tcl $(ECO_LATE) FORCE
	$(call stage,eco_repair_third,REPAIR_FROM=6_6_eco REPAIR_TO=6_7_eco REPAIR_SETUP_MARGIN=10 REPAIR_OUT_READY_EXTRA=15 CORNERS="ss tt ff" $(LAYOUT) flow/eco.tcl)
	@cat $(ECO)/reports/eco_before.txt $(ECO)/reports/eco_changes.txt $(ECO)/reports/eco_route_summary.txt

# Threshold swaps on the third round's extracted route, for what its repair left: regular-Vt
# cells on the worst paths at SS become low-Vt twins of the same footprint, so that no wire moves.
# The third round left one end at -0.2 ps, and a fourth round kept it there, each taking back its
# further steps as not worth their area. Sign-off read the worst path 4 ps below the flow after
# one swap (+2.6 against +6.6 ps, run 24c), so the swaps aim at 8 ps.
$(ECO)/6_7_eco.spef: $(ECO)/6_7_eco.odb flow/extract.tcl tools/tools.mk FORCE
	$(call stage,eco_extract_vt,EXTRACT_DEF=$(ECO)/6_7_eco.def EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl)
eco-vt: $(ECO)/6_8_vt.odb
$(ECO)/6_8_vt.odb: $(ECO)/6_7_eco.odb $(ECO)/6_7_eco.spef flow/eco_vt.tcl $(ECO_LATE) FORCE
	$(call stage,eco_vt,VT_FROM=6_7_eco VT_TO=6_8_vt VT_SETUP_MARGIN=8.0 VT_HOLD_FLOOR=5.0 CORNERS="ss tt ff" $(LAYOUT) flow/eco_vt.tcl)
	@cat $(ECO)/reports/eco_vt_swaps.txt

# fill, extraction, timing reports, netlist and GDS as the release makes them
eco-final: $(ECO)/final.gds $(ECO)/reports/final_summary.txt
eco: eco-final
$(ECO)/final.odb: $(ECO)/6_8_vt.odb flow/finish.tcl $(ECO_LATE) FORCE
	$(call stage,eco_finish,FINISH_FROM=6_8_vt $(LAYOUT) flow/finish.tcl)
$(ECO)/final.spef: $(ECO)/final.odb flow/extract.tcl tools/tools.mk FORCE
	$(call stage,eco_extract_final,EXTRACT_DEF=$(ECO)/final.def EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl)
$(ECO)/reports/final_summary.txt: $(ECO)/final.odb $(ECO)/final.spef flow/final_report.tcl $(ECO_LATE) FORCE
	$(call stage,eco_final_report,CORNERS="ss tt ff" $(LAYOUT) flow/final_report.tcl)
	@cat $(ECO)/reports/final_summary.txt $(ECO)/reports/final_shift_summary.txt
$(ECO)/final.gds: $(ECO)/final.odb flow/gds.py tools/tools.mk FORCE
	$(call stage,eco_gds,$(GDS_MERGE) --def $(ECO)/final.def --top $(DESIGN) --out $@)
# picture of the ECO's routed layout, as the release draws its own
eco-picture: doc/pws_eco_routed.png
doc/pws_eco_routed.png: LOGS = $(ECO_LOGS)
doc/pws_eco_routed.png: $(ECO)/final.odb flow/picture_routed.tcl FORCE
	$(call stage,eco_picture,QT_QPA_PLATFORM=offscreen DEF=$(ECO)/final.def PICTURE=$@ openroad -no_init -no_splash -exit flow/picture_routed.tcl)
$(ECO)/final.v: $(ECO)/final.odb flow/netlist.tcl FORCE
	$(call stage,eco_netlist,NETLIST_STAGE=final $(LAYOUT) flow/netlist.tcl)

# equivalence of the patched layout's netlist with the patched RTL, as the release proves its own
eco-equiv: BUILD = $(ECO)
eco-equiv: RTL_FILES := $(ECO_RTL_FILES)
eco-equiv: $(ECO)/final.v
	$(call equiv_prepare,$(ECO)/equiv,$<)
	@$(call equiv_run,$(ECO)/equiv); \
	if [ $$code -ne 0 ]; then echo "eco-equiv: the patched netlist is not proven equal to the patched RTL"; exit 1; fi

# The release's netlist against the patched RTL must not pass the same job.
eco-equiv-bad: BUILD = $(ECO)
eco-equiv-bad: RTL_FILES := $(ECO_RTL_FILES)
eco-equiv-bad: $(ECO)/base.v $(ECO)/synth.v
	$(call equiv_prepare,$(ECO)/equiv_bad,$<)
	@$(call equiv_run,$(ECO)/equiv_bad); \
	if [ $$code -eq 0 ]; then echo "eco-equiv-bad: the release passed against the patched RTL"; exit 1; \
	else echo "eco-equiv-bad: exit $$code, the release is not proven equal to the patched RTL, as it must not be"; fi
