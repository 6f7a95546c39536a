# ============================================================================
# formal.mk : formal proofs of the delay line and top registers
# ============================================================================
# Included from the project root, or run there as
# 'make -f scripts/formal.mk line-proof'.

BUILD      ?= build
PYTHON     ?= python3
THREADS    ?= 2
FORMAL_DIR ?= $(BUILD)/formal

# Every depth against the shift register, scan clocking and broken copies
.PHONY: line-proof
line-proof:
	mkdir -p $(FORMAL_DIR)/line
	$(PYTHON) tests/formal/line_proof.py --out $(FORMAL_DIR)/line --threads $(THREADS)

# The top's gated data registers against their free-running form
.PHONY: gate-proof
gate-proof:
	mkdir -p $(FORMAL_DIR)/gates
	$(PYTHON) tests/formal/gate_proof.py --out $(FORMAL_DIR)/gates --threads $(THREADS)

# The 160 MHz result queue and feed stages against release 1.1
.PHONY: stage-proof
stage-proof:
	mkdir -p $(FORMAL_DIR)/stages
	$(PYTHON) tests/formal/stage_proof.py --out $(FORMAL_DIR)/stages --threads $(THREADS)
