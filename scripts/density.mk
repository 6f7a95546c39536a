# ============================================================================
# density.mk : sign-off DRC of both levels with the density rules
# ============================================================================

# Neither level carries metal or active fill, so the kit's global minimum
# densities fail until fill is inserted over the merged chip. The density
# table is taken from the deck's log, because the rule items carry only
# the marker counts.
DENSITY_DIR ?= $(BUILD)/signoff
DENSITY_GDS_fft_engine ?= $(call level_dir,fft_engine)/final/fft_engine.gds
DENSITY_GDS_range_top  ?= $(call level_dir,range_top)/final/range_top.gds

# One run of the sign-off DRC: configuration
density_run = status=0; \
              $(SIGNOFF) run signoff/$(1)_density.toml --only drc -j $(THREADS) \
                --out $(DENSITY_DIR)/density_$(1) || status=$$?; \
              log=$(DENSITY_DIR)/density_$(1)/drc/density.log; \
              [ ! -f $$log ] || sed -n 's/.*: \(\S* *Density % = .*\)/\1/p' $$log; \
              exit $$status

.PHONY: density density-fft_engine density-range_top
density: density-fft_engine density-range_top

density-fft_engine: $(DENSITY_GDS_fft_engine)
	$(call density_run,fft_engine)

density-range_top: $(DENSITY_GDS_range_top)
	$(call density_run,range_top)
