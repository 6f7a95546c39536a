# ============================================================================
# symmetric.mk : symmetric-blanking ECO of the partition and its top
# ============================================================================

# The second change is a further patch on the first one's copy, and its
# layout is a script on the first change's routed partition.
SYM_PATCHES    := eco/blanking.patch eco/symmetric.patch
SYM_TREE       := $(BUILD)/eco2/tree
SYM_ENGINE_DIR := $(BUILD)/fft_engine_eco2
SYM_TOP_DIR    := $(BUILD)/range_top_eco2
SYM_CASES      := eco/symmetric_cases


# ----------------------------------------------------------------------------
# Patched sources and benches
# ----------------------------------------------------------------------------

$(eval $(call patched_tree,$(SYM_TREE),$(SYM_PATCHES)))

.PHONY: eco2-tree
eco2-tree: $(SYM_TREE)/.patched

SYM_BENCH_DIR          ?= $(BUILD)/eco2/bench
SYM_BENCH_TESTS        := $(BENCH_TESTS) clock_stop
SYM_ENGINE_BENCH_TESTS := $(ENGINE_BENCH_TESTS)

# The top bench's tests end up in one function of about 400,000 lines,
# which the C++ compiler takes 20 minutes to optimize and 2 to build as is
SYM_BENCH_BUILD := VERILATOR="$(VERILATOR) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0"

$(eval $(call patched_bench,eco2-bench,$(SYM_TREE),$(SYM_BENCH_DIR),$(SYM_BENCH_TESTS),$(SYM_ENGINE_BENCH_TESTS),$(SYM_BENCH_BUILD)))

# The cases of the change come from the patched model
.PHONY: eco2-cases
eco2-cases: $(SYM_TREE)/.patched
	$(PYTHON) $(SYM_TREE)/model/gen_cases.py --eco --out $(SYM_CASES)

# The committed cases of the change must be exactly what its model writes
.PHONY: eco2-cases-check eco2-model-test
cases-check: eco2-cases-check
eco2-cases-check: $(SYM_TREE)/.patched
	rm -rf $(BUILD)/eco2/cases && mkdir -p $(BUILD)/eco2/cases
	$(PYTHON) $(SYM_TREE)/model/gen_cases.py --eco --out $(BUILD)/eco2/cases > $(BUILD)/eco2/cases.log
	diff -rq $(BUILD)/eco2/cases $(SYM_CASES)

# The patched model's own self-test
model-test: eco2-model-test
eco2-model-test: $(SYM_TREE)/.patched
	$(PYTHON) $(SYM_TREE)/model/test_model.py

# ----------------------------------------------------------------------------
# Layout of the change and the top that takes it
# ----------------------------------------------------------------------------

$(eval $(call eco_partition,$(SYM_ENGINE_DIR),$(SYM_TREE),eco/symmetric.tcl,$(ECO_ENGINE_DIR)/layout/16_final.odb,eco_symmetric))
$(eval $(call eco_top,$(SYM_TOP_DIR),$(SYM_ENGINE_DIR)))
$(eval $(call eco_targets,2,$(SYM_ENGINE_DIR),$(SYM_TOP_DIR)))

# The routed partition with the nets and spare gates of both changes
.PHONY: picture-eco2
picture-eco2: $(SYM_ENGINE_DIR)/layout/16_final.odb
	DEF_IN=$(SYM_ENGINE_DIR)/final/fft_engine.def PNG_OUT=$(SYM_ENGINE_DIR)/routed_eco.png ECO_NETS=1 \
	MACRO_LEFS="$(call macro_lefs,fft_engine)" \
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -b -r scripts/layout_picture.py
