# ============================================================================
# mirror.tcl
# Cell mirroring for wire length, in a fixed order
# ============================================================================

# optimize_mirroring takes its candidates from nets sorted by wire length
# out of a map keyed by address, so nets of equal length come in an order
# that changes from run to run, and so does the greedy result (4,238 and
# 4,237 cells mirrored in two runs of the correlator's place stage of
# commit 58a020a). This pass makes the same moves with ties broken by
# net name: nets longest first, each candidate cell with a pin on its
# net's box edge, mirrored about its y axis unless its nets grow longer.
proc net_length {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

proc mirror_length {inst} {
  set length 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists ::mirror_nets([$net getName])]} {
      incr length [net_length $net]
    }
  }
  return $length
}

proc mirror_cells {stage} {
  array unset ::mirror_nets
  set block [ord::get_db_block]

  # Nets longest first, by name within one length
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] > 100} {
      continue
    }
    set ::mirror_nets([$net getName]) 1
    lappend nets [list [net_length $net] [$net getName] $net]
  }
  set nets [lsort -integer -decreasing -index 0 [lsort -index 1 $nets]]

  # Candidates with a pin on their net's box edge
  set candidates {}
  array set seen {}
  foreach entry $nets {
    set net [lindex $entry 2]
    set box [$net getTermBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[info exists seen($name)] || ![$inst isCore]
          || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == [$box xMin] || $x == [$box xMax]
                     || $y == [$box yMin] || $y == [$box yMax])} {
        set seen($name) 1
        lappend candidates $inst
      }
    }
  }

  # Greedy mirroring about the y axis
  set flip {R0 MY MY R0 MX R180 R180 MX}
  set length_before 0
  foreach entry $nets {
    incr length_before [lindex $entry 0]
  }
  set mirrored 0
  foreach inst $candidates {
    set before [mirror_length $inst]
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flip $orient]
    if {[mirror_length $inst] > $before} {
      $inst setLocationOrient $orient
    } else {
      incr mirrored
    }
  }
  set length_after 0
  foreach entry $nets {
    incr length_after [net_length [lindex $entry 2]]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "%s mirrored %d of %d candidates, net length %.1f -> %.1f um" $stage \
          $mirrored [llength $candidates] [expr {double($length_before) / $dbu}] \
          [expr {double($length_after) / $dbu}]]
}
