# ============================================================================
# flat_timing.tcl
# Flat chip timing of one mode at one corner
# ============================================================================

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set out       $::env(FLAT_OUT)
set top       nanyuki_chip
set partition nanyuki_correlator

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

foreach name {FLAT_SDC FLAT_CHIP_NETLIST FLAT_CHIP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) cannot be read"
  }
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The files of flow/chip/config.mk, less the partition's own views. The SRAM
# fast views are characterised at -55 C.
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set pad_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set srams {
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set views {
  slow {cells sg13g2_stdcell_slow_1p08V_125C pads sg13g2_io_slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C pads sg13g2_io_fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  error "FLAT_CORNER is $corner, wanted slow or fast"
}
set view [dict get $views $corner]

read_liberty $cell_dir/[dict get $view cells].lib
read_liberty $pad_dir/[dict get $view pads].lib
foreach sram $srams {
  read_liberty $sram_dir/${sram}_[dict get $view sram].lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $::env(FLAT_CHIP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $top

set copies [get_cells -quiet -filter "ref_name == $partition" *]
if {[llength $copies] == 0} {
  error "no instance of $partition in $top"
}
set copy_names [lmap copy $copies {get_full_name $copy}]
puts "flat_copies $mode $corner [join $copy_names { }]"

# The pad ring's corners, I/O filler and bond pads are drawn cells without
# a timing view, so they are counted apart.
set physical_only {bondpad_* sg13g2_Corner sg13g2_Filler*}
set unlinked {}
set layout_cells 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [$inst liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $inst ref_name]
  set drawn 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} {
      set drawn 1
    }
  }
  if {$drawn} {
    incr layout_cells
  } else {
    lappend unlinked "[get_full_name $inst] ($master)"
  }
}
puts "flat_link $mode $corner unlinked [llength $unlinked] pad_ring_cells $layout_cells"
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] cells without a timing view: [join [lrange $unlinked 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_CHIP_SPEF)
foreach name $copy_names {
  read_spef -path $name $::env(FLAT_PARTITION_SPEF)
}

# A driver without parasitics is allowed only where it drives nothing, or
# on the board side of a pad, which joins its bond pad by abutment and
# whose load is the SDC's.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set listed 0
set expected 0
set unannotated {}
set idle 0
set board 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr expected $count
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
    error "unread line from report_parasitic_annotation: $line"
  }
  incr listed
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    if {[get_ports -quiet $pin_name] eq ""} {
      error "report_parasitic_annotation names $pin_name, which is not found"
    }
    incr board
    continue
  }
  set loads 0
  set port 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other eq $pin} {
      continue
    }
    if {[$other is_top_level_port]} {
      set port 1
    } elseif {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $connected finish
  if {$port} {
    incr board
  } elseif {$loads == 0} {
    incr idle
  } else {
    lappend unannotated $pin_name
  }
}
if {$listed != $expected} {
  error "report_parasitic_annotation counts $expected drivers and lists $listed"
}
puts "flat_parasitics $mode $corner unannotated [llength $unannotated] no_loads $idle board_side $board"
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded nets without parasitics: [join [lrange $unannotated 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# A query that matches nothing is only a warning in OpenSTA, and would
# drop its constraint from the flat netlist without notice.
set ::clock_tree_built 1
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(FLAT_SDC)} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$read_failed} {
  error "$::env(FLAT_SDC): $message"
}
set misses [regexp -all -line {^Warning \d+: .*(not found|no valid objects)} $sdc_log]
if {$misses > 0} {
  fail "$::env(FLAT_SDC): $misses warnings of names that match nothing in the flat netlist"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set wns [sta::worst_slack -$check]
set tns [sta::total_negative_slack -$check]
set violators [sta::endpoint_violation_count $check]
puts [format "flat_result %s %s %s %.3f %.3f %d" $mode $corner $check_name $wns $tns $violators]
if {$wns < 0} {
  fail "$check_name WNS [format %.3f $wns] ns at $corner, $violators endpoints"
}

set paths [find_timing_paths -path_delay $check -group_path_count 5 -sort_by_slack]
foreach path_end [lrange $paths 0 4] {
  puts [format "flat_path %s %s %s %.3f %s %s" $mode $corner $check_name \
    [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 > $out/${mode}_${corner}_paths.rpt

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------

# Every input and output budget in correlator_func.sdc counts from the
# mean clock arrival at the partition's registers, and so puts the top's
# register on the path at that mean. Each budget is the register's delay
# and the wire, plus 0.5 ns for the top's placement and 0.3 ns for the
# top's clock skew. A top register that launches late or captures early
# takes its skew from those 0.8 ns, so the budgets allow 0.8 ns of it at
# the slow corner. The minimum budgets carry 0.05 ns for the top's clock
# skew, and the partition's hold was repaired with a margin of 0.05 ns, so
# a top register may launch early or capture late by 0.1 ns at the fast
# corner. The shift budgets are the tester's and are not judged.
set core_clock clk_core
set budget_modes {func mbist}
set setup_skew_allowed 0.8
set hold_skew_allowed 0.10
set partition_clock_pin clk

# The reset and the shift enable reach every register of the copy, so they
# count for the top's launching register only.
set broadcast_pins {rst_n scan_en}

proc copy_of {pin_name} {
  foreach name $::copy_names {
    if {[string first "$name/" $pin_name] == 0} {
      return $name
    }
  }
  return ""
}

# The insertion delay is the late arrival of the clock's rising edge. A
# pin behind an inverter sees that edge falling, and takes the earlier of
# the two, which holds while the tree is shorter than half a period.
proc arrival {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no $::core_clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::min {*}$times]
}

proc clocked_by_core {pin} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $::core_clock} {
      return 1
    }
  }
  return 0
}

