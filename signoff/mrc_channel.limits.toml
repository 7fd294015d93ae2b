# Siracusa-MRC channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                    # ceiling: twice the partition estimate of 16,000

[limits]
ir_drop_pct = 1.5                # partition share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695                # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                 # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.26]

# Outline frozen at RTL freeze: 945.60 x 1217.16 um, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1151000
