Runs 52 and 53: the bench parts of release 1.6
==============================================

Release 1.6 drives the reset and APB cases of Callirrhoe-CTR ports and
registers (sections APB3 slave, Transfers and reset, Resets) by bench runs.
The bench's list holds twelve runs, the most that the sign-off takes
(``design`` check, item ``bench/runs``). The new cases therefore run as
parts: a part continues a host run in the same simulation after the host's
last stimulus word. The file format, the model's bus path and every case's
edges are in ``tests/cases/README.rst`` (section Parts); the interface
specification lists the cases by run (section Bench runs of these cases).
The RTL is that of release 1.5.

Parts
-----

==============  ===================  =================  ===================  =============  =========================================
part            host run             ``clk_dsp`` edges  ``pclk`` edges        interpolants   cases
==============  ===================  =================  ===================  =============  =========================================
``apb_reset``   ``apb``              6000 to 6999       2126 to 2392          696            a1 to a9, c, d1 to d4, e1 to e5
``dsp_late``    ``reset_restart``    35125 to 37046     12408 to 12863        1162           b, w
``sweep_wide``  ``sweep_change``     60000 to 79999     22190 to 28097        11734          a 40-step sweep on channel 3
==============  ===================  =================  ===================  =============  =========================================

Within a part the bench drives the APB bus from ``bus.hex``, one word per
``pclk`` edge, and compares ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` (under a mask) at every ``pclk`` edge of the part. It checks
the out ports at every ``clk_dsp`` edge, as for a host, and at every
``pclk`` edge while the ``clk_dsp`` domain is in reset. A stimulus word with
bit 30 holds ``clk_dsp`` low for that edge; the bench refuses a held word
outside the ``clk_dsp`` domain's reset. The part ``sweep_wide`` is the case
that mutant 13 of ``ctr_pair``'s draw needs (run 47): a sweep of 33 steps
or more on a high channel.

Change against release 1.5
--------------------------

``git diff --stat 2dadaf0 1708c76 -- tb/ tests/cases model/ design.json
designs/`` gives 21 files, 78,002 lines added and 76 removed. Every file
under ``tests/cases`` that release 1.5 has is unchanged; the three part
folders and the section Parts of ``tests/cases/README.rst`` are new.
``tb/ctr_tb_bus.sv`` (bus driver and checker) and ``model/parts.py`` (the
parts' builder) are new. The 76 removed lines are these:

- ``design.json`` and ``designs/ctr_pair.json``: the bench's file list gains
  ``tb/ctr_tb_bus.sv``, and the runs ``apb``, ``reset_restart`` and
  ``sweep_change`` gain ``+part=apb_reset``, ``+part=dsp_late`` and
  ``+part=sweep_wide``. The list keeps its twelve runs in their order.
- ``tb/ctr_tb.sv``: the stream reader takes the first index, the last edge
  before it and the last edge allowed, so that it reads a part's
  ``expect.hex`` too; a host calls it with the values it had. The
  ``clk_dsp`` generator counts edges and omits a held one, and the
  stimulus is driven by time at the instants of release 1.5 (half a period
  before each edge) in place of at the falling clock edge. The APB master's
  outputs pass a multiplexer that gives the bus to ``ctr_tb_bus`` in a
  part's window. The run ends when the stream, the master and the bus
  window have ended. The header line names the parts.
- ``tb/ctr_tb_monitor.sv``: edges are numbered by the generator's index,
  which equals the count of rising edges where no edge is held, and a reset
  pulse that falls inside a hold counts at the next edge; where every reset
  spans a rising edge, as in every host, the domain state is as before.
- ``model/ctr_model.py`` and ``model/gen_vectors.py``: the bus path, the
  hold bit and the writing of parts. The transfer path of the hosts gives
  the same responses and streams.

No check, vector or tolerance of the twelve runs is removed or loosened: the
change only adds. ``make vectors_check`` rebuilds every host file byte for
byte. Each of the twelve runs without its part printed the same lines as
release 1.5's bench, run line, latencies and figures included (the line
number of ``$finish`` aside), and passed. The ``workload`` run and its
``FIGURE`` lines are unchanged.

Run 52: functional checks by sign-off
-------------------------------------

At b1f8cfc, each in a folder of its own::

    signoff run signoff/ctr.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out OUT
    signoff run signoff/ctr_pair.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out OUT

Both verdicts are ``SIGNOFF PARTIAL`` with all six checks passed. The part
``dsp_late`` changed after b1f8cfc (1708c76: case w's first accesses come
without a setup phase); the release runs repeat every check on the final
commit.

=========================  =====================  =====================
figure                     ``signoff/ctr.toml``   ``signoff/ctr_pair.toml``
=========================  =====================  =====================
bench                      16 of 16 items, 55 s   16 of 16 items, 59 s
RTL simulation, all runs   5.95 s                 5.48 s
lines                      99.905%                99.905%
branches                   96.935%                96.958%
mutants, all               28 of 30 (93.3%)       28 of 30 (93.3%)
mutants, control           20 of 20               20 of 20
survivors                  4, 23                  4, 23
faults                     12 of 12, 1,005 s      18 of 18, 1,337 s
=========================  =====================  =====================

Mutant 13 of ``ctr_pair``'s draw (channel 3's address bit 5 held at 1),
which survived run 47, is caught by the run ``sweep_change`` with its part
``sweep_wide``. In run 47 the draw caught 27 of 30. Survivors 4 and 23 of
both draws are the block's; ``runs/survivor-proof.rst`` gives their
proofs.

Run 53: the new faults against the old runs
-------------------------------------------

Five faults are planted for the parts, each in a copy of the project by the
sign-off's faults table (``signoff/ctr_block.toml``, so in every
configuration). ``tools/fault_runs.sh`` builds the bench with each and runs
every run of the list once without its part, which is the run of release
1.5, and once with it. At 1ac22d2, 2 minutes 47 seconds::

    tools/fault_runs.sh OUT tests/faults/capture_in_setup_only.patch tests/faults/write_read_data.patch \
        tests/faults/late_pending.patch tests/faults/request_in_dsp_reset.patch \
        tests/faults/reset_sync_first_stage.patch tests/faults/no_blanking.patch

===========================  ================================  ==============================  ===============================================
fault                        where                             fails without parts             first failure with its part
===========================  ================================  ==============================  ===============================================
``capture_in_setup_only``    register bank: a capture edge     none                            ``apb_reset``, ``pclk`` edge 2171: ``apb_prdata``
                             needs ``apb_penable`` 0                                           0, expected 0x7FF (held read, case a3); also
                                                                                               ``dsp_late`` edge 12764 (case w)
``write_read_data``          register bank: a write captures   none                            ``apb_reset`` edge 2159: ``apb_prdata`` 0x7FF,
                             read data                                                         expected 0; also ``dsp_late``, ``sweep_wide``
``late_pending``             configuration crossing: pending   none                            ``apb_reset`` edge 2217: ``CTRL`` reads 0,
                             one ``pclk`` cycle late                                           expected 1; also ``dsp_late`` edge 12463
``request_in_dsp_reset``     configuration crossing: request   none                            ``dsp_late`` edge 12463: ``CTRL`` reads 0,
                             reset by the ``clk_dsp`` domain                                   expected 1 (case b)
``reset_sync_first_stage``   reset synchronizers: first stage  none                            ``dsp_late``, ``clk_dsp`` edge 35557: an
                             without asynchronous reset                                        interpolant where none is expected (case b)
===========================  ================================  ==============================  ===============================================

The clean RTL passes all fifteen runs (twelve without parts, three with).
Each of the five faults passes the twelve runs of release 1.5 and fails a
run with its part, so each new kind of check fails once on a fault: the
held transfer's capture, the read data compared at every edge, the
back-to-back ``CTRL`` read, the ``clk_dsp``-alone reset and the reset
synchronizer's release with a stopped clock. The script's own criterion
fails on ``no_blanking``, which the old run ``tag_errors`` catches (exit
status 1), as it must. The out-port check at ``pclk`` edges while
``clk_dsp`` is held fails no fault of the RTL: ``ctr_out``'s registers
reset asynchronously, as the bench's reset model does. It failed once on a
scratch copy of the RTL whose ``ctr_out`` resets synchronously (``dsp_late``,
``pclk`` edges 12415 on), which the hosts' stream checks also catch at their
reset pulses, so no fault of that kind is in the table.

The bench's readers refuse a malformed part: a word after the end marker,
bit 31 of a stimulus word, an unused bus bit, read data outside its mask,
a first cycle other than the host's, a bus window that starts before the
host's last transfer, a held word with the domain out of reset, a missing
file, too few or too many words, an expected edge out of order or past the
part, and a ``bus.hex`` without its end marker each gave ``BENCH FAIL``
with its message, on damaged copies of the parts in a scratch tree, not
committed. One flipped expected bit of ``apb_pready``, ``apb_pslverr`` or
``apb_prdata`` in ``bus.hex`` failed the run at that edge.

Model tests
-----------

``tests/model/test_part_apb_reset.py`` (20 tests),
``test_part_dsp_late.py`` (9) and ``test_part_sweep_wide.py`` (5) assert
on the model's run the outcomes that the specification's text states; the
last also models the address fault of mutant 13 and shows channel 3's
stream and ``PEAK[3]`` (4 in place of 36) change. Each failed on at least
one wrong model rule in a copy of the tree (not committed), for example
``apb_pready`` rising one edge late, no ``setup_word`` compare, the
response judged at the completing edge, or a write that lands only after a
write's capture (the last for ``test_w_first_accesses_without_setup_phase``).
