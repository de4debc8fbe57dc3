# Power and static drop of layout ctr_compact while the memory test runs, at the 142 MHz grade: the third test of bench part
# mbist (host tag_errors), from its first operation at edge A + 10 (33519) to its last read's compare at edge E - 2
# (40686), with nothing else running; the rest is as in signoff/ctr_compact.toml. Run with --only power,ir.
include = ["signoff/ctr_compact.limits.toml", "signoff/ctr_compact_power.toml", "signoff/ctr_block.toml"]
name = "ctr_compact_memtest"
design = "design.json"
patience = 3

# the layout's build folder; another is named by -D build=FOLDER
[vars]
build = "build/ctr_compact"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ctr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_shift.sdc"]

# clk_dsp edge k at 7.04 (k + 1) ns
[power]
workload = "+test=tag_errors +part=mbist"
from_ns = 235980.8
to_ns = 286436.5
