# Hand-off views of both levels for chip integration: GDS, LEF, Liberty at three corners,
# netlist, SPEF at three corners and SDC, gathered under build/handoff/LEVEL with a manifest.

BUILD ?= build
HANDOFF := $(BUILD)/handoff
HANDOFF_TILE := $(BUILD)/oxb_tile
HANDOFF_TOP := $(BUILD)/oxb_top
HANDOFF_ROLES := slow typical fast

# The top's own views, one corner a session, each on the tile's view of the same corner and
# from the SDC without port drivers
HANDOFF_TOP_VIEWS := $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_TOP)/oxb_top_$(role).lib)
$(HANDOFF_TOP)/views.sum: FORCE
	$(call stamp,flow/views.tcl constraints/oxb_top.func.sdc $(FLOW_COMMON),)
$(HANDOFF_TOP_VIEWS): $(HANDOFF_TOP)/oxb_top_%.lib: $(HANDOFF_TOP)/views.sum $(HANDOFF_TOP)/final.gds $(HANDOFF_TILE)/oxb_tile_%.lib
	$(call logged,DESIGN=oxb_top BUILD=$(HANDOFF_TOP) CORNER=$(CORNER_$*) \
	    BLOCKS="oxb_tile=$(HANDOFF_TILE)/oxb_tile.lef=$(HANDOFF_TILE)/oxb_tile_$*.lib" \
	    $(PNR_RUN) flow/views.tcl,$(HANDOFF_TOP)/views_$*.log)
$(HANDOFF_TOP)/oxb_top.lef: $(HANDOFF_TOP)/oxb_top_slow.lib
	@test -f $@

# $(1) level, $(2) its build folder, $(3) extra committed files
define handoff_level
$(HANDOFF)/$(1)/MANIFEST: $(2)/final.gds $(2)/final.v $(2)/$(1).lef \
    $(foreach role,$(HANDOFF_ROLES),$(2)/$(1)_$(role).lib) constraints/$(1).func.sdc constraints/$(1).shift.sdc $(3)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(2)/final.gds $$(@D)/$(1).gds
	cp $(2)/final.v $$(@D)/$(1).v
	cp $(2)/$(1).lef $$(@D)/$(1).lef
	$$(foreach role,$(HANDOFF_ROLES),cp $(2)/$(1)_$$(role).lib $$(@D)/$(1)_$$(role).lib;)
	$$(foreach role,$(HANDOFF_ROLES),cp $(2)/views_$$(CORNER_$$(role)).spef $$(@D)/$(1)_$$(role).spef;)
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(3) $$(@D)/
	commit=$$$$(git rev-parse HEAD)$$$$(test -z "$$$$(git status --porcelain --untracked-files=no)" || echo ' with local changes'); \
	cd $$(@D) && { echo "# $(1) hand-off views, built from commit $$$$commit"; \
	    echo "# run: make $(or $(MAKECMDGOALS),handoff) THREADS=$(THREADS), written $$$$(date -u +%Y-%m-%dT%H:%MZ)"; \
	    sha256sum $$$$(ls | grep -v MANIFEST); } > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "hand-off views of $(1) in $$(@D)"
endef

$(eval $(call handoff_level,oxb_tile,$(HANDOFF_TILE),flow/oxb_tile/pin_order.txt))
$(eval $(call handoff_level,oxb_top,$(HANDOFF_TOP),))

.PHONY: handoff
handoff: $(HANDOFF)/oxb_tile/MANIFEST $(HANDOFF)/oxb_top/MANIFEST
