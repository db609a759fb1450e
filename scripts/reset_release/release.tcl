# ============================================================================
# release.tcl
# Frame valid release against a frame's first SCLK edge
# ============================================================================

set mode   $::env(RELEASE_MODE)
set corner $::env(RELEASE_CORNER)
set out    $::env(RELEASE_OUT)
set_thread_count $::env(THREADS)

# A frame may begin just after core edge R, the edge at which the core
# leaves reset, with its first SCLK rising edge 3 ns after spi_cs_n falls
# (interface, SPI timing). Times count from R at the clk_core pad.
set lead 3.0

# The latest rise of rst_n that still gives R reaches the synchronizer's
# first stage at its capture edge plus the removal window, which is under
# 0.03 ns in every corner's Liberty for the cell.
set removal_allowance 0.1

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# ----------------------------------------------------------------------------
# Design of one corner
# ----------------------------------------------------------------------------

set corner_key [string toupper $corner]
read_liberty $::env(LIB_$corner_key)
foreach lib $::env(MACRO_LIBS_$corner_key) {
  read_liberty $lib
}
read_db $::env(RELEASE_DB)
source flow/common/vias.tcl

if {$::env(RELEASE_SPEF) ne ""} {
  set_cut_resistances
  read_spef $::env(RELEASE_SPEF)
  set parasitics "extracted, $::env(RELEASE_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_cut_resistances
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc constraints/chip_$mode.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_core] period]

# ----------------------------------------------------------------------------
# Flag and its release sources
# ----------------------------------------------------------------------------

set flags [get_cells -quiet -filter "name =~ u_spi_slave.frame_valid*" *]
if {[llength $flags] != 1} {
  error "wanted one frame valid flop, found [llength $flags]"
}
set clear [get_pins -of_objects $flags -filter "lib_pin_name == RESET_B"]
if {[llength $clear] != 1} {
  error "no RESET_B pin on [get_full_name $flags]"
}
set first_stage {}
foreach cell [get_cells -quiet -filter "name =~ u_reset_sync.stage1*" *] {
  if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]] == 1} {
    lappend first_stage $cell
  }
}
if {[llength $first_stage] != 1} {
  error "wanted one reset synchronizer first stage, found [llength $first_stage]"
}
set first_clock [get_pins -of_objects $first_stage -filter "lib_pin_name == CLK"]

# A register's paths start at its output pin, and are bounded here from
# its clock pin, so that the launch counts its clock latency.
set sources {}
foreach path [find_timing_paths -to $clear -path_delay max -group_path_count 50 \
                -endpoint_path_count 50 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  set name [get_full_name $start]
  if {$name ne "rst_n"} {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] \
                     -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 1} {
      set name [get_full_name $clock_pin]
    }
  }
  if {[lsearch -exact $sources $name] < 0} {
    lappend sources $name
  }
}
if {[llength $sources] == 0} {
  error "no timed path into [get_full_name $clear]"
}

# Read after the search above, which builds the timing graph
set first_latency [get_property $first_clock arrival_max_rise]

# ----------------------------------------------------------------------------
# Each source against the SCLK edge
# ----------------------------------------------------------------------------

# The rise of rst_n at the pad releases the flag at once. The
# synchronizer's second stage releases it at R, the first stage one edge
# earlier. The bound on each path replaces the SDC's and counts clock
# latency at both ends, so its slack is the margin before the SCLK edge,
# recovery included.
foreach name $sources {
  if {$name eq "rst_n"} {
    set launch [expr {-$period + $first_latency + $removal_allowance}]
    set_input_delay -clock clk_core -max $launch [get_ports rst_n]
    set_max_delay $lead -from [get_ports rst_n] -to $clear
  } elseif {[string match "u_reset_sync.stage2*" $name]} {
    set launch 0.0
    set_max_delay $lead -from [get_pins $name] -to $clear
  } elseif {[string match "u_reset_sync.stage1*" $name]} {
    set launch [expr {-$period}]
    set_max_delay [expr {$lead + $period}] -from [get_pins $name] -to $clear
  } else {
    fail "$mode $corner: release source $name is neither rst_n nor a reset synchronizer stage"
    continue
  }
  if {$name eq "rst_n"} {
    set from [get_ports rst_n]
  } else {
    set from [get_pins $name]
  }
  set paths [find_timing_paths -from $from -to $clear -path_delay max]
  if {[llength $paths] != 1} {
    fail "$mode $corner: no timed path from $name"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "release %s %s %s launch %.3f slack %.3f" $mode $corner $name $launch $slack]
  if {$slack < 0} {
    fail [format "%s %s: the flag's release from %s comes %.3f ns after the SCLK edge allows" \
            $mode $corner $name [expr {-$slack}]]
  }
}

set report $out/release_${mode}_$corner.rpt
report_checks -to $clear -path_delay max -group_path_count 10 -endpoint_path_count 10 \
  -unique_paths_to_endpoint -format full_clock_expanded -fields {slew capacitance} \
  -digits 3 > $report
puts "release $mode $corner parasitics $parasitics, report $report"

if {[llength $failures] > 0} {
  puts "RELEASE FAIL $mode $corner"
  exit 1
}
puts "RELEASE PASS $mode $corner"
