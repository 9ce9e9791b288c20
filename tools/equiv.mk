# Equivalence of each level's last layout netlist with its RTL (eqcheck)

# Last layout stage of each level. Later stages set these to their own database, and the
# netlists for equivalence and for the scan shift simulation follow. They are read as this
# file is, so they must be set before it (in flow/backend.mk or on the command line).
LAST_STAGE_oxb_tile ?= 6_place
LAST_STAGE_oxb_top ?= 6_place
last_db = $(BUILD)/$(1)/$(LAST_STAGE_$(1)).odb

# Stage whose netlist is proved against the RTL. A later last stage is then proved against it
# register by register. The top's clock tree copies clock gates, and the proof from the RTL
# found no answer in 14 minutes on the copies, where the step from placement takes seconds.
EQUIV_BASE_oxb_tile ?= $(LAST_STAGE_oxb_tile)
EQUIV_BASE_oxb_top ?= 6_place

# The Makefile sets BUILD after its includes, and the rules below need it as they are read.
BUILD ?= build
equiv_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

EQUIV_DIR := $(BUILD)/equiv
EQUIV_LIBS = $(shell echo 'source flow/platform.tcl; puts [corner_libs SS]' | tclsh)
empty :=
space := $(empty) $(empty)
comma := ,

# Netlists without the level's scan outputs
equiv_netlist = $(EQUIV_DIR)/netlists/$(1).$(2).v
define equiv_netlist_rule
$(call equiv_netlist,$(1),$(2)): $(BUILD)/$(1)/$(2).odb scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	$$(call logged,ODB=$$< NETLIST=$$@ SCAN_PORTS=off $$(PNR_RUN) scripts/write_netlist.tcl,$$(basename $$@).log)
endef
$(foreach level,oxb_tile oxb_top,$(foreach stage,$(sort $(EQUIV_BASE_$(level)) $(LAST_STAGE_$(level))), \
    $(eval $(call equiv_netlist_rule,$(level),$(stage)))))

# eqcheck in folder $(1), where the job and its inputs under in/ are ready; passes on exit $(3).
# It refuses paths through a link and inputs in its own folder, so it runs in the real folder.
define equiv_check
	@cd "$$(realpath -m $(1))" || exit 1; \
	start=$$(date +%s); \
	$(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h 'Verdict:' eqcheck.out | sed 's/^.*Verdict: //' | cut -c1-300; \
	echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s, passes on $(3)" | tee elapsed.txt; \
	test $$status -eq $(3)
endef

# Netlist $(3) of level $(2) against the RTL in folder $(1), with job $(4), more reference
# options $(5), passing on exit $(6)
define equiv_rtl_run
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(3) $(1)/in/net.v
	cp -r $(BUILD)/$(2)/stages $(1)/in/stages
	$(call logged,$(SYNTH) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) -D OXB_OC=$(OC) $(5) \
	    --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(call equiv_rtl,$(2)),$(1)/ref.log)
	$(if $(5),python3 tools/equiv_boxes.py $(1)/in/ref.v oxb_tile --hints $(1)/in/stages > $(1)/boxes.log)
	sed 's|@LIBERTY@|$(subst $(space),$(comma) ,$(EQUIV_LIBS))|' $(4) > $(1)/job.yaml
	$(call equiv_check,$(1),$(2) $(notdir $(3)) against the RTL,$(6))
endef

# Netlist $(4) of level $(2) against netlist $(3) in folder $(1), with job $(5) and the box
# file $(6) of the RTL run
define equiv_layout_run
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(3) $(1)/in/golden.v
	cp $(4) $(1)/in/net.v
	$(if $(6),cp $(6) $(1)/in/boxes.v)
	sed 's|@LIBERTY@|$(subst $(space),$(comma) ,$(EQUIV_LIBS))|' $(5) > $(1)/job.yaml
	$(call equiv_check,$(1),$(2) $(notdir $(4)) against $(notdir $(3)),0)
endef

.PHONY: equiv equiv-tile equiv-top equiv-fault equiv-spares-fault
equiv: equiv-tile equiv-top

