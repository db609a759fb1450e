# ============================================================================
# eco_result_clear_check.tcl
# Extracted timing of one mode around the RESULT clear ECO
# ============================================================================

source flow/common/load.tcl
source flow/common/detail.tcl

set eco_dir $::env(ECO_DIR)
set sdc     $::env(ECO_SDC)
set side    $::env(ECO_SIDE)
set mode    [regsub {^[^_]*_} [file rootname [file tail $sdc]] {}]
set stage   eco_${side}_$mode

# Read only: the database is never written after extraction.
read_db $::env(ECO_DB)
set_rc
extract_corners $eco_dir/${side}_$mode.spef
set ::clock_tree_built 1
read_sdc_checked $sdc

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set figures [dict create]
dict set figures setup_wns_slow [sta::worst_slack -corner slow -max]
dict set figures setup_tns_slow [sta::total_negative_slack -corner slow -max]
foreach corner {slow typ fast} {
  dict set figures hold_wns_$corner [sta::worst_slack -corner $corner -min]
  dict set figures hold_tns_$corner [sta::total_negative_slack -corner $corner -min]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
dict set figures slew_violations [sta::max_slew_violation_count]
dict set figures cap_violations [sta::max_capacitance_violation_count]
dict set figures fanout_violations [sta::max_fanout_violation_count]

# ----------------------------------------------------------------------------
# Release register
# ----------------------------------------------------------------------------

# Every path through the ECO's cells ends at the release register's data
# input. Before the ECO the same pin ends the old release path.
set block [ord::get_db_block]
set release_pin {}
foreach inst [$block getInsts] {
  if {[string match {eng_release$*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set release_pin [get_pins [$inst getName]/D]
  }
}

foreach {corner path_delay figure} {slow max setup typ min hold slow min hold fast min hold} {
  set worst 1e9
  foreach path [find_timing_paths -to $release_pin -path_delay $path_delay -scenes $corner] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  dict set figures release_${figure}_$corner $worst
}
report_checks -to $release_pin -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -to $release_pin -path_delay min -corner fast -format full_clock_expanded -digits 3

# ----------------------------------------------------------------------------
# Figures and comparison
# ----------------------------------------------------------------------------

set handle [open $eco_dir/${side}_$mode.figures w]
dict for {name value} $figures {
  if {![string match *_violations $name]} {
    set value [format %.3f $value]
  }
  puts $handle [format "%-24s %s" $name $value]
  puts "$stage $name $value"
}
close $handle

# The ECO fails if a path through its own pins misses at any corner, or
# if a figure of the whole design came out worse than before it, by more
# than the 5 ps that rerouted neighbours can move a path.
if {$side eq "after"} {
  set before [dict create {*}[read [open $eco_dir/before_$mode.figures]]]
  set broken {}
  dict for {name value} $figures {
    if {[string match release_* $name]} {
      if {$value < 0.0} {
        lappend broken $name
      }
    } elseif {[string match *_violations $name]} {
      if {$value > [dict get $before $name]} {
        lappend broken $name
      }
    } elseif {$value < min(0.0, [dict get $before $name] - 0.005)} {
      lappend broken $name
    }
  }
  puts "$stage broken [llength $broken] $broken"
  if {[llength $broken] > 0} {
    error "$mode: the ECO broke $broken"
  }
}
