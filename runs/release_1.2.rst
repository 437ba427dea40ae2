Release 1.2
===========

Release 1.2 is release 1.1 with clock gates, built as a new layout in the same
outline and with the same pins, so that it replaces release 1.1 in the chip
with no other change. Run r13 built and signed it off from a clean checkout of
commit 3a6c079::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command also ran with ``--release`` on r13's build (1,255 s)::

    SIGNOFF PASS copper_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sustained workload draws 53.20 mW, 25.6% below release 1.1's 71.5 mW
(run r10) and within the release's goal of 57.2 mW. Every target of the
requirements holds, and the project's own checks passed on the layout.

.. image:: release_1.2_layout.png
   :width: 720

The picture is the hand-off picture of r13 (``make handoff_image``): standard
cells coloured by unit, the SRAMs with their instance names, and the pins.

What changed
------------

The nine SRAMs and 3,470 registers in 60 banks take their clocks through 69
integrated clock gates, one wrapper ``clock_gate`` around ``ICGx2_ASAP7_75t_L``
with ``scan_en`` as test enable (*Copper-DFE specification*, section Clock
gating). Each macro gate takes exactly release 1.1's ``ce_in`` decode, and
each bank gate its bank's load condition with every synchronous and soft
reset. Banks that load on every edge in release 1.1, the search's datapath
and peak picker and the pilot loop's error and power terms among them, stay
on the free clock, because a gate would make them hold values that release
1.1 does not hold and the RTL could then not be proved equal to 1.1's
register by register.

The flow hangs each SRAM's gate beside its clock pin, on the tree net that
comes nearest a planned lead on the domain's register mean (45 ps at SS for
the search and history SRAMs, 15 ps for the coefficient SRAMs), balances the
bank gates against the free registers, times the gated registers in its own
shift mode, stitches each chain gate by gate, and places the pins of release
1.1 (runs r12 and r13).

Before and after
----------------

The baseline is run r11, the sources of release 1.1 built by the unchanged
flow as a fresh layout. The drift run's power is a figure beside the release's,
not a goal: it is the power check on the ``drift`` run of the locked bench
(``signoff/copper_dfe_drift.toml``, ``--only power``), in which the search
and the pilot loop work.

======================================  ======================  ======================
figure                                  r11 (no gates)          r13 (release 1.2)
======================================  ======================  ======================
power, sustained workload               71.28 mW                53.20 mW
power, drift run                        73.24 mW                58.65 mW
synthesized cells                       52,744                  48,237
placed cells                            60,979                  56,270
cell area                               9,159.4 um2             8,903.2 um2
clock gates                             0                       69
hold cells, all                         5,371                   5,007
hold cells on SRAM inputs               2,820                   983
setup, worst (func SS)                  +2.1 ps                 +14.9 ps
hold, worst (FF)                        +10.5 ps                +9.7 ps
skew core / bb / shift, SS              20.0 / 30.1 / 30.1 ps   41.5 / 76.3 / 76.3 ps
skew core / bb / shift, FF              15.9 / 18.8 / 23.5 ps   31.6 / 59.5 / 59.5 ps
insertion core / bb / out, SS (ps)      277.5 / 375.0 / 352.9   274.4 / 391.1 / 353.3
port skew, worst                        10.1 ps                 26.3 ps
offset bb after core, SS / FF           78.5 / 38.3 ps          90.1 / 51.5 ps
IR drop                                 2.22%                   1.46%
======================================  ======================  ======================

Skew and insertion of both runs were read by the same targets script, which
counts every sink, SRAM clock pins included (r11 had no gated registers), and
the SRAMs' planned leads make up most of r13's ``clk_bb`` skew. The port skew
is the sign-off command's, against its bar of 30 ps. The baseline's hold
cells on SRAM inputs were counted by the same script (``make hold_buffers``)
on its final DEF.

Power by group, from the sign-off power check:

==============  ========  ========  ==========  ==========
group           r11 (mW)  r13 (mW)  change      estimate
==============  ========  ========  ==========  ==========
macro           46.79     32.09     -14.70      -14.4
sequential      14.15     11.82     -2.33       -3.1
clock           4.28      3.57      -0.71       -0.8
combinational   6.06      5.72      -0.34       \-
leakage         1.21      1.24      +0.03       \-
total           71.28     53.20     -18.08      -18.1
==============  ========  ========  ==========  ==========