equiv-tile: $(call equiv_netlist,oxb_tile,$(EQUIV_BASE_oxb_tile)) $(call equiv_netlist,oxb_tile,$(LAST_STAGE_oxb_tile)) \
    $(BUILD)/oxb_tile/synth.v tools/equiv_tile.yaml tools/equiv_tile_layout.yaml
	$(call equiv_rtl_run,$(EQUIV_DIR)/oxb_tile,oxb_tile,$(call equiv_netlist,oxb_tile,$(EQUIV_BASE_oxb_tile)),tools/equiv_tile.yaml,,0)
	python3 tools/equiv_spares.py $(EQUIV_DIR)/oxb_tile/report.json $(BUILD)/oxb_tile/spares.txt --label oxb_tile
	$(if $(filter-out $(EQUIV_BASE_oxb_tile),$(LAST_STAGE_oxb_tile)),$(call equiv_layout_run,$(EQUIV_DIR)/oxb_tile_layout,oxb_tile,$(call equiv_netlist,oxb_tile,$(EQUIV_BASE_oxb_tile)),$(call equiv_netlist,oxb_tile,$(LAST_STAGE_oxb_tile)),tools/equiv_tile_layout.yaml,))

# Spare cells: the RTL run is in mode replace, where the spare flops and gates are registers that
# the reference lacks, and it proves the outputs whatever they hold. Its report only counts them,
# so eqcheck open runs on the same job and names every register that it leaves without a partner.
# The list comes out once the relation is built, after a time that depends on the machine: with
# a budget of 40 s, 23 to 29 s at the top here, and never with the machine's share cut to a
# third. equiv_open.py therefore tries the budgets of EQUIV_OPEN_BUDGETS in turn until one gets
# the list, and ends each run at the summary line that follows the list. equiv_spares.py then
# gives each spare flop and gate its verdict, and fails where no attempt got a list. A
# spare that an ECO uses is given as a line 'SPARE_INSTANCE RTL_NAME' in EQUIV_SPARES_USED_<level>.
# The layout run pairs the spares by name like every other register. Spare logic, ties and enable
# inverters hold no state and are not named by eqcheck. The tile has no spare flop or gate, so its
# count alone is checked.
EQUIV_OPEN_BUDGETS ?= 40,120,360
EQUIV_SPARES_USED_oxb_top ?=

# Spare registers of the RTL run in folder $(1) of level $(2), with spare list $(3) and used list $(4)
define equiv_spares_run
	@cd "$$(realpath -m $(1))" || exit 1; \
	python3 $(abspath tools/equiv_open.py) open.txt job.yaml $(EQUIV_OPEN_BUDGETS) $(EQUIV)
	python3 tools/equiv_spares.py $(1)/report.json $(3) --label $(2) --open $(1)/open.txt \
	    --reference $(1)/in/ref.v $(if $(4),--used $(4)) > $(1)/spares.log; \
	status=$$?; grep -v '^pass    ' $(1)/spares.log; exit $$status
endef

# The tile is a black box at the top, compared at its pins, its scan pins too: stitching puts
# the top's own flops behind each core chain's last tile, so every tile input keeps its RTL
# driver.
equiv-top: $(call equiv_netlist,oxb_top,$(EQUIV_BASE_oxb_top)) $(call equiv_netlist,oxb_top,$(LAST_STAGE_oxb_top)) \
    $(BUILD)/oxb_top/synth.v tools/equiv_top.yaml tools/equiv_top_layout.yaml
	$(call equiv_rtl_run,$(EQUIV_DIR)/oxb_top,oxb_top,$(call equiv_netlist,oxb_top,$(EQUIV_BASE_oxb_top)),tools/equiv_top.yaml,--blackbox oxb_tile,0)
	$(call equiv_spares_run,$(EQUIV_DIR)/oxb_top,oxb_top,$(BUILD)/oxb_top/spares.txt,$(EQUIV_SPARES_USED_oxb_top))
	$(if $(filter-out $(EQUIV_BASE_oxb_top),$(LAST_STAGE_oxb_top)),$(call equiv_layout_run,$(EQUIV_DIR)/oxb_top_layout,oxb_top,$(call equiv_netlist,oxb_top,$(EQUIV_BASE_oxb_top)),$(call equiv_netlist,oxb_top,$(LAST_STAGE_oxb_top)),tools/equiv_top_layout.yaml,$(EQUIV_DIR)/oxb_top/in/ref.v.boxes))

