# ============================================================================
# Makefile : synthesis, layout and checks of the range processor
# ============================================================================

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

CORNERS      := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
SRAM_CORNER_typ_1p20V_25C   := typ_1p20V_25C
SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C

export TECH_LEF         := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_LIB_SLOW := $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SIGNOFF_SDC_DIR  := /opt/signoff
export THREADS

# A macro's views come from the platform where it has them, as sign-off
# takes them, and from the kit's SRAM folder otherwise.
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1)$(3) $(SRAM_DIR)/$(2)/$(1)$(3)))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

PKG_W := $(shell sed -nE 's/.*localparam int W = ([0-9]+);.*/\1/p' rtl/common/rp_pkg.sv)
W     ?= $(PKG_W)

COMMON_RTL := rtl/common/rp_pkg.sv \
              $(filter-out rtl/common/rp_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
ENGINE_RTL := $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL    := $(sort $(wildcard rtl/top/*.sv))

# Another word width is built from a copy of the package, never by editing it
ifeq ($(W),$(PKG_W))
  ENGINE_NAME := fft_engine
  PKG_RTL     := rtl/common/rp_pkg.sv
else
  ENGINE_NAME := fft_engine_w$(W)
  PKG_RTL     := $(BUILD)/$(ENGINE_NAME)/rtl/rp_pkg.sv
endif

fft_engine_TOP       := fft_engine
fft_engine_SOURCES   := $(PKG_RTL) $(filter-out rtl/common/rp_pkg.sv,$(COMMON_RTL)) $(ENGINE_RTL)
fft_engine_MACROS    := RM_IHPSG13_2P_256x32_c2_bm_bist
fft_engine_BLACKBOX  :=
fft_engine_SCAN_OUT  := scan_out

range_top_TOP        := range_top
range_top_SOURCES    := $(COMMON_RTL) $(ENGINE_RTL) $(TOP_RTL)
range_top_MACROS     := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
range_top_BLACKBOX   := fft_engine
range_top_SCAN_OUT   := scan_out
range_top_PARTITIONS := fft_engine

level_dir    = $(BUILD)/$(if $(filter fft_engine,$(1)),$(ENGINE_NAME),$(1))
macro_libs   = $(foreach macro,$($(1)_MACROS),$(call macro_view,$(macro),lib,_$(SRAM_CORNER_$(2)).lib))
macro_lefs   = $(foreach macro,$($(1)_MACROS),$(call macro_view,$(macro),lef,.lef))
macro_gds    = $(foreach macro,$($(1)_MACROS),$(call macro_view,$(macro),gds,.gds))

# A hardened partition is placed at a higher level from its abstract
partition_views = $(foreach part,$($(1)_PARTITIONS),$(call level_dir,$(part))/abstract/$(part)$(2))
partition_layouts = $(foreach part,$($(1)_PARTITIONS),$(call level_dir,$(part))/final/$(part).gds)

.PHONY: all synth-fft_engine synth-range_top
all: place-fft_engine

$(BUILD)/fft_engine_w$(W)/rtl/rp_pkg.sv: rtl/common/rp_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int W = )[0-9]+;/\1$(W);/' $< > $@
	grep -q 'localparam int W = $(W);' $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

define synth_rules
$(call level_dir,$(1))/synth.v: $($(1)_SOURCES) constraints/$(1)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $$(@D)/synth
	SYNTH_TOP=$($(1)_TOP) \
	SYNTH_OUT=$$(@D)/synth \
	SYNTH_NETLIST=$$@ \
	SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_SOURCES="$($(1)_SOURCES)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOX)" \
	SYNTH_EFFORT="$(SYNTH_EFFORT_$(1))" \
	MACRO_LIBS_SLOW="$(call macro_libs,$(1),slow_1p08V_125C)" \
	MACRO_LEFS="$(call macro_lefs,$(1))" \
	$(call SYNTH_RUN,$$(@D)/synth) > $$(@D)/synth/synth.log 2>&1
	grep -h "FLOW-040" $$(@D)/synth/synth.log || true

synth-$(1): $(call level_dir,$(1))/synth.v
endef
$(foreach level,fft_engine range_top,$(eval $(call synth_rules,$(level))))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Each stage starts from the database of the one named after it
LAYOUT_STEPS := 2_scan_swap:1_floorplan 3_macros:2_scan_swap 4_pins:3_macros \
                5_grid:4_pins 6_global:5_grid 7_scan_stitch:6_global \
                8_detail:7_scan_stitch 9_repair:8_detail \
                12_clock_tree:9_repair 13_clock_repair:12_clock_tree \
                14_global_route:13_clock_repair 15_detail_route:14_global_route \
                16_final:15_detail_route
MODES         := func shift

stage_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(2).lib $(call macro_libs,$(1),$(2)) \
             $(call partition_views,$(1),_$(2).lib)

layout_env = LEVEL=$(1) LEVEL_DIR=$(call level_dir,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
             NETLIST=$(call level_dir,$(1))/synth.v \
             MACRO_LEFS="$(call macro_lefs,$(1)) $(call partition_views,$(1),.lef)" \
             LIBS="$(call stage_libs,$(1),$(or $(2),slow_1p08V_125C))" \
             HOLD_LIBS="$(call stage_libs,$(1),fast_1p32V_m40C)" CORNERS="$(CORNERS)"

LAYOUT_COMMON := flow/common/load.tcl

# A level may replace a stage by a script of its own name in its folder
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)

define stage_rule
$(call level_dir,$(1))/layout/$(2).odb: $(3) $(call stage_script,$(1),$(2)) $(LAYOUT_COMMON) flow/$(1)/settings.tcl
	mkdir -p $$(@D)
	$(call layout_env,$(1)) $(call PNR_RUN,$(call stage_script,$(1),$(2))) > $$(@D)/$(2).log 2>&1 \
	  || { tail -n 25 $$(@D)/$(2).log; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): $(call level_dir,$(1))/layout/$(2).odb
endef

define layout_rules
$(call stage_rule,$(1),1_floorplan,$(call level_dir,$(1))/synth.v constraints/$(1)_func.sdc \
  $(call partition_views,$(1),.lef) $(call partition_views,$(1),_slow_1p08V_125C.lib))
$(foreach pair,$(LAYOUT_STEPS),\
  $(eval $(call stage_rule,$(1),$(firstword $(subst :, ,$(pair))),\
    $(call level_dir,$(1))/layout/$(lastword $(subst :, ,$(pair))).odb)))

$(call level_dir,$(1))/reports/10_report.%.rpt: $(call level_dir,$(1))/layout/9_repair.odb \
    flow/common/10_report.tcl constraints/$(1)_%.sdc
	$(call layout_env,$(1)) MODE=$$* $(call PNR_RUN,flow/common/10_report.tcl) \
	  > $(call level_dir,$(1))/layout/10_report.$$*.log 2>&1 \
	  || { tail -n 25 $(call level_dir,$(1))/layout/10_report.$$*.log; exit 1; }
	grep -E "^(func|shift) +wns" $(call level_dir,$(1))/layout/10_report.$$*.log

# The views are written from the routed and extracted partition. A top's
# view of a corner takes in its partitions' view of the same corner.
$(call level_dir,$(1))/abstract/$(1)_%.lib: $(call level_dir,$(1))/layout/16_final.odb \
    flow/common/17_abstract.tcl constraints/$(1)_func.sdc $(call partition_views,$(1),_%.lib)
	mkdir -p $$(@D)
	$$(call layout_env,$(1),$$*) CORNER=$$* $(call PNR_RUN,flow/common/17_abstract.tcl) \
	  > $$(@D)/17_abstract.$$*.log 2>&1 \
	  || { tail -n 25 $$(@D)/17_abstract.$$*.log; exit 1; }

# The LEF is written with the slow view
$(call level_dir,$(1))/abstract/$(1).lef: $(call level_dir,$(1))/abstract/$(1)_slow_1p08V_125C.lib ;

# The netlist and parasitics are written by the final stage
$(call level_dir,$(1))/final/$(1).v $(foreach corner,$(CORNERS),$(call level_dir,$(1))/final/$(1)_$(corner).spef): \
    $(call level_dir,$(1))/layout/16_final.odb ;

# The layout in GDS, from the final DEF and the layouts of its cells and
# partitions. LEF paths are given in full, because the reader looks for a
# relative one beside the DEF. Missing the partition's LEF, it placed an
# empty cell and mirrored the MX partitions about the wrong edge.
$(call level_dir,$(1))/final/$(1).gds: $(call level_dir,$(1))/layout/16_final.odb scripts/def_to_gds.py \
    $(call partition_layouts,$(1))
	DEF_IN=$(call level_dir,$(1))/final/$(1).def GDS_OUT=$$@ \
	MACRO_LEFS="$(abspath $(call macro_lefs,$(1)) $(call partition_views,$(1),.lef))" \
	CELL_GDS="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(call macro_gds,$(1)) $(call partition_layouts,$(1))" \
	LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	$$(KLAYOUT) -zz -r scripts/def_to_gds.py > $(call level_dir,$(1))/final/gds.log 2>&1 \
	  || { tail -n 25 $(call level_dir,$(1))/final/gds.log; exit 1; }

.PHONY: place-$(1) report-$(1) abstract-$(1) route-$(1) final-$(1)
place-$(1): report-$(1)
report-$(1): $(foreach mode,$(MODES),$(call level_dir,$(1))/reports/10_report.$(mode).rpt)
abstract-$(1): $(foreach corner,$(CORNERS),$(call level_dir,$(1))/abstract/$(1)_$(corner).lib)
route-$(1): $(call level_dir,$(1))/layout/16_final.odb
final-$(1): $(call level_dir,$(1))/final/$(1).gds abstract-$(1)
endef
$(eval $(call layout_rules,fft_engine))
$(eval $(call layout_rules,range_top))

# ----------------------------------------------------------------------------
# Equivalence checking
# ----------------------------------------------------------------------------

# The placed netlist is compared with the RTL in functional mode: scan_en
# is held at 0 and the scan outputs are taken off both sides. The checker
# refuses paths through the build link, so it runs in the real folder with
# its inputs one folder below.
define equivalence_rules
$(call level_dir,$(1))/equivalence/pass: $(call level_dir,$(1))/layout/9_repair.odb $(EQUIV_JOB)
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	$(call SYNTH_REF,$($(1)_TOP),$$(@D)/in/reference.v,$($(1)_BLACKBOX),$($(1)_SCAN_OUT),\
	  $(STDCELL_LIB_SLOW) $(call macro_libs,$(1),slow_1p08V_125C)) \
	  $($(1)_SOURCES) > $$(@D)/reference.log 2>&1
	perl -0777 -pe 's{^(module\s+\w+\s*\()(.*?)(\);)}{$$$$1 . join(",", grep { !/^\s*$($(1)_SCAN_OUT)\s*$$$$/ } split(/,/, $$$$2)) . $$$$3}sme; \
	  s{^(\s*)output(\s+\[\d+:0\])?\s+$($(1)_SCAN_OUT);}{$$$$1wire$$$$2 $($(1)_SCAN_OUT);}m' \
	  $(call level_dir,$(1))/layout/9_repair.v > $$(@D)/in/netlist.v
	cp -r $(call level_dir,$(1))/synth/stages $$(@D)/in/stages
	cp $(STDCELL_LIB_SLOW) $(call macro_libs,$(1),slow_1p08V_125C) $$(@D)/in/
	sed -e 's/@TOP@/$($(1)_TOP)/' \
	    -e "s|@LIBS@|$$(foreach lib,$(STDCELL_LIB_SLOW) $(call macro_libs,$(1),slow_1p08V_125C),'in/$$(notdir $$(lib))',)|" \
	    -e 's/@WALL_S@/$(EQUIV_WALL_S)/' -e 's/@THREADS@/$(THREADS)/' \
	    $(EQUIV_JOB) | sed -e 's/,\]/]/' > $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && $(call EQUIV_RUN,job.yaml) > run.log 2>&1 \
	  || { tail -n 20 run.log; exit 1; }
	tail -n 3 $$(@D)/run.log
	touch $$@

.PHONY: equiv-$(1)
equiv-$(1): $(call level_dir,$(1))/equivalence/pass
endef
$(eval $(call equivalence_rules,fft_engine))

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

OPENROAD ?= openroad

# An item that misses its target at a level is listed here and in
# tb/pending with its cause. It still prints FAIL, and any other failing
# item, or a run that prints no verdict, stops the build.
FLOORPLAN_MISSES_fft_engine :=
FLOORPLAN_MISSES_range_top  :=

define check_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(call level_dir,$(1))/layout/9_repair.odb
	LEVEL=$(1) DEF=$(or $(DEF),$(call level_dir,$(1))/layout/9_repair.def) \
	START_DEF=$(or $(START_DEF),$(call level_dir,$(1))/layout/5_grid.def) \
	ROUTED_DEF=$(call level_dir,$(1))/final/$(1).def \
	MACRO_LEFS="$(call macro_lefs,$(1)) $(call partition_views,$(1),.lef)" \
	$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(call level_dir,$(1))/reports/check_floorplan.rpt | grep -E "^(PASS|FAIL)|floorplan check" || { \
	  unlisted=$$$$(grep '^FAIL' $(call level_dir,$(1))/reports/check_floorplan.rpt | awk '{print $$$$2}' \
	    | grep -v -x -F -e '-' $(foreach miss,$(FLOORPLAN_MISSES_$(1)),-e $(miss)) || true); \
	  test -n "$(FLOORPLAN_MISSES_$(1))" && grep -q '^FAIL' $(call level_dir,$(1))/reports/check_floorplan.rpt \
	    && test -z "$$$$unlisted" || exit 1; \
	  echo "floorplan check: listed misses only ($(FLOORPLAN_MISSES_$(1)))"; }
endef
$(eval $(call check_rules,fft_engine))
$(eval $(call check_rules,range_top))

.PHONY: check-floorplan
check-floorplan: check-floorplan-fft_engine

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

KLAYOUT ?= klayout

define picture_rules
.PHONY: picture-$(1)
picture-$(1): $(call level_dir,$(1))/layout/9_repair.odb
	DEF_IN=$(call level_dir,$(1))/layout/9_repair.def PNG_OUT=$(call level_dir,$(1))/placed.png \
	MACRO_LEFS="$(call macro_lefs,$(1)) $(call partition_views,$(1),.lef)" \
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -b -r scripts/layout_picture.py

.PHONY: picture-routed-$(1)
picture-routed-$(1): $(call level_dir,$(1))/layout/16_final.odb
	DEF_IN=$(call level_dir,$(1))/final/$(1).def PNG_OUT=$(call level_dir,$(1))/routed.png \
	MACRO_LEFS="$(call macro_lefs,$(1)) $(call partition_views,$(1),.lef)" \
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -b -r scripts/layout_picture.py
endef
$(eval $(call picture_rules,fft_engine))
$(eval $(call picture_rules,range_top))

# ----------------------------------------------------------------------------
# Flat clock tree
# ----------------------------------------------------------------------------

# Insertion and skew over every flop and macro clock pin of both levels,
# from the routed netlists and parasitics. The limits are the
# specification's, and a miss fails the target. The inputs are the routed
# levels unless the folders or files are given, as for an ECO.
CLOCK_DIR             ?= $(BUILD)/range_top/clock
CLOCK_CORNER          ?= slow_1p08V_125C
CLOCK_INSERTION_LIMIT ?= 5.1
CLOCK_SKEW_LIMIT      ?= 0.7
CLOCK_TOP_DIR         ?= $(call level_dir,range_top)/final
CLOCK_ENGINE_DIR      ?= $(call level_dir,fft_engine)/final
CLOCK_TOP_NETLIST     ?= $(CLOCK_TOP_DIR)/range_top.v
CLOCK_ENGINE_NETLIST  ?= $(CLOCK_ENGINE_DIR)/fft_engine.v
CLOCK_TOP_SPEF        ?= $(CLOCK_TOP_DIR)/range_top_$(CLOCK_CORNER).spef
CLOCK_ENGINE_SPEF     ?= $(CLOCK_ENGINE_DIR)/fft_engine_$(CLOCK_CORNER).spef

.PHONY: clock-report
clock-report: $(CLOCK_TOP_NETLIST) $(CLOCK_ENGINE_NETLIST) $(CLOCK_TOP_SPEF) $(CLOCK_ENGINE_SPEF)
	mkdir -p $(CLOCK_DIR)
	CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_DIR=$(CLOCK_DIR) \
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) CLOCK_ENGINE_NETLIST=$(CLOCK_ENGINE_NETLIST) \
	CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) CLOCK_ENGINE_SPEF=$(CLOCK_ENGINE_SPEF) \
	CLOCK_SDC=constraints/range_top_func.sdc \
	CLOCK_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CLOCK_CORNER).lib \
	  $(call macro_libs,range_top,$(CLOCK_CORNER)) $(call macro_libs,fft_engine,$(CLOCK_CORNER))" \
	CLOCK_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(call macro_lefs,range_top) $(call macro_lefs,fft_engine)" \
	$(call PNR_RUN,scripts/clock_insertion.tcl) > $(CLOCK_DIR)/clock_insertion_$(CLOCK_CORNER).log 2>&1 \
	  || { grep "^clock insertion" $(CLOCK_DIR)/clock_insertion_$(CLOCK_CORNER).log || \
	       tail -n 20 $(CLOCK_DIR)/clock_insertion_$(CLOCK_CORNER).log; exit 1; }
	grep "^clock insertion" $(CLOCK_DIR)/clock_insertion_$(CLOCK_CORNER).log

# ----------------------------------------------------------------------------
# Floorplan check on a bad input
# ----------------------------------------------------------------------------

# The check must fail on a partition whose first macro is turned R90, and
# on the utilization after repair taken as the floorplan's
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(call level_dir,fft_engine)/layout/9_repair.odb
	mkdir -p $(BUILD)/selftest
	sed -E '0,/RM_IHPSG13_2P_256x32_c2_bm_bist \+ FIXED \( ([0-9]+) ([0-9]+) \) [A-Z]+ ;/s//RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( \1 \2 ) E ;/' \
	  $(call level_dir,fft_engine)/layout/9_repair.def > $(BUILD)/selftest/turned.def
	! grep -q ' RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( [0-9]* [0-9]* ) E ;' $(call level_dir,fft_engine)/layout/9_repair.def
	grep -q ' RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( [0-9]* [0-9]* ) E ;' $(BUILD)/selftest/turned.def
	if $(MAKE) --no-print-directory check-floorplan-fft_engine DEF=$(BUILD)/selftest/turned.def FLOORPLAN_MISSES_fft_engine= \
	     > $(BUILD)/selftest/turned.log 2>&1; then \
	  echo "floorplan check passed a macro turned R90"; exit 1; \
	fi
	grep -q '^FAIL macro_orientation' $(BUILD)/selftest/turned.log
	echo "floorplan check fails on a turned macro, as it must"
	if $(MAKE) --no-print-directory check-floorplan-fft_engine START_DEF=$(call level_dir,fft_engine)/layout/9_repair.def FLOORPLAN_MISSES_fft_engine= \
	     > $(BUILD)/selftest/repaired.log 2>&1; then \
	  echo "floorplan check took the repaired placement as the floorplan"; exit 1; \
	fi
	grep -q '^FAIL utilization_start' $(BUILD)/selftest/repaired.log
	echo "floorplan check fails on the utilization after repair, as it must"

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

PYTHON    ?= python3
CASES_OUT := $(BUILD)/cases

.PHONY: cases cases-check model-test
cases:
	$(PYTHON) model/gen_cases.py --eco

# The committed cases must be exactly what the generator writes
cases-check:
	rm -rf $(CASES_OUT) && mkdir -p $(CASES_OUT)
	$(PYTHON) model/gen_cases.py --eco --out $(CASES_OUT)/eco > $(CASES_OUT)/eco.log
	diff -rq $(CASES_OUT)/eco eco/cases
	echo "cases: eco/cases is as generated"

model-test:
	$(PYTHON) model/test_model.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

include tb/bench.mk
include tests/gate/gate.mk
include scripts/flat.mk
include scripts/handoff.mk
include scripts/antenna.mk
include scripts/formal.mk
include scripts/density.mk

SIGNOFF       ?= signoff
CI_CHECKS     ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout ci-early
ci: model-test cases-check line-proof gate-proof stage-proof ci-function ci-layout ci-early

ci-function:
	$(SIGNOFF) run signoff/fft_engine.toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci_fft_engine
	$(SIGNOFF) run signoff/range_top.toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci_range_top

ci-layout: place-fft_engine equiv-fft_engine check-floorplan-fft_engine check-floorplan-selftest \
           place-range_top check-floorplan-range_top
	$(MAKE) --no-print-directory gate-checks

ci-early: ci-layout abstract-fft_engine
	$(SIGNOFF) run signoff/fft_engine.toml --early $(call level_dir,fft_engine)/layout/9_repair.def \
	  -j $(THREADS) --out $(BUILD)/signoff/early_fft_engine
	$(SIGNOFF) run signoff/range_top.toml --early $(call level_dir,range_top)/layout/9_repair.def \
	  -j $(THREADS) --out $(BUILD)/signoff/early_range_top

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean checkout
# ----------------------------------------------------------------------------

# The partition is signed off first, because the top's levels check needs
# its whole run on the same GDS and RTL
SIGNOFF_FLAGS ?=
signoff_run = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$(1)

.PHONY: signoff signoff-fft_engine signoff-range_top
signoff: signoff-range_top
	$(MAKE) --no-print-directory gate-checks \
	  ENGINE_NETLIST=$(call level_dir,fft_engine)/final/fft_engine.v \
	  TOP_NETLIST=$(call level_dir,range_top)/final/range_top.v
	$(MAKE) --no-print-directory flat-timing clock-report
	$(MAKE) --no-print-directory antenna-strict

signoff-fft_engine: final-fft_engine check-floorplan-fft_engine
	$(call signoff_run,fft_engine)

signoff-range_top: signoff-fft_engine final-range_top check-floorplan-range_top
	$(call signoff_run,range_top)