proc clock_pins_of {instances} {
  set pins {}
  foreach inst $instances {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock] && [clocked_by_core $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Count, earliest and latest offset from the reference, and the pins that
# stand earliest and latest
proc spread {pins reference} {
  if {[llength $pins] == 0} {
    return {0 - - - -}
  }
  set early ""
  set late ""
  foreach pin $pins {
    set offset [expr {[arrival $pin] - $reference}]
    if {$early eq "" || $offset < $early} {
      set early $offset
      set early_pin [get_full_name $pin]
    }
    if {$late eq "" || $offset > $late} {
      set late $offset
      set late_pin [get_full_name $pin]
    }
  }
  return [list [llength $pins] [format %.3f $early] [format %.3f $late] $early_pin $late_pin]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set registers [all_registers -clock [get_clocks $core_clock] -clock_pins]
set own {}
set inside [dict create]
foreach name $copy_names {
  dict set inside $name {}
}
foreach pin $registers {
  set name [copy_of [get_full_name $pin]]
  if {$name eq ""} {
    lappend own [arrival $pin]
  } else {
    dict lappend inside $name [arrival $pin]
  }
}
if {[llength $own] == 0} {
  error "no $core_clock registers at the top"
}
set own_mean [mean $own]
puts [format "flat_clock %s %s top %d %.3f %.3f %.3f" $mode $corner [llength $own] \
  $own_mean [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]

foreach copy $copies {
  set name [get_full_name $copy]
  set arrivals [dict get $inside $name]
  if {[llength $arrivals] == 0} {
    error "no $core_clock registers in $name"
  }
  set copy_mean [mean $arrivals]

  set inputs {}
  set data_inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $copy] {
    set port [get_property $pin lib_pin_name]
    if {$port eq $partition_clock_pin} {
      continue
    }
    switch [get_property $pin direction] {
      input {
        lappend inputs $pin
        if {$port ni $broadcast_pins} {
          lappend data_inputs $pin
        }
      }
      output {
        lappend outputs $pin
      }
    }
  }

  # Registers outside the copy, the other copies included, and the
  # copy's own registers behind its pins
  set launch {}
  set capture {}
  set behind {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_register_clock] && [clocked_by_core $pin]} {
      if {[copy_of [get_full_name $pin]] eq $name} {
        lappend behind $pin
      } else {
        lappend launch $pin
      }
    }
  }
  foreach inst [get_fanout -from $data_inputs -flat -endpoints_only -only_cells -trace_arcs enabled] {
    lappend behind {*}[clock_pins_of $inst]
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_register_clock] && [clocked_by_core $pin]
        && [copy_of [get_full_name $pin]] eq $name} {
      lappend behind $pin
    }
  }
  foreach inst [get_fanout -from $outputs -flat -endpoints_only -only_cells -trace_arcs enabled] {
    foreach pin [clock_pins_of $inst] {
      if {[copy_of [get_full_name $pin]] ne $name} {
        lappend capture $pin
      }
    }
  }
  set behind [lsort -unique $behind]

  lassign [spread $launch $copy_mean] launch_count launch_early launch_late \
    launch_early_pin launch_late_pin
  lassign [spread $capture $copy_mean] capture_count capture_early capture_late \
    capture_early_pin capture_late_pin
  lassign [spread $behind $copy_mean] behind_count behind_early behind_late
  puts [format "flat_skew %s %s %s %.3f %.3f %d %s %s %d %s %s %d %s %s" $mode $corner $name \
    $copy_mean [expr {$own_mean - $copy_mean}] \
    $launch_count $launch_early $launch_late \
    $capture_count $capture_early $capture_late \
    $behind_count $behind_early $behind_late]
  puts [format "flat_skew_pins %s %s %s launch %s %s capture %s %s" $mode $corner $name \
    $launch_early_pin $launch_late_pin $capture_early_pin $capture_late_pin]

  if {$launch_count == 0 || $capture_count == 0 || $behind_count == 0} {
    fail "$name: no registers found on one side of its pins"
    continue
  }
  if {$mode ni $budget_modes} {
    continue
  }
  if {$corner eq "slow"} {
    if {$launch_late > $setup_skew_allowed} {
      fail "$name: a top register launches $launch_late ns after the partition's mean, $setup_skew_allowed allowed"
    }
    if {-$capture_early > $setup_skew_allowed} {
      fail "$name: a top register captures [expr {-$capture_early}] ns before the partition's mean, $setup_skew_allowed allowed"
    }
  } else {
    if {-$launch_early > $hold_skew_allowed} {
      fail "$name: a top register launches [expr {-$launch_early}] ns before the partition's mean, $hold_skew_allowed allowed"
    }
    if {$capture_late > $hold_skew_allowed} {
      fail "$name: a top register captures $capture_late ns after the partition's mean, $hold_skew_allowed allowed"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
