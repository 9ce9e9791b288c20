# Release 1.2: configuration read-back, as a functional ECO on the routed top of release 1.1
#
# The 1.1 top (build/oxb_top) is rebuilt from the frozen RTL, constraints and scripts and is the
# start. The patches below go onto copies of rtl/, tb/ and constraints/ in $(ECO)/src, the patched
# RTL is synthesized, scripts/eco_patch.py finds the changed registers' cones and writes the
# database edits, and flow/oxb_top/eco.tcl applies them to the routed 1.1 database, places the new
# cells, routes the touched nets and fills. flow/final.tcl then writes the final database and GDS.

ECO := $(BUILD)/oxb_top_eco
ECO_PATCHES := eco/rtl.patch eco/constraints.patch eco/bench.patch
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/oxb_top_eco.json)

# Patched copies
$(ECO)/src.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(TOP_RTL) tb/oxb_top_tb.sv constraints/oxb_top.func.sdc constraints/oxb_top.shift.sdc eco/eco.mk,)

$(ECO)/src/patched: $(ECO)/src.sum
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl tb constraints $(ECO)/src/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO)/src < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO)/src/patched

# Synthesis of the patched RTL, as the 1.1 top's
$(ECO)/synth.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(TOP_RTL) tools/synth.tcl $(FLOW_COMMON),OC=$(OC))

$(ECO)/synth.v: $(ECO)/synth.sum $(ECO)/src/patched $(TILE)/oxb_tile_slow.lib
	$(call logged,OC=$(OC) BLACKBOXES=oxb_tile MACRO_LIBS=$(TILE)/oxb_tile_slow.lib $(SYNTH_RUN) oxb_top $(ECO)/src/constraints/oxb_top.func.sdc $(ECO) $(ECO_RTL),$(ECO)/synth.log)

# Database edits: changed cones inside the ring node and the ring's outputs. Only oxb_ring and
# the port list of its instance change in the RTL, so every other register keeps its function,
# which the equivalence runs confirm.
$(ECO)/patch.tcl: $(ECO)/synth.v $(TOP)/final.v scripts/eco_patch.py
	$(call logged,python3 scripts/eco_patch.py $(TOP)/final.v $(ECO)/synth.v $(ECO) --scope u_ring. ring_,$(ECO)/patch.log)

# Layout ECO on the routed 1.1 top
$(ECO)/9_eco.sum: FORCE
	$(call stamp,flow/oxb_top/eco.tcl flow/oxb_top/eco_settings.tcl $(FLOW_COMMON) flow/oxb_top/settings.tcl tools/layout_hooks.tcl,)

$(ECO)/9_eco.odb: $(ECO)/9_eco.sum $(ECO)/patch.tcl $(TOP)/final.odb
	$(call logged,DESIGN=oxb_top BUILD=$(ECO) START=$(TOP)/final.odb PATCH=$(ECO)/patch.tcl SDC=$(ECO)/src/constraints/oxb_top.func.sdc \
	    START_CHAINS=$(TOP)/scan_chains.txt BLOCKS="$(BACKEND_TOP_BLOCKS)" $(PNR_RUN) flow/oxb_top/eco.tcl,$(ECO)/9_eco.log)
	@awk '($$1 ~ /_wns_/ && $$2 < 0) || ($$1 == "router_violations" && $$2 > 0) { print "eco: " $$0; found = 1 } END { exit found }' $(ECO)/9_eco.rpt

$(ECO)/scan_chains.txt: $(ECO)/9_eco.odb
	@test -f $@

$(ECO)/final.sum: FORCE
	$(call stamp,flow/final.tcl flow/gds_merge.py $(FLOW_COMMON) flow/oxb_top/settings.tcl,)

$(ECO)/final.gds: $(ECO)/final.sum $(ECO)/9_eco.odb $(BACKEND_TILE)/final.gds
	$(call logged,DESIGN=oxb_top BUILD=$(ECO) BLOCKS="$(BACKEND_TOP_BLOCKS)" $(PNR_RUN) flow/final.tcl,$(ECO)/final.log)

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v: $(ECO)/final.gds
	@test -f $@

.PHONY: eco
eco: $(ECO)/final.gds doc/images/oxb_top_eco_closeup.png
	@cat $(ECO)/patch.rpt | sed -n '1,4p'
	@cat $(ECO)/9_eco.rpt

# Hand-off views of the ECO's top, by the 1.1 top's scripts (flow/handoff.mk) on the patched
# constraints. Those scripts read constraints/ from the folder they run in, so they run in
# $(ECO)/root, where constraints/ is the patched copy and flow/ and tools/ are the checkout's. The
# cell keeps its name, oxb_top; the folder is build/handoff/oxb_top_eco.
ECO_ROOT := $(ECO)/root
eco_abs = $(abspath $(1))

$(ECO_ROOT)/constraints: $(ECO)/src/patched
	rm -rf $(ECO_ROOT)
	mkdir -p $(ECO_ROOT)
	ln -s $(CURDIR)/flow $(CURDIR)/tools $(ECO_ROOT)/
	ln -s $(call eco_abs,$(ECO))/src/constraints $(ECO_ROOT)/constraints

