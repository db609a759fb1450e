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

# A hold delay cell that repair puts on a port register's output net for
# a functional load also delays the pad's branch, whose hold has
# nanoseconds to spare, and keeps the register early. On run S of commit
# 50c16b2 an sg13g2_dlygate4sd3_1 in front of the buffer that fed
# scan_out[1] and three gates cost that path 0.69 ns, left its register
# 0.641 ns before the mean in sign-off, and held the hook off. The pad's
# branch now takes its input from ahead of the delay cell, and loads that
# hung behind the branch's buffers move to the delay cell's output, so
# they keep its delay.
proc split_port_branch {stage port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm [get_full_name $port]]
  set sinks {}
  foreach pin [[$bterm getNet] getITerms] {
    set core_pin [[$pin getInst] findITerm c2p]
    if {$core_pin ne "NULL"} {
      lappend sinks $core_pin
    }
  }
  if {[llength $sinks] != 1} {
    error "[get_full_name $port] does not reach one output pad"
  }
  set sink [lindex $sinks 0]

  # Cells between the register and the pad, from the pad back
  set chain {}
  while {1} {
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "no driver ahead of [[$sink getInst] getName]"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[[$cell getMaster] isSequential]} {
      break
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return
    }
    lappend chain [list $cell $sink]
    set sink [$cell findITerm A]
  }

  set delay_at -1
  for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
    if {[string match sg13g2_dlygate* [[[lindex $chain $k 0] getMaster] getName]]} {
      set delay_at $k
      break
    }
  }
  if {$delay_at < 0} {
    return
  }
  lassign [lindex $chain $delay_at] delay branch
  set ahead [[$delay findITerm A] getNet]
  set behind [[$delay findITerm X] getNet]

  set moved 0
  for {set k [expr {$delay_at - 1}]} {$k >= 0} {incr k -1} {
    lassign [lindex $chain $k] cell chain_sink
    foreach load [[[$cell findITerm X] getNet] getITerms] {
      if {[$load isInputSignal] && $load ne $chain_sink} {
        $load disconnect
        $load connect $behind
        incr moved
      }
    }
  }
  $branch disconnect
  $branch connect $ahead
  puts [format "%s port_branch %s ahead of %s (%s), %d loads kept behind it" \
          $stage [get_full_name $port] [$delay getName] [[$delay getMaster] getName] $moved]
}

proc delay_early_port_clocks {stage} {
  global eco_port_early eco_port_slack eco_port_buffer eco_port_limit
  set mean [mean_clock_arrival clk_core slow]
  puts [format "%s port_clock_mean_slow %.3f" $stage $mean]

  foreach port [get_ports {scan_out[*] bist_pass bist_fail}] {
    split_port_branch $stage $port
  }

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

# The partition's port budgets (correlator_func.sdc) put the register at
# the other end of each path at the mean clock arrival of the partition's
# registers: it may launch late or capture early by 0.8 ns at the slow
# corner, and launch early or capture late by 0.1 ns at the fast one (the
# budgets' skew term and the partition's hold margin). The flat timing check holds the same four
# bounds, and takes the registers as this hook does: every register
# behind a data pin, the reset and the shift enable (which count for the
# launching register only), and the other copies' registers on the scan
# link between copies.
#
# On the clean runs of commit 7c11e81 the top registers on a copy's paths
# spread over 0.1 ns at the fast corner, the whole width that the fast
# bounds left before the budgets had a skew term (0.05 ns either side),
# so that no delay of the partition's clock met both of them, and the
# trial ECO of commit 87dabd9 found no chain with a positive margin. Two
# moves are made here, on extracted parasitics:
#
# 1. Each copy's clock pin gets the chain of cells, from the list, that
#    best meets the bounds that only the partition's clock can move
#    (launch late at slow, capture late at fast), and among the chains
#    that meet them by the flow's margin, the one with the largest least
#    margin over all four bounds, which leaves the least to the second
#    move. The copies are taken in turn, each with the
#    others' chains in place, and each judged on the bounds that its
#    clock moves: its own, and the other copy's where the scan link puts
#    its registers at the other end. The scan link's registers stand
#    within 0.013 ns of their copy's mean at both corners, so they are
#    taken at that mean.
# 2. A top register that then launches early at fast or captures early
#    at slow gets buffers in front of its own clock pin, one at a time,
#    while its other bounds keep the flow's margin (or what they had, if
#    less) and the paths that it launches keep eco_retap_slack ns of
#    setup slack at the slow corner; the round's timing repair follows.
#
# The flow's margins against the bounds are eco_partition_margin_fast at
# the fast corner and eco_partition_margin_slow at the slow one. The
# extracted round reads a little short of sign-off's flat timing, since
# each later pass routes every net again: on run C of commit 7c11e81 the
# flow read +0.002 ns on a fast corner 11% light and flat timing found
# -0.015 to -0.019 ns; on trial E the functional round read the slow
# bound at -0.014 ns and flat timing found -0.102 ns
# (runs/chip_repeatable_flow.rst sections 7 and 11).
set eco_partition_hold_skew 0.10
set eco_partition_setup_skew 0.8
set eco_partition_margin_fast 0.015
set eco_partition_margin_slow 0.10
set eco_partition_chains {
  {}
  {sg13g2_buf_1} {sg13g2_buf_2} {sg13g2_buf_4} {sg13g2_buf_8}
  {sg13g2_buf_1 sg13g2_buf_1} {sg13g2_buf_2 sg13g2_buf_2} {sg13g2_buf_4 sg13g2_buf_4}
  {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2}
}
set eco_retap_buffer sg13g2_buf_1
set eco_retap_limit 3
set eco_retap_slack 0.05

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

proc is_partition {cell} {
  return [expr {[get_property $cell ref_name] eq "nanyuki_correlator"}]
}

# Mean clock arrival of a copy's registers at one corner
proc partition_mean {partition corner} {
  return [expr {[core_arrival [get_pins [get_full_name $partition]/clk] $corner]
                + [partition_clock_mean $corner]}]
}

# The registers at the other end of a copy's pins, as a list of
# {role kind object}: role launch or capture; kind top (object: a top
# register's clock pin) or copy (object: another copy, whose registers
# are taken at its mean)
proc partition_neighbours {partition} {
  set records {}
  foreach pin [get_pins -of_objects $partition] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
        if {![get_property $start is_register_clock] || ![clocked_by_core $start]} {
          continue
        }
        set owner [get_cells -of_objects $start]
        if {[is_partition $owner]} {
          if {[get_full_name $owner] ne [get_full_name $partition]} {
            lappend records [list launch copy [get_full_name $owner]]
          }
        } else {
          lappend records [list launch top [get_full_name $start]]
        }
      }
    } elseif {$port ni {rst_n scan_en}} {
      foreach cell [get_fanout -from $pin -flat -endpoints_only -only_cells -trace_arcs enabled] {
        if {[is_partition $cell]} {
          if {[get_full_name $cell] ne [get_full_name $partition]} {
            lappend records [list capture copy [get_full_name $cell]]
          }
          continue
        }
        foreach end [get_pins -of_objects $cell] {
          if {[get_property $end is_register_clock] && [clocked_by_core $end]} {
            lappend records [list capture top [get_full_name $end]]
          }
        }
      }
    }
  }
  set records [lsort -unique $records]
  if {[llength [lsearch -exact -all -index 0 $records launch]] == 0
      || [llength [lsearch -exact -all -index 0 $records capture]] == 0} {
    error "[get_full_name $partition]: no register found on one side of its pins"
  }
  return $records
}

# Arrival of a neighbour record's register at one corner
proc neighbour_arrival {kind object corner} {
  if {$kind eq "top"} {
    return [core_arrival [get_pins $object] $corner]
  }
  return [partition_mean [get_cells $object] $corner]
}

# Every bound's margin, as a list of {margin bound fixable partition
# role kind object}; fixable is 1 where a delay at the top register's own
# clock pin raises the margin
proc partition_bound_margins {neighbours} {
  global eco_partition_hold_skew eco_partition_setup_skew
  # Arrivals are read from the search, which a slack query brings up to
  # date after the last edit.
  sta::worst_slack -max
  set margins {}
  dict for {name records} $neighbours {
    set partition [get_cells $name]
    set mean_slow [partition_mean $partition slow]
    set mean_fast [partition_mean $partition fast]
    foreach record $records {
      lassign $record role kind object
      set slow [expr {[neighbour_arrival $kind $object slow] - $mean_slow}]
      set fast [expr {[neighbour_arrival $kind $object fast] - $mean_fast}]
      set top [expr {$kind eq "top"}]
      if {$role eq "launch"} {
        lappend margins [list [expr {$eco_partition_setup_skew - $slow}] "launch late at slow" 0 $name {*}$record]
        lappend margins [list [expr {$eco_partition_hold_skew + $fast}] "launch early at fast" $top $name {*}$record]
      } else {
        lappend margins [list [expr {$eco_partition_setup_skew + $slow}] "capture early at slow" $top $name {*}$record]
        lappend margins [list [expr {$eco_partition_hold_skew - $fast}] "capture late at fast" 0 $name {*}$record]
      }
    }
  }
  return $margins
}

# A bound's margin less the flow's margin for its corner
proc bound_excess {margin} {
  global eco_partition_margin_fast eco_partition_margin_slow
  set bound [lindex $margin 1]
  return [expr {[lindex $margin 0]
                - ([string match "*fast" $bound] ? $eco_partition_margin_fast : $eco_partition_margin_slow)}]
}

# The least excess over a list of margins, with the binding one, or
# {1e9 {}} for none
proc least_excess {margins} {
  set worst 1e9
  set where {}
  foreach margin $margins {
    set excess [bound_excess $margin]
    if {$excess < $worst} {
      set worst $excess
      set where $margin
    }
  }
  return [list $worst $where]
}

proc describe_margin {margin} {
  if {[llength $margin] == 0} {
    return "none"
  }
  lassign $margin value bound fixable partition role kind object
  return [format "%s %s %.3f, %s %s" $partition $bound $value $kind $object]
}

# The least raw margin to the four bounds over every partition, as the
# flat timing check would judge it, with the binding bound named
proc partition_clock_margin {neighbours} {
  set worst 1e9
  set where ""
  foreach margin [partition_bound_margins $neighbours] {
    if {[lindex $margin 0] < $worst} {
      set worst [lindex $margin 0]
      set where [describe_margin $margin]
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

# Puts a chain of cells in front of one copy's clock pin, beside the
# pin's driver; returns what undo_partition_chain needs
proc insert_partition_chain {partition chain label} {
  set iterm [[sta::sta_to_db_inst $partition] findITerm clk]
  set feed [$iterm getNet]
  set driver [net_driver $feed]
  if {$driver eq ""} {
    error "[get_full_name $partition]/clk: its net has no driver"
  }
  lassign [$driver getAvgXY] found x y
  set buffers {}
  set count 0
  foreach master $chain {
    lappend buffers [buffer_at_pin $iterm [[ord::get_db] findMaster $master] \
                       ${label}_[incr count] $x $y]
  }
  return [list $iterm $feed $buffers]
}

proc undo_partition_chain {record} {
  lassign $record iterm feed buffers
  $iterm disconnect
  foreach buffer [lreverse $buffers] {
    set out [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  $iterm connect $feed
}

# The margins that a copy's clock moves: its own bounds, and the other
# copies' bounds where its registers are at the other end
proc chain_margins {margins name} {
  set moved {}
  foreach margin $margins {
    lassign $margin value bound fixable partition role kind object
    if {$partition eq $name || ($kind eq "copy" && $object eq $name)} {
      lappend moved $margin
    }
  }
  return $moved
}

# Step 1: a chain at each copy's clock pin
proc choose_partition_chains {stage partitions neighbours} {
  global eco_partition_chains
  set index 0
  foreach partition $partitions {
    set name [get_full_name $partition]
    incr index
    set best_chain {}
    set best_key {}
    set trial 0
    foreach chain $eco_partition_chains {
      set record [insert_partition_chain $partition $chain ${stage}_partition_trial_${index}_[incr trial]]
      set margins [chain_margins [partition_bound_margins $neighbours] $name]
      set fixed [least_excess [lsearch -exact -all -inline -index 2 $margins 0]]
      set movable [least_excess [lsearch -exact -all -inline -index 2 $margins 1]]
      undo_partition_chain $record
      set fixed_excess [lindex $fixed 0]
      set movable_excess [lindex $movable 0]
      puts [format "%s partition_chain %s {%s} fixed %+.3f (%s) movable %+.3f (%s)" \
              $stage $name $chain $fixed_excess [describe_margin [lindex $fixed 1]] \
              $movable_excess [describe_margin [lindex $movable 1]]]
      # Chains that meet the fixed bounds rank above those that don't.
      # Among them the larger least excess over all the bounds wins, and
      # among the others the larger fixed excess. A chain must do 2 ps
      # better than the one before it in the list to be preferred.
      set key [expr {$fixed_excess >= 0 ? [list 1 [expr {min($fixed_excess, $movable_excess)}]]
                                         : [list 0 $fixed_excess]}]
      if {$best_key eq ""
          || [lindex $key 0] > [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0]
              && [lindex $key 1] > [lindex $best_key 1] + 0.002)} {
        set best_key $key
        set best_chain $chain
      }
    }
    if {[llength $best_chain] > 0} {
      lassign [insert_partition_chain $partition $best_chain ${stage}_partition_clock_$index] \
        iterm feed buffers
      foreach buffer $buffers {
        $buffer setDoNotTouch 1
      }
    }
    puts "$stage partition_chain $name kept {$best_chain}"
  }
}

# Worst setup slack at the slow corner of the paths that a register
# launches, or 1e9 for none
proc launched_slack {pin} {
  set worst 1e9
  foreach path [find_timing_paths -from $pin -path_delay max -scenes slow \
                  -group_path_count 16 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Step 2: delays at the top registers' own clock pins
proc retap_partition_neighbours {stage neighbours} {
  global eco_retap_buffer eco_retap_limit eco_retap_slack
  set margins [partition_bound_margins $neighbours]
  set short {}
  foreach margin $margins {
    if {[lindex $margin 2] && [bound_excess $margin] < 0} {
      lappend short [lindex $margin 6]
    }
  }
  set inserted 0
  set refused 0
  foreach pin_name [lsort -unique $short] {
    set pin [get_pins $pin_name]
    set count 0
    while {$count < $eco_retap_limit} {
      set own [lsearch -exact -all -inline -index 6 [partition_bound_margins $neighbours] $pin_name]
      set movable [lsearch -exact -all -inline -index 2 $own 1]
      if {[lindex [least_excess $movable] 0] >= 0} {
        break
      }
      set fixed [lsearch -exact -all -inline -index 2 $own 0]
      set fixed_before [lindex [least_excess $fixed] 0]
      set iterm [sta::sta_to_db_pin $pin]
      set feed [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set buffer [buffer_at_pin $iterm [[ord::get_db] findMaster $eco_retap_buffer] \
                    ${stage}_retap_${inserted} $x $y]
      set clock_net [$iterm getNet]
      set own [lsearch -exact -all -inline -index 6 [partition_bound_margins $neighbours] $pin_name]
      set fixed_after [lindex [least_excess [lsearch -exact -all -inline -index 2 $own 0]] 0]
      set slack [launched_slack $pin]
      if {$fixed_after < min(0.0, $fixed_before) || $slack < $eco_retap_slack} {
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $clock_net
        $iterm connect $feed
        puts [format "%s retap %s refused: other bound %+.3f, launched setup slack %.3f" \
                $stage $pin_name $fixed_after $slack]
        incr refused
        break
      }
      $buffer setDoNotTouch 1
      incr inserted
      incr count
    }
    set own [lsearch -exact -all -inline -index 6 [partition_bound_margins $neighbours] $pin_name]
    lassign [least_excess $own] excess where
    puts [format "%s retap %s %d buffers, least excess %+.3f (%s)" $stage $pin_name $count \
            $excess [describe_margin $where]]
  }
  puts "$stage retap_buffers $inserted refused $refused"
}

proc centre_partition_clocks {stage} {
  set partitions [get_cells -filter "ref_name == nanyuki_correlator" *]
  if {[llength $partitions] == 0} {
    error "no nanyuki_correlator instance"
  }
  set neighbours [dict create]
  foreach partition $partitions {
    dict set neighbours [get_full_name $partition] [partition_neighbours $partition]
  }
  lassign [partition_clock_margin $neighbours] margin where
  puts [format "%s partition_clock margin %.3f (%s) as built" $stage $margin $where]
  choose_partition_chains $stage $partitions $neighbours
  retap_partition_neighbours $stage $neighbours
  lassign [partition_clock_margin $neighbours] margin where
  puts [format "%s partition_clock margin %.3f (%s) after chains and taps" $stage $margin $where]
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
  if {[lindex [least_excess [partition_bound_margins $neighbours]] 0] < 0} {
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
