Run 58: bench parts and reference model of the memory test
==========================================================

The reference model and the bench parts of the memory test were written from
the plan (section Memory test) alone. Sections Model to Open points give the
state at 24d4532, against the plan before its design review. Section Revision
after the review gives the state after it. They were run against the memory test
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

Revision after the review
=========================

The plan's section Memory test was revised after its design review (rows
MT-1 to MT-18). The model, the parts and the fault patches follow the
revision. The RTL was revised to the same plan at 4f238fd on the RTL branch.

Model
-----

- Pass 3 is up(w (1, 1) under K, r K, w (0, 1) under ~K, r 1, w (0, 0)
  under K, r ~K, w (1, 0) under ~K, r 0). A masked write of an even bit, which
  the pass before the review missed (MT-1), now fails a test.
- The first test operation is at edge *A* + 10, the last at *A* + 7177, and
  edge *E* is *A* + 7179.
- ``NUM_MACROS`` is ``NUM_CH`` in ``ctr`` and (``NUM_CH`` + 1) / 2 in
  ``ctr_pair``. The macro word follows the derivative's channel map. At
  ``NUM_CH`` 5 the check of macro 2 compares bits 31:0 only.
- ``MBIST_STATUS`` has ``IGNORED`` in [3], ``NUM_MACROS`` in [19:16] and 1
  for 64-bit words in [20]: 0x00060000 and 0x00130000 after reset. A start
  is taken only if ``BUSY`` was 0 before its edge *A*; otherwise it sets
  ``IGNORED``. A start that begins a test clears it.
- The start flag is set at the ``pclk`` edge that completes an accepted
  ``START`` write. The model holds it set at every capture edge up to 3
  ``pclk`` edges after the transfer's acknowledge arrives and cleared from 13
  edges after it. Between the two, ``BUSY`` and ``DONE`` are compared only
  where every status value since the acknowledge agrees with the flag's.
- Any write to ``MBIST_CTRL`` while a transfer is pending returns
  ``apb_pslverr`` 1 and has no effect.
- The model runs the test one operation a ``clk_dsp`` edge. A macro performs
  an operation only at an edge with ``test_mode`` 0. A read at an edge with
  ``test_mode`` 1 compares the word that the macro last put out.
- A held sample keeps ``cphase`` as the RTL does (open point below).

Parts
-----

``mbist`` and ``mbist_pair`` add a write of 0 to ``MBIST_CTRL`` while the
``MEMTEST`` transfer is pending (t1), a ``START`` refused while a ``MEMTEST``
transfer is pending (t5), reads of ``MBIST_STATUS`` in the ``pclk`` cycles
right after a ``START`` write (t1, t5 and t7), and a start whose edge *A* is
edge *E* of a running test (t7: *A* 40798, *E* 47977, second ``START``
completing at ``pclk`` edge 16887). In t4, ``test_mode`` 1 for 300 words
makes every macro fail; the first test ends with ``MBIST_STATUS``
0x00063F0E and every ``MBIST_RESULT[m]`` 0x0000C09C in ``ctr``.
``MBIST_STATUS`` differs by organization, so every other part has a copy for
``ctr_pair`` named ``_pair``; ``designs/ctr_pair.json`` and
``tests/faults/mem_pair_faults.txt`` name the copies. ``mbist_mask_even``
(and its copy) plants a masked write of bit 8 at word 0x7C, with the patches
``mem_mask_even.patch`` and ``mem_pair_mask_even.patch``. Every fault patch
was rebased on the RTL at 4f238fd and applies with no offset.

Results
-------

- ``python3 model/gen_vectors.py --out DIR NAMES`` in five groups, at most
  three at once: 1 min 54 s, 3 min 40 s, 29 s, 27 s and 30 s. The sixteen host
  runs and ``apb_reset``, ``dsp_late`` and ``sweep_wide`` gave the committed
  files byte for byte; the memory test parts changed as above.
