kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the planned 18,000 placed cells of a partition with its 512-word FIFOs, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the top holds the other half

[routing]
top_layer = "Metal5"           # partition signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

[timing]
max_delay_ns = 6.5             # bound on every crossing and asynchronous input, under the 6.666 ns period of write clock A

# Host clock, 125 MHz, 3% setup uncertainty
[[timing.clock]]
name = "host_clk"
modes = ["band_a", "band_b"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# Muxed write clock on band A, 150 MHz in the faster speed grade, 3% setup uncertainty
[[timing.clock]]
name = "wclk"
modes = ["band_a"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.20]

# Muxed write clock on band B, 100 MHz
[[timing.clock]]
name = "wclk"
modes = ["band_b"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Forwarded clock and any other clock derived from the write clock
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

# Scan shift, 25 MHz tester clock on every clock pin
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline of RTL freeze with the 512x32 FIFOs (1,261.92 x 1,459.08 um die)
[[goal]]
figure = "die_area_um2"
max = 1842000
