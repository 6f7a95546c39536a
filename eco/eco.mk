# ============================================================================
# eco.mk : leakage-blanking ECO of the partition and its top
# ============================================================================

# The frozen RTL and scripts stay as they are. The change's RTL and tests
# are a patch applied to a copy of the sources, and its layout is a script
# on the routed partition that make builds.
ECO_PATCH      := eco/blanking.patch
ECO_TREE       := $(BUILD)/eco/tree
ECO_ENGINE_DIR := $(BUILD)/fft_engine_eco
ECO_TOP_DIR    := $(BUILD)/range_top_eco

FROZEN_ENGINE_DIR := $(call level_dir,fft_engine)
FROZEN_TOP_DIR    := $(call level_dir,range_top)


# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# patched_tree: folder, patches applied in order
define patched_tree
$(1)/.patched: $(2) $$(COMMON_RTL) $$(ENGINE_RTL) $$(TOP_RTL) $$(wildcard tb/*.sv) $$(wildcard model/*.py)
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model $(1)/
	for change in $(2); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(1) < $$$$change; \
	done
	touch $$@
endef

$(eval $(call patched_tree,$(ECO_TREE),$(ECO_PATCH)))

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/.patched

# ----------------------------------------------------------------------------
# Testbenches on the patched sources
# ----------------------------------------------------------------------------

ECO_BENCH_DIR  ?= $(BUILD)/eco/bench
ECO_BENCH_JOBS ?= 8

# patched_bench_vars: tree, bench folder
patched_bench_vars = \
  BENCH_DIR=$(2)/top \
  BENCH_SOURCES="$(addprefix $(1)/,$(BENCH_SOURCES))" \
  BENCH_RTL="$(addprefix $(1)/,$(BENCH_RTL))" \
  ENGINE_BENCH_DIR=$(2)/engine \
  ENGINE_BENCH_SOURCES="$(addprefix $(1)/,$(ENGINE_BENCH_SOURCES))" \
  ENGINE_BENCH_RTL="$(addprefix $(1)/,$(ENGINE_BENCH_RTL))"

# patched_bench: target, tree, bench folder, top tests, partition tests,
# other variables of the build. Every sign-off run of both benches, each
# reporting its own line. The last line counts them.
define patched_bench
.PHONY: $(1)
$(1): $(2)/.patched
	@mkdir -p $(3)
	@$$(MAKE) --no-print-directory -k -j $$(ECO_BENCH_JOBS) $$(call patched_bench_vars,$(2),$(3)) \
	  BENCH_TESTS="$(4)" ENGINE_BENCH_TESTS="$(5)" $(6) bench-build engine-bench-build \
	  > $(3)/build.log 2>&1 || { tail -n 30 $(3)/build.log; exit 1; }
	@$$(MAKE) --no-print-directory -k -j $$(ECO_BENCH_JOBS) $$(call patched_bench_vars,$(2),$(3)) \
	  BENCH_TESTS="$(4)" ENGINE_BENCH_TESTS="$(5)" bench engine-bench \
	  > $(3)/runs.log 2>&1 || true; \
	  grep -E '^(engine )?bench .*: (pass|FAIL)' $(3)/runs.log | sort || true; \
	  passed=$$$$(grep -cE '^(engine )?bench .*: pass$$$$' $(3)/runs.log || true); \
	  failed=$$$$(grep -cE '^(engine )?bench .*: FAIL' $(3)/runs.log || true); \
	  expected=$$$$(( $(words $(4)) + $(words $(5)) )); \
	  if [ $$$$passed -eq $$$$expected ] && [ $$$$failed -eq 0 ]; then \
	    echo "$(1): PASS, $$$$passed passed, $$$$failed failed"; \
	  else \
	    echo "$(1): FAIL, $$$$passed passed, $$$$failed failed of $$$$expected runs, see $(3)/runs.log"; \
	    exit 1; \
	  fi
endef

$(eval $(call patched_bench,eco-bench,$(ECO_TREE),$(ECO_BENCH_DIR),$(BENCH_TESTS),$(ENGINE_BENCH_TESTS)))

# ----------------------------------------------------------------------------
# Changed partition
# ----------------------------------------------------------------------------

# eco_partition: partition folder, patched tree, layout script, start
# database, log name. The resynthesized netlist is the reference that the
# changed layout is proved against.
define eco_partition
$(1)/synth.v: $(2)/.patched constraints/fft_engine_func.sdc $$(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $$(@D)/synth
	SYNTH_TOP=fft_engine \
	SYNTH_OUT=$$(@D)/synth \
	SYNTH_NETLIST=$$@ \
	SYNTH_SDC=constraints/fft_engine_func.sdc \
	SYNTH_SOURCES="$(addprefix $(2)/,$(fft_engine_SOURCES))" \
	SYNTH_BLACKBOXES="" \
	SYNTH_EFFORT="$$(SYNTH_EFFORT_fft_engine)" \
	MACRO_LIBS_SLOW="$$(call macro_libs,fft_engine,slow_1p08V_125C)" \
	MACRO_LEFS="$$(call macro_lefs,fft_engine)" \
	$$(call SYNTH_RUN,$$(@D)/synth) > $$(@D)/synth/synth.log 2>&1

$(1)/layout/15_detail_route.odb: $(4) $(3) $$(LAYOUT_COMMON) flow/fft_engine/settings.tcl
	mkdir -p $$(@D)
	$$(call layout_env,fft_engine) LEVEL_DIR=$(1) ECO_START=$$< $$(call PNR_RUN,$(3)) > $$(@D)/$(5).log 2>&1 \
	  || { tail -n 25 $$(@D)/$(5).log; exit 1; }
	grep "^eco:" $$(@D)/$(5).log

$(1)/layout/16_final.odb: $(1)/layout/15_detail_route.odb flow/common/16_final.tcl
	$$(call layout_env,fft_engine) LEVEL_DIR=$(1) $$(call PNR_RUN,flow/common/16_final.tcl) > $$(@D)/16_final.log 2>&1 \
	  || { tail -n 25 $$(@D)/16_final.log; exit 1; }
	grep "^extracted," $$(@D)/16_final.log

$(1)/abstract/fft_engine_%.lib: $(1)/layout/16_final.odb flow/common/17_abstract.tcl \
    constraints/fft_engine_func.sdc
	mkdir -p $$(@D)
	$$(call layout_env,fft_engine,$$*) LEVEL_DIR=$(1) CORNER=$$* $$(call PNR_RUN,flow/common/17_abstract.tcl) \
	  > $$(@D)/17_abstract.$$*.log 2>&1 || { tail -n 25 $$(@D)/17_abstract.$$*.log; exit 1; }

$(1)/abstract/fft_engine.lef: $(1)/abstract/fft_engine_slow_1p08V_125C.lib ;

$(1)/final/fft_engine.v $(foreach corner,$(CORNERS),$(1)/final/fft_engine_$(corner).spef): \
    $(1)/layout/16_final.odb ;

$(1)/final/fft_engine.gds: $(1)/layout/16_final.odb scripts/def_to_gds.py
	DEF_IN=$(1)/final/fft_engine.def GDS_OUT=$$@ \
	MACRO_LEFS="$$(abspath $$(call macro_lefs,fft_engine))" \
	CELL_GDS="$$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$(call macro_gds,fft_engine)" \
	LAYER_MAP=$$(PLATFORM_DIR)/sg13g2.map \
	$$(KLAYOUT) -zz -r scripts/def_to_gds.py > $(1)/final/gds.log 2>&1 \
	  || { tail -n 25 $(1)/final/gds.log; exit 1; }
endef

$(eval $(call eco_partition,$(ECO_ENGINE_DIR),$(ECO_TREE),eco/blanking.tcl,$(FROZEN_ENGINE_DIR)/layout/16_final.odb,eco_blanking))

# ----------------------------------------------------------------------------
# Top with the changed partition
# ----------------------------------------------------------------------------

# The top's own layout is unchanged. Its GDS merges the changed partition,
# and its views take in the changed partition's views. Both follow the
# copied netlist, so that the hand-off finds no view older than it.
ECO_TOP_FILES := range_top.def range_top.v range_top.sdc $(foreach corner,$(CORNERS),range_top_$(corner).spef)

# eco_top: top folder, changed partition folder
define eco_top
$(addprefix $(1)/final/,$(ECO_TOP_FILES)): $(1)/final/%: $(FROZEN_TOP_DIR)/final/%
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/layout/16_final.odb: $(FROZEN_TOP_DIR)/layout/16_final.odb
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/final/range_top.gds: $(1)/final/range_top.def $(1)/final/range_top.v scripts/def_to_gds.py \
    $(2)/final/fft_engine.gds $(2)/abstract/fft_engine.lef
	DEF_IN=$(1)/final/range_top.def GDS_OUT=$$@ \
	MACRO_LEFS="$$(abspath $$(call macro_lefs,range_top) $(2)/abstract/fft_engine.lef)" \
	CELL_GDS="$$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$(call macro_gds,range_top) $(2)/final/fft_engine.gds" \
	LAYER_MAP=$$(PLATFORM_DIR)/sg13g2.map \
	$$(KLAYOUT) -zz -r scripts/def_to_gds.py > $(1)/final/gds.log 2>&1 \
	  || { tail -n 25 $(1)/final/gds.log; exit 1; }

$(1)/abstract/range_top_%.lib: $(1)/layout/16_final.odb $(1)/final/range_top_%.spef \
    $(1)/final/range_top.v \
    flow/common/17_abstract.tcl constraints/range_top_func.sdc $(2)/abstract/fft_engine_%.lib
	mkdir -p $$(@D)
	$$(call layout_env,range_top,$$*) LEVEL_DIR=$(1) CORNER=$$* \
	  LIBS="$$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$*.lib $$(call macro_libs,range_top,$$*) $(2)/abstract/fft_engine_$$*.lib" \
	  MACRO_LEFS="$$(call macro_lefs,range_top) $(2)/abstract/fft_engine.lef" \
	  $$(call PNR_RUN,flow/common/17_abstract.tcl) > $$(@D)/17_abstract.$$*.log 2>&1 \
	  || { tail -n 25 $$(@D)/17_abstract.$$*.log; exit 1; }

$(1)/abstract/range_top.lef: $(1)/abstract/range_top_slow_1p08V_125C.lib ;
endef

$(eval $(call eco_top,$(ECO_TOP_DIR),$(ECO_ENGINE_DIR)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# eco_targets: suffix, partition folder, top folder
define eco_targets
.PHONY: eco$(1)-fft_engine eco$(1)-range_top eco$(1) flat-timing-eco$(1) clock-report-eco$(1)
eco$(1)-fft_engine: $(2)/synth.v $(2)/final/fft_engine.gds \
    $(foreach corner,$(CORNERS),$(2)/abstract/fft_engine_$(corner).lib)
eco$(1)-range_top: eco$(1)-fft_engine $(3)/final/range_top.gds \
    $(addprefix $(3)/final/,$(ECO_TOP_FILES)) \
    $(foreach corner,$(CORNERS),$(3)/abstract/range_top_$(corner).lib)
eco$(1): eco$(1)-range_top

# Flat timing and the clock check on both levels with the changed partition
flat-timing-eco$(1): eco$(1)-range_top
	$$(MAKE) --no-print-directory flat-timing FLAT_DIR=$$(BUILD)/flat_eco$(1) \
	  FLAT_ENGINE_DIR=$(2)/final FLAT_TOP_DIR=$(3)/final

clock-report-eco$(1): eco$(1)-range_top
	$$(MAKE) --no-print-directory clock-report CLOCK_DIR=$(3)/clock \
	  CLOCK_ENGINE_DIR=$(2)/final CLOCK_TOP_DIR=$(3)/final
endef

$(eval $(call eco_targets,,$(ECO_ENGINE_DIR),$(ECO_TOP_DIR)))
