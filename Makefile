# Visaginas-OXB build

.DEFAULT_GOAL := help

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include tb/route_proof.mk
-include flow/backend.mk
-include flow/oxb_top/backend.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/reset_check.mk
-include scripts/power.mk
-include scripts/spares.mk
-include tools/equiv.mk
-include tools/scan_sim.mk

BUILD ?= build
OC ?= 4
SIGNOFF ?= signoff
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)
TILE := $(BUILD)/oxb_tile
TOP := $(BUILD)/oxb_top
TABLE := $(BUILD)/oxb_request_table

# RTL lists come from the design files that sign-off reads
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
TILE_RTL := $(call design_files,oxb_tile)
TOP_RTL := $(call design_files,oxb_top)

.PHONY: help
help:
	@echo "models:     model model-faults route-proof route-proof-broken"
	@echo "benches:    bench bench-probe bench-verilator bench-oc2 reset-check port-check"
	@echo "synthesis:  synth-tile synth-top synth-request-table"
	@echo "layout:     place-tile place-top route-tile views-tile route-top clock-top images"
	@echo "hand-off:   handoff (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, in build/handoff)"
	@echo "checks:     early check-floorplan checks hold-report equiv equiv-fault scan-sim scan-sim-fault"
	@echo "            spares-check spares-check-fault start-check own-checks signoff-frozen"
	@echo "releases:   start (release 1.3 built from its commit) start-check fold-diff"
	@echo "power:      power-report (power by class, unit, net and bus at both levels, from sign-off's power runs)"
	@echo "            test (what CI runs)"
	@echo "            signoff (both levels from scratch to GDS, hand-off views, the sign-off command, checks)"

# Content stamps
# A stamp holds the hashes of a step's committed inputs and settings, and is rewritten only when
# they change, so that checkout dates never rerun a step. Built inputs are followed by date.
FORCE:
.PHONY: port-check
# The top's ports at every allowed OC, against those at OC = 4
port-check:
	python3 scripts/port_check.py

