r13: closing sign-off of release 1.2
====================================

Run r13 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 3a6c079 with an empty build folder and an empty ``HOME``. It
took 1,639 s and ended::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: command and checks passed, 1 items open in tb/pending

The open item is the project's own unit bench ``coef_first_read``, a fault
carried from release 1.1 on purpose (*Copper-DFE design review*, RV-1). The
command's verdict lines are in ``r13_signoff_verdicts.txt``, the targets in
``r13_targets.txt``, the crossings in ``r13_cross_ratio.txt`` and the power
and hold cell tables in ``r13_power.txt``. The command then ran with
``--release`` on the same build and ended ``SIGNOFF PASS copper_dfe: 29
passed`` (``r13_release_verdicts.txt``). ``--record`` wrote the new figures
to ``signoff.csv``, so its own comparison was not made in this run.

An earlier start of this run, at commit 3a7d3f9, was stopped at the tree
stage: the layout of run r12 had been checked against release 1.1's views and
187 of its 233 LEF pins had moved, because the pin placer orders pins by the
netlist. Commit 3a6c079 places every signal pin from release 1.1's final DEF
(``flow/pins_release_1.1.tcl``), and ``make pins`` compares the final DEF with
that placement.

Results
-------

The project's own checks passed on the layout: targets (skew and insertion
over every sink, gated registers and SRAM clock pins included), pins, hold
cells on SRAM inputs, scan shift through all 16 chains, the gate stand-in of
the scan shift, loop latency of 80 cycles, the four-state run, the gated clock
check, the cross-ratio report and the reading of the 8 views.

====================================  ================================  ============
figure                                r13                               limit
====================================  ================================  ============
power, sustained workload             53.20 mW                          57.2 mW
setup, worst (func SS)                +14.9 ps                          0
hold, worst (FF)                      +9.7 ps                           0
skew core / bb / out, SS              41.5 / 76.3 / 1.9 ps              80 ps
skew in shift, SS                     76.3 ps                           80 ps
insertion core / bb / out, SS         274.4 / 391.1 / 353.3 ps          350 / 420 ps
coefficient SRAM clocks, SS           -23.7 and -27.0 ps from the mean  30 ps
forwarded clocks, SS                  -8.0 / +1.5 ps                    30 ps
SLVT share                            6.4%                              32%
IR drop                               1.46%                             3%
hold cells, all / on SRAM inputs      5,007 / 983
synthesized cells                     48,237
====================================  ================================  ============

Skew on ``clk_bb`` is within 4 ps of its limit. It is set by the search SRAMs,
whose clocks lead the register mean by 36 to 49 ps at SS, against registers
that arrive up to 27 ps after the mean; in r12, with its own pins, the same
skew was 54.7 ps. The gating checks on the 69 enables met with +110.9 ps
setup at SS and +64.6 ps hold at FF in the flow's final reports, and the
coefficient gates' enables from the AXI pins with +178.8 and +221.1 ps at SS.
The rtl check left 953 compare points to random cycles, the FIR
products and the twiddle SRAM's write data, and one mutant survived, the
equivalent one known from release 1.0.
