# ============================================================================
# views.tcl
# Liberty timing view of one corner
# ============================================================================

set build  $::env(BUILD)
set top    $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# One corner only
# ----------------------------------------------------------------------------

# With a second corner loaded, write_timing_model gives every view the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner_key [string toupper $corner]
read_liberty $::env(LIB_$corner_key)
foreach lib $::env(MACRO_LIBS_$corner_key) {
  read_liberty $lib
}
read_db $build/final.odb
source flow/common/vias.tcl
set_cut_resistances

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's rules are nominal. Capacitance is scaled by 1.12 at the
# slow corner and 0.88 at the fast one, as sign-off does.
set cap_factor [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -cc_factor $cap_factor -gndc_factor $cap_factor
write_spef $build/views_$corner.spef
read_spef $build/views_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The functional SDC is read without set_driving_cell, which would add
# the port driver's delay to every arc of the view.
set func_sdc [lindex $::env(SDC_FILES) 0]
set source [open $func_sdc]
set text [read $source]
close $source
set view_sdc $build/views_$corner.sdc
set sink [open $view_sdc w]
puts $sink "# Written by flow/common/views.tcl from $func_sdc, set_driving_cell left out"
puts $sink [regsub -all -line {^set_driving_cell .*$} $text ""]
close $sink

set ::clock_tree_built 1
read_sdc $view_sdc

# The shift enable is released so that the view also holds the scan
# arcs that the top's shift mode times.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# The mean late arrival of the clock's rising edge at the level's
# registers, from its clock port, for a top that places its own registers
# against this block's (flow/chip/eco_clocks.tcl); the flat timing check
# measures insertion delay the same way. The view itself holds only the
# earliest and latest register.
set late {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  lappend late [get_property $pin arrival_max_rise]
}
if {[llength $late] == 0} {
  error "no clk_core register in $top"
}
set clock_file [open $build/${top}_${corner}_clock.txt w]
puts $clock_file "# Written by flow/common/views.tcl: mean late clk_core insertion delay in ns at the $corner corner"
puts $clock_file [format %.4f [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]]
close $clock_file

puts "view $corner setup_wns [format %.3f [sta::worst_slack -max]]"
puts "view $corner hold_wns [format %.3f [sta::worst_slack -min]]"
write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib
