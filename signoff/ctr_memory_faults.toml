# memory faults at one SRAM's pins and a memory-test controller fault, each planted in a copy of the project (plan,
# Memory test): the bench's memory-test part must fail on each. tools/mem_fault_runs.sh also shows that each fault's
# own part reports the planted macro, address and bit.
[[fault]]
patch = "tests/faults/mem_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mem_stuck1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mem_alias.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mem_coupling.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mem_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mem_mask_even.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_skip_word.patch"
fails = "bench"
