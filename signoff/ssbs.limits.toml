kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_64x256 = 2.0
fakeram_256x128 = 0.6

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
uncertainty_ns = [0.12, 0.12]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.069

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["smp_valid", "smp_data", "ssb_strobe"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["pt_in_valid", "pt_in_data"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["pt_out_valid", "pt_out_data"]
modes = ["func"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 1.6]

# PORTS, SCAN
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# EVERY PORT
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_segments_per_sample"
min = 72

# OUTLINE
# Fixed at RTL freeze: a 2:1 core of 582 rows (314.28 x 157.14 um) at 53% utilization, inside a
# 318.60 x 161.46 um die.
[[goal]]
figure = "die_area_um2"
min = 51441.0
max = 51441.3
