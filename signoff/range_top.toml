# ============================================================================
# range_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/range_top.limits.toml"
design  = "designs/range_top.json"

[files]
synth = "build/range_top/synth.v"
def   = "build/range_top/final/range_top.def"
gds   = "build/range_top/final/range_top.gds"

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fft_engine"
lef  = "build/fft_engine/abstract/fft_engine.lef"
gds  = "build/fft_engine/final/fft_engine.gds"
lib  = { slow = "build/fft_engine/abstract/fft_engine_slow_1p08V_125C.lib", typical = "build/fft_engine/abstract/fft_engine_typ_1p20V_25C.lib", fast = "build/fft_engine/abstract/fft_engine_fast_1p32V_m40C.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/range_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/range_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"
