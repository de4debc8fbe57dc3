Run 47: function of the memory derivative
=========================================

Run 47 judges the RTL of ``ctr_pair`` (``designs/ctr_pair.json``) by the
sign-off command's function checks and the planted faults, without a
layout. Command, at c396494, from the repository's root::

    signoff run signoff/ctr_pair.toml --only design,bench,coverage,mutants,faults -j 6 \
        --out build/signoff/r47-pair-function

Verdict SIGNOFF PARTIAL (only the named checks run), 5 of 5 passed, in
12 minutes 33 seconds.

=========  ======  =====================================================
check      result  figures
=========  ======  =====================================================
design     PASS    14 of 14 items
bench      PASS    16 of 16 items: the twelve runs of the locked bench
                   list; samples per cycle 1, output latency 7 cycles,
                   loop latency 12 cycles
coverage   PASS    3 of 3 items; 14 points in code that constants switch
                   off are not counted (among them the branch
                   ``g_unused`` of ``ctr_sram_pairs``, which only
                   ``NUM_CH`` 5 builds)
mutants    PASS    all: 27 of 30 caught, 1 proved equivalent, 1 set
                   aside; control: 20 of 20 caught, 1 set aside
faults     PASS    13 of 13 caught: the block's seven and the six of
                   ``signoff/ctr_pair_faults.toml``
=========  ======  =====================================================

The bench list and the model are the block's (``tb/`` is the locked
bench). Every run compares every output word with the model, so the
derivative is bit-exact at the ports in the twelve runs. The collision
assertion of ``ctr_sram_pair`` was evaluated in each run and did not fire.

Faults of the merge
-------------------

Each fault of ``signoff/ctr_pair_faults.toml`` failed the bench in run 47,
first in ``workload``:

=============================  ==================================================
fault                          first failure in ``workload``
=============================  ==================================================
``pair_collision``             the collision assertion, ``g_macro[2]``
``pair_mask_ones``             interpolant 17,570 (channel 1) wrong, edge 21,348
``pair_mask_swap``             interpolant 10,415 (channel 2) wrong, edge 12,739
``pair_read_swap``             interpolant 10,415 (channel 2) wrong, edge 12,739
``pair_write_swap``            interpolant 10,415 (channel 2) wrong, edge 12,739
``pair_address_low``           interpolant 10,438 (channel 5) wrong, edge 12,766
=============================  ==================================================

Mutants in the new logic
------------------------

Two of the 54 mutants drawn lie in ``ctr_sram_pair``. Mutant 102 (control:
the read enable of ``g_macro[1]`` stuck at 0) was caught by
``timing_slow``. Mutant 13 survived:

* Mutant 13 holds bit 5 of channel 3's address at ``g_macro[1]`` at 1
  (``address[13]`` in ``memory_enable[1] ? address[15:8] :
  address[7:0]``). Channel 3 then reads and writes its words at addresses
  32 to 63 in place of 0 to 31, always alike, in its own half of the word.
  The function changes only where a sweep of channel 3 uses 33 steps or
  more, so that step ``k`` and step ``k + 32`` share a word. No run of the
  locked bench sweeps 33 steps or more into its reads: the sweeps of
  ``tests/cases/README.rst`` have 1 to 24 steps, and the one of 256 steps
  (``tag_errors`` from cycle 17,000, dwell 1,024 symbols) ends before its
  first read. The case that the bench does not drive is a sweep of 33 to
  256 steps on a high channel. The bench list is locked, so the survivor
  stays listed.

The other survivors are the block's: 4 (``u_farrow.s1_a1_q`` never reset)
and 23 (bit 27 of the channel select's constant in ``u_acq.word``), as in
the release 1.4 runs, where they stand unproved. Mutant 19 (a clock gate's
test enable inverted) was proved equivalent, and mutants 3 and 107 (in
``u_apb.u_config``) were set aside by the command's rule and redrawn.

Not run here
------------

The layout checks of the derivative are runs 49 and 49g. ``NUM_CH`` 4
and 5 are not simulated; the slot schedule at 4, 5 and 6 is proved by
``make pair_proof`` (``pair-proof.rst``).
