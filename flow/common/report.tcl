# ============================================================================
# report.tcl
# Slack and clock tree reports after the tree
# ============================================================================

source /opt/signoff/sdc.tcl

proc report_stage {stage} {
  puts "\n==== $stage: func, slow corner, setup"
  report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
  puts "\n==== $stage: func, fast corner, hold"
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3

  puts "\n==== $stage: clock tree"
  report_clock_skew -setup -scenes slow -digits 3
  report_clock_skew -hold -scenes fast -digits 3
  foreach corner {slow fast} {
    report_clock_latency -clocks clk_core -scenes $corner -digits 3
    puts "$stage insertion_$corner [format %.3f [mean_clock_arrival clk_core $corner]]"
  }

  puts "\n==== $stage: electrical"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area

  puts "$stage setup_wns_slow [format %.3f [sta::worst_slack -corner slow -max]]"
  puts "$stage setup_tns_slow [format %.3f [sta::total_negative_slack -corner slow -max]]"
  foreach corner {slow typ fast} {
    puts "$stage hold_wns_$corner [format %.3f [sta::worst_slack -corner $corner -min]]"
    puts "$stage hold_tns_$corner [format %.3f [sta::total_negative_slack -corner $corner -min]]"
  }
}

# Clock arrival at every SRAM and partition clock pin against the mean at
# the level's registers. The latest arrival over the corners is the slow
# corner's and the earliest the fast corner's.
proc report_macro_clocks {stage} {
  set pins [get_pins -quiet -hierarchical {*u_macro/*CLK g_corr*/clk}]
  if {[llength $pins] == 0} {
    return
  }
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set mean [mean_clock_arrival clk_core $corner]
    puts "$stage register_arrival_$corner [format %.3f $mean]"
    foreach pin $pins {
      set arrival [get_property $pin $property]
      puts [format "%s macro_clock_%s %-45s %7.3f %+7.3f" $stage $corner \
              [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
  }
}
