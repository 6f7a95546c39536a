# ============================================================================
# tools.mk : tool commands and options of the flow
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------

SYNTH          ?= gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
# The partition is built at high effort: at medium its 6.25 ns netlist
# starts 0.02 points over the 52.5% bound of its outline (run r31)
SYNTH_EFFORT_fft_engine := high
SYNTH_RUN       = $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT)
SYNTH_REF       = $(SYNTH) ref --top $(1) --threads $(THREADS) \
                    $(foreach lib,$(5),--lib $(lib)) \
                    $(foreach box,$(3),--blackbox $(box)) \
                    $(foreach port,$(4),--remove-port $(port)) \
                    --findings $(2).findings -o $(2)

# ----------------------------------------------------------------------------
# Place and route (laypnr)
# ----------------------------------------------------------------------------

PNR            ?= laypnr
PNR_HOOKS      := tools/pnr_hooks.tcl
PNR_RUN         = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit $(1)

# ----------------------------------------------------------------------------
# Equivalence checking (eqcheck)
# ----------------------------------------------------------------------------

EQUIV          ?= eqcheck
EQUIV_JOB      := tools/eqcheck_job.yaml
EQUIV_WALL_S   ?= 3600
EQUIV_RUN       = $(EQUIV) --config $(1)

# ----------------------------------------------------------------------------
# Simulation (poppy)
# ----------------------------------------------------------------------------

SIM            ?= poppy
SIM_RUN         = $(SIM) sim --top $(1) --threads $(2) --timescale 1ns/10ps $(3)
SIM_CELLS       = -nospecify $(foreach file,$(1),-v $(file))