The estimate, written in the specification before any gated layout was
measured, took the gates' own power as -0.2 mW; they draw 0.07 mW. The
registers saved less than estimated, because the search's datapath and the
pilot loop's terms stayed on the free clock after the estimate was made,
and the SRAMs a little more. Leakage is counted in the other groups as well.

By unit, without the 27 mW that sign-off adds for the nine SRAMs:

================  =========  =========  =========================================
unit              r11 (mW)   r13 (mW)   what changed
================  =========  =========  =========================================
``u_carrier0``    10.66      6.15       coefficient SRAM closed, history SRAM in
                                        its access cycles, coefficient sets and
                                        FIR banks gated
``u_carrier1``    10.74      6.14       as carrier 0
``u_search``      9.90       1.69       five SRAMs closed, control and result
                                        banks gated, datapath free
clock trees       4.27       3.49       no tree below a closed gate
``u_halfband1``   3.62       3.71       not gated
``u_halfband2``   2.29       2.35       not gated
``u_if_mixer``    1.37       1.53       not gated
``u_pilot_loop``  0.82       0.72       dump, coarse word and integrator gated
``u_axi_regs``    0.31       0.11       configuration and staging gated
others            0.20       0.20       not gated
================  =========  =========  =========================================

The ungated units drew a little more in r13, from their new placement and
wiring. Every SRAM figure rests on the SRAMs' typical-only Liberty and is an
estimate.

Pins, outline and views
-----------------------

``release_1.2_pins.txt`` compares r13's LEF pin section and DEF pins with
those of release 1.1 as run r10 built it from commit c01600b: all 233 LEF pins
and 231 signal pins of the DEF are equal, shape for shape, and so are the
outline and the names of the 13 view files. The same comparison fails on
the layout of r12, whose floorplan placed the pins afresh and moved 187 of
them.

Checks
------

==========================================  ==================================================  ========
check                                       result                                              run
==========================================  ==================================================  ========
sign-off command                            SIGNOFF PASS, 28 passed                             r13
sign-off command, ``--release``             SIGNOFF PASS, 29 passed                             r13
RTL equal to release 1.1's                  EQUIVALENT by register, 69 gates as enables         CI
the proof on a gate enable without a term   NOT-EQUIVALENT, bank and SRAM gate                  CI
locked bench, RTL and gate level            bench and gatesim pass                              r13
mutants / control mutants                   29 of 30 / 20 of 20, with the extra bench           r13
coverage, lines / branches                  99.6% / 99.3%                                       r13
shared-edge bench, RTL and netlist          8 of 8 runs, 0 wrong edges                          CI
gated clocks known after every reset        69 gates, 0 unknown samples                         r13
four-state run                              pass                                                r13
scan shift, 16 chains                       pass                                                r13
targets                                     pass                                                r13
pins equal to release 1.1's                 231 of 231                                          r13
cross-ratio report                          written, every crossing with slack                  r13
views read                                  8 of 8                                              r13
``make ci``, clean clone, empty HOME        passed in 653 s, lock included                      CI
==========================================  ==================================================  ========

Open at release
---------------

* ``tb/pending`` lists the unit bench ``coef_first_read``, which fails on
  purpose: after a power-up reset a coefficient read handshaken at the
  earliest edge can see the power-up value of ``staged_toggle``, as in release
  1.1, and release 1.2 keeps release 1.1's function (*Copper-DFE design
  review*, RV-1).
* At the first ``clk_bb`` edge after power-up the seven ``clk_bb`` macro gates
  take an unknown enable, as release 1.1's ``ce_in`` was unknown there; the
  gated clock check judges each gate from its first clean edge.
* The RTL equivalence proof takes an SRAM edge with ``ce_in`` low as changing
  nothing that the design reads, holds ``scan_en`` and ``test_mode`` at 0 and
  runs with the control rule off, so shift, the gates' test enable and clock
  glitches are left to the scan shift simulation and to timing.
* The extra bench that catches two mutants of the gated RTL does not count at
  a release. The ``--release`` run of r13's build passed with the locked bench
  alone at 28 of 30 and 19 of 20, mutants 8 (``test_mode`` inverted at the
  core clock mux) and 91 (a carrier's staging gate open on the other
  carrier's writes) surviving there beside the equivalent one.
* ``clk_bb`` skew is 76.3 ps at SS against the limit of 80 ps.
