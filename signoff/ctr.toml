# Sign-off of block ctr at the 142 MHz grade (the specification's limits): its modes and files; the rest is in
# signoff/ctr_block.toml.
include = ["signoff/ctr.limits.toml", "signoff/ctr_power.toml", "signoff/ctr_block.toml", "signoff/ctr_memory_faults.toml"]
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

# the 142 MHz grade: clk_dsp at 7.04 ns in mode func, crossings bounded by 7.04 ns in both modes
[[mode]]
name = "func"
sdc = ["constraints/ctr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_shift.sdc"]
