# ============================================================================
# antenna.mk : the kit's antenna deck with diodes counted only where drawn
# ============================================================================

# The kit's deck takes any diffusion on a net as its protection, so a net
# that reaches its driver only through a higher metal passes while that
# metal is etched. The strict form, made at run time from the kit's deck,
# counts the diode term only where a diode is. It reads the merged GDS, so
# it also sees the nets that cross a partition's edge, which the abstract
# hides from the sign-off command's check. A run takes 5 to 10 minutes.
ANTENNA_DIR  ?= $(BUILD)/antenna
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS_fft_engine ?= $(call level_dir,fft_engine)/final/fft_engine.gds
ANTENNA_GDS_range_top  ?= $(call level_dir,range_top)/final/range_top.gds

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECK)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK)'|" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "antenna deck: the strict edits did not all apply"; exit 1; }

# One run of the deck: GDS, top cell, label
# The recipes' shell stops at the first failing command, so the count's
# status is kept and the counts are printed before it is returned.
antenna_run = rm -f $(ANTENNA_DIR)/$(3).lyrdb $(ANTENNA_DIR)/$(3).txt; \
              $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
                -rd report=$(abspath $(ANTENNA_DIR)/$(3).lyrdb) > $(ANTENNA_DIR)/$(3).log 2>&1; \
              status=0; \
              $(PYTHON) scripts/antenna_count.py $(ANTENNA_DIR)/$(3).lyrdb $(3) > $(ANTENNA_DIR)/$(3).txt || status=$$?; \
              cat $(ANTENNA_DIR)/$(3).txt; exit $$status

# The deck must find the violation of an inverter with 500 um of bare
# Metal1 on its input
.PHONY: antenna-strict-selftest
antenna-strict-selftest: $(ANTENNA_DIR)/strict.drc
	$(KLAYOUT) -b -r scripts/antenna_bad.py -rd cells=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  -rd output=$(ANTENNA_DIR)/bad.gds > $(ANTENNA_DIR)/bad_gds.log 2>&1
	if ( $(call antenna_run,$(ANTENNA_DIR)/bad.gds,antenna_bad,bad) ); then \
	  echo "antenna deck passed a bare input wire"; exit 1; fi
	grep -q "^antenna bad: FAIL, [1-9]" $(ANTENNA_DIR)/bad.txt
	echo "antenna deck fails on a bare input wire, as it must"

.PHONY: antenna-strict antenna-strict-fft_engine antenna-strict-range_top
antenna-strict: antenna-strict-selftest antenna-strict-fft_engine antenna-strict-range_top

antenna-strict-fft_engine: $(ANTENNA_DIR)/strict.drc $(ANTENNA_GDS_fft_engine)
	$(call antenna_run,$(ANTENNA_GDS_fft_engine),fft_engine,fft_engine)

antenna-strict-range_top: $(ANTENNA_DIR)/strict.drc $(ANTENNA_GDS_range_top)
	$(call antenna_run,$(ANTENNA_GDS_range_top),range_top,range_top)