# The tile's netlist with one AND2 made an OR2 must be found unequal (exit 1)
equiv-fault: $(call equiv_netlist,oxb_tile,$(EQUIV_BASE_oxb_tile)) $(BUILD)/oxb_tile/synth.v tools/equiv_tile.yaml
	python3 scripts/netlist_fault.py gate $< $(EQUIV_DIR)/netlists/oxb_tile_fault.v
	$(call equiv_rtl_run,$(EQUIV_DIR)/fault,oxb_tile,$(EQUIV_DIR)/netlists/oxb_tile_fault.v,tools/equiv_tile.yaml,,1)

# Spare lists that must fail against the top's last RTL run: one spare flop left out, one spare
# flop that the netlist lacks, and used spares that stand for a register the reference lacks or
# for one that is paired already, and eqcheck open's output with its list taken out (as when no
# budget got one). Each must end in the summary's FAIL line; the lines that it prints from those
# runs are marked 'expected:', since they report the planted fault, not the design.
SPARES_FAULT_DIR := $(EQUIV_DIR)/spares_fault
SPARES_FAULT_FIRST_FLOP = $$(awk '$$1 == "cell" && $$8 == "flop" { print $$3; exit }' $(BUILD)/oxb_top/spares.txt)

define spares_fault
	@if python3 tools/equiv_spares.py $(EQUIV_DIR)/oxb_top/report.json $(2) --label $(1) \
	    --open $(EQUIV_DIR)/oxb_top/open.txt --reference $(EQUIV_DIR)/oxb_top/in/ref.v $(3) > $(SPARES_FAULT_DIR)/$(1).log; \
	then echo "equiv-spares-fault: $(1) passed"; exit 1; fi; \
	grep -q '^FAIL  spare registers $(1):' $(SPARES_FAULT_DIR)/$(1).log || { tail -5 $(SPARES_FAULT_DIR)/$(1).log; exit 1; }; \
	echo "$(1): fails as it must, with (first lines, expected):"; \
	grep '^FAIL    ' $(SPARES_FAULT_DIR)/$(1).log | head -4 | cut -c1-150 | sed 's/^/    expected: /'
endef

equiv-spares-fault: tools/equiv_spares.py
	@test -f $(EQUIV_DIR)/oxb_top/open.txt -a -f $(BUILD)/oxb_top/spares.txt || \
	    { echo "equiv-spares-fault: no spare list or eqcheck open output, run make equiv-top first"; exit 1; }
	@mkdir -p $(SPARES_FAULT_DIR)
	awk '$$1 == "cell" && $$8 == "flop" && !dropped { dropped = 1; next } { print }' $(BUILD)/oxb_top/spares.txt \
	    > $(SPARES_FAULT_DIR)/flop_left_out.txt
	awk '{ print } $$1 == "cell" && $$8 == "flop" && !added { added = 1; sub(/_[0-9]+$$/, "_9", $$3); print }' \
	    $(BUILD)/oxb_top/spares.txt > $(SPARES_FAULT_DIR)/flop_absent.txt
	echo "$(SPARES_FAULT_FIRST_FLOP) u_ring.commit_kept_q" > $(SPARES_FAULT_DIR)/used_absent.txt
	echo "$(SPARES_FAULT_FIRST_FLOP) u_ring.spare_valid_q" > $(SPARES_FAULT_DIR)/used_paired.txt
	$(call spares_fault,flop_left_out,$(SPARES_FAULT_DIR)/flop_left_out.txt,)
	$(call spares_fault,flop_absent,$(SPARES_FAULT_DIR)/flop_absent.txt,)
	$(call spares_fault,used_absent,$(BUILD)/oxb_top/spares.txt,--used $(SPARES_FAULT_DIR)/used_absent.txt)
	$(call spares_fault,used_paired,$(BUILD)/oxb_top/spares.txt,--used $(SPARES_FAULT_DIR)/used_paired.txt)
	grep -v 'storage cells of' $(EQUIV_DIR)/oxb_top/open.txt > $(SPARES_FAULT_DIR)/open_no_list.txt
	$(call spares_fault,open_no_list,$(BUILD)/oxb_top/spares.txt,--open $(SPARES_FAULT_DIR)/open_no_list.txt)

# part of what CI runs
test: equiv
