# Sign-off of the derivative ctr_compact at the 142 MHz grade: block ctr's RTL, modes and files in the smaller 2:1
# outline, against the specification's limits with the derivative's outline; the rest is in signoff/ctr_block.toml.
include = ["signoff/ctr_compact.limits.toml", "signoff/ctr_compact_power.toml", "signoff/ctr_block.toml", "signoff/ctr_memory_faults.toml"]
name = "ctr_compact"
design = "design.json"
patience = 3                   # 36,000 cells on a 1.45 mm2 die: the decks and the gate simulation need longer

# the layout's build folder; another is named by -D build=FOLDER
[vars]
build = "build/ctr_compact"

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
