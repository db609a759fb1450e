# ============================================================================
# final.tcl
# Final database, netlist, abstract and parasitics
# ============================================================================

source flow/common/load.tcl

read_db $build/$::env(FINAL_FROM).odb
set_rc

# global_connect leaves dont-touch cells alone, so cells placed as
# dont-touch in earlier stages are tied with the flag lifted for the call.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final.pg.v
write_abstract_lef -bloat_occupied_layers $build/$top.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
