# faults of the memory derivative's SRAM merge (plan, Memory derivative, Slot schedule), each planted in a copy of
# the project: the bench must catch each
[[fault]]
patch = "tests/faults/pair_collision.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_mask_ones.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_mask_swap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_read_swap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_write_swap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_address_low.patch"
fails = "bench"
