VSB timing lock: the passing channels held by a test
====================================================

The model test ``test_vsb_timing_locks`` (review finding LR-2) judged all
six channels of the ``vsb`` run at 142 MHz under one expected failure. One
failing channel made the whole test an expected failure, so channels 1 and
3, which meet the criteria, were held by no test. The test is now split by
channel, as the 160 MHz tests of ``qam_fast`` and ``qam256_offset`` are.
``test_vsb_timing_locks_on_channels_1_and_3`` must pass.
``test_vsb_timing_locks`` keeps its name and is the expected failure over
channels 0, 2, 4 and 5 alone. ``check_lock`` and ``check_channel`` and their
criteria are unchanged.

All figures come from the model of commit 3b950dd, which this change leaves
as it is. They were printed by a scratch script outside the repository with
the criteria of ``check_channel``.

The channels at 142 MHz
-----------------------

A channel passes when it settles within 0.05 symbol periods before the
middle of its symbols (symbol 1,129 of 2,258), slips no symbol after that,
and has a tail mean under 0.02 and a tail deviation under 0.015 symbol
periods over its last 500 symbols.

====  ==============  =====  =========  ========  ======
ch    settle/symbols  slips  tail mean  tail std  result
====  ==============  =====  =========  ========  ======
0     154/2258        0      -0.0236    0.0062    fail
1     546/2258        0      -0.0079    0.0031    pass
2     2221/2258       0      +0.0579    0.0071    fail
3     717/2258        0      +0.0157    0.0038    pass
4     1380/2258       0      -0.0073    0.0081    fail
5     1745/2257       0      -0.0008    0.0154    fail
====  ==============  =====  =========  ========  ======

Each of channels 0, 2, 4 and 5 fails on its own, so the expected failure
covers the failing channels alone.

The new test on a planted fault
-------------------------------

Two scratch copies of the branch's files were made outside the repository.
In each, the model's timing error of one channel was given a bias of 4 LSB
in ``CtrModel._stage7`` (``model/ctr_model.py``)::

    -            s.error_t = dp.gardner_error(s.product_t)
    +            s.error_t = dp.gardner_error(s.product_t) + (4 if c == 1 else 0)

The second copy has ``c == 3``. Command, from each copy's root::

    python3 -m unittest discover -s tests/model -p test_loops.py -k channels_1_and_3

Both runs failed (exit 1)::

    FAIL: test_vsb_timing_locks_on_channels_1_and_3 (...) (channel=1)
    AssertionError: 2252 not less than 1129.0
    FAILED (failures=1)

    FAIL: test_vsb_timing_locks_on_channels_1_and_3 (...) (channel=3)
    AssertionError: 1827 not less than 1129.0
    FAILED (failures=1)

The bias moves channel 1's tail mean from -0.008 to -0.039 and channel 3's
from +0.016 to -0.038 symbol periods. The other channels' figures do not
change. With the test file of 3b950dd, the first copy gives
``OK (expected failures=1)`` (exit 0), so the old test hid the fault. The
copies were then deleted. No planted line is in the repository.

The other expected failures
---------------------------

The three expected failures of ``tests/model/test_grade160.py`` were checked
channel by channel at the 160 MHz grade.

``TimingLock.test_vsb_timing_locks`` covers all six channels of ``vsb``,
and all six fail on their own. No channel passes, so none is hidden.

====  ==============  =====  =========  ========  ======================
ch    settle/symbols  slips  tail mean  tail std  fails on
====  ==============  =====  =========  ========  ======================
0     2123/2258       0      -0.0408    0.0077    settle, mean
1     989/2258        0      +0.0283    0.0068    mean
2     2258/2258       0      +0.0976    0.0086    settle, mean
3     2047/2258       0      -0.0547    0.0197    settle, mean, std
4     238/2258        0      -0.0306    0.0060    mean
5     2258/2258       0      +0.0544    0.0051    settle, mean
====  ==============  =====  =========  ========  ======================

``OneInterpolantPerSample.test_no_lost_symbol_after_pull_in_on_channel_4``
covers channel 4 of ``qam_fast`` alone. After symbol 300 its symbol index
steps by other than 1 at 20 places, and those of channels 0 to 3 and 5 at
none. They are held by the passing
``test_no_lost_symbol_after_pull_in``.

``DerotationAtMu.test_no_corner_decision_error_after_lock_on_channel_3``
covers channel 3 of ``qam256_offset`` alone. It decides 1 of 17 corner
points wrongly, and channels 0, 1, 2, 4 and 5 decide 0 of 29, 7, 12, 16 and
5 wrongly. They are held by the passing
``test_no_corner_decision_error_after_lock``.

None of the three needed a split, so no new test was added there.

Results
-------

``make -j 6 --output-sync=target model_test`` on the branch, with the
model of 3b950dd, ran the 21 modules of ``tests/model`` (226 tests) and
exited 0 in 1 min 33 s. The two changed or checked modules gave::

    python3 -m unittest discover -s tests/model -p test_loops.py
    Ran 10 tests in 22.853s
    OK (expected failures=1)

    python3 -m unittest discover -s tests/model -p test_grade160.py
    Ran 22 tests in 69.232s
    OK (expected failures=3)

The other 19 modules gave ``OK``. Before the change, ``test_loops.py``
gave 9 tests and ``OK (expected failures=1)``.

What is not held
----------------

- The pass of channels 1 and 3 rests on the ``vsb`` run's stimulus. Channel
  3's tail mean is 0.004 symbol periods inside the bar. On the second VSB
  stimulus of ``model/vsb_attempts.py --held-out`` (seeds 700 to 705), the
  design as specified passes channel 5 alone, and channel 3 misses at a tail
  mean of +0.021. The new test guards the run's two channels against a
  change in the model. It does not show that VSB timing locks.
- An expected failure over several channels still hides a channel that
  comes to pass. ``test_vsb_timing_locks`` succeeds unexpectedly only when
  all four of its channels pass.
- Inside each expected failure, the criteria that the failing channel meets
  are not held. Every ``vsb`` channel slips no symbol after settling at
  either grade, and channel 3 of ``qam256_offset`` locks and sees 17 corner
  points at 160 MHz. A fault in those would not be seen. The tests were not
  split by criterion, because the criteria stay as they are.
