# Limits of the 160 MHz speed grade of block ctr: clk_dsp at 6.25 ns in mode func. Included ahead of the
# specification's limits, so that this entry binds for clk_dsp in func; every other bar is the specification's.

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 6.25               # 160 MHz
uncertainty_ns = [0.05, 0.2]   # hold, setup

# The crossings' bound stays the specification's 7.04 ns here (timing.max_delay_ns): an included file cannot set it
# again to another value. The grade's constraints bound every crossing by 6.25 ns, within it.
