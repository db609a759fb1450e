# ============================================================================
# drivers.tcl
# Buffers for weak drivers of long routed nets
# ============================================================================

# On a routed database with extracted parasitics, repair_design and
# repair_timing cannot build a buffered net (RSZ-0075), and complex gates
# such as o21ai and nand3 have no larger size, nor has an SRAM's output.
# A cell or macro output still over its slew or load limit gets a buffer
# beside it. The buffer takes over the routed net, whose extracted
# parasitics stay with it, and the driver gets a new net to the buffer.
# A pad's core-side output counts too (the test_mode pad drove its net at
# 1.23 ns against 1.2 on the clean run of commit 6bad7fb); its buffer
# goes to the point of the core nearest the pad. Nets to the chip's ports,
# the pads' outside pins, are left alone.
#
# A rerouted net can come out slower in sign-off than the round saw it:
# on the ECO trial of commit d28333b an sg13g2_o21ai_1 drove a 280 um net
# at 2.656 ns in sign-off (limit 2.507) that no round had listed. Slews
# are therefore read against a design limit of buffer_slew_limit ns as
# well, the tighter limit counting. OpenSTA keeps the tighter of two such
# limits, so this one holds for the rest of the round, whose timing
# repair then keeps to it too; the next round reads its SDC afresh.
#
# Loads are read against buffer_load_fraction of each pin's limit, since
# the last pass routes every net again after its own repair: on the clean
# run of commit 58a020a an sg13g2_inv_1 that no pass had listed drove
# 301.8 fF in sign-off, against 300.
#
# A macro's input pin can have its own slew limit well below that design
# limit (the SRAMs' 0.5952 ns at the slow corner). On run D of commit
# 7c11e81 one SRAM address pin came out at 0.604 ns in sign-off, driven
# over a long net by a buffer that this pass had already put in, so a
# buffer beside the driver would not have helped. A macro input over
# buffer_macro_slew_fraction of its own limit gets a buffer beside the
# pin instead, which drives only the pin; the long net then ends at the
# buffer's input, under the design limit.
set ::buffer_slew_limit 2.25
set ::buffer_load_fraction 0.9
set ::buffer_macro_slew_fraction 0.9
set ::buffer_report_count 4000

# Signal input pin of a block (macro) instance, not a pad's; clock pins
# are the tree's
proc macro_input_pin {pin} {
  if {[get_property $pin direction] ne "input"} {
    return 0
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  return [expr {[[[$iterm getInst] getMaster] isBlock] && $net ne "NULL"
                && [$net getSigType] eq "SIGNAL"}]
}

proc buffer_weak_drivers {stage master_name} {
  set_max_transition $::buffer_slew_limit [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_count $::buffer_report_count -digits 4
  set text [utl::teeStringEnd]
  set drivers {}
  set macro_pins {}
  set section ""
  set loads_listed 0
  set last_load_listed 0
  foreach line [split $text \n] {
    if {$line in {"max slew" "max capacitance"}} {
      set section $line
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \((MET|VIOLATED)\)} $line match name limit value state]} {
      continue
    }
    if {$section eq "max capacitance"} {
      incr loads_listed
      set over [expr {$value > $::buffer_load_fraction * $limit}]
      set last_load_listed $over
    } else {
      set over [expr {$state eq "VIOLATED"}]
    }
    set pin [get_pins -quiet $name]
    if {$section eq "max slew" && $pin ne "" && [macro_input_pin $pin]} {
      if {$value > $::buffer_macro_slew_fraction * $limit} {
        lappend macro_pins $name
      }
      continue
    }
    if {!$over || $pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set db_net [sta::sta_to_db_net $net]
      if {![$inst isDoNotTouch] && [llength [$db_net getBTerms]] == 0
          && [$db_net getSigType] eq "SIGNAL"} {
        lappend drivers [get_full_name $driver]
      }
    }
  }

  if {$loads_listed == $::buffer_report_count && $last_load_listed} {
    error "$stage: more than $::buffer_report_count pins near their load limit"
  }

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set index 0
  foreach name [lsort -unique $drivers] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    buffer_at_pin $iterm $master ${stage}_drive_$index $x $y
    incr index
  }
  puts "$stage weak_driver_buffers $index"

  set index 0
  foreach name [lsort -unique $macro_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    buffer_at_pin $iterm $master ${stage}_macro_pin_$index $x $y
    puts "$stage macro_pin_buffer $name"
    incr index
  }
  puts "$stage macro_pin_buffers $index"
}

# A buffer at (x, y), in DBU, takes the pin's place on its net, and the pin
# gets a new net of the same signal type to the buffer: behind an output
# pin the buffer drives the old net, in front of an input pin it is fed
# from it. The buffer is placed, for legalisation with the other new
# cells, and returned.
proc buffer_at_pin {iterm master name x y} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set pin_net [odb::dbNet_create $block ${name}_net]
  $pin_net setSigType [$net getSigType]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $pin_net
  if {[$iterm isOutputSignal]} {
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
  }
  return $buffer
}
