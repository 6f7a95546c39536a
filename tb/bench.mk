# ============================================================================
# bench.mk : Verilator build and runs of the top-level bench
# ============================================================================
# Included from the project root, or run there as 'make -f tb/bench.mk bench'.

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 2
BENCH_PERIOD  ?= 7.2727
PDK_ROOT      ?= /opt/pdk
VERILATOR     ?= verilator

# The sign-off command takes at most 12 runs, so config_reset runs at the end
# of core_reset and blanking_lowest at the end of cases. Both can also be
# started alone.
BENCH_TESTS := workload backpressure config cases magnitude framing \
               core_reset fabric_reset reset_sweep disable ahb_protocol clock_stop

# Runs too long for the sign-off bench, started by 'make bench-long'
BENCH_LONG_TESTS := chirp_wrap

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
BENCH_RUNS      := $(addprefix bench-,$(BENCH_TESTS))
BENCH_LONG_RUNS := $(addprefix bench-,$(BENCH_LONG_TESTS))

.PHONY: bench bench-build bench-long $(BENCH_RUNS) $(BENCH_LONG_RUNS)

bench-build: $(BENCH_BIN)

bench: $(BENCH_RUNS)

bench-long: $(BENCH_LONG_RUNS)

# A run passes only when its last line is BENCH PASS. Lines that start with
# '- ' are the simulator's own closing report and are skipped.
$(BENCH_RUNS) $(BENCH_LONG_RUNS): bench-%: $(BENCH_BIN)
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

# ============================================================================
# Partition bench
# ============================================================================
# The partition alone, driven and checked at its own ports. The random-start
# build leaves every flop, memory and bench variable at a random value and
# runs each test from two seeds.

ENGINE_BENCH_DIR   ?= build/engine_bench
ENGINE_BENCH_TESTS := workload frames config latency reset rounding test_mode idle
ENGINE_BENCH_SEEDS ?= 1 2

ENGINE_BENCH_RTL := rtl/common/rp_pkg.sv \
                    $(filter-out rtl/common/rp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                    $(sort $(wildcard rtl/engine/*.sv))

ENGINE_BENCH_MODELS := tb/models/sg13g2_slgcp_1.v \
                       $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                       $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

ENGINE_BENCH_SOURCES := tb/fft_engine_tb_pkg.sv tb/fft_engine_tb.sv
ENGINE_BENCH_BIN     := $(ENGINE_BENCH_DIR)/obj/Vfft_engine_tb
ENGINE_BENCH_XBIN    := $(ENGINE_BENCH_DIR)/xobj/Vfft_engine_tb

ENGINE_BENCH_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                      -DFUNCTIONAL --top-module fft_engine_tb \
                      --build-jobs $(BENCH_THREADS)

$(ENGINE_BENCH_BIN): $(ENGINE_BENCH_SOURCES) $(ENGINE_BENCH_RTL) $(ENGINE_BENCH_MODELS) tb/bench.mk
	@mkdir -p $(ENGINE_BENCH_DIR)
	$(VERILATOR) $(ENGINE_BENCH_FLAGS) --Mdir $(ENGINE_BENCH_DIR)/obj \
	  $(ENGINE_BENCH_SOURCES) $(ENGINE_BENCH_RTL) $(ENGINE_BENCH_MODELS) \
	  > $(ENGINE_BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(ENGINE_BENCH_DIR)/build.log; exit 1)

$(ENGINE_BENCH_XBIN): $(ENGINE_BENCH_SOURCES) $(ENGINE_BENCH_RTL) $(ENGINE_BENCH_MODELS) tb/bench.mk
	@mkdir -p $(ENGINE_BENCH_DIR)
	$(VERILATOR) $(ENGINE_BENCH_FLAGS) --x-assign unique --x-initial unique \
	  --Mdir $(ENGINE_BENCH_DIR)/xobj \
	  $(ENGINE_BENCH_SOURCES) $(ENGINE_BENCH_RTL) $(ENGINE_BENCH_MODELS) \
	  > $(ENGINE_BENCH_DIR)/xbuild.log 2>&1 || (tail -n 30 $(ENGINE_BENCH_DIR)/xbuild.log; exit 1)

# engine_bench_check: log file, run label. Passes when the last line other
# than the simulator's closing report is BENCH PASS.
define engine_bench_check
last=$$(grep -v '^- ' $(1) | tail -n 1); \
grep '^FIGURE' $(1) || true; \
if [ "$$last" = "BENCH PASS" ]; then \
  echo "engine bench $(2): pass"; \
else \
  grep -m 3 '^ERROR' $(1); \
  echo "engine bench $(2): FAIL, see $(1)"; \
  exit 1; \
fi
endef

ENGINE_BENCH_RUNS  := $(addprefix engine-bench-,$(ENGINE_BENCH_TESTS))
ENGINE_BENCH_XRUNS := $(addprefix engine-bench-random-,$(ENGINE_BENCH_TESTS))

.PHONY: engine-bench engine-bench-build engine-bench-random engine-bench-plants \
        $(ENGINE_BENCH_RUNS) $(ENGINE_BENCH_XRUNS)

engine-bench-build: $(ENGINE_BENCH_BIN)

engine-bench: $(ENGINE_BENCH_RUNS)

engine-bench-random: $(ENGINE_BENCH_XRUNS)

$(ENGINE_BENCH_RUNS): engine-bench-%: $(ENGINE_BENCH_BIN)
	@$(ENGINE_BENCH_BIN) +test=$* +period_ns=$(BENCH_PERIOD) > $(ENGINE_BENCH_DIR)/$*.log 2>&1; \
	  $(call engine_bench_check,$(ENGINE_BENCH_DIR)/$*.log,$*)

$(ENGINE_BENCH_XRUNS): engine-bench-random-%: $(ENGINE_BENCH_XBIN)
	@for seed in $(ENGINE_BENCH_SEEDS); do \
	  log=$(ENGINE_BENCH_DIR)/$*.random$$seed.log; \
	  $(ENGINE_BENCH_XBIN) +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed \
	    +test=$* +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  $(call engine_bench_check,$$log,$* seed $$seed); \
	done

# Each planted fault corrupts one prediction of the bench and must fail the
# run through its own checker: test, fault number and checker name.
ENGINE_BENCH_PLANTS := latency:1:report latency:2:hold latency:3:limit \
                       latency:4:latency latency:5:extra latency:6:missing \
                       latency:7:reset_valid latency:8:reset_zero latency:9:single \
                       latency:10:casefile latency:11:watchdog reset:12:extra \
                       frames:13:model

engine-bench-plants: $(ENGINE_BENCH_BIN)
	@for entry in $(ENGINE_BENCH_PLANTS); do \
	  test=$${entry%%:*}; rest=$${entry#*:}; plant=$${rest%%:*}; checker=$${rest#*:}; \
	  log=$(ENGINE_BENCH_DIR)/plant$$plant.log; \
	  $(ENGINE_BENCH_BIN) +test=$$test +plant=$$plant +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH FAIL' && \
	     grep -q "^ERROR \[$$checker\]" $$log; then \
	    echo "planted fault $$plant: caught by $$checker"; \
	  else \
	    echo "planted fault $$plant: not caught by $$checker, see $$log"; exit 1; \
	  fi; \
	done
