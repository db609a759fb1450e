# ============================================================================
# pad_ring.tcl
# Chip pad ring, corners, I/O filler and bond pads
# ============================================================================

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# I/O rows, 70 um seal ring offset plus the 70 um bond pad
set io_offset [expr {70 + 70}]
make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite \
  -offset $io_offset

# ============================================================================
# Pad order
# ============================================================================

# Rows run west to east and south to north, so the west and east lists are
# written south first. Core pairs sit next to the logic that draws most
# current, and each I/O pair sits among the outputs it feeds. A supply pad
# never abuts another pad, because the kit's supply pads break spacing rules
# where they touch a neighbour, so place_pads spreads them with filler between.

# West, front-end data, north to south fe_a_i1 .. fe_b_q0. The pads are all
# inputs, and the supplies part the two antennas' data.
set west_pads {
  u_pad_fe_b_q0.u_pad
  u_pad_fe_b_q1.u_pad
  u_pad_fe_b_i0.u_pad
  u_pad_fe_b_i1.u_pad
  u_pad_iovss_west.u_pad
  u_pad_vss_west.u_pad
  u_pad_vdd_west.u_pad
  u_pad_iovdd_west.u_pad
  u_pad_fe_a_q0.u_pad
  u_pad_fe_a_q1.u_pad
  u_pad_fe_a_i0.u_pad
  u_pad_fe_a_i1.u_pad
}

# North, west to east. The I/O pair flanks the two sample clock outputs, which
# switch together into 10 pF all the time. Both core pairs stand over the
# partitions, and they shield the core clock input.
set north_pads {
  u_pad_fe_a_clk.u_pad
  u_pad_iovdd_north.u_pad
  u_pad_iovss_north.u_pad
  u_pad_fe_b_clk.u_pad
  u_pad_vdd_north.u_pad
  u_pad_vss_north.u_pad
  u_pad_clk_core.u_pad
  u_pad_vss_north2.u_pad
  u_pad_vdd_north2.u_pad
  u_pad_rst_n.u_pad
  u_pad_irq.u_pad
  u_pad_epoch.u_pad
}

# East, north to south spi_sclk .. scan_en. The core pair stands next to the
# SPI inputs, where the frame logic belongs, and the I/O pair stands among
# the three outputs.
set east_pads {
  u_pad_scan_en.u_pad
  u_pad_test_mode.u_pad
  u_pad_bist_fail.u_pad
  u_pad_iovss_east.u_pad
  u_pad_iovdd_east.u_pad
  u_pad_bist_pass.u_pad
  u_pad_spi_miso.u_pad
  u_pad_vss_east.u_pad
  u_pad_vdd_east.u_pad
  u_pad_spi_mosi.u_pad
  u_pad_spi_cs_n.u_pad
  u_pad_spi_sclk.u_pad
}

# South, west to east. The core pair faces the score banks and engine, the
# I/O pair sits among the scan outputs.
set south_pads {
  u_pad_scan_in0.u_pad
  u_pad_scan_in1.u_pad
  u_pad_scan_in2.u_pad
  u_pad_scan_in3.u_pad
  u_pad_vdd_south.u_pad
  u_pad_vss_south.u_pad
  u_pad_scan_out0.u_pad
  u_pad_scan_out1.u_pad
  u_pad_iovdd_south.u_pad
  u_pad_iovss_south.u_pad
  u_pad_scan_out2.u_pad
  u_pad_scan_out3.u_pad
}

# ============================================================================
# Placement
# ============================================================================

place_pads -row IO_WEST {*}$west_pads
place_pads -row IO_NORTH {*}$north_pads
place_pads -row IO_EAST {*}$east_pads
place_pads -row IO_SOUTH {*}$south_pads

place_corners sg13g2_Corner

set io_fillers {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# Bond pads outside each pad, over the 70 um reserved for them
set pad_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_cells

# ============================================================================
# Port terminals
# ============================================================================

# The bond pads take the ports on TopMetal2, above the signal layers. Each
# port is moved onto the Metal5 shape of its own pad's pin, a terminal of
# the pad cell itself, so that every signal stays on Metal5 and below. The
# bond pads, the pad pins and the supply terminals are not changed.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pad_iterm ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "pad"} {
      set pad_iterm $iterm
    }
  }
  if {$pad_iterm eq ""} {
    error "port [$bterm getName] reaches no pad pin"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set transform [[$pad_iterm getInst] getTransform]
  set shapes 0
  foreach mpin [[$pad_iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $metal5} {
        continue
      }
      set lower [odb::Point pad_pin_lower [$box xMin] [$box yMin]]
      set upper [odb::Point pad_pin_upper [$box xMax] [$box yMax]]
      $transform apply $lower
      $transform apply $upper
      set xs [lsort -integer [list [$lower x] [$upper x]]]
      set ys [lsort -integer [list [$lower y] [$upper y]]]
      odb::dbBox_create $bpin $metal5 [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "pad pin of [$bterm getName] has no Metal5 shape"
  }
  $bpin setPlacementStatus FIRM
}

remove_io_rows
