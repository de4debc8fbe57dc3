# variant compact: the derivative ctr_compact in the smaller 2:1 outline (plan, Compact derivative)

# outline: die 2:1, 3,544 sites by 225 rows (1,446,802.6 um2); the core corner lies 36 sites and three rows inside
# the die, as in the outline of variant ctr
set die_width 1701.12
set die_height 850.50
set core_left 17.28
set core_bottom 11.34
set core_right 1683.84
set core_top 839.16

# target density of global placement: the placed logic fills 61.6 % of the rows outside the memories' keep-out,
# against 49.8 % in variant ctr at 0.60
set place_density 0.70

# pitch of the TopMetal1 supply stripe pairs, um: twice variant ctr's (plan, Compact derivative, power grid); the
# offset puts 11 pairs 73.28 um from the west and east core edges, no farther than half a pitch
set stripe_pitch 151.2
set stripe_offset 73.28

# ECO stage: setup margin of 0.04 ns, the flow's greatest optimism against sign-off over run 27's worst 1,000 setup
# endpoints (0.035 ns, runs/r27-correlation.rst) rounded up; the fast corner reads the capacitance at 0.88 as
# sign-off's fast corner does
set eco_setup_margin 0.04
set fast_capacitance_scale 0.88
