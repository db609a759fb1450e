# ============================================================================
# eco_clocks.tcl
# Clock delay at port registers that stand too early once routed
# ============================================================================

# The tree stage moves the launch registers of scan_out, bist_pass and
# bist_fail to 0.3 ns before the mean at the tree's estimates, since their
# pads take 4.3 to 4.9 ns into 10 pF at the slow corner. Once extracted
# they stand further ahead: on the clean run of commit 6bad7fb the launch
# register of scan_out stood 0.599 ns before the mean, against the 500 ps
# that sign-off allows a port register beside macros. On extracted
# parasitics, each register more than eco_port_early ns ahead at the slow
# corner gets buffers in front of its clock pin, one at a time, while its
# output keeps eco_port_slack ns of setup slack. The buffers' own nets are
# timed without wire until the next extraction, so a buffer counts a
# little short of what the routed net gives it. One sg13g2_buf_2 moves a
# register by about 0.1 ns at the slow corner. A trial at 0.25 ns took
# the six registers from 0.36 to 0.49 ns ahead to 0.15 to 0.20 ns, with
# two or three buffers each, and left mbist setup at -0.006 ns after its
# round, since the same registers launch into the core; at 0.35 ns most
# take one buffer and keep 0.15 ns from the limit.
#
# The tree stage also moves the eight front-end capture registers and the
# sample clock divider to 0.3 ns before the mean. On the ECO trial of
# commit d28333b the capture registers stood 0.59 ns before the mean in
# sign-off (at 1.596 ns, mean 2.189), with 0.17 to 0.38 ns of shift hold
# at the fast corner and 0.46 to 1.06 ns of functional setup at the slow
# one. They are held to the same rule, keeping the setup slack of the
# paths that they launch. Their shift hold is not timed in these rounds:
# one buffer costs about 0.04 ns of it at the fast corner. The divider is
# left where the tree put it: with buffers in front of its clock pin, the
# source of the generated sample clock, the mbist round's repair_timing
# stopped on an assertion in OpenSTA's required-time search on two builds
# of commit e60fac3.
#
# Sourced by eco.tcl; the hook acts in the mbist and functional rounds,
# after electrical repair and ahead of timing repair.

set eco_port_early 0.35
set eco_port_slack 0.10
set eco_port_buffer sg13g2_buf_2
set eco_port_limit 4

# Worst setup slack at the slow corner of the paths that a list of
# find_timing_paths arguments selects
proc port_clock_slack {selection} {
  set worst 1e9
  foreach path [find_timing_paths {*}$selection -path_delay max -scenes slow \
                  -group_path_count 64 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no CLK pin"
}

# Clock pin of each port register that the tree stage moves early, with
# the path selections whose setup slack its delay must keep, as timer
# objects: the launch register of each output port on the core clock,
# each front-end capture register and the sample clock divider
proc launch_registers {} {
  set launch [dict create]
  foreach port [get_ports {scan_out[*] bist_pass bist_fail}] {
    foreach path [find_timing_paths -to $port -path_delay max -scenes slow] {
      set cell [get_cells -of_objects [get_property $path startpoint]]
      if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        continue
      }
      dict lappend launch [clock_pin_of $cell] [list -to $port]
    }
  }
  if {[dict size $launch] == 0} {
    error "no launch register found behind scan_out, bist_pass or bist_fail"
  }
  set fe_ports [get_ports {fe_a_i[*] fe_a_q[*] fe_b_i[*] fe_b_q[*]}]
  set captures 0
  foreach path [find_timing_paths -from $fe_ports -path_delay max -scenes slow \
                  -group_path_count 64 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      set pin [clock_pin_of $cell]
      dict lappend launch $pin [list -from $pin]
      incr captures
    }
  }
  if {$captures < 8} {
    error "$captures front-end capture registers found, 8 expected"
  }
  return $launch
}

