# ============================================================================
# repair.tcl
# Removal repair at asynchronous clear pins
# ============================================================================

# repair_timing mends hold at data pins only. An asynchronous clear that
# misses removal at any corner gets a delay cell in front of its pin, one
# round at a time, and the new cells are kept from later repair. On a
# routed database the extracted parasitics stay, and the new nets are
# timed without wire.
proc removal_misses {margin} {
  set pins {}
  foreach corner {slow typ fast} {
    foreach path [find_timing_paths -path_group asynchronous -path_delay min -scenes $corner \
                    -group_path_count 200 -slack_max $margin] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $pins]
}

proc repair_removal {stage margin {estimate {estimate_parasitics -placement}}} {
  set round 0
  set inserted {}
  while {[llength [set misses [removal_misses $margin]]] > 0 && $round < 4} {
    set index 0
    foreach pin_name $misses {
      set pin [get_pins $pin_name]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set name ${stage}_removal_${round}_$index
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name ${name}_net
      lappend inserted $name
      incr index
    }
    if {$estimate ne ""} {
      {*}$estimate
    }
    incr round
  }
  puts "$stage removal_delays [llength $inserted] left [llength [removal_misses 0.0]]"
  global_connect
  foreach name $inserted {
    set_dont_touch [get_cells ${name}*]
  }
}
