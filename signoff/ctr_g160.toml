# Sign-off of block ctr at the 160 MHz speed grade: the same layout as signoff/ctr.toml, with clk_dsp at 6.25 ns.
# The grade's limits come first, so that its clock entry binds, then the specification's limits for every other bar.
include = ["signoff/ctr_g160.limits.toml", "signoff/ctr.limits.toml", "signoff/ctr_power.toml", "signoff/ctr_block.toml", "signoff/ctr_memory_faults.toml"]
name = "ctr_g160"
design = "design.json"
patience = 3                   # 36,000 cells on a 1.65 mm2 die: the decks and the gate simulation need longer

# the layout's build folder; another is named by -D build=FOLDER
[vars]
build = "build/ctr"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the SRAM of design.json, one a channel
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the 160 MHz grade: clk_dsp at 6.25 ns in mode func, crossings bounded by 6.25 ns in both modes
[[mode]]
name = "func"
sdc = ["constraints/ctr_func_g160.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_shift_g160.sdc"]

# power at the grade's clock: the workload generated at 160 MHz (tests/cases/g160_workload), driven at 6.24 ns, the
# grade's bench period, at which no clk_dsp edge falls on a pclk edge (tests/cases/README.rst). The 142 MHz workload
# fails at 6.24 ns, since its APB writes land at other clk_dsp edges.
[power]
workload = "+test=g160_workload +period_ns=6.24"
