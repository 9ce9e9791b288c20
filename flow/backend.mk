# Back end of the layout flow: clock tree, routing, ECO, final GDS, the tile's views

# The Makefile reads this file ahead of its own variables and stage rules, so the names that
# targets need are set here. Recipes use the Makefile's stamp and logged.
BUILD ?= build
BACKEND_TILE := $(BUILD)/oxb_tile

# The tile's last netlist for equivalence and the scan simulation is that of the Vt recovery
# after detailed routing, which changes only cell masters.
LAST_STAGE_oxb_tile ?= 8_vt

# A stage reruns when the content of its script, settings or inputs changes.
# $(1) level, $(2) stage, $(3) script, $(4) database before, $(5) other committed inputs
define backend_stage
$(BUILD)/$(1)/$(2).sum: FORCE
	$$(call stamp,$(3) $$(FLOW_COMMON) flow/$(1)/settings.tcl $(5),)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum $(4)
	$$(call logged,DESIGN=$(1) BUILD=$(BUILD)/$(1) BLOCKS="$$(BLOCKS_$(1))" $$(PNR_RUN) $(3),$(BUILD)/$(1)/$(2).log)
endef

# The ECO runs only where the routed database misses timing or has router violations. Else the
# routed database goes on unchanged.
# $(1) level
# $(2) is the stage that the ECO starts from, 8_route unless a level has a stage after routing.
define backend_eco
$(BUILD)/$(1)/9_eco.sum: FORCE
	$$(call stamp,flow/eco.tcl $$(FLOW_COMMON) flow/$(1)/settings.tcl constraints/$(1).func.sdc,)

$(BUILD)/$(1)/9_eco.odb: $(BUILD)/$(1)/9_eco.sum $(BUILD)/$(1)/$(or $(2),8_route).odb
	@if awk '($$$$1 ~ /_wns_/ && $$$$2 < 0) || ($$$$1 == "router_violations" && $$$$2 > 0) { found = 1 } END { exit !found }' $(BUILD)/$(1)/8_route.rpt; then \
	    echo "$(1): routed database has violations, running the ECO"; \
	    $$(call logged,DESIGN=$(1) BUILD=$(BUILD)/$(1) ECO_FROM=$(or $(2),8_route) BLOCKS="$$(BLOCKS_$(1))" $$(PNR_RUN) flow/eco.tcl,$(BUILD)/$(1)/9_eco.log); \
	else \
	    echo "$(1): routed database meets timing with no router violations, ECO not run" | tee $(BUILD)/$(1)/9_eco.log; \
	    cp $(BUILD)/$(1)/$(or $(2),8_route).odb $$@; \
	fi
endef

# Final database, DEF, netlist and GDS
# $(1) level
define backend_final
$(BUILD)/$(1)/final.sum: FORCE
	$$(call stamp,flow/final.tcl flow/gds_merge.py $$(FLOW_COMMON) flow/$(1)/settings.tcl,)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.sum $(BUILD)/$(1)/9_eco.odb
	$$(call logged,DESIGN=$(1) BUILD=$(BUILD)/$(1) BLOCKS="$$(BLOCKS_$(1))" $$(PNR_RUN) flow/final.tcl,$(BUILD)/$(1)/final.log)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.gds
	@test -f $$@
endef

# CI gate on a routed level: router violations or negative slack fail unless signoff/pending
# lists them.
# $(1) level
define route_gate
	@report=$(BUILD)/$(1)/8_route.rpt; status=0; \
	violations=$$(awk '$$1 == "router_violations" { print $$2 }' $$report); \
	negative=$$(awk '$$1 ~ /_wns_/ && $$2 < 0 { print $$1 }' $$report); \
	cat $$report; \
	if [ "$$violations" != 0 ] && ! grep -q '^$(1):routing' signoff/pending; then \
	    echo "$(1): $$violations router violations, not listed in signoff/pending"; status=1; fi; \
	if [ -n "$$negative" ] && ! grep -q '^$(1):slack' signoff/pending; then \
	    echo "$(1): negative slack ($$negative), not listed in signoff/pending"; status=1; fi; \
	exit $$status
endef

# Tile
$(eval $(call backend_stage,oxb_tile,7_cts,flow/cts.tcl,$(BACKEND_TILE)/6_place.odb,constraints/oxb_tile.func.sdc tools/cts_hooks.tcl))
$(eval $(call backend_stage,oxb_tile,8_route,flow/route.tcl,$(BACKEND_TILE)/7_cts.odb,constraints/oxb_tile.func.sdc))
$(eval $(call backend_stage,oxb_tile,8_vt,flow/vt_recover.tcl,$(BACKEND_TILE)/8_route.odb,constraints/oxb_tile.func.sdc))
$(eval $(call backend_eco,oxb_tile,8_vt))
$(eval $(call backend_final,oxb_tile))

$(BACKEND_TILE)/8_route.rpt $(BACKEND_TILE)/8_route.def: $(BACKEND_TILE)/8_route.odb
	@test -f $@

# Tile views for the top from the routed tile, one corner a session
BACKEND_TILE_VIEWS := $(BACKEND_TILE)/oxb_tile_slow.lib $(BACKEND_TILE)/oxb_tile_typical.lib $(BACKEND_TILE)/oxb_tile_fast.lib
$(BACKEND_TILE_VIEWS): $(BACKEND_TILE)/oxb_tile_%.lib: $(BACKEND_TILE)/views.sum $(BACKEND_TILE)/final.gds
	$(call logged,DESIGN=oxb_tile BUILD=$(BACKEND_TILE) CORNER=$(CORNER_$*) $(PNR_RUN) flow/views.tcl,$(BACKEND_TILE)/views_$*.log)

# Picture of the routed tile, drawn by KLayout from the GDS
doc/images/oxb_tile_routed.png: $(BACKEND_TILE)/final.gds flow/gds_merge.py
	$(call logged,klayout -zz -r flow/gds_merge.py -rd gds=$< -rd image=$@ -rd width=300 -rd height=436,$(BACKEND_TILE)/image_routed.log)

.PHONY: route-tile views-tile ci-route-tile
route-tile: $(BACKEND_TILE)/final.gds doc/images/oxb_tile_routed.png
views-tile: $(BACKEND_TILE_VIEWS)
ci-route-tile: $(BACKEND_TILE)/8_route.odb
	$(call route_gate,oxb_tile)
