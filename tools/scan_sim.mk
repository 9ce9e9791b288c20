# Scan shift simulation through every chain of each level's last netlist (poppy)
# LAST_STAGE_oxb_tile, LAST_STAGE_oxb_top and last_db come from tools/equiv.mk.

SCAN_DIR := $(BUILD)/scan_sim
SCAN_LIBS = $(shell echo 'source flow/platform.tcl; puts [corner_libs SS]' | tclsh)
SCAN_SIM_FLAGS := --timescale 1ns/1ps -nospecify
SCAN_MODELS := $(SCAN_DIR)/cells.v tb/models/ICGx1_ASAP7_75t_L.v

# Cell models without delays, from the kit's Liberty. Clock gates get none, so the project's
# model of ICGx1 stands in, and each run adds copies of it for the other sizes in its netlists.
$(SCAN_DIR)/cells.v: tools/scan_sim.mk
	@mkdir -p $(@D)
	$(call logged,$(SYNTH) models $(addprefix --lib ,$(SCAN_LIBS)) -o $@,$(SCAN_DIR)/cells.log)

# Netlist of the level's last stage, with its scan ports
SCAN_NETLIST_oxb_tile := $(SCAN_DIR)/netlists/oxb_tile.$(LAST_STAGE_oxb_tile).v
SCAN_NETLIST_oxb_top := $(SCAN_DIR)/netlists/oxb_top.$(LAST_STAGE_oxb_top).v
$(SCAN_NETLIST_oxb_tile): $(call last_db,oxb_tile) scripts/write_netlist.tcl
$(SCAN_NETLIST_oxb_top): $(call last_db,oxb_top) scripts/write_netlist.tcl
$(SCAN_NETLIST_oxb_tile) $(SCAN_NETLIST_oxb_top):
	@mkdir -p $(@D)
	$(call logged,ODB=$< NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl,$(basename $@).log)

# The top's stitching stage writes its chain file beside its database
$(BUILD)/oxb_top/scan_chains.txt: $(BUILD)/oxb_top/5_scan_stitch.odb
	@test -f $@

# One run: $(1) level, $(2) netlists, $(3) chain file, $(4) more simulator options, $(5) the
# result that passes (pass, or fail for a netlist with a fault). Chain lengths go in as
# plusargs. A run passes on exit 0 with SCAN PASS and no SCAN FAIL. The bench's lines of a run
# that must fail are printed marked 'expected:', since they report the planted fault.
define scan_run
	@mkdir -p $(SCAN_DIR)/$(1)
	python3 scripts/scan_clock_gates.py $(SCAN_DIR)/$(1)/clock_gates.v $(2)
	@printf '%s\n' $(SCAN_MODELS) $(SCAN_DIR)/$(1)/clock_gates.v $(2) tb/oxb_scan_tb.sv > $(SCAN_DIR)/$(1)/files.f
	@start=$$(date +%s); status=0; \
	$(SIM) -f $(SCAN_DIR)/$(1)/files.f --top oxb_scan_tb $(SCAN_SIM_FLAGS) $(4) \
	    $$(awk '{ printf "+length%d=%d ", $$1, $$2 }' $(3)) > $(SCAN_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^(chain|SCAN|ERROR)' $(SCAN_DIR)/$(1)/sim.log$(if $(filter fail,$(5)), | sed 's/^/    expected: /'); \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/$(1)/sim.log && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/$(1)/sim.log; then \
	  result=pass; \
	else \
	  result=fail; \
	fi; \
	if [ $$result = $(5) ]; then \
	  echo "PASS  scan shift $(1) ($$result as expected)"; \
	else \
	  echo "FAIL  scan shift $(1) ($$result, see $(SCAN_DIR)/$(1)/sim.log)"; exit 1; \
	fi
endef

.PHONY: scan-sim scan-sim-tile scan-sim-top scan-sim-fault
scan-sim: scan-sim-tile scan-sim-top

scan-sim-tile: $(SCAN_MODELS) $(SCAN_NETLIST_oxb_tile) tb/oxb_scan_tb.sv $(BUILD)/oxb_tile/scan_chains.txt
	$(call scan_run,oxb_tile,$(SCAN_NETLIST_oxb_tile),$(BUILD)/oxb_tile/scan_chains.txt,,pass)

scan-sim-top: $(SCAN_MODELS) $(SCAN_NETLIST_oxb_tile) $(SCAN_NETLIST_oxb_top) tb/oxb_scan_tb.sv $(BUILD)/oxb_top/scan_chains.txt
	$(call scan_run,oxb_top,$(SCAN_NETLIST_oxb_tile) $(SCAN_NETLIST_oxb_top),$(BUILD)/oxb_top/scan_chains.txt,-DOXB_SCAN_TOP,pass)

# The tile's netlist with the SI pin of one flop left open must fail
scan-sim-fault: $(SCAN_MODELS) $(SCAN_NETLIST_oxb_tile) tb/oxb_scan_tb.sv $(BUILD)/oxb_tile/scan_chains.txt
	@mkdir -p $(SCAN_DIR)/fault
	python3 scripts/netlist_fault.py scan-cut $(SCAN_NETLIST_oxb_tile) $(SCAN_DIR)/fault/netlist.v --index 500
	$(call scan_run,fault,$(SCAN_DIR)/fault/netlist.v,$(BUILD)/oxb_tile/scan_chains.txt,,fail)

# part of what CI runs
test: scan-sim
