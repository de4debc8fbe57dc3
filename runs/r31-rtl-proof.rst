Run 31: the clock-gated RTL proved against release 1.2's RTL
============================================================

The RTL of release 1.3 (456c0d3 and later) puts 17 clock gates behind
``ctr_clock_gate`` on registers of ``ctr_apb_regs``, ``ctr_config_cdc``,
``ctr_status_cdc`` and ``ctr_acq``, and adds ``scan_en`` inputs to
``ctr_apb``, ``ctr_apb_regs``, ``ctr_config_cdc`` and ``ctr_status_cdc``.
Run 31 proves the RTL of 7f42a5b (release 1.2) and the RTL of 8ebdcbf
sequentially equivalent in the functional mode (``scan_en`` and ``test_mode``
at 0). The tree at 29f9f0c holds the RTL of 8ebdcbf and the script. Command,
with the build folder outside the repository::

    make rtl_release_proof OLD=7f42a5b BUILD=BUILD_FOLDER

``tools/rtl_release_proof.sh`` (``tools/README.rst``, section Equivalence)
synthesizes both RTLs alike with ``gatesyn`` 0.19.0, every register kept
under its own name and polarity, and runs three ``eqcheck`` 0.14.0 proofs on
4 threads. Exit 0; 1 min 54 s in all.

Results
-------

=========  =============================  ============  ==============  ========
proof      claim                          verdict       points proved   wall (s)
=========  =============================  ============  ==============  ========
release    old netlist against new        EQUIVALENT    15,450 of       6.3
           netlist, registers paired,                   15,450
           clock gates as enables
old        old netlist against the RTL    EQUIVALENT    1,068 of 1,068  36.7
           of 7f42a5b, mode settled
new        new netlist against the RTL    EQUIVALENT    1,119 of 1,119  32.2
           of 8ebdcbf, mode settled
=========  =============================  ============  ==============  ========

Each verdict says that the Lean checker accepted the certificate. Each
proof assumes ``scan_en`` = 0 and ``test_mode`` = 0, and ``control_rule:
off`` (glitches on clocks and resets are not looked for). The six SRAM
macros are compared at their pins alone.

The release proof pairs all 4,794 registers of the two netlists one to one,
mode strict (from the first frame, in every state). Its 15,450 points are
14,454 register pins, 72 outputs and 924 other points. The old netlist
holds 24 ``sg13g2_slgcp_1`` clock gates and the new one 41. Under
``clock_gates: as_enables`` the 24 gates of release 1.2 and the 17 new ones
stand for the enables of their registers; they are the 24 and 41 one-sided
points of the two designs. No point stayed open. Both tops have the same
89 input bits and 72 output bits. The old netlist has
76,993 cells and the new 77,339.

A failing input
---------------

``tests/proofs/apply_gate_no_apply_now.patch`` takes ``apply_now`` out of
the enable of ``u_apb.u_config.u_apply_gate``, so that the active
configuration loads only in reset. Command::

    make rtl_release_proof OLD=7f42a5b PATCH=tests/proofs/apply_gate_no_apply_now.patch BUILD=BUILD_FOLDER

The script exits 1 (make: Error 1). The release proof is NOT-EQUIVALENT
(exit 1, 6.0 s): 381 points differ, the first named
``u_apb.u_config.cfg_km1[0]$_DFFE_PP0P_:data``, with a witness of one
frame (a state of the registers and inputs, marked incomplete). The report
lists 16 of them, on ``cfg_km1`` and ``cfg_f_vsb``. Its first suspect is
``u_apb.u_config.u_apply_gate.u_cell`` (``sg13g2_slgcp_1``), whose output
"may have to be the golden's ``clk_dsp``". The old and new proofs pass on
that input, as the patched netlist is its patched RTL.

Limits of the proof
-------------------

- Register by register holds between the two netlists. Each netlist is
  tied to its RTL in mode ``settled``, with registers free and the first 4
  ticks unseen, as ``tools/equivalence.sh`` ties the layout to the RTL.
- ``eqcheck`` takes no RTL reference as the candidate
  (``candidate-unparsable``). A netlist paired register by register with an
  RTL was undecided (``unmatched-registers``): the new netlist with the new
  RTL after 168 s (148 points differ from some state, the first
  ``u_tnco.s1_strobe``, and no trace from reset reached one), and with the
  old RTL after 272 s (2,574 points open). These jobs ran by hand before the
  script and are not kept.
- ``clock_gates: as_enables`` takes a library clock gate as the enable of
  its registers. Whether the gate's enable settles before the clock's
  falling edge is a timing check, which this proof does not make.
- Only the functional mode is proved. With ``scan_en`` at 1 each new gate
  passes every clock edge; that mode is not compared here.
