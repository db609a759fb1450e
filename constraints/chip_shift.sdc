# ============================================================================
# chip_shift.sdc
# Chip top, scan mode at 25 MHz
# ============================================================================

# test_mode puts every flop on clk_core, the SPI domain included, and hands
# reset to the tester. scan_en is left free, so both shift and capture are
# timed at the tester's rate.

# ============================================================================
# Clock clk_core
# ============================================================================

create_clock -name clk_core -period 40.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ============================================================================
# Mode
# ============================================================================

# Test clock select and reset bypass
set_case_analysis 1 [get_ports test_mode]

# The tester holds spi_cs_n low through scan, since a high select clears
# the SPI frame registers and would cut every chain through them. Its clear
# therefore never switches in this mode.
set_case_analysis 0 [get_ports spi_cs_n]

# ============================================================================
# Ports: drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# The sample clocks are plain outputs of the divider flop here, and the
# tester drives and strobes every other port against clk_core, SCLK too.
set inputs [all_inputs -no_clocks]

set_input_delay -clock clk_core -max 10.0 $inputs
set_input_delay -clock clk_core -min 0.0  $inputs

set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0  [all_outputs]
