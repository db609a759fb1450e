# ----------------------------------------------------------------------------
# correlator.toml
# Correlator partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/correlator.limits.toml"
design  = "designs/correlator.json"

[files]
synth = "build/correlator/synth.v"
odb   = "build/correlator/final.odb"
gds   = "build/correlator/final.gds"

# ============================================================================
# Bench views
# ============================================================================

# The partition is tested inside the chip bench, whose RTL holds the
# memories and the pads.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name  = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/correlator_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/correlator_shift.sdc"]

# ============================================================================
# Port budgets, as derived in the partition's SDC
# ============================================================================

# Offsets from beside each copy, and dump records to the slave loop
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.05, 1.8]
output_ns = [-0.05, 1.8]
driver    = "sg13g2_buf_4"
load_ff   = 200.0

# Sample bus from the west end of the band, dump handshake, chain ends
[[timing.port]]
name      = ["sample*", "slot*", "run*", "restart*", "dump_ready", "scan_in*"]
modes     = ["func"]
input_ns  = [0.05, 2.3]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [-0.05, 2.3]

# Configuration through the east passage
[[timing.port]]
name      = ["config_*"]
modes     = ["func"]
input_ns  = [0.05, 2.8]

# Reset from the core synchronizer across the die
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.05, 3.3]

# Scan shift at 25 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 200.0

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops at the floorplan and stitched after global placement"