ECO_VIEWS := $(foreach role,$(HANDOFF_ROLES),$(ECO)/oxb_top_$(role).lib)
$(ECO_VIEWS): $(ECO)/oxb_top_%.lib: $(ECO)/final.gds $(HANDOFF_TILE)/oxb_tile_%.lib flow/views.tcl $(ECO_ROOT)/constraints
	$(call logged,cd $(ECO_ROOT) && DESIGN=oxb_top BUILD=$(call eco_abs,$(ECO)) CORNER=$(CORNER_$*) \
	    BLOCKS="oxb_tile=$(call eco_abs,$(HANDOFF_TILE))/oxb_tile.lef=$(call eco_abs,$(HANDOFF_TILE))/oxb_tile_$*.lib" \
	    $(PNR_RUN) flow/views.tcl,$(call eco_abs,$(ECO))/views_$*.log)
$(ECO)/oxb_top.lef: $(ECO)/oxb_top_slow.lib
	@test -f $@

ECO_SDCS := $(call handoff_sdcs,oxb_top,$(ECO))
$(ECO_SDCS): $(ECO)/oxb_top.%.sdc: $(ECO_VIEWS) flow/handoff_sdc.tcl
	$(call logged,cd $(ECO_ROOT) && DESIGN=oxb_top BUILD=$(call eco_abs,$(ECO)) MODE=$(basename $*) CORNER=$(CORNER_$(subst .,,$(suffix $*))) \
	    BLOCKS="oxb_tile=$(call eco_abs,$(HANDOFF_TILE))/oxb_tile.lef=$(call eco_abs,$(HANDOFF_TILE))/oxb_tile_$(subst .,,$(suffix $*)).lib" \
	    COMMIT="$(handoff_commit)" RUN="$(handoff_run)" \
	    $(PNR_RUN) flow/handoff_sdc.tcl,$(call eco_abs,$(ECO))/handoff_sdc_$(subst .,_,$*).log)

ECO_HANDOFF := $(HANDOFF)/oxb_top_eco
$(ECO_HANDOFF)/MANIFEST: $(ECO)/final.gds $(ECO)/final.v $(ECO)/oxb_top.lef $(ECO_VIEWS) $(ECO_SDCS) flow/handoff_readback.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO)/final.gds $(@D)/oxb_top.gds
	cp $(ECO)/final.v $(@D)/oxb_top.v
	cp $(ECO)/oxb_top.lef $(@D)/oxb_top.lef
	$(foreach role,$(HANDOFF_ROLES),cp $(ECO)/oxb_top_$(role).lib $(@D)/oxb_top_$(role).lib;)
	$(foreach role,$(HANDOFF_ROLES),cp $(ECO)/views_$(CORNER_$(role)).spef $(@D)/oxb_top_$(role).spef;)
	cp $(ECO_SDCS) $(@D)/
	$(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),\
	    $(call logged,DESIGN=oxb_top CORNER=$(CORNER_$(role)) SDC=$(@D)/oxb_top.$(mode).$(role).sdc \
	    NETLIST=$(@D)/oxb_top.v SPEF=$(@D)/oxb_top_$(role).spef BLOCK_LIBS="$(call handoff_block_libs_oxb_top,$(role))" \
	    $(PNR_RUN) flow/handoff_readback.tcl,$(ECO)/readback_$(mode)_$(role).log); \
	    echo "oxb_top_eco: oxb_top.$(mode).$(role).sdc reads alone";))
	commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain --untracked-files=no)" || echo ' with local changes'); \
	cd $(@D) && { echo "# oxb_top hand-off views of release 1.2 (read-back ECO), built from commit $$commit"; \
	    echo "# run: make $(or $(MAKECMDGOALS),eco-handoff) THREADS=$(THREADS), written $$(date -u +%Y-%m-%dT%H:%MZ)"; \
	    sha256sum $$(ls | grep -v MANIFEST); } > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "hand-off views of the ECO's top in $(@D)"

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF)/MANIFEST

# The swept cells listed in the ECO's [frozen] table: eco-except writes them, eco-except-check
# fails when the list and the patch differ.
.PHONY: eco-except eco-except-check
eco-except: $(ECO)/patch.tcl
	python3 scripts/eco_except.py write signoff/oxb_top_eco.toml $(ECO)/removed.txt
eco-except-check: $(ECO)/patch.tcl
	python3 scripts/eco_except.py check signoff/oxb_top_eco.toml $(ECO)/removed.txt

# The start must be the 1.1 layout unchanged: its DEF against the hash recorded from a build of
# release 1.1 at the same thread count (runs/eco_start.txt).
.PHONY: eco-start-check
eco-start-check: $(TOP)/final.def
	@recorded=$$(awk -v threads=$(THREADS) '$$1 == "threads" && $$2 == threads { print $$4 }' runs/eco_start.txt); \
	built=$$(sha256sum $(TOP)/final.def | cut -d' ' -f1); \
	if [ -z "$$recorded" ]; then echo "FAIL  eco-start: no hash recorded at THREADS=$(THREADS)"; exit 1; fi; \
	echo "start DEF $$built, release 1.1 at THREADS=$(THREADS) $$recorded"; \
	if [ "$$built" = "$$recorded" ]; then echo "eco-start: PASS"; else echo "eco-start: FAIL"; exit 1; fi

