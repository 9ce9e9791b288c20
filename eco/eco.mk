# Release 1.4: no ring stop for a core that is not ready, as a metal-only ECO on the routed top of
# release 1.3, with release 1.3's spare cells.
#
# The 1.3 top (build/oxb_top) is rebuilt from the unchanged RTL, constraints and scripts and is the
# start. The patches below go onto copies of rtl/ and tb/ in $(ECO)/src.

ECO := $(BUILD)/oxb_top_eco
ECO_PATCHES := eco/rtl.patch eco/bench.patch
# The design file names the patched copies under build/; a run with another BUILD reads its own.
ECO_RTL = $(patsubst build/oxb_top_eco/%,$(ECO)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/oxb_top_eco.json))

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

# Every test of the patched bench in the simulator, one run each, and the operand latency, which
# probes inside the tiles and so runs only here (OXB_TB_PROBE)
ECO_TESTS := $(TOP_TESTS) core_reset_ring commit_lost held_read_core_reset core_release_edges ring_reset_lost
ECO_BENCH = $(ECO_RTL) $(BENCH_MODELS) $(ECO)/src/tb/oxb_top_tb.sv

.PHONY: eco-bench
eco-bench: $(addprefix $(ECO)/bench/,$(addsuffix .log,$(ECO_TESTS) operand_latency))

$(ECO)/bench/%.log: $(ECO)/src/patched FORCE
	@mkdir -p $(@D)
	@status=0; $(call sim_run,oxb_top_tb,$(ECO_BENCH),$(if $(filter operand_latency,$*),OXB_TB_PROBE)) \
	    +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || status=$$?; \
	$(call bench_verdict,$@,top 1.4 $*)

# Synthesis of the patched RTL, as the 1.3 top's: the netlist that sign-off's equivalence and gate
# runs read, and the register names that the project's equivalence pairs by
$(ECO)/synth.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(TOP_RTL) tools/synth.tcl $(FLOW_COMMON),OC=$(OC))

$(ECO)/synth.v: $(ECO)/synth.sum $(ECO)/src/patched $(TILE)/oxb_tile_slow.lib
	$(call logged,OC=$(OC) BLACKBOXES=oxb_tile MACRO_LIBS=$(TILE)/oxb_tile_slow.lib $(SYNTH_RUN) oxb_top $(ECO)/src/constraints/oxb_top.func.sdc $(ECO) $(ECO_RTL),$(ECO)/synth.log)

# Start: release 1.3's top as make builds it, against the hash recorded from two builds
.PHONY: eco-start-check
eco-start-check: $(TOP)/final.def
	@recorded=$$(awk -v threads=$(THREADS) '$$1 == "threads" && $$2 == threads { print $$4 }' runs/eco_start.txt); \
	built=$$(sha256sum $(TOP)/final.def | cut -d' ' -f1); \
	if [ -z "$$recorded" ]; then echo "FAIL  eco-start: no hash recorded at THREADS=$(THREADS)"; exit 1; fi; \
	echo "start DEF $$built, release 1.3 at THREADS=$(THREADS) $$recorded"; \
	if [ "$$built" = "$$recorded" ]; then echo "eco-start: PASS"; else echo "eco-start: FAIL"; exit 1; fi

# Patch: the changed nets found by query, each new gate bound to the nearest unused spare of its
# function (patch.rpt counts them against the spares within reach of the ring node)
ECO_PATCH := $(ECO)/patch
$(ECO_PATCH)/patch.tcl: $(TOP)/final.v $(TOP)/final.def $(TOP)/spares.txt scripts/eco_spares.py scripts/eco_patch.py
	@mkdir -p $(ECO_PATCH)
	$(call logged,python3 scripts/eco_spares.py $(TOP)/final.v $(TOP)/spares.txt $(TOP)/final.def $(ECO_PATCH),$(ECO)/patch.log)
$(ECO_PATCH)/used.txt $(ECO_PATCH)/nets.txt $(ECO_PATCH)/patch.rpt: $(ECO_PATCH)/patch.tcl
	@test -f $@

