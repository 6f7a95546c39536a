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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hrdata[24]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "no register of the map has these bits except ID, where they are 0"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "SEQ and NONSEQ transfers are served alike, and no writable register has bits above 23"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "in test mode the reset synchronizers are bypassed, so scan controls the resets directly"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["rst_n"]
reason = "the core reset is sampled by a two-stage synchronizer, so it asserts and releases on clk edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric.core_held", "u_fabric.u_cfg_cross.cfg_valid", "u_fabric.u_cfg_cross.send_req", "u_fabric.u_cfg_cross.u_req_sync.stage2", "u_fabric.u_stat_cross.send_req", "u_fabric.u_stat_cross.u_req_sync.stage2", "u_fabric.u_win_cross.send_req", "u_fabric.u_win_cross.take_ack"]
reason = "requests, acknowledges and the core's reset and need-a-set levels cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric.u_cfg_cross.send_enable", "u_fabric.u_cfg_cross.send_mirror", "u_fabric.u_cfg_cross.send_spare", "u_fabric.u_cfg_cross.send_threshold", "u_fabric.u_win_cross.buffer_write", "u_fabric.u_win_cross.buffer_addr", "u_fabric.u_win_cross.buffer_wdata", "u_fabric.u_win_cross.core_rdata"]
reason = "hand-over data held while the request is pending and loaded only when the synchronized request shows it stable; after a fabric reset this holds for hclk at 50 MHz and clk at 137.5 or 160 MHz, at any phase relation"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric.u_stat_cross.send_chirps", "u_fabric.u_stat_cross.send_errors"]
reason = "hand-over data held while the request is pending and loaded only when the synchronized request shows it stable"

# ----------------------------------------------------------------------------
# Power, release 2.0 (160 MHz)
# ----------------------------------------------------------------------------

# The bounds of release 1.1 (214 mW, of which 26 mW the top's own) scaled
# by 160/137.5, so that the energy per chirp is no worse: four partitions
# at 54.7 mW and at most 30.2 mW of the top's own (Specification,
# section 17)
[[goal]]
figure = "power_mw"
max    = 249.0

# The top's own cells and macros, held to the 30.2 mW that the target
# leaves them beside four partitions at 54.7 mW; the partitions count in
# macro power alone
[[goal]]
figure = "own_power_mw"
value  = "internal_power_mw + switching_power_mw + leakage_power_mw"
max    = 30.2
