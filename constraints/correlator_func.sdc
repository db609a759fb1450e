# ============================================================================
# correlator_func.sdc
# Correlator partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock clk_core
# ============================================================================

create_clock -name clk_core -period 9.775 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# Shift is off in this mode. The shift SDC times the chains.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Ports: drivers and loads
# ============================================================================

# An output drives about 1 mm of the top's wiring and a repeater. The
# pads' 10 pF would lie beyond the Liberty limit of every cell.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.2 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# The top launches every input from a register and captures every output
# in one. A budget is that register's clock-to-output (0.5 ns) or setup
# (0.2 ns) at the slow corner, plus buffered wire at 0.6 ns/mm over the
# distance in the top's floorplan and 0.5 ns for the top's placement,
# rounded up to 0.5 ns, plus 0.3 ns for the top's clock skew at that
# register. Minimum input delays are the fast-corner clock-to-output of
# the launching register (0.1 ns), and minimum output delays the hold
# time of the capturing one (0 ns), each less 0.05 ns for the top's
# clock skew at the fast corner.
#
# The budgets count from the mean clock arrival at this partition's
# registers, and the top's registers on these paths stand around that
# mean: on the clean runs of commit 7c11e81 they spread over 0.1 ns at
# the fast corner, while budgets without a skew term allowed only the
# partition's 0.05 ns hold margin on either side. With the skew terms a
# top register may launch late or capture early by 0.8 ns at the slow
# corner, and launch early or capture late by 0.1 ns at the fast one
# (the skew term and the hold margin); the flat timing check holds these
# bounds.
set outside [at_mean_arrival clk_core]

# Sample bus from sample_capture at the west end of the band, 1.6 mm
set sample_inputs [get_ports {sample[*] slot[*] run[*] restart[*]}]
set_input_delay {*}$outside -max 2.3 $sample_inputs
set_input_delay {*}$outside -min 0.05 $sample_inputs

# Configuration from the register file through the east passage, 2.4 mm
set config_inputs [get_ports {config_valid config_channel[*] config_field[*] config_data[*]}]
set_input_delay {*}$outside -max 2.8 $config_inputs
set_input_delay {*}$outside -min 0.05 $config_inputs

# Offsets from the slave loop's output register beside each copy, 0.5 mm
set offset_inputs [get_ports {offset_valid offset_channel[*] offset_value[*]}]
set_input_delay {*}$outside -max 1.8 $offset_inputs
set_input_delay {*}$outside -min 0.05 $offset_inputs

# Dump handshake from the slave loop's arbiter, 1.0 mm
set_input_delay {*}$outside -max 2.3 [get_ports dump_ready]
set_input_delay {*}$outside -min 0.05 [get_ports dump_ready]

# Reset from the core synchronizer across 2.4 mm, with 0.5 ns of buffer
# tree, released synchronously
set_input_delay {*}$outside -max 3.3 [get_ports rst_n]
set_input_delay {*}$outside -min 0.05 [get_ports rst_n]

# Scan input from the copy to the west, held by the shift enable here
set_input_delay {*}$outside -max 2.3 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.05 [get_ports {scan_in[*]}]

# Dump records and loop latency to the slave loop's input register, 1.0 mm
set loop_outputs [get_ports {dump_valid dump_channel[*] dump_epoch[*] dump_data[*] latency_valid latency_value[*]}]
set_output_delay {*}$outside -max 1.8 $loop_outputs
set_output_delay {*}$outside -min -0.05 $loop_outputs

# Scan output to the copy to the east
set_output_delay {*}$outside -max 2.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.05 [get_ports {scan_out[*]}]
