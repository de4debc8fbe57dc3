"""Speed grades of block ctr: the clk_dsp rate, which sets every channel's sample rate, and the bench's period."""

import ctr_model as cm
import stimulus as st


class Grade:
    """One clk_dsp grade: its rate in Hz and the period in ps at which the bench drives it."""

    def __init__(self, name, clock_hz, period_ps, prefix):
        self.name = name
        self.prefix = prefix
        self.clock_hz = clock_hz
        self.period_ps = period_ps

    def sample_rate(self, num_ch):
        return self.clock_hz / num_ch

    def cycles(self, cycles):
        """A run length or event cycle of the 142 MHz runs, moved so that as many symbols pass before it."""
        return int(round(cycles * self.clock_hz / G142.clock_hz))


# The bench drives the grades at 7.04 and 6.24 ns, at which no rising clk_dsp edge falls on a pclk edge (10 + 20 m ns).
# At 6.25 ns every sixteenth would, and the model and the simulator order such edges differently. At 6.24 ns the
# instant that drives word k (half a period before edge k) falls on a pclk edge for k = 62 (mod 125); no case changes
# rst_n or test_mode there (tests/model/test_bench_period.py). The 160 MHz grade's bench runs carry a prefix, so that both grades' cases stand side by side.
G142 = Grade("142 MHz", st.CLOCK_HZ, cm.CLK_PERIOD, "")
G160 = Grade("160 MHz", 160e6, 6240, "g160_")
