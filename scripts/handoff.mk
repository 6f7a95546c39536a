# ============================================================================
# handoff.mk : hand-off views of the partition and the top
# ============================================================================

HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_ENGINE_DIR ?= $(call level_dir,fft_engine)
HANDOFF_TOP_DIR    ?= $(call level_dir,range_top)

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

STA ?= sta

HANDOFF_SDC_SCRIPT := scripts/handoff_sdc.py
HANDOFF_TIMING     := scripts/handoff_timing.tcl
HANDOFF_EXTRACT    := scripts/handoff_extract.tcl

# The check session gets a bare environment, so that nothing of sign-off
# can reach the timer that reads the hand-off SDC
HANDOFF_CHECK_PATH := /usr/local/bin:/usr/bin:/bin
HANDOFF_CHECK_ENV   = env -i PATH=$(HANDOFF_CHECK_PATH) HOME=$(HOME)

handoff_lefs = $(call macro_lefs,$(1)) $(if $(filter range_top,$(1)),$(HANDOFF_ENGINE_DIR)/abstract/fft_engine.lef)
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(2).lib $(call macro_libs,$(1),$(2)) \
               $(if $(filter range_top,$(1)),$(HANDOFF_ENGINE_DIR)/abstract/fft_engine_$(2).lib)
handoff_sdc  = $(2)/sdc/$(1)_$(3)_$(4)

# Level, folder, corner, SDC, output name
handoff_check = $(HANDOFF_CHECK_ENV) LEVEL=$(1) NETLIST=$(2)/final/$(1).v LIBS="$(call handoff_libs,$(1),$(3))" \
	  SPEF=$(2)/sdc/$(1)_$(3).spef SDC=$(4) REPORT=$(5).check.rpt EFFECTIVE=$(5).check.sdc \
	  $(STA) -no_splash -no_init -threads $(THREADS) -exit $(HANDOFF_TIMING) > $(5).check.log 2>&1 \
	  || { tail -n 20 $(5).check.log; exit 1; }

# Level, folder, mode, corner
define handoff_sdc_rules
$(call handoff_sdc,$(1),$(2),$(3),$(4)).reference.rpt: $(2)/sdc/$(1)_$(4).spef $(2)/final/$(1).v \
    constraints/$(1)_$(3).sdc $(HANDOFF_TIMING) $(call handoff_libs,$(1),$(4))
	LEVEL=$(1) REFERENCE=1 DEF=$(2)/final/$(1).def MACRO_LEFS="$(call handoff_lefs,$(1))" \
	  LIBS="$(call handoff_libs,$(1),$(4))" SPEF=$(2)/sdc/$(1)_$(4).spef SDC=constraints/$(1)_$(3).sdc \
	  REPORT=$$@ EFFECTIVE=$(call handoff_sdc,$(1),$(2),$(3),$(4)).reference.sdc \
	  $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit $(HANDOFF_TIMING) \
	  > $(call handoff_sdc,$(1),$(2),$(3),$(4)).reference.log 2>&1 \
	  || { tail -n 20 $(call handoff_sdc,$(1),$(2),$(3),$(4)).reference.log; exit 1; }

$(call handoff_sdc,$(1),$(2),$(3),$(4)).sdc: $(call handoff_sdc,$(1),$(2),$(3),$(4)).reference.rpt $(HANDOFF_SDC_SCRIPT)
	python3 $(HANDOFF_SDC_SCRIPT) write --project constraints/$(1)_$(3).sdc \
	  --effective $(call handoff_sdc,$(1),$(2),$(3),$(4)).reference.sdc \
	  --corner $(4) --helper $(SIGNOFF_SDC_DIR)/sdc.tcl --out $$@

$(call handoff_sdc,$(1),$(2),$(3),$(4)).check.rpt: $(call handoff_sdc,$(1),$(2),$(3),$(4)).sdc $(2)/final/$(1).v
	$(call handoff_check,$(1),$(2),$(4),$$<,$(call handoff_sdc,$(1),$(2),$(3),$(4)))