# Own checks of the ECO: equivalence in two steps and its fault, every scan chain, the four-state
# reset check and the port check on the patched RTL, the frozen list, and the cross-level checks
# on the ECO's top. Each runs even when another fails.
.PHONY: eco-checks eco-reset-check eco-port-check eco-layout-checks
eco-reset-check: $(ECO)/src/patched
	$(MAKE) --no-print-directory reset-check-top RESET_CHECK_DIR=$(ECO)/reset_check \
	    RESET_CHECK_TOP_FILES="$(ECO_RTL) tb/models/ICGx1_ASAP7_75t_L.v"
eco-port-check: $(ECO)/src/patched
	python3 scripts/port_check.py designs/oxb_top_eco.json
eco-layout-checks: $(ECO)/final.def
	$(MAKE) --no-print-directory checks CHECK_OUT=$(BUILD)/checks_eco CHECK_STAGE=routed \
	    CHECK_TOP_DEF=$(ECO)/final.def CHECK_TOP_NETLIST=$(ECO)/final.v CHECK_TOP_SPEF=$(ECO)/9_eco.spef
eco-checks:
	@failed=""; \
	for target in eco-bench eco-equiv-fault eco-scan-sim eco-reset-check eco-port-check eco-except-check eco-layout-checks; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco-checks: PASS"

# Close-up of the ECO's cells, and the routed picture of the ECO's top
ECO_PICTURE_LEFS = $(shell echo 'source flow/platform.tcl; puts [join [concat $$tech_lef $$cell_lefs] ,]' | tclsh),$(BACKEND_TILE)/oxb_tile.lef
doc/images/oxb_top_eco_closeup.png: $(ECO)/final.def flow/oxb_top/eco_picture.py
	$(call logged,klayout -zz -r flow/oxb_top/eco_picture.py -rd def=$< -rd lefs=$(ECO_PICTURE_LEFS) -rd image=$@,$(ECO)/image_closeup.log)
doc/images/oxb_top_eco_routed.png: $(ECO)/final.gds flow/oxb_top/picture.py
	$(call logged,klayout -zz -r flow/oxb_top/picture.py -rd gds=$< -rd image=$@,$(ECO)/image_routed.log)

.PHONY: eco-images
eco-images: doc/images/oxb_top_eco_closeup.png doc/images/oxb_top_eco_routed.png

# What CI runs of the ECO: the stage itself, its equivalence, every scan chain, the frozen list,
# and the sign-off command's lock, design and bench checks on the ECO's configuration
.PHONY: signoff-bench-eco
signoff-bench-eco: $(ECO)/src/patched
	$(SIGNOFF_RUN) signoff/oxb_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/oxb_top_eco.bench

test: eco eco-start-check eco-equiv-fault eco-scan-sim eco-except-check eco-bench signoff-bench-eco

# Power of the ECO's top by class, unit, net and bus (as make power-report), from sign-off's power
# run of the ECO's configuration, beside the 1.1 top's table from build/power/oxb_top.tsv
POWER_ECO_RUN ?= $(BUILD)/signoff/oxb_top_eco.power
$(BUILD)/signoff/oxb_top_eco.power/power/instances.tsv: $(ECO)/final.def
	$(SIGNOFF_RUN) signoff/oxb_top_eco.toml --only power --out $(BUILD)/signoff/oxb_top_eco.power
	@test -f $@

.PHONY: eco-power-report
eco-power-report: $(POWER_ECO_RUN)/power/instances.tsv
	python3 scripts/power_report.py --signoff $(POWER_ECO_RUN) --def $(ECO)/final.def \
	    $(POWER_LEFS) --lef $(BUILD)/oxb_tile/oxb_tile.lef --period-ns $(BENCH_PERIOD) \
	    --out $(POWER_OUT)/oxb_top_eco.txt --tsv $(POWER_OUT)/oxb_top_eco.tsv

# Every test of the patched bench in the simulator, one run each, and the operand latency, which
# probes inside the tiles and so runs only here (OXB_TB_PROBE)
ECO_TESTS := $(TOP_TESTS) read_registers read_unmapped read_pass reply_pass read_commit read_stream \
    read_backpressure read_ring_reset read_core_reset
ECO_BENCH = $(ECO_RTL) $(BENCH_MODELS) $(ECO)/src/tb/oxb_top_tb.sv

.PHONY: eco-bench
eco-bench: $(addprefix $(ECO)/bench/,$(addsuffix .log,$(ECO_TESTS) operand_latency))

$(ECO)/bench/%.log: $(ECO)/src/patched FORCE
	@mkdir -p $(@D)
	@status=0; $(call sim_run,oxb_top_tb,$(ECO_BENCH),$(if $(filter operand_latency,$*),OXB_TB_PROBE)) \
	    +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || status=$$?; \
	$(call bench_verdict,$@,top 1.2 $*)