proc delay_early_port_clocks {stage} {
  global eco_port_early eco_port_slack eco_port_buffer eco_port_limit
  set mean [mean_clock_arrival clk_core slow]
  puts [format "%s port_clock_mean_slow %.3f" $stage $mean]

  set launch [launch_registers]

  set inserted 0
  dict for {pin selections} $launch {
    set pin_name [get_full_name $pin]
    set before [get_property $pin arrival_max_rise]
    set count 0
    while {[get_property $pin arrival_max_rise] < $mean - $eco_port_early
           && $count < $eco_port_limit} {
      # A buffer of its own in front of the clock pin, beside it; it is
      # legalised with the round's other new cells.
      set iterm [sta::sta_to_db_pin $pin]
      set feed [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set buffer [buffer_at_pin $iterm [[ord::get_db] findMaster $eco_port_buffer] \
                    ${stage}_port_clock_${inserted} $x $y]
      set clock_net [$iterm getNet]
      set slack 1e9
      foreach selection $selections {
        set slack [expr {min($slack, [port_clock_slack $selection])}]
      }
      if {$slack < $eco_port_slack} {
        # The budget comes first: the last buffer comes out again.
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $clock_net
        $iterm connect $feed
        puts [format "%s port_clock %s output slack %.3f with one more buffer, stopped" \
                $stage $pin_name $slack]
        break
      }
      $buffer setDoNotTouch 1
      incr inserted
      incr count
    }
    set after [get_property $pin arrival_max_rise]
    puts [format "%s port_clock %s %.3f -> %.3f (mean %.3f), %d buffers" \
            $stage $pin_name [expr {$before - $mean}] [expr {$after - $mean}] $mean $count]
  }
  puts "$stage port_clock_buffers $inserted"
  global_connect
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The partition's port budgets (correlator_func.sdc) put the top's register
# on each path at the mean clock arrival of the partition's registers: a
# top register may launch late or capture early by 0.5 ns at the slow
# corner, and launch early or capture late by 0.05 ns, the partition's
# hold margin, at the fast one (the flat timing check holds the same
# bounds). The tree stage puts each partition's mean on the top's mean at
# the slow corner by placement estimates; once extracted the top's
# registers stand later. On the ECO of commit 7e1c1ce the flat timing
# check found the u_slave_loop.input_record registers capturing up to
# 0.100 ns after both partitions' means at the fast corner, while the
# earliest top launcher stood 0.026 ns after g_corr[0]'s mean and the
# ambiguity engine's scan_out launchers captured from g_corr[1] 0.332 ns
# before its mean at the slow corner: both partitions' clocks wanted
# 0.05 to 0.076 ns more at the fast corner, and at most 0.168 ns more at
# the slow one.
#
# On extracted parasitics, each candidate chain of cells in front of the
# partitions' clock pins is tried in place, the same chain at every copy
# so that the copies keep their skew to each other, and the one that
# leaves the widest margin to all four bounds stays. The partition's
# mean insertion delay comes from its views stage (views.tcl). Top
# registers are those on the partition's data pins; the reset and the
# shift enable reach every register of a copy and are left out, and so
# are the other copies' pins, which move with this one.
set eco_partition_hold_skew 0.05
set eco_partition_setup_skew 0.5
set eco_partition_chains {
  {}
  {sg13g2_buf_1} {sg13g2_buf_2} {sg13g2_buf_4} {sg13g2_buf_8}
  {sg13g2_buf_1 sg13g2_buf_1} {sg13g2_buf_2 sg13g2_buf_2} {sg13g2_buf_4 sg13g2_buf_4}
  {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2}
}

# Mean insertion delay of the partition's registers from its clock pin
proc partition_clock_mean {corner} {
  set lib [lsearch -inline $::env(MACRO_LIBS_[string toupper $corner]) \
             *nanyuki_correlator_$corner.lib]
  set path [regsub {\.lib$} $lib _clock.txt]
  set source [open $path]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  set value [lindex $lines end]
  if {[llength $lines] != 2 || ![string is double -strict $value]} {
    error "$path: no mean insertion delay found"
  }
  return $value
}

# Late arrival of clk_core's rising edge at a pin at one corner, as the
# flat timing check reads insertion delay. A pin property gives only the
# latest over the corners.
proc core_arrival {pin corner} {
  set arrival ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk_core \^ \(clock prop} [$path tag] -> scene]
        && $scene eq $corner} {
      set time [sta::time_sta_ui [$path arrival]]
      set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "[get_full_name $pin]: no clk_core arrival at the $corner corner"
  }
  return $arrival
}

