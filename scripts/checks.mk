# Own checks of the targets that sign-off does not measure across the two levels

include tools/checks.mk

BUILD ?= build
CHECK_OUT := $(BUILD)/checks
CHECK_TILE_DIR := $(BUILD)/oxb_tile
CHECK_TOP_DIR := $(BUILD)/oxb_top

# Each level's routed results once it has them, its placement until then. The final parasitics
# are the ECO's where it ran after the routing, else the router's.
CHECK_TILE_LEF ?= $(CHECK_TILE_DIR)/oxb_tile.lef
check_level_stage = $(if $(wildcard $(BUILD)/$(1)/final.def),routed,placed)
check_final_spef = $(shell if [ $(BUILD)/$(1)/9_eco.spef -nt $(BUILD)/$(1)/8_route.spef ]; then echo $(BUILD)/$(1)/9_eco.spef; else echo $(BUILD)/$(1)/8_route.spef; fi)
CHECK_TILE_STAGE ?= $(call check_level_stage,oxb_tile)
CHECK_TOP_STAGE ?= $(call check_level_stage,oxb_top)

ifeq ($(CHECK_TILE_STAGE),routed)
CHECK_TILE_DEF ?= $(CHECK_TILE_DIR)/final.def
CHECK_TILE_NETLIST ?= $(CHECK_TILE_DIR)/final.v
CHECK_TILE_SPEF ?= $(call check_final_spef,oxb_tile)
else
CHECK_TILE_DEF ?= $(CHECK_TILE_DIR)/6_place.def
CHECK_TILE_NETLIST ?= $(CHECK_OUT)/placed/oxb_tile.v
CHECK_TILE_SPEF ?= $(CHECK_OUT)/placed/oxb_tile.spef
endif

ifeq ($(CHECK_TOP_STAGE),routed)
CHECK_TOP_DEF ?= $(CHECK_TOP_DIR)/final.def
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/final.v
CHECK_TOP_SPEF ?= $(call check_final_spef,oxb_top)
else
CHECK_TOP_DEF ?= $(CHECK_TOP_DIR)/6_place.def
CHECK_TOP_NETLIST ?= $(CHECK_OUT)/placed/oxb_top.v
CHECK_TOP_SPEF ?= $(CHECK_OUT)/placed/oxb_top.spef
endif

CHECK_STAGE ?= $(if $(filter routed-routed,$(CHECK_TILE_STAGE)-$(CHECK_TOP_STAGE)),routed,tile-$(CHECK_TILE_STAGE)-top-$(CHECK_TOP_STAGE))
CHECK_CLOCK_TREE ?= $(if $(filter routed,$(CHECK_STAGE)),1,0)

CHECK_FLAT_MODES ?= func shift
CHECK_FLAT_CORNERS ?= slow fast
CHECK_CLOCK_CORNERS ?= slow fast

CHECK_LAYOUT_ENV = CHECK_STAGE=$(CHECK_STAGE) TILE_DEF=$(CHECK_TILE_DEF) TOP_DEF=$(CHECK_TOP_DEF) TILE_LEF=$(CHECK_TILE_LEF)
CHECK_FLAT_ENV = CHECK_STAGE=$(CHECK_STAGE) CLOCK_TREE=$(CHECK_CLOCK_TREE) \
    TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
    TILE_SPEF=$(CHECK_TILE_SPEF) TOP_SPEF=$(CHECK_TOP_SPEF)
CHECK_LAYOUT_RUN = openroad -no_splash -exit

# Runs one check into its log and shows the item lines. Only an exit of 0 together with the
# script's own PASS line passes, so a crash or a cut-off run fails.
# $(1) environment and command, $(2) log
define check_one
	@mkdir -p $(CHECK_OUT)
	@$(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|info|      )' $(2); \
	if [ $$status -eq 0 ] && grep -q '^check-.*: PASS' $(2); then \
	    grep '^check-.*: PASS' $(2); \
	else \
	    grep '^check-.*: FAIL' $(2) || { tail -5 $(2); echo "$(notdir $(basename $(2))): FAIL, the run stopped with exit $$status"; }; \
	    exit 1; \
	fi
endef

# Netlists and estimated parasitics of the placed levels, made again when a placement is newer.
# The checks judge the layouts that are in the build folder and never start the layout flow.
# $(1) level, $(2) extra environment
define check_estimate
	@mkdir -p $(CHECK_OUT)/placed
	@out=$(CHECK_OUT)/placed/$(1); def=$(BUILD)/$(1)/6_place.def; \
	if [ ! -f $$out.spef ] || [ $$def -nt $$out.spef ] || [ scripts/check_estimate.tcl -nt $$out.spef ]; then \
	    echo "estimating parasitics of $$def"; \
	    DESIGN=$(1) DEF=$$def NETLIST=$$out.v SPEF=$$out.spef $(2) $(CHECK_LAYOUT_RUN) scripts/check_estimate.tcl > $$out.log 2>&1 \
	        || { tail -20 $$out.log; rm -f $$out.v $$out.spef; exit 1; }; \
	fi
endef

.PHONY: check-placed-views
check-placed-views:
ifeq ($(CHECK_TILE_STAGE),placed)
	$(call check_estimate,oxb_tile,)
endif
ifeq ($(CHECK_TOP_STAGE),placed)
	$(call check_estimate,oxb_top,TILE_LEF=$(CHECK_TILE_LEF))
endif

CHECK_FLAT_INPUTS := $(if $(filter routed,$(CHECK_STAGE)),,check-placed-views)

.PHONY: checks check-flat-timing check-clock check-utilization check-channels check-outline check-vt
checks:
	@failed=""; \
	for target in check-flat-timing check-clock check-utilization check-channels check-outline check-vt; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL ($(CHECK_STAGE) build):$$failed"; exit 1; fi; \
	echo "checks: PASS ($(CHECK_STAGE) build)"

check-flat-timing: $(CHECK_FLAT_INPUTS)
	@failed=0; \
	for mode in $(CHECK_FLAT_MODES); do \
	    for corner in $(CHECK_FLAT_CORNERS); do \
	        $(MAKE) --no-print-directory check-flat-timing-one CHECK_MODE=$$mode CHECK_CORNER=$$corner || failed=1; \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-flat-timing: FAIL"; exit 1; fi; \
	echo "check-flat-timing: PASS, $(words $(CHECK_FLAT_MODES)) modes at $(words $(CHECK_FLAT_CORNERS)) corners"

.PHONY: check-flat-timing-one check-clock-one
check-flat-timing-one:
	$(call check_one,MODE=$(CHECK_MODE) CORNER=$(CHECK_CORNER) REPORT=$(CHECK_OUT)/flat_$(CHECK_MODE)_$(CHECK_CORNER) $(CHECK_FLAT_ENV) $(CHECK_TIMING_RUN) scripts/check_flat_timing.tcl,$(CHECK_OUT)/check-flat-timing-$(CHECK_MODE)-$(CHECK_CORNER).log)

check-clock: $(CHECK_FLAT_INPUTS)
	@failed=0; \
	for corner in $(CHECK_CLOCK_CORNERS); do \
	    $(MAKE) --no-print-directory check-clock-one CHECK_CORNER=$$corner || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-clock: FAIL"; exit 1; fi; \
	echo "check-clock: PASS at $(words $(CHECK_CLOCK_CORNERS)) corners"

check-clock-one:
	$(call check_one,CORNER=$(CHECK_CORNER) $(CHECK_FLAT_ENV) $(CHECK_TIMING_RUN) scripts/check_clock.tcl,$(CHECK_OUT)/check-clock-$(CHECK_CORNER).log)

check-utilization:
	$(call check_one,$(CHECK_LAYOUT_ENV) $(CHECK_LAYOUT_RUN) scripts/check_utilization.tcl,$(CHECK_OUT)/check-utilization.log)

check-channels:
	$(call check_one,$(CHECK_LAYOUT_ENV) $(CHECK_LAYOUT_RUN) scripts/check_channels.tcl,$(CHECK_OUT)/check-channels.log)

check-outline:
	$(call check_one,$(CHECK_LAYOUT_ENV) $(CHECK_LAYOUT_RUN) scripts/check_outline.tcl,$(CHECK_OUT)/check-outline.log)

# SLVT at most 28% of cells at each level and of the block (the requirements' Vt mix), and the
# specification's stricter 5% at the top
CHECK_VT_BUDGETS := SLVT_MAX=28.0 TILE_SLVT_MAX=28.0 TOP_SLVT_MAX=5.0

check-vt:
	$(call check_one,$(CHECK_LAYOUT_ENV) $(CHECK_VT_BUDGETS) $(CHECK_LAYOUT_RUN) scripts/check_vt.tcl,$(CHECK_OUT)/check-vt.log)

# Worst path of each class, flat, in capture at both corners. A record for runs/, with no limit.
.PHONY: path-classes
path-classes: $(CHECK_FLAT_INPUTS)
	@for corner in slow fast; do \
	    $(MAKE) --no-print-directory path-classes-one CHECK_CORNER=$$corner || exit 1; \
	    cat $(CHECK_OUT)/path_classes_$$corner.txt; \
	done

.PHONY: path-classes-one
path-classes-one:
	$(call check_one,MODE=func CORNER=$(CHECK_CORNER) REPORT=$(CHECK_OUT)/path_classes_$(CHECK_CORNER).txt DETAILS=$(CHECK_OUT)/port_paths_$(CHECK_CORNER).rpt $(CHECK_FLAT_ENV) $(CHECK_TIMING_RUN) scripts/path_classes.tcl,$(CHECK_OUT)/path-classes-$(CHECK_CORNER).log)

# Hold buffers of the top by the paths they delay, after the tree and after routing. A record for
# runs/, with no limit.
.PHONY: hold-report
hold-report:
	@mkdir -p $(CHECK_OUT)
	@for stage in 7_cts 8_route; do \
	    DB=$(CHECK_TOP_DIR)/$$stage.odb REPORT=$(CHECK_OUT)/hold_buffers_$$stage.txt $(CHECK_TIMING_RUN) scripts/hold_buffers.tcl \
	        > $(CHECK_OUT)/hold_buffers_$$stage.log 2>&1 || { tail -5 $(CHECK_OUT)/hold_buffers_$$stage.log; exit 1; }; \
	    grep -e '^hold_buffers' -e '^class' $(CHECK_OUT)/hold_buffers_$$stage.txt | sed "s/^/$$stage  /"; \
	done
