# ============================================================================
# chip_mbist.sdc
# Chip top, memory BIST mode at full speed
# ============================================================================

# ============================================================================
# Clock clk_core
# ============================================================================

create_clock -name clk_core -period 9.775 [get_ports clk_core]

# ============================================================================
# Clock clk_smp and the forwarded sample clocks
# ============================================================================

# Defined on the buffer after the divider flop, because a generated clock
# on the divider's own output stops the tree builder
create_generated_clock -name clk_smp -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_smp_clk_buf.u_cell/X]

create_generated_clock -name clk_fe_a -source [get_pins u_smp_clk_buf.u_cell/X] \
  -divide_by 1 [get_ports fe_a_clk]
create_generated_clock -name clk_fe_b -source [get_pins u_smp_clk_buf.u_cell/X] \
  -divide_by 1 [get_ports fe_b_clk]

# ============================================================================
# Clock clk_spi
# ============================================================================

create_clock -name clk_spi -period 50.0 [get_ports spi_sclk]

# ============================================================================
# Margins
# ============================================================================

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

# Functional clocks and the reset synchronizer, not the scan bypasses
set_case_analysis 0 [get_ports test_mode]

# The SPI clock mux passes spi_sclk here. Its test clock arc is disabled as
# well, because OpenSTA's clock search ignores the case value on the select
# and would put clk_core on every SPI flop too.
set_disable_timing -from A1 -to X [get_cells u_spi_slave.u_clock_mux.u_cell]

# Shift is off. The shift SDC times the chains.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Ports: drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# Front-end interface
# ============================================================================

# Every port has a pad, so each budget counts from its reference clock at
# that clock's own pin, and no register is referenced.
set_input_delay -clock clk_fe_a -max 18.0 [get_ports {fe_a_i[*] fe_a_q[*]}]
set_input_delay -clock clk_fe_a -min 2.0  [get_ports {fe_a_i[*] fe_a_q[*]}]
set_input_delay -clock clk_fe_b -max 18.0 [get_ports {fe_b_i[*] fe_b_q[*]}]
set_input_delay -clock clk_fe_b -min 2.0  [get_ports {fe_b_i[*] fe_b_q[*]}]

# Samples launched at a sample clock edge are captured by clk_core registers
# enabled only in the third core cycle after it, so setup is checked at the
# third core edge and hold at the launching edge. capture_slot_check asserts
# the capture slot.
set_multicycle_path -setup -end 3 -from [get_clocks {clk_fe_a clk_fe_b}] -to [get_clocks clk_core]
set_multicycle_path -hold -end 2 -from [get_clocks {clk_fe_a clk_fe_b}] -to [get_clocks clk_core]

# irq and epoch change only at the core edge one cycle after the divider
# edge, and the front-end samples them at its next clock edge, three core
# cycles later. Setup is timed over those three cycles, and hold against
# the front-end edge one core cycle before the launch. epoch_launch_check
# and the testbench's pad monitor assert the launch cycle.
set_multicycle_path -setup -start 3 -from [get_clocks clk_core] -to [get_clocks clk_fe_a]
set_multicycle_path -hold -start 3 -from [get_clocks clk_core] -to [get_clocks clk_fe_a]

set_output_delay -clock clk_fe_a -max 20.0 [get_ports {irq epoch}]
set_output_delay -clock clk_fe_a -min 0.0  [get_ports {irq epoch}]

# The sample clock ports take the budget of every other port. Their path is
# the clock itself, so nothing is timed against it, but check_setup then
# counts no port unconstrained.
set_output_delay -clock clk_core -max 2.0 [get_ports {fe_a_clk fe_b_clk}]
set_output_delay -clock clk_core -min 0.0 [get_ports {fe_a_clk fe_b_clk}]

# ============================================================================
# Host interface
# ============================================================================

# MOSI and select change on the SCLK falling edge
set_input_delay -clock clk_spi -clock_fall -max 22.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -clock_fall -min 0.0  [get_ports {spi_mosi spi_cs_n}]

# MISO is launched on the falling edge and sampled on the next rising edge
set_output_delay -clock clk_spi -max 5.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# A command crosses into clk_core as a request toggle through two flops,
# and its held command, address and data are first used at the core edge
# after the second flop. They are bounded to those two core periods, less
# 0.5 ns for skew between the synchronizer and the registers that use them.
set_max_delay 19.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]

# Read data returns held behind a ready toggle that crosses two SCLK flops,
# and the core reset clears the frame-valid flag. One core period bounds
# both, far inside the SPI clock's 50 ns.
set_max_delay 9.775 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]

# Hold between the two is meaningless for such crossings
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# ============================================================================
# Reset
# ============================================================================

set_input_delay -clock clk_core -max 2.0 [get_ports rst_n]
set_input_delay -clock clk_core -min 0.0 [get_ports rst_n]

# rst_n is asynchronous and reaches in this mode the reset synchronizer,
# whose two flops resolve its release, and the clear of the SPI frame
# valid flag. The paths are bounded to one core period, as the
# asynchronous crossings above are, so that both flops see the release
# within one cycle of each other, and the flag's release comes before the
# first SCLK edge of a frame that begins after the core's release (make
# check-reset-release times it). Hold means nothing for them. A bound of
# 5.0 ns (up to commit 5f6885b) had no reason of its own and left the
# shift mode's removal at the same clear pins a window of 0.031 ns at the
# fast corner (runs/chip_eco_modes.rst, section 4).
set_max_delay 9.775 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Test and BIST ports
# ============================================================================

set_input_delay -clock clk_core -max 2.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]

set_output_delay -clock clk_core -max 2.0 [get_ports {bist_pass bist_fail scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {bist_pass bist_fail scan_out[*]}]
