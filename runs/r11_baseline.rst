r11: baseline for release 1.2
=============================

Run r11 is one ``make signoff`` (``THREADS=8``) from a clean clone of commit
e6d4959, the sources of release 1.1 folded into ``rtl/``, ``model/`` and
``tb/`` and built as a fresh layout by the unchanged flow, with an empty build
folder. It took 1,469 s. No register or SRAM has a gated clock, so this run is
the baseline against which release 1.2 is measured.

The command ended ``SIGNOFF FAIL copper_dfe: 27 passed; failed: electrical``.
Every other check passed, among them the bench, gate-level simulation,
equivalence, slack at all corners and modes, DRC, LVS and IR drop, and the
project's own checks passed too (targets, scan shift through all 16 chains,
loop latency, four-state run, reading of the views).

Slew miss
---------

::

    fail slew/func/SS: 7 pins over; worst u_clock_reset.u_core_mux.u_cell/A2 0.3697 ns (at most 0.32)
    fail slew/shift/SS: 7 pins over; worst u_clock_reset.u_core_mux.u_cell/A2 0.3697 ns (at most 0.32)

The A2 pins of the three clock muxes and of the reset test muxes take the
inverse of ``test_mode``, which one ``INVx1`` drove to six pins. Detailed
placement lifts the case analysis on ``scan_en`` for its slew repair, but not
the one on ``test_mode``, so the timer saw no slew on that net and repair left
it. Release 1.0 passed narrowly with the same flow: in r10 the worst slew
in the block was 0.319 ns, on the A2 pin of a reset test mux on the same net.
Commit 2c29520 lifts the case on ``test_mode`` as
well; on r11's stitched placement, repair then drives the net through a
buffer with four loads.

Figures
-------

=====================================  ==========================================
figure                                 r11
=====================================  ==========================================
power, sustained workload              71.28 mW
setup, worst (func SS)                 +2.1 ps (``adc_sample0[8]`` to its capture)
hold, worst (FF)                       +10.5 ps
skew core / bb / out (SS)              18.8 / 15.7 / 1.3 ps
insertion core / bb / out (SS)         277.5 / 362.0 / 352.9 ps
offset bb to core (SS / FF)            78.5 / 38.3 ps
synthesized cells                      52,744
cell area                              9,159.4 um2
hold buffers in the design             5,371
buffers in series at SRAM inputs       1,204 (history SRAMs 376 and 625)
=====================================  ==========================================

Power by group, from the sign-off power check (``make power_breakdown``):

==============  ========
group           mW
==============  ========
clock           4.28
sequential      14.15
combinational   6.06
macro           46.79
leakage         1.21
==============  ========

The macro group holds the 27 mW that sign-off adds for the nine SRAMs
(3 mW each) and 19.79 mW from their Liberty, almost all of it the 1.345 pJ
charged at each clock edge: 1.65 mW for each macro on ``clk_bb`` and 3.32 mW
for each history SRAM on ``clk_core``. By unit, without the assumed SRAM
power:

================  ==========  ======  ======  ===========
unit              registers   logic   SRAMs   total (mW)
================  ==========  ======  ======  ===========
``u_carrier0``    3.46        1.82    5.35    10.66
``u_carrier1``    3.42        1.75    5.54    10.74
``u_search``      0.98        0.02    8.90    9.90
clock trees       \-          \-      \-      4.27
``u_halfband1``   2.87        0.75    \-      3.62
``u_halfband2``   1.55        0.70    \-      2.29
``u_if_mixer``    0.91        0.46    \-      1.37
``u_pilot_loop``  0.55        0.26    \-      0.82
``u_axi_regs``    0.31        0.01    \-      0.31
others            0.10        0.04    \-      0.20
================  ==========  ======  ======  ===========

The search does not run in the sustained workload, yet its 1,324 registers
draw 0.98 mW and its five SRAMs 8.25 mW, all of it clock power. An idle
register costs about 0.74 uW on ``clk_bb`` (``u_axi_regs``, ``u_search``),
and a register of the carriers about 0.95 uW outside the FIR and 1.8 uW inside
it. The hold buffers draw 0.21 mW in all, because most of them sit on inputs
that seldom switch.
