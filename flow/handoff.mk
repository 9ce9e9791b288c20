# Hand-off views of both levels for chip integration: GDS, LEF, Liberty at three corners,
# netlist, SPEF and SDC of each mode at three corners, gathered under build/handoff/LEVEL with a
# manifest.

BUILD ?= build
HANDOFF := $(BUILD)/handoff
HANDOFF_TILE := $(BUILD)/oxb_tile
HANDOFF_TOP := $(BUILD)/oxb_top
HANDOFF_ROLES := slow typical fast
HANDOFF_MODES := func shift

# Checkout and command behind the hand-off, for its SDC comments
handoff_commit = $(shell git rev-parse HEAD 2>/dev/null || echo unknown)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null), with local changes)
handoff_run = make $(or $(MAKECMDGOALS),handoff) THREADS=$(THREADS)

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

# Hardened blocks of a level at a corner role, for the layout and for the read-back
handoff_blocks_oxb_tile =
handoff_blocks_oxb_top = oxb_tile=$(HANDOFF_TILE)/oxb_tile.lef=$(HANDOFF_TILE)/oxb_tile_$(1).lib
handoff_block_libs_oxb_tile =
handoff_block_libs_oxb_top = $(HANDOFF_TILE)/oxb_tile_$(1).lib

# $(1) level, $(2) its build folder; a target's stem is MODE.ROLE
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),$(2)/$(1).$(mode).$(role).sdc))

# Hand-off SDC, one mode and corner a session: the committed SDC with each clock arrival at the
# port registers written as its figure, so that it reads without sign-off's helper
define handoff_sdc
$(2)/handoff_sdc.sum: FORCE
	$$(call stamp,flow/handoff_sdc.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(FLOW_COMMON),)

$(call handoff_sdcs,$(1),$(2)): $(2)/$(1).%.sdc: $(2)/handoff_sdc.sum $(2)/final.gds \
    $(foreach role,$(HANDOFF_ROLES),$(2)/$(1)_$(role).lib)
	$$(call logged,DESIGN=$(1) BUILD=$(2) MODE=$$(basename $$*) CORNER=$$(CORNER_$$(subst .,,$$(suffix $$*))) \
	    BLOCKS="$$(call handoff_blocks_$(1),$$(subst .,,$$(suffix $$*)))" \
	    COMMIT="$$(handoff_commit)" RUN="$$(handoff_run)" \
	    $$(PNR_RUN) flow/handoff_sdc.tcl,$(2)/handoff_sdc_$$(subst .,_,$$*).log)
endef

$(eval $(call handoff_sdc,oxb_tile,$(HANDOFF_TILE)))
$(eval $(call handoff_sdc,oxb_top,$(HANDOFF_TOP)))

# Read-back of a hand-off SDC from the hand-off folder, in a fresh session with only the Liberty,
# netlist and SPEF of its corner. $(1) level, $(2) its build folder, $(3) mode, $(4) role
handoff_readback = $(call logged,DESIGN=$(1) CORNER=$(CORNER_$(4)) SDC=$(HANDOFF)/$(1)/$(1).$(3).$(4).sdc \
    NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(4).spef \
    BLOCK_LIBS="$(call handoff_block_libs_$(1),$(4))" \
    $(PNR_RUN) flow/handoff_readback.tcl,$(2)/readback_$(3)_$(4).log); \
    echo "$(1).$(3).$(4).sdc reads alone"

# $(1) level, $(2) its build folder, $(3) extra committed files
define handoff_level
$(HANDOFF)/$(1)/MANIFEST: $(2)/final.gds $(2)/final.v $(2)/$(1).lef \
    $(foreach role,$(HANDOFF_ROLES),$(2)/$(1)_$(role).lib) $(call handoff_sdcs,$(1),$(2)) $(3) \
    flow/handoff_readback.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(2)/final.gds $$(@D)/$(1).gds
	cp $(2)/final.v $$(@D)/$(1).v
	cp $(2)/$(1).lef $$(@D)/$(1).lef
	$$(foreach role,$(HANDOFF_ROLES),cp $(2)/$(1)_$$(role).lib $$(@D)/$(1)_$$(role).lib;)
	$$(foreach role,$(HANDOFF_ROLES),cp $(2)/views_$$(CORNER_$$(role)).spef $$(@D)/$(1)_$$(role).spef;)
	cp $(call handoff_sdcs,$(1),$(2)) $(3) $$(@D)/
	$$(foreach mode,$(HANDOFF_MODES),$$(foreach role,$(HANDOFF_ROLES),$$(call handoff_readback,$(1),$(2),$$(mode),$$(role));))
	commit=$$$$(git rev-parse HEAD)$$$$(test -z "$$$$(git status --porcelain --untracked-files=no)" || echo ' with local changes'); \
	cd $$(@D) && { echo "# $(1) hand-off views, built from commit $$$$commit"; \
	    echo "# run: make $(or $(MAKECMDGOALS),handoff) THREADS=$(THREADS), written $$$$(date -u +%Y-%m-%dT%H:%MZ)"; \
	    sha256sum $$$$(ls | grep -v MANIFEST); } > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "hand-off views of $(1) in $$(@D)"
endef

$(eval $(call handoff_level,oxb_tile,$(HANDOFF_TILE),flow/oxb_tile/pin_order.txt $(HANDOFF_TILE)/spares.csv))
$(eval $(call handoff_level,oxb_top,$(HANDOFF_TOP),$(HANDOFF_TOP)/spares.csv))

# Spare lists (instance, cell, place, clock), written by a passing spare check of the final layouts
$(HANDOFF_TILE)/spares.csv $(HANDOFF_TOP)/spares.csv: $(HANDOFF_TILE)/final.def $(HANDOFF_TOP)/final.def
	$(MAKE) --no-print-directory spares-check
	@test -f $@

.PHONY: handoff
handoff: $(HANDOFF)/oxb_tile/MANIFEST $(HANDOFF)/oxb_top/MANIFEST