.PHONY: FORCE
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A tool's log is kept beside its result, and its end is shown when it fails.
define logged
	$(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

FLOW_COMMON := flow/platform.tcl flow/common.tcl tools/tools.mk

# Synthesis
$(TILE)/synth.sum: FORCE
	$(call stamp,$(TILE_RTL) constraints/oxb_tile.func.sdc tools/synth.tcl $(FLOW_COMMON),OC=$(OC) $(SYNTH_SETTINGS_oxb_tile))

$(TILE)/synth.v: $(TILE)/synth.sum
	$(call logged,OC=$(OC) $(SYNTH_SETTINGS_oxb_tile) $(SYNTH_RUN) oxb_tile constraints/oxb_tile.func.sdc $(TILE) $(TILE_RTL),$(TILE)/synth.log)

$(TOP)/synth.sum: FORCE
	$(call stamp,$(TOP_RTL) constraints/oxb_top.func.sdc tools/synth.tcl $(FLOW_COMMON),OC=$(OC))

$(TOP)/synth.v: $(TOP)/synth.sum $(TILE)/oxb_tile_slow.lib
	$(call logged,OC=$(OC) BLACKBOXES=oxb_tile MACRO_LIBS=$(TILE)/oxb_tile_slow.lib $(SYNTH_RUN) oxb_top constraints/oxb_top.func.sdc $(TOP) $(TOP_RTL),$(TOP)/synth.log)

$(TABLE)/synth.sum: FORCE
	$(call stamp,$(TOP_RTL) constraints/oxb_request_table.sdc tools/synth.tcl $(FLOW_COMMON),OC=$(OC))

$(TABLE)/synth.v: $(TABLE)/synth.sum
	$(call logged,OC=$(OC) $(SYNTH_RUN) oxb_request_table constraints/oxb_request_table.sdc $(TABLE) $(TOP_RTL),$(TABLE)/synth.log)

.PHONY: synth-tile synth-top synth-request-table
synth-tile: $(TILE)/synth.v
synth-top: $(TOP)/synth.v
synth-request-table: $(TABLE)/synth.v

# Layout stages
# $(1) level, $(2) stage, $(3) script, $(4) database or netlist before, $(5) other committed inputs
define layout_stage
$(BUILD)/$(1)/$(2).sum: FORCE
	$$(call stamp,$(3) $(FLOW_COMMON) flow/$(1)/settings.tcl $(5),)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum $(4)
	$$(call logged,DESIGN=$(1) BUILD=$(BUILD)/$(1) BLOCKS="$$(BLOCKS_$(1))" TILE_CHAINS=$(TILE)/scan_chains.txt $$(PNR_RUN) $(3),$(BUILD)/$(1)/$(2).log)
endef

BLOCKS_oxb_tile :=
BLOCKS_oxb_top := oxb_tile=$(TILE)/oxb_tile.lef=$(TILE)/oxb_tile_slow.lib

$(eval $(call layout_stage,oxb_tile,1_floorplan,flow/oxb_tile/floorplan.tcl,$(TILE)/synth.v,constraints/oxb_tile.func.sdc flow/oxb_tile/pin_order.txt))
$(eval $(call layout_stage,oxb_tile,2_pdn,flow/oxb_tile/pdn.tcl,$(TILE)/1_floorplan.odb,))
$(eval $(call layout_stage,oxb_tile,3_scan_swap,flow/scan_swap.tcl,$(TILE)/2_pdn.odb,))
$(eval $(call layout_stage,oxb_tile,4_global,flow/global_place.tcl,$(TILE)/3_scan_swap.odb,constraints/oxb_tile.func.sdc))
$(eval $(call layout_stage,oxb_tile,4_spares,flow/spares.tcl,$(TILE)/4_global.odb,))
$(eval $(call layout_stage,oxb_tile,5_scan_stitch,flow/scan_stitch.tcl,$(TILE)/4_spares.odb,))
$(eval $(call layout_stage,oxb_tile,6_place,flow/place.tcl,$(TILE)/5_scan_stitch.odb,constraints/oxb_tile.func.sdc))

$(eval $(call layout_stage,oxb_top,1_floorplan,flow/oxb_top/floorplan.tcl,$(TOP)/synth.v $(TILE)/oxb_tile.lef,constraints/oxb_top.func.sdc))
$(eval $(call layout_stage,oxb_top,2_pdn,flow/oxb_top/pdn.tcl,$(TOP)/1_floorplan.odb,))
$(eval $(call layout_stage,oxb_top,3_scan_swap,flow/scan_swap.tcl,$(TOP)/2_pdn.odb,))
$(eval $(call layout_stage,oxb_top,4_global,flow/global_place.tcl,$(TOP)/3_scan_swap.odb,constraints/oxb_top.func.sdc))
$(eval $(call layout_stage,oxb_top,4_spares,flow/spares.tcl,$(TOP)/4_global.odb,))
$(eval $(call layout_stage,oxb_top,5_scan_stitch,flow/scan_stitch.tcl,$(TOP)/4_spares.odb $(TILE)/scan_chains.txt,))
$(eval $(call layout_stage,oxb_top,6_place,flow/place.tcl,$(TOP)/5_scan_stitch.odb,constraints/oxb_top.func.sdc))

# Files written beside a stage's database
$(TILE)/scan_chains.txt: $(TILE)/5_scan_stitch.odb
$(TILE)/spares.txt: $(TILE)/4_spares.odb
$(TOP)/spares.txt: $(TOP)/4_spares.odb
$(TILE)/6_place.def: $(TILE)/6_place.odb
$(TOP)/6_place.def: $(TOP)/6_place.odb
$(TILE)/oxb_tile.lef: $(TILE)/oxb_tile_slow.lib
$(TILE)/scan_chains.txt $(TILE)/spares.txt $(TOP)/spares.txt $(TILE)/6_place.def $(TOP)/6_place.def $(TILE)/oxb_tile.lef:
	@test -f $@

# Tile views for the top, one corner a session
TILE_VIEWS := $(TILE)/oxb_tile_slow.lib $(TILE)/oxb_tile_typical.lib $(TILE)/oxb_tile_fast.lib
$(TILE)/views.sum: FORCE
	$(call stamp,flow/views.tcl constraints/oxb_tile.func.sdc $(FLOW_COMMON),)
$(TILE)/oxb_tile_%.lib: $(TILE)/views.sum $(TILE)/6_place.odb
	$(call logged,DESIGN=oxb_tile BUILD=$(TILE) CORNER=$(CORNER_$*) $(PNR_RUN) flow/views.tcl,$(TILE)/views_$*.log)
CORNER_slow := SS
CORNER_typical := TT
CORNER_fast := FF

.PHONY: place-tile place-top
place-tile: $(TILE)/6_place.def
place-top: $(TOP)/6_place.def

# Pictures of the placements, drawn by OpenROAD's viewer without a display
doc/images/%_placement.png: $(BUILD)/%/6_place.def flow/image.tcl
	@mkdir -p $(@D)
	$(call logged,QT_QPA_PLATFORM=offscreen DESIGN=$* DEF=$< IMAGE=$@ openroad -no_splash -exit flow/image.tcl,$(BUILD)/$*/image.log)

.PHONY: images
images: doc/images/oxb_tile_placement.png doc/images/oxb_top_placement.png

# Checks
.PHONY: early early-tile early-top check-floorplan signoff-bench-tile signoff-bench-top test ci signoff
early: early-tile early-top
early-tile: $(TILE)/6_place.def
	$(SIGNOFF_RUN) signoff/oxb_tile.toml --early $<
early-top: $(TOP)/6_place.def $(TILE_VIEWS)
	$(SIGNOFF_RUN) signoff/oxb_top.toml --early $<

check-floorplan: $(TILE)/6_place.def $(TOP)/6_place.def
	DESIGN=oxb_tile DEF=$(TILE)/6_place.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(TILE)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL|check_floorplan)' $(TILE)/check_floorplan.log; test $$status -eq 0
	DESIGN=oxb_top DEF=$(TOP)/6_place.def TILE_DIR=$(TILE) openroad -no_splash -exit scripts/check_floorplan.tcl > $(TOP)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL|check_floorplan)' $(TOP)/check_floorplan.log; test $$status -eq 0