proc clocked_by_core {pin} {
  return [expr {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]}]
}

# Clock pins of the top registers that launch into a partition's data
# pins and that capture from its outputs
proc partition_neighbours {partition} {
  set launch {}
  set capture {}
  foreach pin [get_pins -of_objects $partition] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk rst_n scan_en}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
        set owner [get_cells -of_objects $start]
        if {[get_property $owner ref_name] ne "nanyuki_correlator"
            && [get_property $start is_register_clock] && [clocked_by_core $start]} {
          lappend launch $start
        }
      }
    } else {
      foreach cell [get_fanout -from $pin -flat -endpoints_only -only_cells -trace_arcs enabled] {
        if {[get_property $cell ref_name] eq "nanyuki_correlator"} {
          continue
        }
        foreach end [get_pins -of_objects $cell] {
          if {[get_property $end is_register_clock] && [clocked_by_core $end]} {
            lappend capture $end
          }
        }
      }
    }
  }
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    error "[get_full_name $partition]: no top register found on one side of its pins"
  }
  return [list [lsort -unique $launch] [lsort -unique $capture]]
}

# The least margin to the four bounds over every partition, with the
# binding bound named
proc partition_clock_margin {partitions neighbours} {
  global eco_partition_hold_skew eco_partition_setup_skew
  # Arrivals are read from the search, which a slack query brings up to
  # date after the last edit.
  sta::worst_slack -max
  set worst 1e9
  set where ""
  foreach partition $partitions {
    set clock_pin [get_pins [get_full_name $partition]/clk]
    set mean_slow [expr {[core_arrival $clock_pin slow] + [partition_clock_mean slow]}]
    set mean_fast [expr {[core_arrival $clock_pin fast] + [partition_clock_mean fast]}]
    lassign [dict get $neighbours [get_full_name $partition]] launch capture
    set margins {}
    foreach pin $launch {
      lappend margins [list [expr {$eco_partition_setup_skew - ([core_arrival $pin slow] - $mean_slow)}] "launch late at slow"]
      lappend margins [list [expr {$eco_partition_hold_skew + ([core_arrival $pin fast] - $mean_fast)}] "launch early at fast"]
    }
    foreach pin $capture {
      lappend margins [list [expr {$eco_partition_setup_skew + ([core_arrival $pin slow] - $mean_slow)}] "capture early at slow"]
      lappend margins [list [expr {$eco_partition_hold_skew - ([core_arrival $pin fast] - $mean_fast)}] "capture late at fast"]
    }
    foreach margin $margins {
      if {[lindex $margin 0] < $worst} {
        set worst [lindex $margin 0]
        set where "[get_full_name $partition] [lindex $margin 1]"
      }
    }
  }
  return [list $worst $where]
}

# Driver of a net, or "" for none
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Puts a chain of cells in front of each partition's clock pin, beside the
# pin's driver; returns what undo_partition_chain needs
proc insert_partition_chain {partitions chain label} {
  set inserted {}
  set count 0
  foreach partition $partitions {
    set iterm [[sta::sta_to_db_inst $partition] findITerm clk]
    set feed [$iterm getNet]
    set driver [net_driver $feed]
    if {$driver eq ""} {
      error "[get_full_name $partition]/clk: its net has no driver"
    }
    lassign [$driver getAvgXY] found x y
    set buffers {}
    foreach master $chain {
      lappend buffers [buffer_at_pin $iterm [[ord::get_db] findMaster $master] \
                         ${label}_[incr count] $x $y]
    }
    lappend inserted [list $iterm $feed $buffers]
  }
  return $inserted
}

