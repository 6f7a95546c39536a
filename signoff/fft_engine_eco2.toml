# ============================================================================
# fft_engine_eco2.toml : partition after the symmetric-blanking ECO
# ============================================================================
include = "signoff/fft_engine.limits.toml"
design  = "designs/fft_engine_eco2.json"

[files]
synth = "build/fft_engine_eco2/synth.v"
def   = "build/fft_engine_eco2/final/fft_engine.def"
gds   = "build/fft_engine_eco2/final/fft_engine.gds"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

# The change rewires 13 more of the spare gates that the frozen layout
# placed, on the routed partition of the blanking ECO: every cell and its
# place, the clock tree, the pins and the outline stay.
[frozen]
start  = "build/fft_engine_eco/final/fft_engine.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal change on spare gates: the blanking compare is made symmetric about zero range"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fft_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fft_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived in the specification from the top's
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

[[timing.port]]
name      = ["in_*", "cfg_*"]
modes     = ["func"]
input_ns  = [0.1, 4.4]

[[timing.port]]
name      = ["pk_*"]
modes     = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "in test mode the reset synchronizer is bypassed, so scan controls the reset directly"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "the partition's reset is synchronized again inside: asynchronous assertion, release through two stages"

# ----------------------------------------------------------------------------
# Power, release 2.0 (160 MHz)
# ----------------------------------------------------------------------------

# Workload power of the partition at 160 MHz: the 47.0 mW of release 1.1
# scaled by 160/137.5, the same energy per chirp (Specification, section 17)
[[goal]]
figure = "power_mw"
max    = 54.7
