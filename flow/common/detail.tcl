# ============================================================================
# detail.tcl
# Antenna repair, fill, detailed route and extraction
# ============================================================================

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Diodes need room, so the fill comes out for each further round.
proc route_details {stage} {
  global build fill_cells
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement $fill_cells
  global_connect

  set drc_report $build/${stage}_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr rounds
  }
  check_antennas -report_file $build/${stage}_antennas.rpt

  set drc_text [read [open $drc_report]]
  puts "$stage drc_count [regexp -all -line {^\s*violation type} $drc_text]"
  puts "$stage antenna_rounds $rounds"
}

# The platform's rules are nominal. Capacitance is scaled by 1.12 at the
# slow corner and 0.88 at the fast one, as sign-off does, so that repair
# sees the slow corner's longer wires.
proc extract_corners {spef} {
  global process_corner_defined
  if {![info exists process_corner_defined]} {
    define_process_corner -ext_model_index 0 nominal
    set process_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  # adjust_rc scales the extracted values by an absolute factor, and the
  # factor outlives the next extraction, so the typical corner comes last.
  # Relative steps here gave 0.786 at the fast corner and 1.136 at the
  # typical one, and 0.986 at the slow corner of a second extraction in
  # one session (commit 7c11e81).
  foreach {corner factor} {slow 1.12 fast 0.88 typ 1.0} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    set corner_spef [file rootname $spef]_$corner.spef
    write_spef $corner_spef
    read_spef -corner $corner $corner_spef
  }
}
