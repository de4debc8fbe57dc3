# variant ctr: the block's layout in the outline fixed at RTL freeze (plan, RTL freeze and outline); up to release
# 1.6 these settings, with an ECO margin of 0.02 ns, built run 27

# outline: die 2:1, 3,843 sites by 244 rows; the core corner lies 36 sites and three rows inside the die
set die_width 1844.64
set die_height 922.32
set core_left 17.28
set core_bottom 11.34
set core_right 1827.36
set core_top 910.98

# target density of global placement
set place_density 0.60

# pitch of the TopMetal1 supply stripe pairs, and the first stripe's offset from the west core edge, um
set stripe_pitch 75.6
set stripe_offset 20.0

# ECO stage: setup margin of 0.04 ns, the flow's greatest optimism against sign-off over run 27's worst 1,000 setup
# endpoints (0.035 ns, runs/r27-correlation.rst) rounded up, as in the derivatives; the fast corner reads the
# extraction unscaled
set eco_setup_margin 0.04
set fast_capacitance_scale 1.0