# Layout: connections on the routed 1.3 database, the changed nets routed in a scratch session with
# every other net held, their wiring spliced into the patched DEF, and the database read back
ECO_LAYOUT_ENV = DESIGN=oxb_top BUILD=$(ECO) BLOCKS="$(BACKEND_TOP_BLOCKS)"

$(ECO)/9_patch.def: $(ECO_PATCH)/patch.tcl $(TOP)/final.odb flow/oxb_top/eco.tcl $(FLOW_COMMON)
	$(call logged,$(ECO_LAYOUT_ENV) START=$(TOP)/final.odb PATCH=$(ECO_PATCH)/patch.tcl $(PNR_RUN) flow/oxb_top/eco.tcl,$(ECO)/9_patch.log)
$(ECO)/route_nets.txt: $(ECO)/9_patch.def
	@test -f $@

$(ECO)/9_route_scratch.def: $(ECO)/9_patch.def flow/oxb_top/eco_route.tcl flow/oxb_top/eco_settings.tcl $(FLOW_COMMON)
	$(call logged,$(ECO_LAYOUT_ENV) $(PNR_RUN) flow/oxb_top/eco_route.tcl,$(ECO)/9_route.log)

# The router's report also lists the fixed supply and held shapes that its own rules flag; only
# violations on the routed nets stop the stage.
$(ECO)/9_eco.def: $(ECO)/9_route_scratch.def scripts/def_splice.py
	python3 scripts/def_splice.py $(ECO)/9_patch.def $(ECO)/9_route_scratch.def $(ECO)/route_nets.txt $@.new \
	    --drc $(ECO)/9_route_drc.rpt
	mv $@.new $@

$(ECO)/9_eco.odb: $(ECO)/9_eco.def flow/oxb_top/eco_final.tcl $(FLOW_COMMON)
	$(call logged,$(ECO_LAYOUT_ENV) $(PNR_RUN) flow/oxb_top/eco_final.tcl,$(ECO)/9_eco.log)
	@cat $(ECO)/9_eco.rpt
	@awk '$$1 ~ /_wns_/ && $$2 < 0 { print "eco: " $$0; found = 1 } END { exit found }' $(ECO)/9_eco.rpt

$(ECO)/final.gds: $(ECO)/9_eco.odb flow/final.tcl flow/gds_merge.py $(BACKEND_TILE)/final.gds
	$(call logged,$(ECO_LAYOUT_ENV) $(PNR_RUN) flow/final.tcl,$(ECO)/final.log)
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v: $(ECO)/final.gds
	@test -f $@

# Chains keep their flops: the used flop stays where stitching put it (make eco-scan-sim shifts them).
$(ECO)/scan_chains.txt: $(TOP)/scan_chains.txt
	cp $< $@

# Nets whose wiring differs from the 1.3 top, against the patch's own nets
$(ECO)/route_diff_summary.txt: $(ECO)/final.def $(TOP)/final.def scripts/route_diff.py
	python3 scripts/route_diff.py $(TOP)/final.def $(ECO)/final.def $(ECO)/route_diff --touched $(ECO)/route_nets.txt
	@awk '$$1 == "nets_differ" { differ = $$2 } $$1 == "nets_touched" { touched = $$2 } $$1 == "special_nets_differ" { special = $$2 } \
	    END { if (differ != touched || special != 0) { print "eco: " differ " nets differ, " touched " routed on purpose, " special " special"; exit 1 } }' \
	    $(ECO)/route_diff_summary.txt

# The patched sources and their synthesis are part of the stage, since sign-off reads both.
.PHONY: eco
eco: $(ECO)/final.gds $(ECO)/scan_chains.txt $(ECO)/route_diff_summary.txt $(ECO)/src/patched $(ECO)/synth.v
	@sed -n '/gates by function/,/total/p' $(ECO_PATCH)/patch.rpt
	@cat $(ECO)/9_eco.rpt

