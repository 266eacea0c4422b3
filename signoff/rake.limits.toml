# Winterset-RAKE: the specification's limits for the level rake

kind = "block"
kit = "ihp-sg13g2"

# planned 31,000 cells at eight fingers; ceiling at twice that. Measured at the RTL freeze:
# 55,075 synthesised cells at six fingers, the lowest accepted count, which the ceiling holds
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[timing]
max_delay_ns = 7.233

# functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.233
uncertainty_ns = [0.05, 0.217]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# west, despreader port
[[timing.port]]
name = ["desp_*"]
modes = ["func"]
input_ns = [0.0, 4.70]
output_ns = [0.0, 4.70]

# east, demapper port
[[timing.port]]
name = ["comb_*"]
modes = ["func"]
input_ns = [0.0, 3.26]
output_ns = [0.0, 3.26]

# south, AHB-Lite on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# south, slot strobe and feedback bit
[[timing.port]]
name = ["slot_*", "fbi_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# any other port in functional mode, such as scan outputs
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latency of the sustained workload
[[goal]]
figure = "bench_accepted_pairs_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

# outline fixed at RTL freeze: the base die, 2,292.00 x 1,432.62 um, which is the final
# outline at 55% starting utilisation plus the north strip
[[goal]]
figure = "die_area_um2"
max = 3283566
