kind = "block"
kit = "ihp-sg13g2"
cells = 64000                       # twice the 32,000-instance estimate; size allows 1.5 times this

[timing]
max_delay_ns = 7.299                # crossings and asynchronous inputs: one main clock period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.299                   # 137 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ctl_clk"
modes = ["func", "mbist"]
period_ns = 20.0                    # 50 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                    # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.22]

# PORTS
[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]               # samples and every other clk input
output_ns = [0.0, 3.3]              # records and every other clk output

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# POWER AND ROUTING
[limits]
ir_drop_pct = 1.6                   # 2% at 1.25 times the power-virus power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# GOALS
[[goal]]
figure = "bench_lock_latency_cycles"
max = 15

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"             # outline at 52% starting utilization, 4:1
max = 3615000
