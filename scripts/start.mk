# Release 1.3, built from its own commit: its layout of each level is the start of both levels'
# [frozen] tables, and with release 1.4's patches its sources are what release 2.0 folded into
# rtl/ and tb/.
#
# The commit is checked out as a git worktree in $(START_DIR) and built there by its own
# Makefile (make route-top: the tile and the top to GDS) at START_THREADS, the thread count at
# which runs/start_1.3.txt recorded its DEFs, whatever THREADS the rest of the build uses, since
# a layout is known to repeat only at a fixed count. make start-check compares the DEFs with
# those hashes. Release 1.4's metal-only change left the ports, pins, outline and upper grid of
# both levels as they are.

START_COMMIT := a8294f65bf1a3436933798deaf65ad3eabffea21
ECO_COMMIT := 142cd53
START_THREADS := 8
START_DIR := $(BUILD)/start_1.3
START_TILE_DEF := $(START_DIR)/build/oxb_tile/final.def
START_TOP_DEF := $(START_DIR)/build/oxb_top/final.def
FOLD_DIR := $(BUILD)/fold_1.4

$(START_DIR)/.git:
	git worktree prune
	rm -rf $(START_DIR)
	git worktree add --detach $(START_DIR) $(START_COMMIT)

$(START_TOP_DEF): $(START_DIR)/.git
	test "$$(git -C $(START_DIR) rev-parse HEAD)" = $(START_COMMIT)
	$(MAKE) -C $(START_DIR) --no-print-directory route-top THREADS=$(START_THREADS) > $(START_DIR).log 2>&1 || { tail -40 $(START_DIR).log; exit 1; }
	@test -f $@ && test -f $(START_TILE_DEF)

$(START_TILE_DEF): $(START_TOP_DEF)
	@test -f $@

.PHONY: start fold-diff
start: $(START_TOP_DEF)

# Release 1.3's RTL and top bench with release 1.4's patches, from the two commits, and release
# 2.1's change to the descriptor queue
$(FOLD_DIR)/patched: $(START_DIR)/.git runs/rtl_2.1.patch
	rm -rf $(FOLD_DIR)
	mkdir -p $(FOLD_DIR)
	cp -r $(START_DIR)/rtl $(START_DIR)/tb $(FOLD_DIR)/
	git show $(ECO_COMMIT):eco/rtl.patch | patch -p1 -s -d $(FOLD_DIR)
	git show $(ECO_COMMIT):eco/bench.patch | patch -p1 -s -d $(FOLD_DIR)
	patch -p1 -s -d $(FOLD_DIR) < runs/rtl_2.1.patch
	touch $@

# The folded sources against those copies; runs/fold_diff.txt holds its output
fold-diff: $(FOLD_DIR)/patched
	@echo "# rtl/ and tb/oxb_top_tb.sv against release 1.3's (commit $(START_COMMIT))"
	@echo "# with release 1.4's eco/rtl.patch and eco/bench.patch (commit $(ECO_COMMIT)) applied,"
	@echo "# then release 2.1's runs/rtl_2.1.patch"
	@status=0; \
	diff -r rtl $(FOLD_DIR)/rtl || status=1; \
	diff tb/oxb_top_tb.sv $(FOLD_DIR)/tb/oxb_top_tb.sv || status=1; \
	(sha256sum rtl/* tb/oxb_top_tb.sv) | sed 's/^/# /'; \
	if [ $$status -eq 0 ]; then echo "fold-diff: PASS, no difference"; else echo "fold-diff: FAIL"; exit 1; fi

# Both start DEFs against the hashes recorded from two builds at START_THREADS
.PHONY: start-check
start-check: $(START_TOP_DEF)
	@status=0; \
	for level in oxb_tile oxb_top; do \
	    def=$$(test $$level = oxb_tile && echo $(START_TILE_DEF) || echo $(START_TOP_DEF)); \
	    recorded=$$(awk -v level=$$level -v threads=$(START_THREADS) '$$1 == level && $$3 == threads { print $$5 }' runs/start_1.3.txt); \
	    built=$$(sha256sum $$def | cut -d' ' -f1); \
	    if [ -z "$$recorded" ]; then echo "FAIL  $$level: no hash recorded at START_THREADS=$(START_THREADS)"; status=1; \
	    elif [ "$$built" = "$$recorded" ]; then echo "pass  $$level $$def $$built"; \
	    else echo "FAIL  $$level $$def $$built, recorded $$recorded"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "start-check: PASS"; else echo "start-check: FAIL"; exit 1; fi
