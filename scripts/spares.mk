# Spare cells of both levels against their insertion lists (make spares-check)

BUILD ?= build
SPARES_OUT := $(BUILD)/checks
SPARES_CHECK := python3 scripts/check_spares.py
SPARES_FAULT_DEF := $(SPARES_OUT)/spares_fault.def

# The kit's LEFs as the layout flow reads them, and the tile's abstract at the top
SPARES_KIT_LEFS = $(foreach lef,$(shell echo 'source flow/platform.tcl; puts "$$tech_lef $$cell_lefs"' | tclsh),--lef $(lef))
SPARES_LEFS_oxb_tile = $(SPARES_KIT_LEFS)
SPARES_LEFS_oxb_top = $(SPARES_KIT_LEFS) --lef $(BUILD)/oxb_tile/oxb_tile.lef

# Targets of each level
SPARES_LIMITS_oxb_tile := --min-modules 4 --no-clocked
SPARES_LIMITS_oxb_top := --share-min 1.0 --share-max 2.0 --coverage-max 30 --no-channels

# Checks one level into its log and shows the item lines. Only an exit of 0 together with the
# check's own PASS line passes, so a crash or a cut-off run fails.
# $(1) level, $(2) DEF, $(3) log, $(4) further arguments
spares_level = { $(SPARES_CHECK) --level $(1) --list $(BUILD)/$(1)/spares.txt --def $(2) \
    $(SPARES_LEFS_$(1)) $(SPARES_LIMITS_$(1)) --chains $(BUILD)/$(1)/scan_chains.txt $(4) > $(3) 2>&1; \
    status=$$?; grep -E '^(pass|FAIL|info|      )' $(3); \
    if [ $$status -eq 0 ] && grep -q '^check-spares: PASS' $(3); then grep '^check-spares' $(3); \
    else grep '^check-spares: FAIL' $(3) || { tail -5 $(3); echo "check-spares: FAIL, the run stopped with exit $$status ($(1))"; }; false; fi; }

.PHONY: spares-check spares-check-fault

# Both levels run even when the first fails. The hand-off lists are written only by a passing run.
spares-check:
	@mkdir -p $(SPARES_OUT)
	@status=0; \
	$(call spares_level,oxb_tile,$(BUILD)/oxb_tile/final.def,$(SPARES_OUT)/spares_oxb_tile.log,--handoff $(BUILD)/oxb_tile/spares.csv) || status=1; \
	$(call spares_level,oxb_top,$(BUILD)/oxb_top/final.def,$(SPARES_OUT)/spares_oxb_top.log,--handoff $(BUILD)/oxb_top/spares.csv) || status=1; \
	exit $$status

# A copy of the top's DEF with the first listed spare one site east and one input of a logic spare
# cut from its tie. The target passes only when the check then fails both unmoved and tied; the
# lines that it prints from that run are marked 'expected:', since they report the planted fault.
spares-check-fault:
	@mkdir -p $(SPARES_OUT)
	$(SPARES_CHECK) --level oxb_top --list $(BUILD)/oxb_top/spares.txt --def $(BUILD)/oxb_top/final.def \
	    $(SPARES_LEFS_oxb_top) --fault-def $(SPARES_FAULT_DEF)
	@log=$(SPARES_OUT)/spares_fault.log; \
	$(SPARES_CHECK) --level oxb_top --list $(BUILD)/oxb_top/spares.txt --def $(SPARES_FAULT_DEF) \
	    $(SPARES_LEFS_oxb_top) $(SPARES_LIMITS_oxb_top) > $$log 2>&1; \
	status=$$?; grep -E '^FAIL|^check-spares' $$log | sed 's/^/    expected: /'; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  *unmoved ' $$log && grep -q '^FAIL  *tied ' $$log; then \
	    echo "spares-check-fault: PASS, unmoved and tied fail on $(SPARES_FAULT_DEF)"; \
	else \
	    echo "spares-check-fault: FAIL, the check did not fail unmoved and tied on $(SPARES_FAULT_DEF)"; \
	    exit 1; \
	fi

# Pictures of both levels with their spares marked, drawn by KLayout from the final DEFs
SPARES_PICTURE_LEFS = $(shell echo 'source flow/platform.tcl; puts [join [concat $$tech_lef $$cell_lefs] ,]' | tclsh),$(BUILD)/oxb_tile/oxb_tile.lef
doc/images/%_spares.png: $(BUILD)/%/final.def $(BUILD)/%/spares.txt flow/spares_picture.py
	$(call logged,klayout -zz -r flow/spares_picture.py -rd def=$< -rd spares=$(BUILD)/$*/spares.txt \
	    -rd lefs=$(SPARES_PICTURE_LEFS) -rd image=$@ -rd pixels=$(if $(filter oxb_top,$*),1400,500),$(BUILD)/$*/image_spares.log)

.PHONY: spares-images
spares-images: doc/images/oxb_top_spares.png doc/images/oxb_tile_spares.png
