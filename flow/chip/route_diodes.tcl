# ============================================================================
# route_diodes.tcl
# Diodes at the partition boundary
# ============================================================================

# The partition's abstract carries no antenna area, so check_antennas at
# this level sees neither the gates behind its inputs nor its own wires up
# to its outputs. Each partition input gets a diode beside its pin, and
# each gate that a partition output drives gets one beside the gate. The
# ports need none, since each reaches only its pad.
set diode_count 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "nanyuki_correlator"} {
    continue
  }
  set prefix [regsub -all {[^A-Za-z0-9]+} [$partition getName] _]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $block $diode_master $net ${prefix}_diode_$pin \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      incr diode_count
      continue
    }
    set load_index 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getInst] isBlock]} {
        continue
      }
      add_diode $block $diode_master $net ${prefix}_diode_${pin}_$load_index \
        {*}[[$load getInst] getLocation]
      incr diode_count
      incr load_index
    }
  }
}
puts "route partition_diodes $diode_count"