$(call handoff_sdc,$(1),$(2),$(3),$(4)).agreed: $(call handoff_sdc,$(1),$(2),$(3),$(4)).check.rpt $(HANDOFF_SDC_SCRIPT)
	python3 $(HANDOFF_SDC_SCRIPT) compare --name "$(1) $(3) $(4)" \
	  --reference $(call handoff_sdc,$(1),$(2),$(3),$(4)).reference.rpt \
	  --reference-sdc $(call handoff_sdc,$(1),$(2),$(3),$(4)).reference.sdc \
	  --check $$< --check-sdc $(call handoff_sdc,$(1),$(2),$(3),$(4)).check.sdc > $$@.part \
	  || { cat $$@.part; rm -f $$@.part; exit 1; }
	mv $$@.part $$@
	head -n 1 $$@
endef

# Parasitics of each level as sign-off extracts them, for every corner
define handoff_extract_rules
$(foreach corner,$(CORNERS),$(2)/sdc/$(1)_$(corner).spef) &: $(2)/final/$(1).v $(HANDOFF_EXTRACT) \
    $(call handoff_lefs,$(1))
	mkdir -p $(2)/sdc
	LEVEL=$(1) OUT_DIR=$(2)/sdc DEF=$(2)/final/$(1).def MACRO_LEFS="$(call handoff_lefs,$(1))" \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CORNERS="$(CORNERS)" \
	  $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit $(HANDOFF_EXTRACT) > $(2)/sdc/extract.log 2>&1 \
	  || { tail -n 20 $(2)/sdc/extract.log; exit 1; }
endef

$(eval $(call handoff_extract_rules,fft_engine,$(HANDOFF_ENGINE_DIR)))
$(eval $(call handoff_extract_rules,range_top,$(HANDOFF_TOP_DIR)))
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_sdc_rules,fft_engine,$(HANDOFF_ENGINE_DIR),$(mode),$(corner)))\
  $(eval $(call handoff_sdc_rules,range_top,$(HANDOFF_TOP_DIR),$(mode),$(corner)))))

# The check must fail on a hand-off SDC whose first input budget counts
# from the clock edge instead of its reference pin
HANDOFF_SELFTEST := $(HANDOFF_ENGINE_DIR)/sdc/selftest/unanchored
HANDOFF_SELFTEST_FROM := $(call handoff_sdc,fft_engine,$(HANDOFF_ENGINE_DIR),func,slow_1p08V_125C)

.PHONY: handoff-sdc-selftest
handoff-sdc-selftest: $(HANDOFF_SELFTEST_FROM).agreed
	mkdir -p $(dir $(HANDOFF_SELFTEST))
	python3 $(HANDOFF_SDC_SCRIPT) unanchor --sdc $(HANDOFF_SELFTEST_FROM).sdc --out $(HANDOFF_SELFTEST).sdc
	$(call handoff_check,fft_engine,$(HANDOFF_ENGINE_DIR),slow_1p08V_125C,$(HANDOFF_SELFTEST).sdc,$(HANDOFF_SELFTEST))
	if python3 $(HANDOFF_SDC_SCRIPT) compare --name "self-test" \
	     --reference $(HANDOFF_SELFTEST_FROM).reference.rpt --reference-sdc $(HANDOFF_SELFTEST_FROM).reference.sdc \
	     --check $(HANDOFF_SELFTEST).check.rpt --check-sdc $(HANDOFF_SELFTEST).check.sdc \
	     > $(HANDOFF_SELFTEST).compare.log; then \
	  echo "hand-off SDC check passed a budget without its reference pin"; exit 1; \
	fi
	grep -q "does not time as the project's does" $(HANDOFF_SELFTEST).compare.log
	grep -m 1 "report rows" $(HANDOFF_SELFTEST).compare.log
	echo "hand-off SDC check fails on a budget without its reference pin, as it must"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

handoff_views = $(2)/final/$(1).gds $(2)/abstract/$(1).lef $(2)/final/$(1).v \
                $(foreach corner,$(CORNERS),$(2)/abstract/$(1)_$(corner).lib $(2)/final/$(1)_$(corner).spef) \
                $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(call handoff_sdc,$(1),$(2),$(mode),$(corner)).agreed))

.PHONY: handoff
handoff: $(call handoff_views,fft_engine,$(HANDOFF_ENGINE_DIR)) $(call handoff_views,range_top,$(HANDOFF_TOP_DIR)) \
    handoff-sdc-selftest
	python3 scripts/handoff.py --out $(HANDOFF_DIR) \
	  --corners "$(CORNERS)" --modes "$(MODES)" \
	  --level fft_engine=$(HANDOFF_ENGINE_DIR) --level range_top=$(HANDOFF_TOP_DIR) \
	  --partition range_top=fft_engine
