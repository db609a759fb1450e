# ============================================================================
# cts.tcl
# Clock tree, timing repair and legalisation
# ============================================================================

source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/mirror.tcl

read_db $build/place.odb
set_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use_cells

set func_sdc [lindex $::env(SDC_FILES) 0]
read_sdc_checked $func_sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on the tree too, so leaf clusters
# take at most eight sinks.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Fanout of the gated trees
# ----------------------------------------------------------------------------

# Where a gated tree's branches are shorter than the buffer spacing, the
# tree builder leaves its branch points unbuffered and one buffer can drive
# up to 32 pins. Such loads are split into groups of at most eight by
# location, each behind a buffer of its own.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]

proc split_loads {loads axis} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set next [expr {1 - $axis}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $next] \
            [split_loads [lrange $sorted $half end] $next]]
}

set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set group_index 0
  foreach group [split_loads $loads 0] {
    set name [$inst getName]_split_$group_index
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr group_index
    incr split_count
  }
}
puts "cts fanout_split_buffers $split_count"
global_connect

# Port budgets count from the mean register arrival once the tree is
# built, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
read_sdc_checked $func_sdc
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
detailed_placement
report_macro_clocks cts_tree

# ----------------------------------------------------------------------------
# Level's own tree edits
# ----------------------------------------------------------------------------

if {[file exists $level_dir/cts_tree.tcl]} {
  source $level_dir/cts_tree.tcl
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
mirror_cells cts
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
report_macro_clocks cts

global_connect
write_db $build/cts.odb
