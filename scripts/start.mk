# Release 1.2, built from its own commit: its layout of each level is the start of both levels'
# [frozen] tables, and its patched sources are what release 1.3 folded into rtl/, tb/ and
# constraints/.
#
# The commit is checked out as a git worktree in $(START_DIR) and built there by its own
# Makefile (make eco: the tile, the 1.1 top, and the read-back ECO on it), at the thread count
# given, so that its DEFs repeat; make start-check compares them with the hashes in
# runs/start_1.2.txt.

START_COMMIT := 54617bad3009cdfdaf1eaa2d443f135ce7820d8f
START_DIR := $(BUILD)/start_1.2
START_TILE_DEF := $(START_DIR)/build/oxb_tile/final.def
START_TOP_DEF := $(START_DIR)/build/oxb_top_eco/final.def
START_SRC := $(START_DIR)/build/oxb_top_eco/src

$(START_DIR)/.git:
	git worktree prune
	rm -rf $(START_DIR)
	git worktree add --detach $(START_DIR) $(START_COMMIT)

$(START_TOP_DEF): $(START_DIR)/.git
	test "$$(git -C $(START_DIR) rev-parse HEAD)" = $(START_COMMIT)
	$(MAKE) -C $(START_DIR) --no-print-directory eco THREADS=$(THREADS) > $(START_DIR).log 2>&1 || { tail -40 $(START_DIR).log; exit 1; }
	@test -f $@ && test -f $(START_TILE_DEF)

$(START_TILE_DEF) $(START_SRC)/patched: $(START_TOP_DEF)
	@test -f $@

.PHONY: start fold-diff
start: $(START_TOP_DEF)

# The folded sources against release 1.2's patched copies; runs/fold_diff.txt holds its output
fold-diff: $(START_SRC)/patched
	@echo "# rtl/, tb/oxb_top_tb.sv and constraints/ against release 1.2's patched copies"
	@echo "# (commit $(START_COMMIT), make eco, $(START_SRC))"
	@status=0; \
	diff -r rtl $(START_SRC)/rtl || status=1; \
	diff tb/oxb_top_tb.sv $(START_SRC)/tb/oxb_top_tb.sv || status=1; \
	diff -r constraints $(START_SRC)/constraints || status=1; \
	(sha256sum rtl/* tb/oxb_top_tb.sv constraints/*) | sed 's/^/# /'; \
	if [ $$status -eq 0 ]; then echo "fold-diff: PASS, no difference"; else echo "fold-diff: FAIL"; exit 1; fi

# Both start DEFs against the hashes recorded from two builds at the same thread count
.PHONY: start-check
start-check: $(START_TOP_DEF)
	@status=0; \
	for level in oxb_tile oxb_top; do \
	    def=$$(test $$level = oxb_tile && echo $(START_TILE_DEF) || echo $(START_TOP_DEF)); \
	    recorded=$$(awk -v level=$$level -v threads=$(THREADS) '$$1 == level && $$3 == threads { print $$5 }' runs/start_1.2.txt); \
	    built=$$(sha256sum $$def | cut -d' ' -f1); \
	    if [ -z "$$recorded" ]; then echo "FAIL  $$level: no hash recorded at THREADS=$(THREADS)"; status=1; \
	    elif [ "$$built" = "$$recorded" ]; then echo "pass  $$level $$def $$built"; \
	    else echo "FAIL  $$level $$def $$built, recorded $$recorded"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "start-check: PASS"; else echo "start-check: FAIL"; exit 1; fi
