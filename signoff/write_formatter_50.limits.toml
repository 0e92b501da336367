kind = "block"
kit = "ihp-sg13g2"
cells = 22000                  # twice the planned 11,000 placed cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; each partition holds the other half

[routing]
top_layer = "TopMetal1"        # top signals up to TopMetal1
top_supply_layer = "TopMetal2" # TopMetal2 carries power

[timing]
max_delay_ns = 6.5             # bound on every crossing and asynchronous input, under the 6.666 ns period of write clock A

# Host clock, 125 MHz, 3% setup uncertainty
[[timing.clock]]
name = "host_clk"
modes = ["band_a", "band_b"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# Write clock A, 150 MHz in the faster speed grade, high band
[[timing.clock]]
name = "wclk_a"
modes = ["band_a", "band_b"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.20]

# Write clock B, 100 MHz, low band
[[timing.clock]]
name = "wclk_b"
modes = ["band_a", "band_b"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Muxed and forwarded write clocks in each band
[[timing.clock]]
name = "*"
modes = ["band_a"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "*"
modes = ["band_b"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Scan shift, 25 MHz tester clock
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Host ingress stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["band_a", "band_b"]
input_ns = [0.4, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# Return stream, west edge
[[timing.port]]
name = "m_axis_*"
modes = ["band_a", "band_b"]
input_ns = [0.4, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# PHY slots, east edge, valid from 1.6 ns before to 0.8 ns after each rising edge of the forwarded clock
[[timing.port]]
name = "phy*_slot*"
modes = ["band_a", "band_b"]
output_ns = [-0.8, 1.6]
against = "pin"
load_ff = 20

# Forwarded clocks see the same receiver load as their data
[[timing.port]]
name = "phy*_fwd_clk"
load_ff = 20

# Every other port, clocks and test ports included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained workload, 16 tracks at two bit cells per write-clock cycle (4.8 Gb/s at 150 MHz)
[[goal]]
figure = "bench_bit_cell_rate"
min = 32

# Outline of release 5.0, the four 512-word partitions of release 4.0 in two rows for a region 3,100 um tall, no larger than release 4.0's outline goal
[[goal]]
figure = "die_area_um2"
max = 8762000
