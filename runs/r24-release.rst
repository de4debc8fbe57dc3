Runs 24 and 25: release 1.2
===========================

Run 24 is the release run of 9b8d160, the commit whose tree holds release
1.2. A clean clone of the repository at that commit ran::

    make signoff THREADS=8 SIGNOFF_RUN=r24

It built a ``git archive`` copy to GDS, ran ``signoff/ctr.toml`` (142 MHz)
and ``signoff/ctr_g160.toml`` (160 MHz) on it side by side with 4 threads
each, and then every project script. It took 63 minutes (15:41 to 16:44);
DRC took most of each sign-off run. The final DEF and netlist are those of
run 22, byte for byte (sha256 equal); the GDS files differ in bytes. Run 25,
from the checkout on run 22's build, at the same commit::

    signoff run signoff/ctr.toml --release -j 8 -D build=build/ctr --out build/signoff/r25-release

Run from the checkout, the release run's ``lock`` check compares the limits
and the bench with the locked copies; inside the copy of ``make signoff`` it
is not applicable.

Verdicts
--------

``make signoff`` (exit 0; no project script failed)::

    SIGNOFF PASS ctr: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_g160: 30 passed; not applicable: lock, frozen, rebuilt, levels

``signoff run signoff/ctr.toml --release``::

    SIGNOFF PASS ctr: 31 passed; not applicable: frozen, rebuilt, levels

In each, the check ``record`` compared the run's figures with the committed
rows of ``runs/signoff.csv`` (``ctr``, ``ctr_g160``; 19 of 19 items in run
25). The figures are those of runs 23 and 23g (``r22-grade160.rst``).

Project scripts of run 24
-------------------------

On the copy's build, its final netlist and the parasitics of its 142 MHz
run (the 160 MHz run extracts the same layout):

- ``scan_flush``: ``SCAN PASS 9 chains, 949 shifts at 20.0 ns``
- ``xcheck``: ``XCHECK PASS`` on the RTL and on the final netlist
- ``netlist_latency``: ``out_latency_cycles 7``, ``loop_latency_cycles
  12``, ``samples_per_cycle 1.0000`` (bench ``workload`` at 7.04 ns)
- ``targets``, ``measure``, ``measure_g160``: the figures of run 22
  (``r22-grade160.rst``, Figures)
- ``handoff``: 13 views, 11 read-back checks passed (LEF, SPEF and Liberty
  at slow, fast and typical, SDC of ``func`` and ``shift`` at both grades)

Register-file reports
---------------------

``make regfile`` and ``make regfile_g160``: ``u_ctx`` timed on the final
netlist with the run's SPEF, beside the sign-off's figures for the block
(``build/ctr/signoff-build/reports/regfile_*.rpt``). Setup slack at the slow
corner and hold slack at the fast corner, in ns, copied from the four
reports:

==========  ===========  ===========  ===========  ===========
port        setup 142    hold 142     setup 160    hold 160
==========  ===========  ===========  ===========  ===========
RA          0.909        0.257        0.119        0.257
RB          0.992        0.233        0.202        0.233
RC          3.090        0.234        2.300        0.234
RD          0.945        0.173        0.155        0.173
WA          5.273        0.135        4.483        0.135
WB          2.415        0.196        1.625        0.196
WC          2.078        0.191        1.288        0.191
WA gate     3.466        0.567        2.676        0.567
WB gate     3.061        0.333        2.271        0.333
WC gate     2.534        0.702        1.744        0.702
==========  ===========  ===========  ===========  ===========

The block's worst slack in each session equals the sign-off's report.json
(difference 0.0000 ns): setup +0.8561 ns at 142 MHz and +0.0661 ns at
160 MHz (slow), hold +0.1189 ns (fast).
