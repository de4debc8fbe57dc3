# variant compact_b: candidate B of the derivative's outline, judged at placement and global route and routed for
# its power (plan, Compact derivative, Candidates and choice); the derivative is built in variant compact

# outline: die 2:1, 3,465 sites by 220 rows (1,383,117.1 um2); the core corner lies 36 sites and three rows inside
# the die
set die_width 1663.20
set die_height 831.60
set core_left 17.28
set core_bottom 11.34
set core_right 1645.92
set core_top 820.26

# target density of global placement: the placed logic fills 65.5 % of the rows outside the memories' keep-out
set place_density 0.74

# TopMetal1 supply stripe pairs as in variant compact: 11 pairs, 54.32 um from the west and east core edges
set stripe_pitch 151.2
set stripe_offset 54.32

# ECO stage as in variant compact
set eco_setup_margin 0.04
set fast_capacitance_scale 0.88