- ``make vectors_check BUILD=...`` at 36a41a5 (one thread): every run and
  part regenerated, no difference from ``tests/cases``, exit 0, 6 min 22 s.
- ``python3 -m unittest test_mbist`` in ``tests/model``: 24 tests, OK, 14 s.
  The other model tests were not run.
- ``tools/mem_fault_runs.sh`` with the corrected tables at 24d4532, merged
  with the RTL at b6fb0ae (three threads): every row as expected, 42 rows,
  exit 0 for both organizations, 6 min 26 s for both.
- The twelve runs of ``design.json`` in a scratch clone of ef7f72b merged with
  the RTL at 4f238fd (Verilator 5.046, as ``tools/fault_runs.sh`` builds the
  bench): eleven BENCH PASS; ``+test=tag_errors +part=mbist`` fails. The
  twelve runs of ``designs/ctr_pair.json``: eleven BENCH PASS;
  ``+test=tag_errors +part=mbist_pair`` fails. About 7 s for each list.
- Both fail at the same place: the wrapper assertion on ``A_BIST_EN``
  (``rtl/ctr_sram.sv`` line 73, ``rtl/ctr_sram_pair.sv`` line 88) stops the
  simulation at 178781 ns, ``clk_dsp`` edge 25394, in ``g_sram[0]`` and
  ``g_pair.u_sram.g_macro[0]``. That is the first edge with ``test_mode`` 0
  after case t4 (``test_mode`` 1 at cycles 25094 to 25393, during the first
  test). ``A_BIST_EN`` rises there from the 0 that ``test_mode`` held, next
  to test operations. The assertion is skipped at edges with ``test_mode``
  1, but its ``$past`` term reaches into them. The bench expects no
  assertion in that run; the simulator stops.
- Built with ``--no-assert`` (a diagnostic build in the scratch clone, not a
  bench run), ``mbist`` and ``mbist_pair`` print BENCH PASS with no
  mismatch: every read of the parts, the start flag reads, ``IGNORED`` at
  edge *E*, the results under ``test_mode`` and the reset values agree with
  the RTL.
- Before the ``_pair`` copies, ``designs/ctr_pair.json`` ran the parts of
  ``ctr``: ``mbist_traffic`` failed with 2679 mismatches (first at ``pclk``
  edge 15234: ``apb_prdata`` 0x00130001, expected 0x00060001) and
  ``apb_moves`` with 4 (first at 21146: 0x00130000, expected 0x00060000).
  The RTL was right; the copies mend the parts.
- ``tools/mem_fault_runs.sh`` at c54301a merged with the RTL at 4f238fd (four
  threads): ``ctr`` 3 min 0 s, ``ctr_pair`` 2 min 47 s, exit 1 for both. 44
  rows end as expected. Four do not: ``clean_mbist``, ``compare_bit_mbist``,
  ``clean_mbist_pair`` and ``compare_bit_mbist_pair`` fail where a pass is
  expected, each at the wrapper assertion above. Every row that expects
  ``mbist`` or ``mbist_pair`` to fail also stops at that assertion, so those
  rows do not show that the fault is caught.
