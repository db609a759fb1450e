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
# Hooks called by eco.tcl
# ----------------------------------------------------------------------------

# Registers still too early in this round's mode, before repair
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
  return $early
}

# The output budgets of func and mbist are the same. The clocks are moved
# in the first of their rounds (mbist), ahead of its timing repair, so
# that both modes repair setup and hold with the moved clocks. The
# functional round moves whatever still stands too early.
proc eco_level_hook {mode} {
  if {$mode in {func mbist}} {
    delay_early_port_clocks eco_$mode
  }
}