# Spare check after the change: the used spares connected, the rest present, unmoved and tied
# against the 1.3 top's places. Coverage is counted on the unused spares and reported without
# the 1.3 limit, since the patch used the ring corner's two modules (README, What is open).
ECO_SPARES_LIMITS := --share-min 1.0 --share-max 2.0 --no-channels
.PHONY: eco-spares-check
eco-spares-check: $(ECO)/final.def $(ECO_PATCH)/used.txt $(ECO)/scan_chains.txt
	@mkdir -p $(SPARES_OUT)
	@{ $(SPARES_CHECK) --level oxb_top --list $(TOP)/spares.txt --def $(ECO)/final.def $(SPARES_LEFS_oxb_top) \
	    $(ECO_SPARES_LIMITS) --chains $(ECO)/scan_chains.txt --used $(ECO_PATCH)/used.txt --start $(TOP)/final.def \
	    --handoff $(ECO)/spares.csv > $(SPARES_OUT)/spares_oxb_top_eco.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|info|      )' $(SPARES_OUT)/spares_oxb_top_eco.log; \
	  if [ $$status -eq 0 ] && grep -q '^check-spares: PASS' $(SPARES_OUT)/spares_oxb_top_eco.log; then grep '^check-spares' $(SPARES_OUT)/spares_oxb_top_eco.log; \
	  else tail -5 $(SPARES_OUT)/spares_oxb_top_eco.log; echo "eco-spares-check: FAIL"; false; fi; }
$(ECO)/spares.csv: $(ECO)/final.def $(ECO_PATCH)/used.txt
	$(MAKE) --no-print-directory eco-spares-check
	@test -f $@

# Release 1.3's and 1.4's GDS layer by layer: V5 and above must be unchanged, and so must every
# instance and child cell
ECO_FROZEN_LAYERS := V5,M6,V6,M7,V7,M8,V8,M9
ECO_LAYER_MAP := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/KLayout/asap7.lyt
$(ECO)/gds_layers.txt: $(TOP)/final.gds $(ECO)/final.gds scripts/gds_layers.py
	python3 scripts/gds_layers.py $(TOP)/final.gds $(ECO)/final.gds \
	    --layer-map $(ECO_LAYER_MAP) --frozen $(ECO_FROZEN_LAYERS) --out $@.new
	mv $@.new $@
.PHONY: eco-gds-layers
eco-gds-layers: $(ECO)/gds_layers.txt
	@cat $<

# Close-up of the ECO's cells and wires beside the ring node
doc/images/oxb_top_eco_closeup.png: $(ECO)/final.def $(ECO_PATCH)/used.txt $(ECO_PATCH)/nets.txt $(TOP)/spares.txt flow/oxb_top/eco_picture.py
	$(call logged,klayout -zz -r flow/oxb_top/eco_picture.py -rd def=$< -rd lefs=$(SPARES_PICTURE_LEFS) \
	    -rd spares=$(TOP)/spares.txt -rd used=$(ECO_PATCH)/used.txt -rd nets=$(ECO_PATCH)/nets.txt \
	    -rd run=$< -rd image=$@,$(ECO)/image_closeup.log)

# Own checks of the ECO's top: the four-state reset check and the port check on the patched RTL, and
# the cross-level checks (flat timing, insertion and skew, outline, channels) on its layout
.PHONY: eco-reset-check eco-port-check eco-layout-checks
eco-reset-check: $(ECO)/src/patched
	$(MAKE) --no-print-directory reset-check-top RESET_CHECK_DIR=$(ECO)/reset_check \
	    RESET_CHECK_TOP_FILES="$(ECO_RTL) tb/models/ICGx1_ASAP7_75t_L.v"
eco-port-check: $(ECO)/src/patched
	python3 scripts/port_check.py designs/oxb_top_eco.json
eco-layout-checks: $(ECO)/final.def $(ECO)/9_eco.odb
	$(MAKE) --no-print-directory checks CHECK_OUT=$(BUILD)/checks_eco CHECK_STAGE=routed \
	    CHECK_TOP_DEF=$(ECO)/final.def CHECK_TOP_NETLIST=$(ECO)/final.v CHECK_TOP_SPEF=$(ECO)/9_eco.spef

