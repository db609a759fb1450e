# ============================================================================
# cts_shift.tcl
# Hold repair in scan shift mode after the tree
# ============================================================================

source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/repair.tcl

read_db $build/cts.odb
set_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use_cells

# In shift mode every input counts from clk_core with a minimum delay of 0,
# against a tree of about 1.1 ns at the fast corner, and the reset pad
# reaches the registers through the bypass. spi_miso leaves on the falling
# edge of clk_core and has half the 40 ns period, against 12 ns of slack in
# the functional mode. The functional repair sees none of these paths, so
# they are repaired here with the shift SDC.
set ::clock_tree_built 1
read_sdc_checked [lindex $::env(SDC_FILES) 1]
estimate_parasitics -placement

puts "cts_shift setup_wns_slow_before [format %.3f [sta::worst_slack -corner slow -max]]"
foreach corner {slow typ fast} {
  puts "cts_shift hold_wns_${corner}_before [format %.3f [sta::worst_slack -corner $corner -min]]"
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# In test mode rst_n reaches the reset synchronizer's own clear pins
# straight from its pad, ahead of the clock tree.
repair_removal cts_shift 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "\n==== cts_shift: shift, hold"
report_checks -path_delay min -group_path_count 3 -format end -digits 3
foreach corner {slow typ fast} {
  puts "cts_shift hold_wns_$corner [format %.3f [sta::worst_slack -corner $corner -min]]"
}
puts "cts_shift setup_wns_slow [format %.3f [sta::worst_slack -corner slow -max]]"

global_connect
write_db $build/cts.odb
