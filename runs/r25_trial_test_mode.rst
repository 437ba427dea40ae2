r25: trial of release 2.1, the SRAMs held in test mode
=====================================================

Run r25 is the first build of release 2.1: the RTL of commit 5762098, whose nine macro gates
close on ``test_mode``, and the shift constraints of commit d359cb1, which hold the macro gates'
``GCLK`` pins at 0, built with ``make final THREADS=8`` in the working tree with release 2.0's
floorplan, grid and settings apart from the history SRAMs' lead aim (25 ps). The specification's
release 2.1 sections were committed first (2ed16e1). The fresh review of them was started at that
commit and ran beside the build; the trial's first runs below were made before its report came
back, none of its findings touched the case or its query, and its fixes went into the
specification (02fccec) before the layouts that followed (r26, r27).

Clocks at the SRAMs, both timers
--------------------------------

The layout's timer was read with the targets script on the synthesized netlist (the floorplan's
DEF, before placement) and on the placed and stitched database, with parasitics estimated from
placement. The sign-off command ran ``--early`` on the synthesized netlist and on the placed DEF.

=====================================================  ===================  ===================
reading                                                synthesized          placed
=====================================================  ===================  ===================
layout timer, shift: register clock pins with clk_scan  10,592 of 10,592     10,594 of 10,594
layout timer, shift: SRAM clock pins held              9 of 9               9 of 9
layout timer, func: SRAM clock pins on clk_core        2                    2
layout timer, func: SRAM clock pins on clk_bb          7                    7
sign-off, shift: SRAM clock pins clocked               0 of 9               0 of 9
sign-off, func: SRAM clock pins clocked                9 of 9               9 of 9
sign-off early: lock, sdc, constrained, exceptions     PASS                 PASS (and taps)
=====================================================  ===================  ===================

The sign-off command's effective constraints hold exactly the nine pins
``u_search.u_gate_twiddle.u_gate.u_cell/GCLK``, ``u_search.u_gate_bufferN.u_gate.u_cell/GCLK``
(N = 0 to 3), ``u_carrierC.u_gate_coeffs.u_gate.u_cell/GCLK`` and
``u_carrierC.u_gate_history.u_gate.u_cell/GCLK`` (C = 0, 1) at 0, and count the case as the
seventh exception (six in release 2.0)::

    PASS  exceptions   3 of 3 items passed, 124 s
    PASS  constrained  19 of 19 items passed, 124 s
    PASS  sdc          20 of 20 items passed, 124 s
    figures: timed_endpoints=43201 exceptions=7 excepted_endpoints=18 max_delays_ns=1.4796

With a copy of the shift constraints without the case, release 2.1's placed database still shows
no ``clk_scan`` at the SRAM clock pins in either timer (layout timer 9 of 9 held, sign-off early
0 of 9 clocked), so at this stage ``test_mode`` alone closes the gates in both timers. The case
stays, as the review's row DR-S1 asks, for the timers' reading of the gate cell at held pins, which
differed between them in release 2.0. On release 2.0's final layout (r24) the same copy leaves all
nine SRAMs clocked in the layout's timer (``srams_held ... 0/9 ... FAIL``), and the targets
script's bad input now uses such a layout.

The placement check passed with its new clock gate item (69 kit gates, 9 macro gates closed by
``test_mode``, 60 register gates on ``scan_en``), and failed on all nine macro gates of release
2.0's stitched database.

Layout and sign-off
-------------------

Run r25 was then taken to the final database. Synthesis gave 49,316 cells (48,984 in r23), and
the spare stage 38 clusters (608 cells with their ties) on the same lattice. The history SRAMs'
clocks led their register mean by 24.1 and 25.4 ps at SS against the 25 ps aim. Hold cells fell
from 3,339 to 2,487, and those on SRAM inputs from 580 to 34 (``make hold_buffers``).

The sign-off command on r25 at 1351.68 MHz (``make signoff_1351``, before the GDS existed, so
DRC and LVS did not run) found setup at +6.6 ps and one hold miss::

    FAIL  slack        41 of 42 items passed, 131 s
            fail hold/shift/FF: -0.000531 ns (at least 0), adc_sample0[1] to u_adc_capture.sample0[1]$_DFF_P_/D
    FAIL  record       15 of 17 items passed, 0 s
            fail exceptions: 7, recorded as 6 (within 0.02)
            fail timed_endpoints: 43201, recorded as 44469 (within 889)

The record check compares with release 2.0's rows: the SRAM inputs left shift, so 1,268 fewer
ends are timed, and the case is one more exception; the rows were written anew in r26.

The hold miss is on the ADC inputs in shift, which the layout left 1.4 ps over zero. The second
ECO round was meant to repair any end under 2 ps, but it read one hold path per path group and
judged the first group's, so it never saw the ADC inputs in the ``clk_scan`` group. Release 2.0
passed with the same fault because its ADC inputs stood at +6.0 ps. The fix (commit 9d868bc)
judges the worst of every group.