proc undo_partition_chain {inserted} {
  foreach record $inserted {
    lassign $record iterm feed buffers
    $iterm disconnect
    foreach buffer [lreverse $buffers] {
      set out [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
    }
    $iterm connect $feed
  }
}

proc centre_partition_clocks {stage} {
  global eco_partition_chains
  set partitions [get_cells -filter "ref_name == nanyuki_correlator" *]
  if {[llength $partitions] == 0} {
    error "no nanyuki_correlator instance"
  }
  set neighbours [dict create]
  foreach partition $partitions {
    dict set neighbours [get_full_name $partition] [partition_neighbours $partition]
  }

  lassign [partition_clock_margin $partitions $neighbours] best_margin where
  puts [format "%s partition_clock margin %.3f (%s) as built" $stage $best_margin $where]
  set best_chain {}
  set trial 0
  foreach chain $eco_partition_chains {
    if {[llength $chain] == 0} {
      continue
    }
    set inserted [insert_partition_chain $partitions $chain ${stage}_partition_trial_[incr trial]]
    lassign [partition_clock_margin $partitions $neighbours] margin where
    puts [format "%s partition_clock margin %.3f (%s) with {%s}" $stage $margin $where $chain]
    undo_partition_chain $inserted
    # A chain must do 5 ps better than the tree as built to be put in.
    if {$margin > $best_margin + ([llength $best_chain] ? 0 : 0.005)} {
      set best_margin $margin
      set best_chain $chain
    }
  }
  if {[llength $best_chain] > 0} {
    foreach record [insert_partition_chain $partitions $best_chain ${stage}_partition_clock] {
      foreach buffer [lindex $record 2] {
        $buffer setDoNotTouch 1
      }
    }
  }
  lassign [partition_clock_margin $partitions $neighbours] margin where
  puts [format "%s partition_clock kept {%s}, margin %.3f (%s)" $stage $best_chain $margin $where]
  global_connect
}

# ----------------------------------------------------------------------------
# Hooks called by eco.tcl
# ----------------------------------------------------------------------------

# Registers still too early in this round's mode, and partition clock
# pins off their bounds, before repair
proc eco_level_pending {mode} {
  global eco_port_early
  if {$mode ni {func mbist}} {
    return 0
  }
  set mean [mean_clock_arrival clk_core slow]
  set early 0
  foreach pin [dict keys [launch_registers]] {
    if {[get_property $pin arrival_max_rise] < $mean - $eco_port_early} {
      incr early
    }
  }
  set partitions [get_cells -filter "ref_name == nanyuki_correlator" *]
  set neighbours [dict create]
  foreach partition $partitions {
    dict set neighbours [get_full_name $partition] [partition_neighbours $partition]
  }
  if {[lindex [partition_clock_margin $partitions $neighbours] 0] < 0} {
    incr early
  }
  return $early
}

# Input ports whose shift hold the last shift pass repairs (eco.tcl):
# every input that is not a clock, less the reset and the SPI select,
# which are asynchronous clears. The mbist and functional rounds move the
# front-end capture registers' clocks after the shift round (fe_a_i[1]
# -0.028 ns on the ECO of commit 7e1c1ce), and every round routes each net
# again (spi_mosi went from +0.015 ns to -0.002 ns at command_byte[1] on a
# rerun that changed only the last shift pass). Their func and mbist setup
# is 0.46 ns or more on those builds; the last mbist pass repairs that
# mode's setup after the shift pass, and func and mbist give these ports
# the same budgets.
proc eco_level_last_inputs {mode} {
  if {$mode ne "shift"} {
    return {}
  }
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n spi_cs_n}} {
      lappend ports $port
    }
  }
  if {[llength $ports] != [llength [all_inputs -no_clocks]] - 2} {
    error "rst_n and spi_cs_n not both found among the inputs"
  }
  return $ports
}

# The output budgets of func and mbist are the same. The clocks are moved
# in the first of their rounds (mbist), ahead of its timing repair, so
# that both modes repair setup and hold with the moved clocks. The
# functional round moves whatever still stands too early.
proc eco_level_hook {mode} {
  if {$mode in {func mbist}} {
    delay_early_port_clocks eco_$mode
    centre_partition_clocks eco_$mode
  }
}
