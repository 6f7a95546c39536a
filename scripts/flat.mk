# ============================================================================
# flat.mk : flat timing of the top and its partitions
# ============================================================================

FLAT_DIR      ?= $(BUILD)/flat
FLAT_ESTIMATE ?= 0
FLAT_RUN      ?= $(call PNR_RUN,scripts/flat_timing.tcl)

# Inputs, by default the routed levels. An ECO is timed by pointing the
# folders at its own final views.
FLAT_ENGINE_DIR      ?= $(call level_dir,fft_engine)/final
FLAT_TOP_DIR         ?= $(call level_dir,range_top)/final
FLAT_ENGINE_SPEF_DIR ?= $(FLAT_ENGINE_DIR)
FLAT_TOP_SPEF_DIR    ?= $(FLAT_TOP_DIR)
FLAT_ENGINE_NETLIST  ?= $(FLAT_ENGINE_DIR)/fft_engine.v

# An estimate times the placed top without its parasitics
ifeq ($(FLAT_ESTIMATE),1)
  FLAT_TOP_NETLIST ?= $(call level_dir,range_top)/layout/9_repair.v
else
  FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/range_top.v
endif

FLAT_SDC_func  ?= constraints/range_top_func.sdc
FLAT_SDC_shift ?= constraints/range_top_shift.sdc

# Setup and hold are both judged at every corner, because the SRAM input
# hold is largest at the slow one. Each corner has a session of its own.
FLAT_MODES    ?= $(MODES)
FLAT_CORNERS  ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
            $(call macro_libs,range_top,$(1)) $(call macro_libs,fft_engine,$(1))

define flat_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_DIR=$(FLAT_DIR) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/range_top_$(2).spef \
	FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF_DIR)/fft_engine_$(2).spef \
	FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_LIBS="$(call flat_libs,$(2))" \
	FLAT_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(call macro_lefs,range_top) $(call macro_lefs,fft_engine)" \
	$(FLAT_RUN) > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || true

endef

# A session that ends without a verdict counts as failed
.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.verdict $(FLAT_DIR)/verdicts.txt
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner))))
	@for session in $(FLAT_SESSIONS); do \
	  if [ -s $(FLAT_DIR)/$$session.verdict ]; then \
	    cat $(FLAT_DIR)/$$session.verdict; \
	  else \
	    echo "flat timing $${session/_/ }: NO VERDICT, see $(FLAT_DIR)/$$session.log"; \
	  fi; \
	done | tee $(FLAT_DIR)/verdicts.txt
	@expected=$(words $(FLAT_SESSIONS)); \
	passed=$$(grep -c ": $(if $(filter 1,$(FLAT_ESTIMATE)),ESTIMATE,PASS)," $(FLAT_DIR)/verdicts.txt || true); \
	if [ "$$passed" -ne "$$expected" ]; then \
	  echo "flat timing: FAIL, $$passed of $$expected sessions pass, see $(FLAT_DIR)"; exit 1; \
	elif [ "$(FLAT_ESTIMATE)" = 1 ]; then \
	  echo "flat timing: ESTIMATE, $$passed of $$expected sessions meet timing without the top's parasitics"; \
	else \
	  echo "flat timing: PASS, $$passed of $$expected sessions"; \
	fi
