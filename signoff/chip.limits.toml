# ----------------------------------------------------------------------------
# chip.limits.toml
# NANYUKI-HDG chip sign-off limits
# ----------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Twice the top level's own estimate of 14,000 cells, partitions excluded
cells = 28000

# Static drop is 3% per rail, 1% inside a partition and 2% at the top
[limits]
ir_drop_pct = 2.0

# Signals on Metal1 to Metal5, ring and grid on TopMetal1 and TopMetal2
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# ============================================================================
# Clocks
# ============================================================================

# Core clock, 100x the C/A chip rate
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "mbist"]
period_ns      = 9.775
uncertainty_ns = [0.05, 0.3]

# Sample clock at core/4 and its two forwarded copies
[[timing.clock]]
name           = ["clk_smp", "clk_fe_a", "clk_fe_b"]
modes          = ["func", "mbist"]
period_ns      = 39.1
uncertainty_ns = [0.05, 0.3]

# Host SPI clock, asynchronous, up to 20 MHz
[[timing.clock]]
name           = ["clk_spi"]
modes          = ["func", "mbist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.3]

# Scan shift at 25 MHz on the core clock pad
[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# Divided and forwarded clocks, where the shift constraints define them
[[timing.clock]]
name           = ["clk_smp", "clk_fe_a", "clk_fe_b"]
modes          = ["shift"]
period_ns      = 160.0
uncertainty_ns = [0.05, 0.3]
optional       = true

[[timing.clock]]
name           = ["clk_spi"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.3]
optional       = true

# ============================================================================
# Ports, at the pad pins
# ============================================================================

# Front-end data, valid 18 ns after the sample clock leaves, held 2 ns
[[timing.port]]
name     = ["fe_a_i*", "fe_a_q*", "fe_b_i*", "fe_b_q*"]
modes    = ["func", "mbist"]
input_ns = [2.0, 18.0]

# MOSI and select, valid 22 ns after the SCLK falling edge
[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["func", "mbist"]
input_ns = [0.0, 22.0]

# MISO valid 20 ns after SCLK falls, sampled on the next rising edge at 20 MHz
[[timing.port]]
name      = ["spi_miso"]
modes     = ["func", "mbist"]
output_ns = [0.0, 5.0]

# Interrupt and epoch strobe, against the sample clock
[[timing.port]]
name      = ["irq", "epoch"]
modes     = ["func", "mbist"]
output_ns = [0.0, 20.0]

# Every other port at full speed
[[timing.port]]
name      = ["*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000.0

# Every port during scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000.0

# ============================================================================
# Throughput and fixed latencies, as the testbench measures them
# ============================================================================

# Cycles from a prompt dump until the channel's samples use the new offset
[[goal]]
figure = "bench_offset_latency_cycles"
max    = 10

# Cycles from the epoch to the best bin, beyond (channels - 1) x 1,024
[[goal]]
figure = "bench_bestbin_overhead_cycles"
max    = 700

# Sweep cycles for each double difference, one pair-bin per cycle
[[goal]]
figure = "bench_sweep_cycles_per_pair"
max    = 1024

# Cycles for the memory BIST of all seven macros
[[goal]]
figure = "bench_mbist_cycles"
max    = 15000

# ============================================================================
# Outline
# ============================================================================

# Derived at RTL freeze from 56% utilization of the measured area of every
# level and SRAM, plus the pad ring: 2,600 x 2,600 um
[[goal]]
figure = "die_area_um2"
max    = 6760000
