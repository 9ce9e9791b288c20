# Power breakdown of both levels from sign-off's power runs (make power-report)
#
# Sign-off's power check of each level runs on its own into build/signoff/NAME.power, unless
# POWER_TOP_RUN and POWER_TILE_RUN name other sign-off folders, such as those of a whole run
# (build/signoff/oxb_top). In a run of the top alone the tiles count only what their Liberty
# views state, so the top's table there is the top's own cells. The block's summary adds every
# tile at the tile run's table and must meet the top run's power_mw within 0.05 mW.
# POWER_COMPARE names an earlier summary TSV (runs/power_2.0.tsv) to set beside it.

BUILD ?= build
POWER_TOP_RUN ?= $(BUILD)/signoff/oxb_top.power
POWER_TILE_RUN ?= $(BUILD)/signoff/oxb_tile.power
POWER_COMPARE ?=
POWER_OUT := $(BUILD)/power
POWER_LEFS := $(foreach lef,$(shell echo 'source flow/platform.tcl; puts $$cell_lefs' | tclsh),--lef $(lef))

$(BUILD)/signoff/oxb_top.power/power/instances.tsv: $(BUILD)/oxb_top/final.def $(BUILD)/oxb_tile/final.def
	$(SIGNOFF_RUN) signoff/oxb_top.toml --only power --out $(BUILD)/signoff/oxb_top.power
	@test -f $@

$(BUILD)/signoff/oxb_tile.power/power/instances.tsv: $(BUILD)/oxb_tile/final.def
	$(SIGNOFF_RUN) signoff/oxb_tile.toml --only power --out $(BUILD)/signoff/oxb_tile.power
	@test -f $@

# The tile first, since the top's run reads its TSV for the block
.PHONY: power-report
power-report: $(POWER_TOP_RUN)/power/instances.tsv $(POWER_TILE_RUN)/power/instances.tsv
	python3 scripts/power_report.py --signoff $(POWER_TILE_RUN) --def $(BUILD)/oxb_tile/final.def \
	    $(POWER_LEFS) --period-ns $(BENCH_PERIOD) \
	    --spares $(BUILD)/oxb_tile/spares.txt --out $(POWER_OUT)/oxb_tile.txt --tsv $(POWER_OUT)/oxb_tile.tsv
	python3 scripts/power_report.py --signoff $(POWER_TOP_RUN) --def $(BUILD)/oxb_top/final.def \
	    $(POWER_LEFS) --lef $(BUILD)/oxb_tile/oxb_tile.lef --period-ns $(BENCH_PERIOD) \
	    --spares $(BUILD)/oxb_top/spares.txt --out $(POWER_OUT)/oxb_top.txt --tsv $(POWER_OUT)/oxb_top.tsv \
	    --tile-run $(POWER_TILE_RUN) --tile-tsv $(POWER_OUT)/oxb_tile.tsv \
	    --summary $(POWER_OUT)/summary.txt --summary-tsv $(POWER_OUT)/summary.tsv \
	    $(if $(POWER_COMPARE),--compare $(POWER_COMPARE))
