# Callirrhoe-CTR carrier and timing recovery front end: limits from the specification.
# Level "ctr", top module ctr_top, IHP SG13G2, one flat block.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 standard cells at six channels

[limits]
ir_drop_pct = 3.0              # static IR drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.04            # longest bound on a clock-domain crossing or asynchronous input

# Clocks. First match binds for each key, so the shift entry comes before nothing it could shadow.
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 7.04               # 142 MHz
uncertainty_ns = [0.05, 0.2]   # hold, setup

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0               # APB at 50 MHz, asynchronous to clk_dsp
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0               # scan shift at 50 MHz on both clock ports
uncertainty_ns = [0.05, 0.2]

# Ports. Drivers and loads for every port; budgets per interface in the functional mode.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.8]          # channelizer inputs, against clk_dsp

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.2]         # equalizer outputs, against clk_dsp

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]          # APB, against pclk
output_ns = [0.0, 9.0]

# Throughput and the two architectural latencies, printed by the bench's workload run.
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0                      # one channelizer sample accepted every clk_dsp cycle, no back-pressure

[[goal]]
figure = "bench_out_latency_cycles"
max = 10                       # sample arrival to its interpolant leaving

[[goal]]
figure = "bench_loop_latency_cycles"
max = 12                       # sample arrival to its timing or carrier error reaching the NCO

# Outline, fixed at RTL freeze: a 2:1 rectangle, 1844.64 x 922.32 um, sized for 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 1701347.0
max = 1701350.0                # 1844.64 x 922.32 um = 1,701,348.4 um2

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999                    # long side west to east
max = 2.001
