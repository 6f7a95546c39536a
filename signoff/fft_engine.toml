# ============================================================================
# fft_engine.toml : sign-off configuration of the FFT partition
# ============================================================================
include = "signoff/fft_engine.limits.toml"
design  = "designs/fft_engine.json"

[files]
synth = "build/fft_engine/synth.v"
def   = "build/fft_engine/final/fft_engine.def"
gds   = "build/fft_engine/final/fft_engine.gds"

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
name      = ["in_*", "cfg_*", "rst_n"]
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
