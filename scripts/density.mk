# ============================================================================
# density.mk : the kit's density deck on the merged GDS
# ============================================================================

# Neither level carries metal or active fill, so the deck's global minimum
# densities are expected to fail until fill is inserted over the merged
# chip. The run records the figures that fill has to make up.
DENSITY_DIR  ?= $(BUILD)/density
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY_GDS_fft_engine ?= $(call level_dir,fft_engine)/final/fft_engine.gds
DENSITY_GDS_range_top  ?= $(call level_dir,range_top)/final/range_top.gds

# One run of the deck: GDS, top cell
density_run = mkdir -p $(DENSITY_DIR); rm -f $(DENSITY_DIR)/$(2).lyrdb $(DENSITY_DIR)/$(2).txt; \
              $(KLAYOUT) -b -r $(DENSITY_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd threads=$(THREADS) \
                -rd report=$(abspath $(DENSITY_DIR)/$(2).lyrdb) > $(DENSITY_DIR)/$(2).log 2>&1; \
              sed -n 's/.*: \(\S* *Density % = .*\)/\1/p' $(DENSITY_DIR)/$(2).log; \
              status=0; \
              $(PYTHON) scripts/antenna_count.py $(DENSITY_DIR)/$(2).lyrdb $(2) density > $(DENSITY_DIR)/$(2).txt || status=$$?; \
              cat $(DENSITY_DIR)/$(2).txt; exit $$status

.PHONY: density density-fft_engine density-range_top
density: density-fft_engine density-range_top

density-fft_engine: $(DENSITY_GDS_fft_engine)
	$(call density_run,$(DENSITY_GDS_fft_engine),fft_engine)

density-range_top: $(DENSITY_GDS_range_top)
	$(call density_run,$(DENSITY_GDS_range_top),range_top)
