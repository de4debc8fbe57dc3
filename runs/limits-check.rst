Limits of the derivative ctr_compact: the test on bad inputs
============================================================

``tests/limits/test_compact_limits.py`` holds
``signoff/ctr_compact.limits.toml`` to the specification's limits in
``signoff/ctr.limits.toml``. Both files are parsed. Every key, table and
array entry must be equal except the ``die_area_um2`` goal, whose max must
be at most 1,450,000 um2, and the committed file must equal the output of
``scripts/compact_limits.py``. Each run below used a copy of the files of
9eec8af, as made on a branch that did not yet hold the variant file, in a
folder outside the repository. The copy was given the variant file
``flow/variants/compact.tcl`` (die 1701.12 x 850.50 um). Then one line was
changed. Command, from the copy's root::

    python3 -m unittest discover -s tests/limits

The clean copy passes: 5 tests, OK, exit 0.

A changed bar
-------------

The IR drop bar was raised in the derived file::

    < ir_drop_pct = 3.0              # static IR drop per rail
    > ir_drop_pct = 4.0              # static IR drop per rail

The test failed (exit 1)::

    FAIL: test_committed_file_is_the_generators_output
    FAIL: test_every_bar_but_the_outline_is_the_specifications
    AssertionError: {'kin[71 chars]ct': 4.0}, 'routing': {'top_layer': 'Metal5', [871 chars]01}]} != {'kin[71 chars]ct': 3.0}, 'routing': {'top_layer': 'Metal5', [871 chars]01}]}
    FAILED (failures=2)

In a second copy the output budget of ``out_*`` in mode func was widened::

    < output_ns = [0.0, 3.2]         # equalizer outputs, against clk_dsp
    > output_ns = [0.0, 3.5]         # equalizer outputs, against clk_dsp

The test failed (exit 1)::

    FAIL: test_committed_file_is_the_generators_output
    FAIL: test_every_bar_but_the_outline_is_the_specifications
    AssertionError: {'kin[636 chars]0, 3.5]}, {'name': 'apb_*', 'modes': ['func'],[306 chars]01}]} != {'kin[636 chars]0, 3.2]}, {'name': 'apb_*', 'modes': ['func'],[306 chars]01}]}
    FAILED (failures=2)

An outline goal above the ceiling
---------------------------------

In a third copy the goal's max was raised above 1,450,000 um2::

    < max = 1446804.0                # 1701.12 x 850.50 um = 1,446,802.6 um2
    > max = 1450001.0                # 1701.12 x 850.50 um = 1,446,802.6 um2

The test failed (exit 1)::

    FAIL: test_committed_file_is_the_generators_output
    FAIL: test_outline_goal_within_ceiling
    AssertionError: 1450001.0 not less than or equal to 1450000
    FAILED (failures=2)

In each of the three copies ``python3 scripts/compact_limits.py --check``
printed the differing line and
``signoff/ctr_compact.limits.toml differs from the output of
scripts/compact_limits.py``, with exit 1.

An outline above the ceiling
----------------------------

In a fourth copy the variant's die was set to 1705.44 x 852.72 um. The
generator refused to write (exit 1)::

    flow/variants/compact.tcl: die 1705.44 x 852.72 um = 1454262.7968 um2 exceeds 1,450,000 um2

The test then errors in ``test_committed_file_is_the_generators_output`` with
the same message (FAILED (errors=1), exit 1). Without
``flow/variants/compact.tcl`` the same test errors with FileNotFoundError
(exit 1).

A generator that gets the area wrong
------------------------------------

Design review case D-6: a generator whose area is 150 um2 low, with the file
regenerated from it, must fail the test. The test
``test_window_holds_the_variants_die`` reads the die of
``flow/variants/compact.tcl`` without the generator and requires the window
to hold it. In a copy of aaa7398 with that test, ``area()`` of
``scripts/compact_limits.py`` was made to return 150 um2 less and the file
regenerated (window 1,446,651 to 1,446,654 um2).
``python3 -m unittest discover -s tests/limits`` gave FAILED (failures=2),
exit 1::

    FAIL: test_window_has_the_locked_form
    FAIL: test_window_holds_the_variants_die
    AssertionError: 1446802.5599999998 not less than or equal to 1446654.0

On the unchanged copy the six tests pass.

make signoff on an altered file
-------------------------------

Design review case D-7: ``make signoff`` runs ``make limits_check`` before
either part. In a copy of the files of aaa7398 with the Makefile of the
commit that adds this, ``ir_drop_pct`` of ``signoff/ctr_compact.limits.toml``
was set to 4.0. ``make signoff THREADS=8 SIGNOFF_RUN=x`` stopped at the
limits test, exit 2, before any build::

    FAIL: test_committed_file_is_the_generators_output
    FAIL: test_every_bar_but_the_outline_is_the_specifications
    FAILED (failures=2)
    make[1]: *** [Makefile:309: limits_check] Error 1

Limits of the memory derivative ctr_pair
----------------------------------------

At 622f0b8 the generator is ``scripts/derived_limits.py VARIANT`` and the
test ``tests/limits/test_derived_limits.py`` runs the six tests above on
``signoff/ctr_compact.limits.toml`` (class ``CompactLimits``, ceiling
1,450,000 um2) and on ``signoff/ctr_pair.limits.toml`` (class
``PairLimits``, ceiling 1,446,803 um2, the compact die). Each run below used
a copy of ``signoff/``, ``scripts/``, ``tests/limits/`` and
``flow/variants/`` of 622f0b8 in a folder outside the repository, with one
change. Command, from the copy's root::

    python3 -m unittest discover -s tests/limits

The clean copy passes: 12 tests, OK, exit 0.

Each changed copy failed (exit 1):

* ``ir_drop_pct`` 4.0 in the pair file: ``every_bar_but_the_outline`` and
  ``committed_file`` failed (``{'kin[71 chars]ct': 4.0}, ...``).
* The pair goal's max raised to 1446804.0: ``outline_goal_within_ceiling``
  and ``committed_file`` failed (``1446804.0 not less than or equal to
  1446803``).
* A key ``value`` added to the pair goal: ``outline_goal_keeps_its_keys``
  and ``committed_file`` failed (``['figure', 'max', 'min', 'value'] !=
  ['figure', 'max', 'min']``).
* ``area()`` of the generator 150 um2 low, the pair file regenerated:
  ``window_has_the_locked_form`` and ``window_holds_the_variants_die``
  failed (``1408983.2064 not less than or equal to 1408835.0``).
* The pair die's width set to 1678.56 um, the file not regenerated:
  ``window_holds_the_variants_die`` and ``committed_file`` failed
  (``1408982.0 not less than or equal to 1408580.4096``).
* The pair die set to 1724.16 x 862.68 um: ``window_holds_the_variants_die``
  failed and ``committed_file`` stopped with an error (``die 1724.16 x
  862.68 um = 1487398.3488 um2 exceeds 1,446,803 um2``).

The test names are shortened: ``every_bar_but_the_outline`` is
``test_every_bar_but_the_outline_is_the_specifications`` and
``committed_file`` is ``test_committed_file_is_the_generators_output``. In
the copy with the low area, ``CompactLimits`` failed
``test_window_has_the_locked_form`` and
``test_committed_file_is_the_generators_output`` as well (4 failures in
all), since only the pair file was regenerated. In the last copy the
generator refused to write (exit 1) with the same message. In the copies
with the changed bar, the raised max, the added key and the moved die
``python3 scripts/derived_limits.py pair --check`` printed the
differing lines and ``signoff/ctr_pair.limits.toml differs from the output
of scripts/derived_limits.py pair``, with exit 1.