# Each runs even when another fails.
ECO_CHECKS := eco-start-check eco-bench eco-equiv eco-equiv-fault eco-scan-sim eco-reset-check eco-port-check \
    eco-spares-check eco-gds-layers eco-layout-checks
.PHONY: eco-checks
eco-checks:
	@failed=""; \
	for target in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco-checks: PASS"

# Hand-off views of the ECO's top by the 1.3 top's scripts (flow/handoff.mk): the constraints are
# unchanged. The cell keeps its name, oxb_top; the folder is build/handoff/oxb_top_eco, with the
# spare list after the change and the GDS comparison beside the views.
ECO_VIEWS := $(foreach role,$(HANDOFF_ROLES),$(ECO)/oxb_top_$(role).lib)
$(ECO_VIEWS): $(ECO)/oxb_top_%.lib: $(ECO)/final.gds $(HANDOFF_TILE)/oxb_tile_%.lib flow/views.tcl
	$(call logged,DESIGN=oxb_top BUILD=$(ECO) CORNER=$(CORNER_$*) \
	    BLOCKS="oxb_tile=$(HANDOFF_TILE)/oxb_tile.lef=$(HANDOFF_TILE)/oxb_tile_$*.lib" \
	    $(PNR_RUN) flow/views.tcl,$(ECO)/views_$*.log)
$(ECO)/oxb_top.lef: $(ECO)/oxb_top_slow.lib
	@test -f $@
$(eval $(call handoff_sdc,oxb_top,$(ECO)))

ECO_HANDOFF := $(HANDOFF)/oxb_top_eco
$(ECO_HANDOFF)/MANIFEST: $(ECO)/final.gds $(ECO)/final.v $(ECO)/oxb_top.lef $(ECO_VIEWS) $(call handoff_sdcs,oxb_top,$(ECO)) \
    $(ECO)/spares.csv $(ECO)/gds_layers.txt flow/handoff_readback.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO)/final.gds $(@D)/oxb_top.gds
	cp $(ECO)/final.v $(@D)/oxb_top.v
	cp $(ECO)/oxb_top.lef $(@D)/oxb_top.lef
	cp $(ECO)/spares.csv $(@D)/spares.csv
	cp $(ECO)/gds_layers.txt $(@D)/changed_layers.txt
	$(foreach role,$(HANDOFF_ROLES),cp $(ECO)/oxb_top_$(role).lib $(@D)/oxb_top_$(role).lib;)
	$(foreach role,$(HANDOFF_ROLES),cp $(ECO)/views_$(CORNER_$(role)).spef $(@D)/oxb_top_$(role).spef;)
	cp $(call handoff_sdcs,oxb_top,$(ECO)) $(@D)/
	$(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),\
	    $(call logged,DESIGN=oxb_top CORNER=$(CORNER_$(role)) SDC=$(@D)/oxb_top.$(mode).$(role).sdc \
	    NETLIST=$(@D)/oxb_top.v SPEF=$(@D)/oxb_top_$(role).spef BLOCK_LIBS="$(call handoff_block_libs_oxb_top,$(role))" \
	    $(PNR_RUN) flow/handoff_readback.tcl,$(ECO)/readback_$(mode)_$(role).log); \
	    echo "oxb_top_eco: oxb_top.$(mode).$(role).sdc reads alone";))
	commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain --untracked-files=no)" || echo ' with local changes'); \
	cd $(@D) && { echo "# oxb_top hand-off views of release 1.4 (metal-only ECO on release 1.3), built from commit $$commit"; \
	    echo "# run: make $(or $(MAKECMDGOALS),eco-handoff) THREADS=$(THREADS), written $$(date -u +%Y-%m-%dT%H:%MZ)"; \
	    sha256sum $$(ls | grep -v MANIFEST); } > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "hand-off views of the ECO's top in $(@D)"

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF)/MANIFEST

