# Sign-off of block ctr after the metal-only ECO of release 1.1 (eco/apb_address.tcl on the base layout): run from
# a copy of the project with eco/*.patch applied, so that design.json names the patched RTL and bench.
include = ["signoff/ctr.limits.toml", "signoff/ctr_power.toml", "signoff/ctr_block.toml"]
design = "design.json"
patience = 3                   # 36,000 cells on a 1.65 mm2 die: the decks and the gate simulation need longer

# the ECO's build folder and the base build it starts from; make names both by -D
[vars]
build = "build/ctr_eco"
base = "build/ctr"

# synth is the patched RTL resynthesized: equivalence proves the ECO's netlist against it
[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# a metal-only change: the base layers (cells, places, fill), the placement, pins, outline and clock tree of the
# routed base stay, and so do the layers above the signal layers (the TopMetal1 grid and TopMetal2, which is
# empty). Wires and vias on Metal1 to Metal5 may change. The spare flip-flops were on the pclk tree in the base,
# so none joins a tree.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 changes the APB write enable by a metal-only ECO on spare cells of the base layers"

# the ECO's own targets: no cell added, removed, resized or moved; the nets it reconnects rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 91 nets whose pins eco/apb_address.tcl changes, and the few neighbours that the router moves with them
[[goal]]
figure = "nets_rerouted"
min = 1
max = 100

# the fault that the ECO mends: release 1.0's write enable planted back into the patched copy; the bench's apb run,
# with the ECO's moved writes, must catch it
[[fault]]
patch = "eco/faults/release_1_0_write.patch"
fails = "bench"