# Both levels' benches pass, so their mutants run too.
signoff-bench-tile:
	$(SIGNOFF_RUN) signoff/oxb_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/oxb_tile.bench
signoff-bench-top:
	$(SIGNOFF_RUN) signoff/oxb_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/oxb_top.bench

test: port-check signoff-bench-tile signoff-bench-top place-tile ci-route-tile place-top ci-route-top early check-floorplan

ci: test

# Release 1.3's layout built from its commit (the frozen tables' start), both levels rebuilt to
# GDS with spares, the hand-off views, every check of the sign-off command at both levels
# (SIGNOFF_FLAGS=--record records their figures), then the project's own checks. All run even
# when one fails, and the target fails if any did; SIGNOFF OPEN passes here, and only SIGNOFF
# PASS is signed off.
SIGNOFF_FLAGS ?=
signoff: start route-tile views-tile route-top handoff images
	@status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/oxb_tile.toml || status=1; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/oxb_top.toml || status=1; \
	$(MAKE) --no-print-directory checks own-checks THREADS=$(THREADS) || status=1; \
	exit $$status

# The project's checks beside sign-off, each seen to fail on a bad input by its -fault target
OWN_CHECKS := start-check spares-check spares-check-fault equiv equiv-fault equiv-spares-fault scan-sim scan-sim-fault \
    reset-check port-check bench-probe
.PHONY: own-checks
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$target THREADS=$(THREADS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Sign-off's frozen check of both levels against release 1.3's layout, as CI runs it
.PHONY: signoff-frozen
signoff-frozen: start route-tile route-top
	$(SIGNOFF_RUN) signoff/oxb_tile.toml --only frozen --out $(BUILD)/signoff/oxb_tile.frozen
	$(SIGNOFF_RUN) signoff/oxb_top.toml --only frozen --out $(BUILD)/signoff/oxb_top.frozen

test: start-check route-tile route-top spares-check spares-check-fault signoff-frozen bench-probe

# Earlier releases, built from their own commits
include scripts/start.mk
