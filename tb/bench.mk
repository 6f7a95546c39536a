# ============================================================================
# bench.mk : Verilator build and runs of the top-level bench
# ============================================================================
# Included from the project root, or run there as 'make -f tb/bench.mk bench'.

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 2
BENCH_PERIOD  ?= 7.2727
PDK_ROOT      ?= /opt/pdk
VERILATOR     ?= verilator

BENCH_TESTS := workload backpressure config cases magnitude framing \
               core_reset fabric_reset reset_sweep disable ahb_protocol

# ============================================================================
# Sources
# ============================================================================
BENCH_RTL ?= rtl/common/rp_pkg.sv \
             $(filter-out rtl/common/rp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/engine/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv))

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := tb/models/sg13g2_slgcp_1.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

BENCH_SOURCES := tb/range_top_tb_pkg.sv tb/range_top_tb.sv
BENCH_BIN     := $(BENCH_DIR)/obj/Vrange_top_tb

# ============================================================================
# Build
# ============================================================================
$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --top-module range_top_tb \
	  --Mdir $(BENCH_DIR)/obj --build-jobs $(BENCH_THREADS) \
	  $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# ============================================================================
# Runs
# ============================================================================
BENCH_RUNS := $(addprefix bench-,$(BENCH_TESTS))

.PHONY: bench bench-build $(BENCH_RUNS)

bench-build: $(BENCH_BIN)

bench: $(BENCH_RUNS)

# A run passes only when its last line is BENCH PASS. Lines that start with
# '- ' are the simulator's own closing report and are skipped.
$(BENCH_RUNS): bench-%: $(BENCH_BIN)
	@$(BENCH_BIN) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1); \
	  grep '^FIGURE' $(BENCH_DIR)/$*.log || true; \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    echo "bench $*: pass"; \
	  else \
	    grep -m 3 'ERROR' $(BENCH_DIR)/$*.log; \
	    echo "bench $*: FAIL, see $(BENCH_DIR)/$*.log"; \
	    exit 1; \
	  fi
