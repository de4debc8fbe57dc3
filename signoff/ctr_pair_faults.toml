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

# memory faults at one 256x64 SRAM's pins and a memory-test controller fault (plan, Memory test): the bench's
# memory-test part must fail on each; tools/mem_fault_runs.sh also shows each fault's report
[[fault]]
patch = "tests/faults/mem_pair_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mem_pair_stuck1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mem_pair_alias.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mem_pair_coupling.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mem_pair_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mem_pair_mask_even.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_skip_word.patch"
fails = "bench"
