# Siracusa-MRC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                    # ceiling: twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.5                # top share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695                # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 17.39                # 57.5 MHz, generated from clk
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 61.09                # 16.368 MHz, asynchronous
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                 # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "smp_data*"
modes = ["func"]
input_ns = [0.0, 27.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "epoch_ms"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_sample_cycles"   # FIGURE sample_cycles, workload run
max = 7.0

[[goal]]
figure = "bench_frame_epochs"    # FIGURE frame_epochs, workload run
max = 32.0

# Outline frozen at RTL freeze: 3921.60 x 1960.80 um, 2:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7690000