- A copy of ``tools/mem_fault_runs.sh`` outside the repository that adds
  ``--no-assert`` to the build (a diagnostic, not the project's script), on
  the rows of each table that run ``mbist`` or ``mbist_pair``: all 18 rows
  as expected, exit 0 for both organizations, 2 min 57 s and 2 min 53 s.
  The clean RTL passes; each memory fault, ``mbist_skip_word.patch`` and
  the even-bit mask fault fail on read data (for the stuck-at, alias and
  coupling faults first at ``pclk`` edge 8524, ``MBIST_STATUS`` 0x0006020D
  against 0x00060009; for both mask faults at 14346, 0x00060206 against
  0x00060002; 0x0013 in [31:16] in ``ctr_pair``); with ``mbist_compare_bit.patch`` the parts pass, as before.

Open points after the revision
------------------------------

- The wrapper assertion on ``A_BIST_EN`` fails ``mbist`` and ``mbist_pair``
  on the revised RTL at the first edge after ``test_mode`` falls during a
  test. ``A_BIST_EN`` does change next to test operations there, against
  the datasheet, in a case that the plan allows with a void result. Either
  the assertion leaves out the edge after ``test_mode`` falls, or the plan
  and the part drop ``test_mode`` 1 during a running test. The part keeps
  case t4 and the runs stay failing until one of the two is decided.
- The rows of the case tables that expect ``mbist`` or ``mbist_pair`` to
  fail do not show the fault while the assertion stops both parts first.
- A held sample keeps ``cphase``: group B is written in stage 3, before the
  hold is decided in stage 7. The plan and the interface specification say
  that a held sample writes 0 to every carrier field, and that a held
  channel's interpolants are derotated with its carrier fields at 0. They
  should say: "A held sample writes 0 to every carrier field except
  ``cphase``. Stage 3 writes ``cphase`` before the hold is decided in stage
  7, advanced by the ``cfreq`` that stage 2 reads. Once a held sample's
  ``cfreq`` of 0 is in the context, ``cphase`` keeps its value until the
  hold ends. A held channel's interpolants are derotated by that
  ``cphase``, not by 0."
- The model's bounds for the start flag (set up to 3 ``pclk`` edges after
  the acknowledge arrives, cleared from 13 after it) are the model's, not the
  specification's. The runs on the RTL at 4f238fd agree with them.
- ``NUM_CH`` 4 and 5 in ``ctr_pair`` are covered by model tests only; no
  bench run is at those values (MT-3, MT-4).

Case t8: writes dropped under test_mode
=======================================

Why
---

``signoff run signoff/ctr.toml --only coverage,mutants`` on release 1.7's
memory test caught 25 of 30 drawn mutants against a bar of 26. Survivor 23
is ``g_sram[3].u_sram.u_port.bist_write_enable`` stuck at 1 at pin
``A_BIST_WEN`` of ``g_sram[3].u_sram.u_macro`` (``rtl/ctr_sram.sv`` line
48). Every test read of that macro becomes a write-through of the read's
expected word under an all-ones mask in passes 1 and 2, so ``A_DOUT``
equals the expected word whatever the array holds. Case t4 does not show it:
its first failure is a read under ``test_mode``, which compares the stale
``A_DOUT`` in every macro alike, and the first failure is latched.

Case
----

``mbist`` and ``mbist_pair`` gain case t8 after t7: a fifth test (*A*
48091, *E* 55270) with ``test_mode`` 1 and ``rst_n`` 1 at cycles 48151 to
48250. These are test operations 50 to 149, all writes of pass 1's up(w B)
to words 0x32 to 0x95 (``DROP_FROM``, ``DROP_WORDS`` in
``model/mbist_parts.py``). The ports hold ``A_BIST_EN`` at 0, so the writes
are dropped and the words keep the fourth test's final 0. Words 0 to 7 of
the host's function lie outside them. up(r B, w ~B) reads word 0x32 first
and finds 0 against the checkerboard word 0xAAAAAAAA. The model expects,
after edge *E* (``pclk`` edges 19476 to 19488), ``MBIST_STATUS`` 0x00063F06
(0x00130706 in ``mbist_pair``) and ``MBIST_RESULT[m]`` 0x0000C132 for every
macro: word 0x32, lowest failing bit 1, more than one bit. A macro whose reads
are write-throughs reports no failure. The part is 32,408 cycles long
(23000 to 55407), up from 25,127.

Results
-------

All runs were made in the worktree of branch ``mbist-mutant`` at 33134e1 (case
t8 and its vectors), on release 1.7's RTL, with Verilator 5.046.

- ``python3 model/gen_vectors.py --out tests/cases mbist`` and the same for
  ``mbist_pair``, side by side: 8.7 s and 8.0 s. ``git diff --stat`` shows
  changes to ``tests/cases/mbist`` and ``tests/cases/mbist_pair`` alone: lines
  added to ``stim.hex`` and ``bus.hex``, and the two lengths in
  ``meta.hex``. The files of every other run and part are unchanged. The
  bus values at ``pclk`` edges 19476 to 19488 were read back from
  ``bus.hex`` and agree with the values above.
