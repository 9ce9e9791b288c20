# Four-state reset check of oxb_top and oxb_tile (make reset-check)
#
# The file lists default to the RTL with the clock gate model. For a netlist,
# give the netlist and the kit's cell models instead, for example
# make reset-check RESET_CHECK_TOP_FILES="NETLIST.v CELLS.v".

include tools/reset_check.mk

RESET_CHECK_DIR ?= build/reset_check
RESET_CHECK_OC ?= 4
RESET_CHECK_PLUSARGS ?=

reset_check_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RESET_CHECK_TOP_FILES ?= $(call reset_check_rtl,oxb_top) tb/models/ICGx1_ASAP7_75t_L.v
RESET_CHECK_TILE_FILES ?= $(call reset_check_rtl,oxb_tile) tb/models/ICGx1_ASAP7_75t_L.v

# A level passes on exit 0 with its pass line and no fail line.
define reset_check_run
	@mkdir -p $(RESET_CHECK_DIR)
	@status=0; \
	$(call reset_check_sim,reset_check_$(1),$(2) scripts/reset_check.sv,OXB_OC=$(RESET_CHECK_OC)) \
	    $(RESET_CHECK_PLUSARGS) > $(RESET_CHECK_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(ERROR|RESET CHECK)' $(RESET_CHECK_DIR)/$(1).log | head -12; \
	if [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS' $(RESET_CHECK_DIR)/$(1).log \
	   && ! grep -q '^RESET CHECK FAIL' $(RESET_CHECK_DIR)/$(1).log; then \
	  echo "PASS  reset check $(1)"; \
	else \
	  echo "FAIL  reset check $(1)  (see $(RESET_CHECK_DIR)/$(1).log)"; exit 1; \
	fi
endef

.PHONY: reset-check reset-check-top reset-check-tile
reset-check: reset-check-tile reset-check-top

reset-check-top:
	$(call reset_check_run,top,$(RESET_CHECK_TOP_FILES))

reset-check-tile:
	$(call reset_check_run,tile,$(RESET_CHECK_TILE_FILES))
