# ----------------------------------------------------------------------------
# chip_eco.toml
# NANYUKI-HDG chip sign-off after the RESULT clear ECO
# ----------------------------------------------------------------------------

include  = "signoff/chip.limits.toml"
design   = "designs/chip_eco.json"
patience = 4

[vars]
partition = "build/correlator"

# The ECO's database from the frozen design's route
[files]
synth = "build/chip_eco/synth.v"
odb   = "build/chip_eco/final.odb"
gds   = "build/chip_eco/chip.gds"

# The pads' views come with each corner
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
model = ["build/eco/tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "nanyuki_correlator"
lef  = "$partition/nanyuki_correlator.lef"
gds  = "$partition/final.gds"
lib  = { slow = "$partition/nanyuki_correlator_slow.lib", typical = "$partition/nanyuki_correlator_typ.lib", fast = "$partition/nanyuki_correlator_fast.lib" }
