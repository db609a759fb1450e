# ============================================================================
# place.tcl
# Repair at both corners and detailed placement
# ============================================================================

source flow/common/load.tcl
source flow/common/mirror.tcl

read_db $build/stitched.odb
set_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use_cells

set func_sdc [lindex $::env(SDC_FILES) 0]
read_sdc_checked $func_sdc

# The shift enable is released while repairing, so that its tree gets
# buffered and the chains get hold repair along with the functional
# paths. The functional SDC holds it again for the report.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Ports are buffered only now, after stitching has fixed the chain ends.
if {$::env(BUFFER_PORTS)} {
  buffer_ports
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
mirror_cells place
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement

puts "\n==== func, slow corner, setup"
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
puts "func setup_wns_slow [format %.3f [sta::worst_slack -corner slow -max]]"
puts "func setup_tns_slow [format %.3f [sta::total_negative_slack -corner slow -max]]"

puts "\n==== func, fast corner, hold"
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
puts "func hold_wns_fast [format %.3f [sta::worst_slack -corner fast -min]]"
puts "func hold_tns_fast [format %.3f [sta::total_negative_slack -corner fast -min]]"

puts "\n==== electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_design_area
global_connect
write_db $build/place.odb
write_def $build/place.def