- ``python3 -m unittest test_mbist`` in ``tests/model``: 26 tests, OK,
  17.5 s. The new test asserts the t8 results of both parts. It was seen to
  fail once on a model copy outside the repository that performs writes
  under ``test_mode`` (``MBIST_STATUS`` 0x00060002 against 0x00063F06).
- The twelve runs of ``design.json`` and of ``designs/ctr_pair.json``, built
  with the compile line of ``tools/fault_runs.sh`` from a ``git archive`` of
  33134e1 (a script outside the repository): all BENCH PASS, 8.8 s and 8.3 s
  for the twelve runs. The same with ``--assert`` added: all BENCH PASS,
  8.1 s and 7.7 s. ``+test=tag_errors +part=mbist`` takes 0.5 s to 0.7 s.
- ``signoff run signoff/ctr.toml --only bench,coverage,mutants -j 4``:
  bench PASS (16 of 16 items, 62 s), coverage PASS (63 s), mutants PASS
  (428 s): 26 of 30 caught in the draw over all modules (2 proved
  equivalent, 1 set aside), 20 of 20 in control logic; 7 min 10 s.
  Mutant 23 is caught by ``+test=tag_errors +part=mbist``: ``MBIST_STATUS``
  reads 0x00063706 against 0x00063F06 at ``pclk`` edge 19476 (no ``FAIL`` of
  macro 3) and ``MBIST_RESULT[3]`` 0 against 0x0000C132 at 19484.
  Survivors: 5 (``u_farrow.s1_a1_q`` never reset), 9 (``u_mbist.active``
  stuck at 0 in the logic of ``u_mbist.tail``), 27 (bit 27 of the constant
  in ``s6_select[c] ? capture[c] : 32'd0``, in the logic of ``u_acq.word``)
  and 32 (bit 3 of the constant in ``lowest = 6'(i)``, in
  ``g_mbist[5].u_mbist_check``).
- ``signoff run signoff/ctr_pair.toml --only bench,coverage,mutants -j 4``:
  bench PASS (16 of 16 items, 59 s), coverage PASS (62 s), mutants PASS
  (434 s): 26 of 30 caught (1 set aside), 20 of 20 in control logic;
  7 min 15 s. Survivors: 5, 9 and 27 as in ``ctr``, and 20
  (``g_pair.u_sram.g_macro[0].u_pair.u_port.u_gate.test_enable`` stuck at 1
  at pin ``SCE`` of ``g_mbist[0].u_mbist_check.u_check_gate.u_cell``).
- Both draws list the same mutants as the ``coverage,mutants`` runs of
  7d37bf4, before case t8 (``mutants/mutants.csv``, compared by number, draw
  and change). The only verdict that changed is mutant 23 of ``ctr``, from
  survived to caught.
- ``tools/mem_fault_runs.sh`` at 33134e1 with ``tests/faults/mem_faults.txt``
  and with ``DESIGN=designs/ctr_pair.json`` (its case table), side by side
  with ``THREADS=2`` each: 6 min 13 s and 5 min 56 s. Every row ends as
  expected, 24 of 24 in each table, with no UNEXPECTED line. The exit status
  was not recorded. ``mbist`` and ``mbist_pair`` still pass with
  ``mbist_compare_bit.patch``: t8's first failure differs in the odd bits
  alone, and the patch drops bit 6.

Open points of case t8
----------------------

- Sign-off check ``faults`` (``signoff/ctr_memory_faults.toml``,
  ``signoff/ctr_pair_faults.toml``) was not run with the new vectors.
- Survivors 5, 9, 27 and 32 of the ``ctr`` draw and 5, 9, 20 and 27 of the
  ``ctr_pair`` draw have no new test here.