Static IR drop
--------------

Release 2.0's drop was split by layer on r23's own sign-off model, exported from its database and
solved again outside the command, which reproduced its 12.05 and 12.63 mV; the path from the
worst node to its M9 source gives:

===================================  ===============  ===============
element                              VDD (12.05 mV)   VSS (12.63 mV)
===================================  ===============  ===============
M4, the SRAM's supply pins           1.26 mV (10%)    2.42 mV (19%)
V4                                   1.03 mV (9%)     0.63 mV (5%)
M5 and V5                            0.35 mV (3%)     0.50 mV (4%)
M6                                   6.78 mV (56%)    5.86 mV (46%)
V6 to V8, the stacks from M6 to M9   2.63 mV (22%)    3.21 mV (25%)
M1, M2, M8, M9                       about 0          about 0
===================================  ===============  ===============

The worst node is the north coefficient SRAM in both rails. The 1.6 um M8 straps, and their
keep-out, lay over 17 of the 44 M6 straps, where pdngen left out the M6 to M9 via stacks (eight
``PDN-0178`` warnings in ``3_pdn.log``, 179 stacks missing), and over that SRAM only one VDD M6
strap had stacks. In the sign-off model every M9 strap is a source along its length, so the M8
straps carried almost no current and only blocked stacks. Narrow M8 straps (0.4 um) in every
fourth gap between M6 pairs leave every stack in place; rebuilt on a copy of r23 they read 1.35%
(VSS) and 1.03% (VDD). Two further changes measured lower (0.85% with a denser M9 pitch) but move
the M9 straps, which are the block's supply pins, and were not taken, since release 2.1 keeps
release 2.0's pins. Release 1.4's worst node (1.47%) was a coefficient SRAM too.

Run r26
-------

Run r26 built the grid and ECO fixes of commit 9d868bc from the synthesized netlist onwards, at 8
threads, in a copy of the working tree with the same layout inputs as that commit. The second
ECO round now saw the 15 ADC inputs under its 2 ps margin in shift and ran hold repair on them;
the repair could not move them (its own figure stayed at +0.4 ps, RSZ-0064) but put 753 cells on
other paths, and after routing the ADC inputs read +2.8 ps. The sign-off command at both grades,
with ``--record``, wrote the new rows of ``runs/signoff.csv`` and passed every other check::

    SIGNOFF PASS copper_dfe_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8809.3 wire_length_um=3.1702e+05 power_mw=55.212 period_ns=0.73982 setup_slack_ns=0.009977 hold_slack_ns=0.002023 timed_endpoints=43201 exceptions=7 ...
    SIGNOFF PASS copper_dfe_compact_1228: 27 passed; ...
    figures: ... power_mw=52.76 period_ns=0.8138 setup_slack_ns=0.083957 hold_slack_ns=0.002023 ...
            drop/VSS | 1.3539 % (at most 3), 9.48 mV at u_carrier0.u_coeffs.u_macro (157.86, 99.216)

The lock check did not apply in that copy, which lies outside the project's folder. Hold cells
came to 3,279, 40 of them on SRAM inputs, against 2,487 in r25: the 753 cells of the second round
sit on the crossings from ``clk_bb`` to ``clk_core`` (2,101 against 1,341 in r25).

A trial of a targeted second round, in which each end under the margin takes one delay cell
(the slowest of BUFx2 in RVT, LVT and SLVT that keeps setup through it above the 4 ps guard),
padded all 15 ADC inputs with 15 cells and gave 2,526 hold cells in all, but left the layout's
figures at +5.3 ps setup (ADC) and +1.9 ps hold in shift on an ADC input that had not been under
the margin before routing. It was not taken into the release for lack of time to run sign-off on
it, and stands as the next step for the hold cells.

Runs r28 and r30
----------------

Run r28 was ``make signoff THREADS=8`` in a clean clone of commit a566b77. It rebuilt r26's
layout byte for byte (the final DEF and netlist have the same checksums), and was stopped during
the sign-off command when the CI run of the same commit failed its floorplan check::

    CHECK spare_keepout.adc clusters_36 none FAIL

The spare stage had placed an added cluster 0.4 um above the ADC capture keep-out, at (3.54,
94.07) against the keep-out's top at 93.7 um, and legalization moved the centre of its cells
inside. The stage judged a place against the keep-outs by its centre alone, and the cluster's rows
reach 1 um above and below it; the final-layout check would have failed r28 as well. The stage
now grows the keep-outs by half a cluster's width when it judges a place (commit d7327f9), and
gives 37 clusters (592 cells with their ties) with the worst logic cell 17.9 um from its cluster.

Run r30, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit d7327f9,
is the release run (``release_2.1.rst``). The changed spares moved the placement, and on this
layout the first ECO round left every end at least 2 ps over zero in every scene, so the second
round did not run: hold cells came to 2,558, 39 of them on SRAM inputs.
