# ============================================================================
# eco_result_clear.tcl
# RESULT clear ECO on the frozen chip's routed database
# ============================================================================

source flow/common/load.tcl
source flow/common/detail.tcl

set eco_dir $::env(ECO_DIR)
set stage   eco_result_clear

read_db $::env(ECO_START)
set_rc
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use_cells

set ::clock_tree_built 1
read_sdc_checked [lindex $::env(SDC_FILES) 0]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------

# Synthesis names each flop after its register with a suffix for its kind
# ($_DFF_PN0_ and the like), and the scan swap keeps the name. The release
# strobe of the register file drives the top's eng_release net, whose name
# its flop took.
proc find_register {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string equal -length [expr {[string length $name] + 1}] "$name\$" [$inst getName]]
        && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] flops found"
  }
  return [lindex $found 0]
}

set release_register   [find_register eng_release]
set published_register [find_register eng_published]
set result_register    [find_register {u_register_file.irq_status\[0\]}]
set published_net      [[$published_register findITerm Q] getNet]
set result_net         [[$result_register findITerm Q] getNet]

# ----------------------------------------------------------------------------
# Release logic
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no cell driver"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc master_function {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $name]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_\d+$} $name]} {
    return inverter
  }
  return other
}

# Inversions from the net to a register's output through buffers and
# inverters, or -1 if the net comes from other logic
proc inversions_to {net target} {
  set count 0
  while {$net ne $target} {
    set inst [[driver_of $net] getInst]
    set function [master_function $inst]
    if {$function eq "other"} {
      return -1
    }
    if {$function eq "inverter"} {
      incr count
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return $count
}

# The release register's data input is followed back through buffers
# that serve it alone. The gate reached there forms the release term.
set cut_pin [$release_register findITerm D]
set release_net [$cut_pin getNet]
while {1} {
  set driver [driver_of $release_net]
  if {[master_function [$driver getInst]] ne "buffer"
      || [llength [$release_net getITerms]] != 2 || [llength [$release_net getBTerms]] != 0} {
    break
  }
  set cut_pin [lindex [signal_inputs [$driver getInst]] 0]
  set release_net [$cut_pin getNet]
}
set release_gate [$driver getInst]

# Exactly one input of the gate takes the inverted published pulse. It
# takes RESULT (IRQ_STATUS bit 0) in its place, so that input joins that
# register's output directly.
set replaced_pins {}
foreach iterm [signal_inputs $release_gate] {
  set count [inversions_to [$iterm getNet] $published_net]
  if {$count >= 0} {
    if {$count % 2 != 1} {
      error "[$release_gate getName]: published pulse arrives without inversion"
    }
    lappend replaced_pins [[$iterm getMTerm] getName]
  }
}
if {[llength $replaced_pins] != 1} {
  error "[$release_gate getName]: [llength $replaced_pins] inputs from the published pulse"
}
set replaced_pin [lindex $replaced_pins 0]

puts "$stage release_register [$release_register getName]"
puts "$stage release_gate [$release_gate getName] [[$release_gate getMaster] getName] pin $replaced_pin"
puts "$stage release_net [$release_net getName] loads [expr {[llength [$release_net getITerms]] - 1}]"

# ----------------------------------------------------------------------------
# Window for the new cells
# ----------------------------------------------------------------------------

# The fill beside the release register comes out ahead of the incremental
# global route, so that new cells find free sites there. The fill that
# they do not cover is put back under its own name after the global route.
set register_x [lindex [$release_register getLocation] 0]
set register_y [lindex [$release_register getLocation] 1]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_x0 [expr {$register_x - 40 * $site_width}]
set window_x1 [expr {$register_x + 40 * $site_width}]
set window_y0 [expr {$register_y - 2 * $row_height}]
set window_y1 [expr {$register_y + 3 * $row_height}]

set removed_fill {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isFiller] && [$box xMax] > $window_x0 && [$box xMin] < $window_x1
      && [$box yMax] > $window_y0 && [$box yMin] < $window_y1} {
    lappend removed_fill [list [$inst getName] [$inst getMaster] [$inst getOrient] \
                            {*}[$inst getLocation] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# The gate's output also feeds the next state of IRQ_STATUS bit 0, so the
# gate stays and a copy of it, with the published input replaced, drives
# the release register alone. A gate that feeds the release alone is
# rewired in place instead.
set touched_nets {}
set new_cells {}
if {[llength [$release_net getITerms]] == 2} {
  set replaced_iterm [$release_gate findITerm $replaced_pin]
  lappend touched_nets [$replaced_iterm getNet] $result_net
  $replaced_iterm disconnect
  $replaced_iterm connect $result_net
} else {
  set gate [odb::dbInst_create $block [$release_gate getMaster] ${stage}_gate]
  foreach iterm [signal_inputs $release_gate] {
    set pin [[$iterm getMTerm] getName]
    set net [expr {$pin eq $replaced_pin ? $result_net : [$iterm getNet]}]
    [$gate findITerm $pin] connect $net
    lappend touched_nets $net
  }
  set new_net [odb::dbNet_create $block ${stage}_release]
  [output_of $gate] connect $new_net
  lappend touched_nets $release_net $new_net
  $cut_pin disconnect
  $cut_pin connect $new_net
  lappend new_cells $gate
}

# ----------------------------------------------------------------------------
# Repair of the new path
# ----------------------------------------------------------------------------

# The new cells stand on the release register's place until they are
# legalised. Only the paths through the changed pins are repaired here,
# from placement estimates; the check sessions judge them again on the
# extracted database at every corner.
foreach inst $new_cells {
  $inst setLocation $register_x $register_y
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

proc release_slack {corner side} {
  global release_register
  set paths [find_timing_paths -to [get_pins [$release_register getName]/D] \
               -path_delay $side -scenes $corner]
  return [get_property [lindex $paths 0] slack]
}

# A hold miss gets a delay cell at the register, a setup miss a larger
# copy of the gate.
set hold_margin 0.05
set rounds 0
while {$rounds < 3} {
  set setup [release_slack slow max]
  set hold [expr {min([release_slack slow min], [release_slack typ min], [release_slack fast min])}]
  puts [format "%s round %d release_setup_slow %.3f release_hold %.3f" $stage $rounds $setup $hold]
  if {$hold >= $hold_margin && $setup >= 0.0} {
    break
  }
  if {$hold < $hold_margin} {
    set name ${stage}_hold_$rounds
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
      -load_pins [get_pins [$release_register getName]/D] \
      -location [list [expr {$register_x / 1000.0}] [expr {$register_y / 1000.0}]] \
      -buffer_name $name -net_name ${name}_net
    lappend new_cells [$block findInst $name]
    lappend touched_nets [$block findNet ${name}_net]
  } elseif {[llength $new_cells] > 0} {
    set gate [lindex $new_cells 0]
    regexp {^(.*_)(\d+)$} [[$gate getMaster] getName] -> base drive
    replace_cell [$gate getName] ${base}[expr {$drive * 2}]
  } else {
    error "release path misses setup by [format %.3f $setup] ns"
  }
  estimate_parasitics -placement
  incr rounds
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# Every other cell is locked while the new ones are legalised.
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells} {
    lappend held $inst [$inst getPlacementStatus] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst $new_cells {
  set box [$inst getBBox]
  if {[$box xMin] < $window_x0 || [$box xMax] > $window_x1
      || [$box yMin] < $window_y0 || [$box yMax] > $window_y1} {
    error "[$inst getName] was legalised outside the cleared window"
  }
}
foreach {inst status location} $held {
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    error "[$inst getName] moved from $location"
  }
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. Every other net keeps
# its route, though the detailed router may still move a neighbour's wire
# where a new pin needs access.
foreach inst $new_cells {
  foreach iterm [signal_inputs $inst] {
    lappend touched_nets [$iterm getNet]
  }
  lappend touched_nets [[output_of $inst] getNet]
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "$stage net_touched [$net getName] [expr {[llength [$net getITerms]] - 1}] loads"
}
puts "$stage nets_touched [llength $touched_nets]"

global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Fill that a new cell covers stays out, and the rest of its span gets
# new fill, widest first. The placer's grid still shows the cleared
# window as free, so filler_placement would cover the fill put back.
set fill_masters {}
foreach name $fill_cells {
  set master [[ord::get_db] findMaster $name]
  lappend fill_masters [expr {[$master getWidth] / $site_width}] $master
}

set fill_removed {}
set spans [dict create]
foreach entry $removed_fill {
  lassign $entry name master orient x y status
  set x1 [expr {$x + [$master getWidth]}]
  set covered 0
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x1 > [$box xMin] && $y == [$box yMin]} {
      set covered 1
    }
  }
  if {$covered} {
    lappend fill_removed $name
    dict lappend spans [list $y $orient] $x $x1
    continue
  }
  set fill [odb::dbInst_create $block $master $name]
  $fill setOrient $orient
  $fill setLocation $x $y
  $fill setPlacementStatus $status
}

set fill_added {}
dict for {key edges} $spans {
  lassign $key y orient
  set edges [lsort -integer $edges]
  set gaps [list [lindex $edges 0] [lindex $edges end]]
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {[$box yMin] == $y} {
      lappend gaps [$box xMin] [$box xMax]
    }
  }
  set gaps [lsort -integer $gaps]
  foreach {x0 x1} $gaps {
    set sites [expr {($x1 - $x0) / $site_width}]
    foreach {width master} $fill_masters {
      while {$sites >= $width} {
        set name ${stage}_fill_[llength $fill_added]
        set fill [odb::dbInst_create $block $master $name]
        $fill setOrient $orient
        $fill setLocation $x0 $y
        $fill setPlacementStatus PLACED
        lappend fill_added $name
        incr x0 [$master getWidth]
        incr sites -$width
      }
    }
  }
}
check_placement

# global_connect leaves dont-touch cells alone, so the flag comes after it.
global_connect
foreach inst $new_cells {
  $inst setDoNotTouch 1
  puts "$stage cell_added [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
puts "$stage fill_removed [llength $fill_removed] $fill_removed"
puts "$stage fill_added [llength $fill_added] $fill_added"

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

# The detailed router keeps existing wires but reroutes any that it reads
# back as a violation, such as the clock tree's tapered trunks, however far
# from the change. Every other net's wire is copied first, and a rerouted
# one gets its copy back unless its old wire comes within a micron of a
# wire that the change needed. That rule is applied again to each net kept
# as rerouted, so that no restored wire meets a new one.
set touched [dict create]
foreach net $touched_nets {
  dict set touched $net 1
}
set saved {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched $net] || [$net getWire] eq "NULL"} {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  lappend saved $net $copy
}

set drc_report $eco_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set drc_count [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
puts "$stage drc_count $drc_count"

proc same_wire {first second} {
  if {[$first length] != [$second length]} {
    return 0
  }
  for {set index 0} {$index < [$first length]} {incr index} {
    if {[$first getOpcode $index] != [$second getOpcode $index]
        || [$first getData $index] != [$second getData $index]} {
      return 0
    }
  }
  return 1
}

# Boxes of a wire's segments and vias, each with its layer, or "via"
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc boxes_near {first second margin} {
  foreach a $first {
    lassign $a layer_a ax0 ay0 ax1 ay1
    foreach b $second {
      lassign $b layer_b bx0 by0 bx1 by1
      if {$layer_a ne $layer_b && $layer_a ne "via" && $layer_b ne "via"} {
        continue
      }
      if {$ax0 - $margin < $bx1 && $bx0 < $ax1 + $margin
          && $ay0 - $margin < $by1 && $by0 < $ay1 + $margin} {
        return 1
      }
    }
  }
  return 0
}

# The copies belong to no net until one is attached, and each call on
# one warns of that.
suppress_message ODB 62
set rerouted {}
foreach {net copy} $saved {
  if {[same_wire [$net getWire] $copy]} {
    odb::dbWire_destroy $copy
  } else {
    lappend rerouted $net $copy
  }
}

set margin [[ord::get_db_tech] getDbUnitsPerMicron]
set needed {}
foreach net $touched_nets {
  lappend needed {*}[wire_boxes [$net getWire]]
}
set kept {}
set growing 1
while {$growing} {
  set growing 0
  set waiting {}
  foreach {net copy} $rerouted {
    if {[boxes_near [wire_boxes $copy] $needed $margin]} {
      lappend kept $net
      lappend needed {*}[wire_boxes [$net getWire]]
      odb::dbWire_destroy $copy
      set growing 1
    } else {
      lappend waiting $net $copy
    }
  }
  set rerouted $waiting
}
foreach {net copy} $rerouted {
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
  puts "$stage wire_restored [$net getName]"
}
foreach net $kept {
  puts "$stage wire_rerouted [$net getName]"
}
unsuppress_message ODB 62
puts "$stage wires_restored [expr {[llength $rerouted] / 2}]"
puts "$stage nets_rerouted [expr {[llength $touched_nets] + [llength $kept]}]"

set antenna_count [check_antennas -report_file $eco_dir/eco_antennas.rpt]
puts "$stage antenna_count $antenna_count"
if {$drc_count > 0 || $antenna_count > 0} {
  error "$drc_count routing and $antenna_count antenna violations after the ECO route"
}

# The database is written ahead of any extraction, which drops the
# router's patches.
write_db $eco_dir/eco.odb
