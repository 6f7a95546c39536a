# ============================================================================
# handoff.mk : hand-off views of the partition and the top
# ============================================================================

HANDOFF_VARIANT ?= frozen
HANDOFF_DIR     ?= $(BUILD)/handoff/$(HANDOFF_VARIANT)
HANDOFF_ECO     ?= eco

# The frozen levels are the flow's own, and make brings their views up to
# date. An ECO's views have no rules here and are taken as they stand.
ifeq ($(HANDOFF_VARIANT),frozen)
  HANDOFF_ENGINE_DIR ?= $(call level_dir,fft_engine)
  HANDOFF_TOP_DIR    ?= $(call level_dir,range_top)
else ifeq ($(HANDOFF_VARIANT),eco)
  HANDOFF_ENGINE_DIR ?= $(BUILD)/fft_engine_eco
  HANDOFF_TOP_DIR    ?= $(BUILD)/range_top_eco
else
  $(error HANDOFF_VARIANT must be frozen or eco, not $(HANDOFF_VARIANT))
endif

handoff_views = $(2)/final/$(1).gds $(2)/abstract/$(1).lef $(2)/final/$(1).v \
                $(foreach corner,$(CORNERS),$(2)/abstract/$(1)_$(corner).lib $(2)/final/$(1)_$(corner).spef) \
                $(foreach mode,$(MODES),constraints/$(1)_$(mode).sdc)

.PHONY: handoff
handoff: $(call handoff_views,fft_engine,$(HANDOFF_ENGINE_DIR)) $(call handoff_views,range_top,$(HANDOFF_TOP_DIR))
	python3 scripts/handoff.py --variant $(HANDOFF_VARIANT) --out $(HANDOFF_DIR) \
	  --corners "$(CORNERS)" --modes "$(MODES)" \
	  --level fft_engine=$(HANDOFF_ENGINE_DIR) --level range_top=$(HANDOFF_TOP_DIR) \
	  --partition range_top=fft_engine --eco $(HANDOFF_ECO)

# Both variants in one call, with the ECO databases brought up to date first
.PHONY: handoff-all
handoff-all: eco
	$(MAKE) --no-print-directory handoff HANDOFF_VARIANT=frozen
	$(MAKE) --no-print-directory handoff HANDOFF_VARIANT=eco
