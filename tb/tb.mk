# Testbench runs, vectors from the reference model

BENCH_DIR := build/bench
# The core clock period of the design file, which sign-off gives the bench too
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/oxb_top.json"))["clocks"][0]["period_ns"])')
TILE_TESTS := mac_random depth timing reset
TOP_TESTS := workload random backpressure depth core_reset ring_reset commit grant latency skew_half reset_writes ring_race \
    read_registers read_unmapped read_pass reply_pass read_commit read_stream read_backpressure read_ring_reset read_core_reset
# The operand latency probes inside the tiles (OXB_TB_PROBE), so it runs here and not in sign-off.
PROBE_TESTS := operand_latency
OC2_TESTS := random

# RTL lists are the design files that sign-off reads
bench_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
BENCH_MODELS := tb/models/ICGx1_ASAP7_75t_L.v
TILE_BENCH = $(call bench_rtl,oxb_tile) $(BENCH_MODELS) tb/oxb_tile_tb.sv
TOP_BENCH = $(call bench_rtl,oxb_top) $(BENCH_MODELS) tb/oxb_top_tb.sv

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

# A run passes on exit 0 with BENCH PASS as its last line, the simulator's
# own closing report and FIGURE lines aside, and no BENCH FAIL anywhere.
define bench_verdict
if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(1) \
   && [ "$$(grep -v -e '^- ' -e '^FIGURE ' $(1) | sed '/^[[:space:]]*$$/d' | tail -n 1)" = "BENCH PASS" ]; then \
  echo "PASS  $(2)"; \
else \
  echo "FAIL  $(2)  (see $(1))"; exit 1; \
fi
endef

.PHONY: bench bench-top bench-tile bench-oc2 bench-verilator vectors

vectors:
	python3 tests/cases/generate.py

bench: bench-tile bench-top bench-probe

bench-tile: $(addprefix $(BENCH_DIR)/sim/tile.,$(addsuffix .log,$(TILE_TESTS)))

bench-top: $(addprefix $(BENCH_DIR)/sim/top.,$(addsuffix .log,$(TOP_TESTS)))

bench-oc2: $(addprefix $(BENCH_DIR)/sim/oc2.,$(addsuffix .log,$(OC2_TESTS)))

.PHONY: bench-probe
bench-probe: $(addprefix $(BENCH_DIR)/sim/probe.,$(addsuffix .log,$(PROBE_TESTS)))

$(BENCH_DIR)/sim/tile.%.log: FORCE
	@mkdir -p $(@D)
	@status=0; $(call sim_run,oxb_tile_tb,$(TILE_BENCH)) +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || status=$$?; \
	$(call bench_verdict,$@,tile $*)

$(BENCH_DIR)/sim/top.%.log: FORCE
	@mkdir -p $(@D)
	@status=0; $(call sim_run,oxb_top_tb,$(TOP_BENCH)) +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || status=$$?; \
	$(call bench_verdict,$@,top $*)

$(BENCH_DIR)/sim/probe.%.log: FORCE
	@mkdir -p $(@D)
	@status=0; $(call sim_run,oxb_top_tb,$(TOP_BENCH),OXB_TB_PROBE) +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || status=$$?; \
	$(call bench_verdict,$@,top probe $*)

$(BENCH_DIR)/sim/oc2.%.log: FORCE
	@mkdir -p $(@D)
	@status=0; $(call sim_run,oxb_top_tb,$(TOP_BENCH),OXB_OC=2) +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || status=$$?; \
	$(call bench_verdict,$@,top OC=2 $*)

# Verilator build, as sign-off makes it

$(BENCH_DIR)/vl/tile/Vbench: FORCE
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module oxb_tile_tb $(TILE_BENCH) -Mdir $(@D) -o Vbench > $(@D).build.log 2>&1

$(BENCH_DIR)/vl/top/Vbench: FORCE
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module oxb_top_tb $(TOP_BENCH) -Mdir $(@D) -o Vbench > $(@D).build.log 2>&1

$(BENCH_DIR)/vl/oc2/Vbench: FORCE
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -DOXB_OC=2 --top-module oxb_top_tb $(TOP_BENCH) -Mdir $(@D) -o Vbench > $(@D).build.log 2>&1

bench-verilator: $(BENCH_DIR)/vl/tile/Vbench $(BENCH_DIR)/vl/top/Vbench $(BENCH_DIR)/vl/oc2/Vbench
	@failed=0; \
	for level in tile top oc2; do \
	  case $$level in tile) tests="$(TILE_TESTS)";; top) tests="$(TOP_TESTS)";; oc2) tests="$(OC2_TESTS)";; esac; \
	  start=$$(date +%s.%N); \
	  for t in $$tests; do \
	    log=$(BENCH_DIR)/vl/$$level.$$t.log; \
	    status=0; $(BENCH_DIR)/vl/$$level/Vbench +test=$$t +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	    ( $(call bench_verdict,$$log,verilator $$level $$t) ) || failed=1; \
	  done; \
	  echo "      $$level: $$(echo "$$(date +%s.%N) - $$start" | bc) s for all runs"; \
	done; \
	exit $$failed

.PHONY: FORCE
FORCE:
