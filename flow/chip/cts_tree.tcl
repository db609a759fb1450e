# ============================================================================
# cts_tree.tcl
# Chip tree edits: early clock taps, trunk loads, MISO clear
# ============================================================================

# The latest arrival over the corners is the slow corner's
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc worst_pin_slack {pin min_max} {
  set worst 1e9
  foreach corner {slow typ fast} {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $min_max -scenes $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# ============================================================================
# Moving a clock pin to an earlier tap
# ============================================================================

set block [ord::get_db_block]

# The clocks that reach a pin, by name
proc pin_clocks {pin} {
  return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# The net at the head of a net's chain of buffers: the clock pad's net for
# the core clock's trees, a clock gate's or the SPI clock mux's output for
# the trees behind them
proc tree_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "[$net getName]: no head of its buffer chain within 64 levels"
}

# Tree nets with room for one more load that carry exactly the clocks of
# the net a pin hangs on now and stem from the same head: the nearest
# ones, and the ones whose drivers switch earliest, which lie near the
# root wherever they run. Without these tests a tap of the SPI clock's
# tree or one behind a clock gate could serve, since arrivals are compared
# as numbers (a core register was hung on the SPI tree on the clean run of
# commit ccf51b6, which missed setup by 27 ns).
proc tree_taps {block x y clocks root} {
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[pin_clocks $pin] ne $clocks || [tree_root $net] ne $root} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    lappend taps [list $distance [get_property $pin arrival_max_rise] $net]
  }
  set nearest [lrange [lsort -integer -index 0 $taps] 0 11]
  set earliest [lrange [lsort -real -index 1 $taps] 0 5]
  return [lsort -unique [lmap tap [concat $nearest $earliest] {lindex $tap 2}]]
}

# Puts the clock pin behind a buffer of its own, fed from the tree net
# that brings the pin closest to the target arrival at the slow corner.
# Each candidate is tried in place, since the wire from a far tap counts
# as much as the buffers before it. The pin stays where it is when no tap
# does better.
proc retap {block iterm target master label} {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set before [pin_arrival $pin_name]
  if {abs($before - $target) < 0.05} {
    puts [format "cts_tree %s clock %.3f kept, target %.3f" $pin_name $before $target]
    return
  }

  lassign [$iterm getAvgXY] found pin_x pin_y
  set old_net [$iterm getNet]
  set clocks [pin_clocks [get_pins $pin_name]]
  if {[llength $clocks] == 0} {
    error "$pin_name: no clock reaches it"
  }
  set taps [tree_taps $block $pin_x $pin_y $clocks [tree_root $old_net]]
  set name ${label}_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $buffer_net
  [$buffer findITerm X] connect $buffer_net

  set best ""
  set best_error [expr {abs($before - $target) - 0.02}]
  foreach net $taps {
    if {$net eq $old_net} {
      continue
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival $pin_name] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    [$buffer findITerm A] disconnect
  }

  if {$best eq ""} {
    $iterm disconnect
    $iterm connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    estimate_parasitics -placement
    puts [format "cts_tree %s clock %.3f kept, target %.3f (%d taps tried)" $pin_name $before \
            $target [llength $taps]]
    return
  }
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  puts [format "cts_tree %s clock %.3f -> %.3f, target %.3f, from %s (%d taps tried)" $pin_name \
          $before [pin_arrival $pin_name] $target [$best getName] [llength $taps]]
}

set mean_slow [mean_clock_arrival clk_core slow]
puts [format "cts_tree register_mean %.3f" $mean_slow]

# ============================================================================
# Partition clock pins
# ============================================================================

# The tree builder leaves each partition's clock pin where its sink
# clusters fall, 0.3 to 0.6 ns after the point at which the partition's
# own tree (max_clock_tree_path in its view) would put its registers on
# the top's mean.
proc clock_tree_path {lib_file} {
  set text [read [open $lib_file]]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
          $text match value]} {
    error "$lib_file: no max_clock_tree_path on the clock pin"
  }
  return $value
}

set partition_lib [lsearch -inline $::env(MACRO_LIBS_SLOW) *nanyuki_correlator_slow.lib]
set partition_tree [clock_tree_path $partition_lib]
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] eq "nanyuki_correlator"} {
    retap $block [$partition findITerm clk] [expr {$mean_slow - $partition_tree}] sg13g2_buf_16 \
      [regsub -all {[^A-Za-z0-9]+} [$partition getName] _]
  }
}

# ============================================================================
# Output port registers
# ============================================================================

# An output pad takes 4.3 to 4.9 ns into 10 pF at the slow corner, so the
# registers behind the 2 ns output budgets of scan_out, bist_pass and
# bist_fail must launch early. Each is moved to 0.3 ns before the mean,
# inside the 500 ps that the clock check allows a port register. The
# routed chip of commit 8f5cfff gave scan_out[1] 0.77 ns of output slack
# at 0.95 ns before the mean, so at least 0.2 ns early is needed, and
# extraction put these registers up to 0.09 ns earlier than the estimate.
set port_registers {}
foreach port [get_ports {scan_out[*] bist_pass bist_fail}] {
  foreach path [find_timing_paths -to $port -path_delay max -scenes slow] {
    set start [get_property $path startpoint]
    if {[string match */* [get_full_name $start]]} {
      lappend port_registers [sta::sta_to_db_inst [get_cells -of_objects $start]]
    }
  }
}
foreach inst [lsort -unique $port_registers] {
  if {[$inst findITerm CLK] eq "NULL"} {
    error "port register [$inst getName] has no CLK pin"
  }
  retap $block [$inst findITerm CLK] [expr {$mean_slow - 0.3}] sg13g2_buf_8 \
    [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
}

# ============================================================================
# Front-end capture registers and the sample clock divider
# ============================================================================

# In shift mode the front-end inputs are timed against clk_core at their
# pads with a 0 ns minimum, so their capture registers' hold wants an
# early clock. In func and mbist the same paths count from the forwarded
# sample clocks, which the divider register launches. The capture
# registers and the divider go to one point, 0.3 ns before the mean at
# the slow corner, so that the functional setup keeps its slack while the
# shift hold gains the move at the fast corner. On the ECO trial of commit
# 85d0aeb the capture registers stood 0.14 ns after the mean, and
# captured[7] missed shift hold by 0.10 ns with 0.88 ns of setup in func.
set capture_registers {}
foreach path [find_timing_paths -from [get_ports {fe_a_i[*] fe_a_q[*] fe_b_i[*] fe_b_q[*]}] \
                -path_delay max -scenes slow -group_path_count 64 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[string match */* [get_full_name $end]]} {
    lappend capture_registers [sta::sta_to_db_inst [get_cells -of_objects $end]]
  }
}
set divider_net [[[$block findInst u_smp_clk_buf.u_cell] findITerm A] getNet]
foreach iterm [$divider_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend capture_registers [$iterm getInst]
  }
}
set capture_registers [lsort -unique $capture_registers]
if {[llength $capture_registers] < 9} {
  error "[llength $capture_registers] front-end capture and divider registers found, 9 expected"
}
foreach inst $capture_registers {
  if {[$inst findITerm CLK] eq "NULL"} {
    error "capture register [$inst getName] has no CLK pin"
  }
  retap $block [$inst findITerm CLK] [expr {$mean_slow - 0.3}] sg13g2_buf_8 \
    [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
}

# ============================================================================
# SPI test clock
# ============================================================================

# In test mode the SPI clock mux passes clk_core, and the SPI registers
# then stand the mux and their own tree after the mux's input, 1.1 ns
# after the mean at slow. The MISO register launches on the falling edge
# into the 10 ns shift budget, so the test clock input is moved earlier
# by that offset less 0.5 ns. The offset is read in this mode on the
# functional input and the rising-edge SPI registers, since the test
# input's arc is disabled here.
set mux [get_cells u_spi_slave.u_clock_mux.u_cell]
set mux_input [pin_arrival [get_full_name $mux]/A0]
set test_input [pin_arrival [get_full_name $mux]/A1]
set spi_latest 0.0
foreach pin [get_pins u_spi_slave.*/CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < 20.0} {
    set spi_latest [expr {max($spi_latest, $arrival)}]
  }
}
if {$spi_latest == 0.0} {
  error "no rising-edge SPI register found behind the clock mux"
}
set offset [expr {$test_input + ($spi_latest - $mux_input) - $mean_slow}]
puts [format "cts_tree spi_test_clock offset %.3f (mux input %.3f, latest register %.3f)" \
        $offset $mux_input $spi_latest]
if {$offset > 0.6} {
  retap $block [[sta::sta_to_db_inst $mux] findITerm A1] \
    [expr {$test_input - ($offset - 0.5)}] sg13g2_buf_8 spi_test
}

# ============================================================================
# Registers on trunk nets
# ============================================================================

# A register that the tree builder hangs on a trunk net sees the slew at
# the end of that net's long wire (249 ps at the typical corner on the
# sample clock divider). Such registers get a buffer of their own beside
# the clock pin.
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set trunk_loads 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      incr buffers
    } elseif {[$master isSequential]} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0} {
    continue
  }
  foreach iterm $registers {
    set name [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]_clock
    set buffer [odb::dbInst_create $block $leaf_buffer $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    incr trunk_loads
  }
}
puts "cts_tree trunk_register_buffers $trunk_loads"

# ============================================================================
# SRAM clock pins
# ============================================================================

# An SRAM clock pin's gate is 0.2 um2, and a tree net's Metal2 and Metal3
# reach it ahead of the larger gates on the net. On a clean run of commit
# 58a020a one leaf net of 1,622 um fed the clock pins of the loop state
# SRAM and of a score SRAM 540 um apart, and on another the kit's antenna
# deck without its blanket diode credit flagged the score SRAM's clock
# gates at 213.7 (limit 200), while the bare macros carry no marker. An
# SRAM whose clock net reaches further than 150 um from its pins gets a
# buffer of its own beside them.
set sram_clock_buffers 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set pins_by_net [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      dict lappend pins_by_net [$net getName] $iterm
    }
  }
  dict for {net_name iterms} $pins_by_net {
    set net [$block findNet $net_name]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set reach 0
    foreach other [$net getITerms] {
      if {[$other getInst] ne $sram} {
        lassign [$other getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
    }
    if {$reach <= 150000} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$sram getName] _]_clock_$sram_clock_buffers
    set buffer [odb::dbInst_create $block $leaf_buffer $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    incr sram_clock_buffers
  }
}
puts "cts_tree sram_clock_buffers $sram_clock_buffers"
global_connect
estimate_parasitics -placement

# ============================================================================
# MISO register clear
# ============================================================================

# spi_cs_n clears the SPI frame logic, and the falling-edge MISO register
# must see the clear's release after its own falling edge, later than the
# rising-edge registers need it for recovery. Its clear pin alone gets a
# delay chain, so that the other clear pins keep their recovery slack.
set miso_clear u_spi_slave.miso_bit\$_DFF_NP0_/RESET_B
set delay_count 0
while {[worst_pin_slack $miso_clear min] < 0.1 && $delay_count < 8} {
  lassign [[[$block findInst u_spi_slave.miso_bit\$_DFF_NP0_] findITerm RESET_B] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $miso_clear] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name miso_clear_delay_$delay_count -net_name miso_clear_$delay_count
  estimate_parasitics -placement
  incr delay_count
}
puts [format "cts_tree miso_clear_delays %d removal %.3f recovery %.3f" $delay_count \
        [worst_pin_slack $miso_clear min] [worst_pin_slack $miso_clear max]]
global_connect
if {$delay_count > 0} {
  set_dont_touch [get_cells miso_clear_delay_*]
}
