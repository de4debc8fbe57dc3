Run 58: bench parts and reference model of the memory test
==========================================================

The reference model and the bench parts of the memory test were written from
the plan (section Memory test) alone. They were run against the memory test
RTL at b6fb0ae, merged with this branch in a scratch copy.

Model
-----

``model/mbist.py`` holds the March passes (28 operations a word, 7,168 in
all, from edge *A* + 9) and a macro with one planted fault at its pins:
stuck-at 0, stuck-at 1, an address aliased to another word, a write of one bit
that takes a neighbour bit's data, and a bit written whatever its mask bit.
``model/ctr_model.py`` adds MBIST_CTRL, MBIST_STATUS and MBIST_RESULT[m] in
both memory organizations (``organize``), the start as a configuration
transfer with the command MEMTEST, edges *A* and *E* = *A* + 7178, the hold
of acquiring QAM channels in stage 7, the words after a test and after a test
stopped by ``rst_n``, and the first failure of each macro at its read's edge
plus 2. Status reads use the mask rule of the status crossing.

Parts
-----

=================  ==============  =================================================
part               host            content
=================  ==============  =================================================
``mbist``          ``tag_errors``  cases r0, t1 to t6, e1 and a (block ``ctr``)
``mbist_pair``     ``tag_errors``  the same in ``ctr_pair``: MBIST_RESULT[3] to [5]
                                   unmapped
``mbist_traffic``  ``qam_fast``    case c: a test under traffic
``apb_moves``      ``qam256_offset``  cases r, d and p (AR-6)
``mbist_stuck0``   ``tag_errors``  one test over macro 1 with the fault of its name;
to ``mbist_mask``                  run by ``tools/mem_fault_runs.sh`` only
=================  ==============  =================================================

The fault parts read MBIST_STATUS and MBIST_RESULT[0] to [2] only, so one set
of vectors serves both organizations. Each fault sits at a word that the host's
function never addresses (words 0x4A to 0xC3; ``tag_errors`` sweeps words 0
to 7).

Change against release 1.6
--------------------------

``git diff 54d2605 -- tb/ tests/cases model/ design.json designs/`` shows
additions only, except the ``plusargs`` line of ``design.json`` and of
``designs/ctr_pair.json``. Each list is one line, and the line gains
``+part=mbist_traffic``, ``+part=apb_moves`` and ``+part=mbist`` (or
``+part=mbist_pair``). No expected value of an existing run changed: no
existing run reads an address from 0x300 to 0x354. ``tb/`` is unchanged.

Results
-------

All runs below were made in a scratch clone of this branch at a2b755b merged
with the memory test RTL at b6fb0ae, with Verilator 5.046 and the kit's SRAM
models, as ``tools/fault_runs.sh`` builds the bench.

- ``python3 model/gen_vectors.py`` (every run and part, one thread): 5 min
  33 s. It rewrote ``tests/cases`` with no change to any committed file.
- The twelve runs of ``design.json`` on block ``ctr``: all BENCH PASS,
  6.3 s together. The twelve runs of ``designs/ctr_pair.json``: all BENCH
  PASS, 5.1 s together.
- ``tools/mem_fault_runs.sh`` with ``tests/faults/mem_faults.txt`` and with
  ``DESIGN=designs/ctr_pair.json`` (4 threads, 5 min 25 s for both): on the
  clean RTL ``mbist`` (``mbist_pair``) and ``mbist_traffic`` pass and the
  five fault parts fail. With each ``mem_*.patch`` (``mem_pair_*.patch``)
  its fault part passes and ``mbist`` (``mbist_pair``) fails. With
  ``mbist_compare_bit.patch`` ``mbist`` passes, and with it and the
  stuck-at-0 patch ``mbist_stuck0`` fails. With ``mbist_skip_word.patch``
  ``mbist_traffic`` fails, and so does ``mbist``.
- The first table expected ``mbist`` to pass with ``mbist_skip_word.patch``.
  The script printed UNEXPECTED for that row and exited 1 for both
  organizations. This was the script's failing run on a bad input. The row
  now expects a failure. The script has not been run again with the
  corrected tables.

Open points
-----------

- A compare that ignores one bit cannot fail a test over a good macro. Only
  a fault part shows it, so ``mbist`` passes with ``mbist_compare_bit.patch``.
- The fault patches act on the SRAM wrappers of b6fb0ae. They add a parameter
  ``FAULTY`` to the wrapper and set it at macro 1's instance, so each patch
  also changes ``rtl/ctr_top.sv`` or ``rtl/ctr_sram_pairs.sv``.
- A held sample cannot write ``cphase``, because group B is written in
  stage 3. The model keeps ``cphase`` at its last value. The RTL does the
  same: ``mbist_traffic`` passes.