# Routed picture of the ECO's top
doc/images/oxb_top_eco_routed.png: $(ECO)/final.gds flow/oxb_top/picture.py
	$(call logged,klayout -zz -r flow/oxb_top/picture.py -rd gds=$< -rd image=$@,$(ECO)/image_routed.log)
.PHONY: eco-images
eco-images: doc/images/oxb_top_eco_closeup.png doc/images/oxb_top_eco_routed.png

# Power of the ECO's top by class, from sign-off's power run of its configuration
POWER_ECO_RUN ?= $(BUILD)/signoff/oxb_top_eco.power
$(POWER_ECO_RUN)/power/instances.tsv: $(ECO)/final.def
	$(SIGNOFF_RUN) signoff/oxb_top_eco.toml --only power --out $(POWER_ECO_RUN)
	@test -f $@
.PHONY: eco-power-report
eco-power-report: $(POWER_ECO_RUN)/power/instances.tsv
	python3 scripts/power_report.py --signoff $(POWER_ECO_RUN) --def $(ECO)/final.def \
	    $(POWER_LEFS) --lef $(BUILD)/oxb_tile/oxb_tile.lef --period-ns $(BENCH_PERIOD) \
	    --out $(POWER_OUT)/oxb_top_eco.txt --spares $(TOP)/spares.txt --tsv $(POWER_OUT)/oxb_top_eco.tsv

# What CI runs of the ECO: the stage, its start, equivalence and fault, every scan chain, the spare
# check, the GDS comparison, the bench in the simulator, and sign-off's lock, design and frozen checks
# (its Verilator bench of the ECO runs at release, since its build alone takes about ten minutes)
.PHONY: signoff-eco-ci
signoff-eco-ci: $(ECO)/src/patched $(ECO)/final.gds $(ECO)/synth.v
	$(SIGNOFF_RUN) signoff/oxb_top_eco.toml --only lock,design,frozen --out $(BUILD)/signoff/oxb_top_eco.ci

test: eco eco-start-check eco-equiv eco-equiv-fault eco-scan-sim eco-spares-check eco-gds-layers eco-bench signoff-eco-ci

# Which of the ECO's wires and used spares sign-off's DRC draws have covered. Each draw is a run
# of its own: make eco-drc-draw SEED=N, then make eco-drc-windows over every draw folder there is.
ECO_DRC_DRAWS = $(sort $(wildcard $(BUILD)/signoff/oxb_top_eco.drc*))
.PHONY: eco-drc-draw eco-drc-windows
eco-drc-draw: $(ECO)/final.gds
	$(SIGNOFF_RUN) signoff/oxb_top_eco.toml --only drc --seed $(SEED) --out $(BUILD)/signoff/oxb_top_eco.drc$(SEED)
eco-drc-windows: $(ECO)/final.def $(ECO_PATCH)/used.txt
	@status=0; python3 scripts/drc_windows.py $(ECO)/final.def $(ECO)/route_nets.txt $(ECO_PATCH)/used.txt \
	    $(ECO_DRC_DRAWS) $(POWER_LEFS) > $(ECO)/drc_windows.txt || status=$$?; \
	grep -v '^open' $(ECO)/drc_windows.txt; exit $$status

# Draws that together cover every shape of the ECO, each in a folder of its own, then the count
# over those four alone. The seeds were chosen by the windows each draw read (runs/top_signoff.rst,
# section DRC draws covering the ECO); a draw takes 18 to 30 minutes.
ECO_DRC_SEEDS = 21 27 28 54
.PHONY: eco-drc-cover
eco-drc-cover: $(ECO)/final.gds
	@status=0; for seed in $(ECO_DRC_SEEDS); do \
	    $(MAKE) --no-print-directory eco-drc-draw SEED=$$seed || status=1; done; \
	$(MAKE) --no-print-directory eco-drc-windows \
	    ECO_DRC_DRAWS="$(foreach seed,$(ECO_DRC_SEEDS),$(BUILD)/signoff/oxb_top_eco.drc$(seed))" || status=1; \
	exit $$status
