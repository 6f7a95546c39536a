# ============================================================================
# gate.mk : scan shift and reset simulations of both levels
# ============================================================================
# Included from the project root, or run there as
# 'make -f tests/gate/gate.mk gate-checks'.

ifndef SIM_RUN
  include tools/tools.mk
endif

GATE_DIR     ?= build/gate
GATE_THREADS ?= 4
PDK_ROOT     ?= /opt/pdk

# ============================================================================
# Netlists and chain reports
# ============================================================================
# Any later stage can be checked the same way, for example with
# ENGINE_NETLIST=build/fft_engine/final/fft_engine.v
ENGINE_NETLIST ?= build/fft_engine/layout/9_repair.v
TOP_NETLIST    ?= build/range_top/layout/9_repair.v
ENGINE_CHAINS  ?= build/fft_engine/reports/7_scan_stitch.chains.rpt
TOP_CHAINS     ?= build/range_top/reports/7_scan_stitch.chains.rpt

# ============================================================================
# Sources
# ============================================================================
GATE_PKG        := rtl/common/rp_pkg.sv
GATE_ENGINE_RTL := $(GATE_PKG) \
                   $(filter-out $(GATE_PKG),$(sort $(wildcard rtl/common/*.sv))) \
                   $(sort $(wildcard rtl/engine/*.sv))
GATE_TOP_RTL    := $(GATE_ENGINE_RTL) $(sort $(wildcard rtl/top/*.sv))

GATE_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS   := $(GATE_CELL_DIR)/sg13g2_stdcell.v \
                 $(GATE_CELL_DIR)/sg13g2_udp.v \
                 $(GATE_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(GATE_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(GATE_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 $(GATE_SRAM_DIR)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                 $(GATE_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

GATE_BENCH := tests/gate

# ============================================================================
# Run steps
# ============================================================================
# A run works on copies in its own folder, because the layout can rewrite
# the netlists meanwhile.

# $(1) run folder, $(2) pairs of source and copy name
define gate_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(foreach pair,$(2),cp $(word 1,$(subst =, ,$(pair))) $(1)/$(word 2,$(subst =, ,$(pair))) &&) true
endef

# Expected chain lengths from a chain report. Partition chain k of copy e
# is top chain e * (chains per copy) + k.
# $(1) chain report, $(2) copies of the partition at this level
gate_lengths = awk -v copies=$(2) \
  '$$1 == "chain" { for (i = 1; i < NF; i++) if ($$i == "length") size[$$2] = $$(i + 1); count++ } \
   END { for (k in size) for (e = 0; e < copies; e++) printf "+chain_length_%d=%d\n", e * count + k, size[k] }' $(1)

gate_copies = $$(grep -c '^ *fft_engine ' $(1))

# One simulation with a one-line verdict from the bench's PASS or FAIL line
# $(1) bench top, $(2) run folder, $(3) sources and options
define gate_sim
	@start=$$(date +%s); status=0; \
	$(call SIM_RUN,$(1),$(GATE_THREADS),$(3) $(call SIM_CELLS,$(GATE_MODELS))) \
	  > $(2)/sim.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -m 1 -o '[A-Z][A-Z]* PASS: .*' $(2)/sim.log || true); \
	if [ $$status -eq 0 ] && [ -n "$$verdict" ]; then \
	  echo "$@: pass, $${verdict#*: } ($$seconds s)"; \
	else \
	  reason=$$(grep -m 1 -o '[A-Z][A-Z]* FAIL: .*' $(2)/sim.log || grep -m 1 'ERROR' $(2)/sim.log || echo "exit $$status"); \
	  echo "$@: FAIL, $$reason$${verdict:+, though $$verdict} ($(2)/sim.log)"; \
	  exit 1; \
	fi
endef

# The same simulation on a faulty netlist, which must end with the bench's
# own FAIL line matching $(4)
define gate_sim_fails
	@status=0; \
	$(call SIM_RUN,$(1),$(GATE_THREADS),$(3) $(call SIM_CELLS,$(GATE_MODELS))) \
	  > $(2)/sim.log 2>&1 || status=$$?; \
	reason=$$(grep -m 1 -o '[A-Z][A-Z]* FAIL: .*' $(2)/sim.log || true); \
	if [ $$status -ne 0 ] && echo "$$reason" | grep -q '$(4)'; then \
	  echo "  $(notdir $(2)): caught, $$reason"; \
	else \
	  echo "$@: FAIL, $(notdir $(2)) was not caught, exit $$status ($(2)/sim.log)"; \
	  exit 1; \
	fi
endef

# ============================================================================
# Scan shift
# ============================================================================
SCAN_ENGINE_BENCH := $(GATE_PKG) $(GATE_BENCH)/scan_shift.sv $(GATE_BENCH)/scan_fft_engine_tb.sv
SCAN_TOP_BENCH    := $(GATE_PKG) $(GATE_BENCH)/scan_shift.sv $(GATE_BENCH)/scan_range_top_tb.sv

.PHONY: scan-fft_engine scan-range_top scan-selftest

scan-fft_engine:
	$(call gate_copy,$(GATE_DIR)/$@,$(ENGINE_NETLIST)=fft_engine.v $(ENGINE_CHAINS)=fft_engine.chains.rpt)
	@$(call gate_lengths,$(GATE_DIR)/$@/fft_engine.chains.rpt,1) > $(GATE_DIR)/$@/chains.f
	$(call gate_sim,scan_fft_engine_tb,$(GATE_DIR)/$@,$(SCAN_ENGINE_BENCH) \
	  $(GATE_DIR)/$@/fft_engine.v -f $(GATE_DIR)/$@/chains.f)

# The top runs flat, with a copy of the partition netlist in every engine
scan-range_top:
	$(call gate_copy,$(GATE_DIR)/$@,$(TOP_NETLIST)=range_top.v $(ENGINE_NETLIST)=fft_engine.v \
	  $(TOP_CHAINS)=range_top.chains.rpt $(ENGINE_CHAINS)=fft_engine.chains.rpt)
	@{ $(call gate_lengths,$(GATE_DIR)/$@/fft_engine.chains.rpt,$(call gate_copies,$(GATE_DIR)/$@/range_top.v)); \
	   $(call gate_lengths,$(GATE_DIR)/$@/range_top.chains.rpt,1); } > $(GATE_DIR)/$@/chains.f
	$(call gate_sim,scan_range_top_tb,$(GATE_DIR)/$@,$(SCAN_TOP_BENCH) \
	  $(GATE_DIR)/$@/range_top.v $(GATE_DIR)/$@/fft_engine.v -f $(GATE_DIR)/$@/chains.f)

# Faults: two scan inputs of the partition swapped, one top chain cut
SCAN_SWAPPED := $(GATE_DIR)/scan-selftest/swapped
SCAN_CUT     := $(GATE_DIR)/scan-selftest/cut

scan-selftest:
	$(call gate_copy,$(SCAN_SWAPPED),$(ENGINE_NETLIST)=original.v $(ENGINE_CHAINS)=fft_engine.chains.rpt)
	@python3 $(GATE_BENCH)/edit_netlist.py swap-scan $(SCAN_SWAPPED)/original.v \
	  $(SCAN_SWAPPED)/fft_engine.v 100 2000 > $(SCAN_SWAPPED)/edit.log
	@$(call gate_lengths,$(SCAN_SWAPPED)/fft_engine.chains.rpt,1) > $(SCAN_SWAPPED)/chains.f
	$(call gate_sim_fails,scan_fft_engine_tb,$(SCAN_SWAPPED),$(SCAN_ENGINE_BENCH) \
	  $(SCAN_SWAPPED)/fft_engine.v -f $(SCAN_SWAPPED)/chains.f,SCAN FAIL)

	$(call gate_copy,$(SCAN_CUT),$(TOP_NETLIST)=original.v $(ENGINE_NETLIST)=fft_engine.v \
	  $(TOP_CHAINS)=range_top.chains.rpt $(ENGINE_CHAINS)=fft_engine.chains.rpt)
	@python3 $(GATE_BENCH)/edit_netlist.py cut-scan $(SCAN_CUT)/original.v \
	  $(SCAN_CUT)/range_top.v 500 > $(SCAN_CUT)/edit.log
	@{ $(call gate_lengths,$(SCAN_CUT)/fft_engine.chains.rpt,$(call gate_copies,$(SCAN_CUT)/range_top.v)); \
	   $(call gate_lengths,$(SCAN_CUT)/range_top.chains.rpt,1); } > $(SCAN_CUT)/chains.f
	$(call gate_sim_fails,scan_range_top_tb,$(SCAN_CUT),$(SCAN_TOP_BENCH) \
	  $(SCAN_CUT)/range_top.v $(SCAN_CUT)/fft_engine.v -f $(SCAN_CUT)/chains.f,SCAN FAIL)
	@echo "$@: pass, both faulty netlists fail"

# ============================================================================
# Outputs after reset, four-state
# ============================================================================
XCHECK_ENGINE_BENCH := $(GATE_BENCH)/xcheck_fft_engine_tb.sv
XCHECK_TOP_BENCH    := $(GATE_BENCH)/xcheck_range_top_tb.sv

.PHONY: xcheck-fft_engine xcheck-range_top xcheck-rtl xcheck-rtl-fft_engine \
        xcheck-rtl-range_top xcheck-selftest

xcheck-fft_engine:
	$(call gate_copy,$(GATE_DIR)/$@,$(ENGINE_NETLIST)=fft_engine.v)
	$(call gate_sim,xcheck_fft_engine_tb,$(GATE_DIR)/$@,$(GATE_PKG) $(XCHECK_ENGINE_BENCH) \
	  $(GATE_DIR)/$@/fft_engine.v)

xcheck-range_top:
	$(call gate_copy,$(GATE_DIR)/$@,$(TOP_NETLIST)=range_top.v $(ENGINE_NETLIST)=fft_engine.v)
	$(call gate_sim,xcheck_range_top_tb,$(GATE_DIR)/$@,$(GATE_PKG) $(XCHECK_TOP_BENCH) \
	  $(GATE_DIR)/$@/range_top.v $(GATE_DIR)/$@/fft_engine.v)

xcheck-rtl: xcheck-rtl-fft_engine xcheck-rtl-range_top
	@echo "$@: pass, both levels"

xcheck-rtl-fft_engine:
	$(call gate_copy,$(GATE_DIR)/$@,)
	$(call gate_sim,xcheck_fft_engine_tb,$(GATE_DIR)/$@,$(GATE_ENGINE_RTL) $(XCHECK_ENGINE_BENCH))

xcheck-rtl-range_top:
	$(call gate_copy,$(GATE_DIR)/$@,)
	$(call gate_sim,xcheck_range_top_tb,$(GATE_DIR)/$@,$(GATE_TOP_RTL) $(XCHECK_TOP_BENCH))

# Faults: a state flop in the control path of each level loses its reset.
# An output flop itself would not do, because it loads a known value on
# the clock edges during reset.
XCHECK_ENGINE_FAULT := $(GATE_DIR)/xcheck-selftest/fft_engine
XCHECK_TOP_FAULT    := $(GATE_DIR)/xcheck-selftest/range_top

xcheck-selftest:
	$(call gate_copy,$(XCHECK_ENGINE_FAULT),$(ENGINE_NETLIST)=original.v)
	@python3 $(GATE_BENCH)/edit_netlist.py tie-reset $(XCHECK_ENGINE_FAULT)/original.v \
	  $(XCHECK_ENGINE_FAULT)/fft_engine.v 'u_peak.u_track.run_q*' > $(XCHECK_ENGINE_FAULT)/edit.log
	$(call gate_sim_fails,xcheck_fft_engine_tb,$(XCHECK_ENGINE_FAULT),$(GATE_PKG) \
	  $(XCHECK_ENGINE_BENCH) $(XCHECK_ENGINE_FAULT)/fft_engine.v,pk_valid [1-9])

	$(call gate_copy,$(XCHECK_TOP_FAULT),$(TOP_NETLIST)=original.v $(ENGINE_NETLIST)=fft_engine.v)
	@python3 $(GATE_BENCH)/edit_netlist.py tie-reset $(XCHECK_TOP_FAULT)/original.v \
	  $(XCHECK_TOP_FAULT)/range_top.v 'u_result_fifo.count*' > $(XCHECK_TOP_FAULT)/edit.log
	$(call gate_sim_fails,xcheck_range_top_tb,$(XCHECK_TOP_FAULT),$(GATE_PKG) \
	  $(XCHECK_TOP_BENCH) $(XCHECK_TOP_FAULT)/range_top.v $(XCHECK_TOP_FAULT)/fft_engine.v,res_valid [1-9])
	@echo "$@: pass, both faulty netlists fail"

# ============================================================================
# All checks
# ============================================================================
GATE_TARGETS := scan-fft_engine scan-range_top xcheck-fft_engine xcheck-range_top \
                xcheck-rtl scan-selftest xcheck-selftest

.PHONY: gate-checks

# Every check runs, and the verdict names the failed ones
gate-checks:
	@failed=""; \
	for target in $(GATE_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "gate-checks: pass, $(words $(GATE_TARGETS)) targets"; \
	else \
	  echo "gate-checks: FAIL,$$failed"; \
	  exit 1; \
	fi
