Run 26: survivor 29 of the clock-gated RTL
==========================================

The RTL of 456c0d3 adds 17 clock gates. A run of the sign-off command's
functional checks on it (``--only lock,design,bench,coverage,mutants,faults``,
at a908503) passes every bar, but the draw ``all`` leaves three survivors:
4, 23 and 29. Survivors 4 and 23 are release 1.2's survivors 4 and 25 of run
13 (``u_farrow.s1_a1_q`` never reset; bit 27 of a constant in ``u_acq.word``).
Survivor 29 is new. Run 26 adds a directed case to the ``qam256_offset`` run
that kills it, and runs the mutants check again in a build folder of its
own (``OUT``, outside the repository), at edd087e::

    signoff run signoff/ctr.toml --only lock,design,bench,mutants -j 4 --out OUT

Its verdict is ``SIGNOFF PARTIAL`` (lock, design, bench and mutants pass;
bench 16 of 16 items, mutants check 281 s).

Figures
-------

===================================  ========================  ====================
figure                               functional checks         run 26 (mutants)
===================================  ========================  ====================
commit                               a908503 (RTL 456c0d3)     edd087e
mutants, all                         27 of 30 (90.0 %)         28 of 30 (93.3 %)
mutants, control                     20 of 20 (100 %)          20 of 20 (100 %)
set aside by rule (all)              2 (numbers 3, 19)         2 (numbers 3, 19)
proved equivalent by sign-off (all)  1 (number 18)             1 (number 18)
survivors                            4, 23, 29                 4, 23
===================================  ========================  ====================

The bars are 26 of 30 (85 %) and 14 of 20 (70 %).

Survivor 29: caught
-------------------

Mutant: ``rtl/ctr_cloop.sv:73: 'count_next <= cfg_lock_off' stuck at 1, in
the logic of u_cloop.carrier_next``. With it, a QAM channel whose lock count
falls below ``LOCK_ON`` clears its lock bit at once instead of at
``LOCK_OFF``: the lock detector has no hysteresis. The same logic serves the
VSB pilot lock: there the mutant also clears the lock bit below ``LOCK_ON``,
and the count then climbs only on a pilot level of 16 ``VLOCK``, not 8.

Cause. The mutant shows only while a channel holds its lock bit with its
count between ``LOCK_OFF`` and ``LOCK_ON``, and only through a ``STATUS``
read there: the lock bit reaches no output of the block. A probe of the
reference model (not committed) ran every run of the bench's list with the
lock update of the mutant and compared every APB read under its mask. No
read and no interpolant differs. By the lock updates of each run, under the
configuration active at each update:

- ``qam256_offset`` (``LOCK_ON`` 31, ``LOCK_OFF`` 16) takes channels 0, 1,
  2, 4 and 5 below 31 after lock, in 14 updates, in stretches of up to 5,352
  ``clk_dsp`` cycles. The run had no ``STATUS`` read.
- ``qam_fast`` (24, 8) takes channels 0, 1 and 5 down to 22 and 23 after
  lock, in 5 updates. The run has no ``STATUS`` read.
- In every other run no locked channel's count falls below ``LOCK_ON``.
  ``vsb`` (13 reads), ``tag_errors`` (92), ``apb`` (2), ``restart``,
  ``sweep_change`` and ``g160_acquisition`` (1 each) read ``STATUS``, but
  only with every locked count at ``LOCK_ON`` or above. ``workload``,
  ``carrier_wrap``, ``reset_traffic`` and ``timing_slow`` read no
  ``STATUS``.

Case. ``model/bench_runs.py`` simulates ``qam256_offset`` once, finds each
stretch in which a channel in ``TRACK`` holds its lock bit with a count from
17 to 30, and puts a ``STATUS`` read in the middle of each stretch that
holds the read's 16 ``pclk`` cycles of status window with 16 ``pclk`` cycles
to spare at either end. Five reads result, completing at ``pclk`` edges
13455 (channel 0), 14150 (channel 4), 15559 (channel 0), 15714 (channel 4)
and 19225 (channel 5); each expects its channel's lock bit at 1. Status
reads take nothing from the ``clk_dsp`` domain, so only
``tests/cases/qam256_offset/apb.hex`` changes. ``python3
model/gen_vectors.py --out OUT`` then rebuilt every other case byte for
byte. The model test ``tests/model/test_lock_hysteresis.py`` checks that
every lock update from before each read's window to its completing edge has
the lock bit 1 and a count between 16 and 31, and that the model with the
mutant's lock update reads the channel's bit as 0 at each read. Both tests
failed on bad inputs once, by a probe not committed: with the reads moved
1,500 ``pclk`` edges earlier, and with the mutant's lock update in the
generator. ``python3 -m unittest discover -s tests/model``: 156 tests, OK,
5 expected failures.

Kill. ``tests/mutants/cloop_lock_off_stuck.patch`` plants the mutant. On a
copy of the RTL with the patch, ``poppy sim`` with the kit's cell and SRAM
models (``-DFUNCTIONAL -nospecify``) runs ``+test=qam256_offset
+period_ns=7.04`` to::

    BENCH FAIL qam256_offset: 5 errors, the first: APB transfer 20 (read 0x080) at pclk edge 13455: apb_prdata 00000400, expected 00000500 under mask ffffffff

The unchanged RTL passes the same run (``BENCH PASS``). In run 26 the mutants
check catches mutant 29 in ``test=qam256_offset`` with the same five errors.

Survivors 4 and 23
------------------

They are run 13's survivors 4 and 25; survivor 23's mutant is
``tests/mutants/acq_word_bit27.patch``. 456c0d3 leaves
``rtl/ctr_farrow.sv`` as it was and changes in ``rtl/ctr_acq.sv`` only the
clocks of ``capture[c]`` and ``peak[c]``, now gated on the load enables they
had. Run 13's reasoning was read again against that change and still holds.
No proof was run again, so both stay survivors, not proved equivalent.

Functional checks after the case
--------------------------------

At edd087e, in another build folder of its own::

    signoff run signoff/ctr.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out OUT

Its verdict is ``SIGNOFF PARTIAL`` (6 checks passed; the layout's checks not
run). Bench 16 of 16 items, ``qam256_offset`` in 0.3 s of Verilator wall
time; coverage 1,052 of 1,053 lines (99.9 %) and 506 of 522 branches
(96.9 %); mutants 28 of 30 of ``all`` (93.3 %, survivors 4 and 23, number
18 proved equivalent, 3 and 19 set aside) and 20 of 20 of ``control``
(107 set aside); faults 7 of 7.
