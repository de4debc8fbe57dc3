# variant pair: the memory derivative ctr_pair on three 256x64 SRAMs, each holding two channels' metrics (plan, Memory
# derivative)

# outline: die 2:1, 3,498 sites by 222 rows (1,408,983.2 um2, ratio 2.00086). The compact die (1,446,802.6 um2) less
# the macro and keep-out area that three 256x64 in rows of two and one free against two rows of three 256x32
# (26,658.6 um2, with the 10.08 um keep-out and 20.16 um gaps) leaves 1,420,144 um2. No die of 223 rows within the
# ratio's goal of 1.999 to 2.001 fits that (3,511 sites give 1,420,589.9 um2), so the die has 222 rows and the most
# sites that the goal allows. The core corner lies 36 sites and three rows inside the die, as in variant ctr.
set die_width 1679.04
set die_height 839.16
set core_left 17.28
set core_bottom 11.34
set core_right 1661.76
set core_top 827.82

# target density of global placement, as in variant compact
set place_density 0.70

# TopMetal1 supply stripe pairs at variant compact's pitch; the offset puts 11 pairs 62.24 um from the west and east
# core edges, no farther than half a pitch
set stripe_pitch 151.2
set stripe_offset 62.24

# ECO stage as in variant compact
set eco_setup_margin 0.04
set fast_capacitance_scale 0.88
