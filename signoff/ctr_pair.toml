# Sign-off of the memory derivative ctr_pair at the 142 MHz grade: block ctr's function, modes and edges on three
# 256x64 SRAMs (designs/ctr_pair.json), against the specification's limits with the derivative's outline; the rest
# is in signoff/ctr_block.toml.
include = ["signoff/ctr_pair.limits.toml", "signoff/ctr_pair_power.toml", "signoff/ctr_block.toml", "signoff/ctr_pair_faults.toml"]
name = "ctr_pair"
design = "designs/ctr_pair.json"
patience = 3                   # 36,000 cells on a 1.41 mm2 die: the decks and the gate simulation need longer

# the layout's build folder; another is named by -D build=FOLDER
[vars]
build = "build/ctr_pair"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the SRAM of designs/ctr_pair.json, one a channel pair
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the 142 MHz grade: clk_dsp at 7.04 ns in mode func, crossings bounded by 7.04 ns in both modes
[[mode]]
name = "func"
sdc = ["constraints/ctr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_shift.sdc"]
