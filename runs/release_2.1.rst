Copper-DFE release 2.1
======================

Release 2.1 is release 2.0 with its nine SRAMs held in test mode: the macro clock gates close
while ``test_mode`` is 1, so a scan test or a scan dump no longer reads or writes the SRAMs, the
coefficient sets survive it, and the layout no longer times or pads the SRAM inputs in shift. It
is a drop-in replacement for release 2.0 with the same function in ``func``, outline, pins,
floorplan, M9 supply straps, spare lattice and both speed grades, on new base masks. Release 2.0
(run r23, commit e7242bb; it builds from commit 1a5d244) is the reference below.

Run r30 built release 2.1 with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit d7327f9, which wrote the rows of ``runs/signoff.csv`` for the new layout, and
ended (``r30_signoff_verdicts.txt``)::

    SIGNOFF PASS copper_dfe_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copper_dfe_compact_1228: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: command and checks passed at both grades

With nothing pending and those rows in place, the command with ``--release`` on r30's build
compared every recorded figure and passed at both grades (``r30_release_verdicts.txt``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS copper_dfe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_compact_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.1 is signed off at 1351.68 and 1228.8 MHz.

.. image:: release_2.1_layout.png
   :width: 720

The hand-off picture of r30 (``make handoff_image``): the placement is release 2.0's floorplan
with the same regions, 37 spare clusters in black.

Release 2.0 against release 2.1
-------------------------------

All figures are the sign-off command's unless a row names another source. Timing is at SS with
5% OCV and the specified uncertainty, hold at FF as well; power is at TT on the sustained
workload, as the command reports it. Every figure that touches an SRAM rests on its typical-only
Liberty and is an estimate.

==========================================  ================  ================  ================  ================
figure                                      2.0, 1351.68      2.1, 1351.68      2.0, 1228.8       2.1, 1228.8
==========================================  ================  ================  ================  ================
die / core (um2)                            22,290 / 21,949   22,290 / 21,949   same layout       same layout
utilization, cells, taps and SRAMs / core   69.5%             69.5%
wire length (signal)                        314,999 um        317,935 um
global route overflow                       0                 0
setup WNS, func SS / TT / FF                +3.5 / +57.5 /    +12.4 / +65.1 /   +77.5 / +131.5 /  +86.3 / +139.0 /
                                            +83.8 ps          +88.3 ps          +157.8 ps         +162.3 ps
setup WNS, shift SS                         +4,548.9 ps       +4,567.9 ps       same              same
setup TNS, every mode and corner            0                 0                 0                 0
hold WNS, func SS / TT / FF                 +28.1 / +17.3 /   +31.2 / +18.2 /   same as 1351.68   same as 1351.68
                                            +8.1 ps           +8.8 ps
hold WNS, shift SS / TT / FF                +28.1 / +16.4 /   +31.2 / +17.4 /   same as 1351.68   same as 1351.68
                                            +6.1 ps           +5.3 ps
timed endpoints / exceptions                44,469 / 6        43,201 / 7        same              same
power, sustained workload (goal)            55.26 (60.1)      55.23 (60.1)      52.80 (57.2)      52.78 (57.2)
clock / sequential, mW                      4.10 / 12.27      4.02 / 12.29      3.73 / 11.16      3.65 / 11.18
combinational / macro, mW                   6.41 / 32.48      6.44 / 32.48      5.83 / 32.08      5.86 / 32.09
leakage                                     1.24 mW           1.24 mW           1.24 mW           1.24 mW
power, drift run (figure)                   61.27 mW          61.23 mW          58.27 mW          58.23 mW
static IR drop, VDD / VSS                   1.72 / 1.80%      1.03 / 1.35%      1.71 / 1.80%      1.03 / 1.35%
port registers from the mean, worst         16.8 ps           28.5 ps (ADC)     same              same
cells after synthesis                       48,975            49,307            same              same
standard cells after the layout             55,483            55,459
spare cells with ties                       592 (37)          592 (37)
SLVT share of cells (targets)               8.2%              6.9%
cell area                                   8,762.2 um2       8,752.6 um2
hold cells, all (``make hold_buffers``)     3,339             2,558
hold cells on SRAM inputs                   580               39
==========================================  ================  ================  ================  ================

Setup at 1351.68 MHz rises from +3.5 to +12.4 ps; the worst setup path is now in carrier 1's FIR
product (``r30_worst_paths_1351.txt``), and the ADC capture inputs have about +19 ps. The ADC
capture registers lead the core register mean by 28.5 ps at SS, against the 20 ps aim, within the
sign-off command's bar of 37 ps at this grade. Hold at FF falls from +6.1 to +5.3 ps, on the ADC
inputs in shift in both releases. The hold cells fall by 781, 541 of them on the SRAM inputs.
Power is unchanged within 0.04 mW. The timed endpoints fall by 1,268, the SRAM inputs that left
shift, and the case on the nine gate outputs is the seventh exception.

Hold cells by class
-------------------

Every hold cell counted once, in the first class that applies (``make hold_buffers``;
``r30_hold_buffers.txt``; release 2.0's table from the same script on r23's final layout).

====================================================  ==========  ==========
class                                                 2.0 (r23)   2.1 (r30)
====================================================  ==========  ==========
history SRAM write data, carrier 0 / 1                271 / 263   0 / 0
history SRAM address and enables                      0           0
coefficient SRAMs, address and enables                9           15
coefficient SRAMs, write data                         20          21
search buffers and twiddle, address and enables       17          3
crossings ``clk_bb`` to ``clk_core``                  1,726       1,419
crossings ``clk_core`` to ``clk_bb`` / ``clk_out``    2 / 19      8 / 8
crossings ``clk_bb`` to ``clk_out``                   0           2
scan chain links                                      256         347
ports                                                 743         692
within one domain                                     13          43
all                                                   3,339       2,558
====================================================  ==========  ==========

The class of ports is mostly reset paths: ``rst_n`` reaches register inputs through the
synchronizers' test bypass, and counts as a port ahead of the registers beside it. Of the
crossings from ``clk_bb`` to ``clk_core`` nearly all run from each carrier's staged
coefficients to its FIR engine's active set. The scan chain links rise by 91, since the chain
order followed the new placement. The history SRAMs' 534 cells are gone because in ``func`` their
write data is launched by ``clk_bb`` registers some 38 to 42 ps after the history clock at FF
(``r30_sram_hold_paths.txt``), and shift no longer times them.

Clock trees and SRAM leads
--------------------------

From the targets script on the sign-off parasitics (``r23_targets.txt``, ``r30_targets.txt``).
In ``func`` the SRAM clock pins count with their domain's registers for skew and insertion; in
``shift`` the figures count the 10,594 register clock pins alone, and the script checks that
none of the nine SRAM clock pins takes ``clk_scan`` (``srams_held ... 9/9``).

==============================================  ======================  ======================  ==========
figure                                          2.0 (r23)               2.1 (r30)               limit
==============================================  ======================  ======================  ==========
skew core / bb / out, SS                        60.5 / 50.4 / 2.2 ps    38.3 / 54.3 / 0.8 ps    80 ps
insertion core / bb / out, SS                   286.8 / 375.0 / 357.8   269.0 / 360.5 / 347.0   350 / 420
insertion core / bb / out, FF                   190.8 / 231.4 / 226.5   179.5 / 228.2 / 218.2   report
skew ``clk_scan`` (shift), SS / FF              60.5 / 46.9 ps          38.3 / 27.3 ps          80 ps
insertion ``clk_scan`` (shift), SS              294.7 ps                277.2 ps                report
offset bb after core, SS / FF                   87.0 / 43.1 ps          81.9 / 41.4 ps          report
history SRAM lead, carrier 0 / 1, SS            43.9 / 46.5 ps          22.6 / 22.2 ps          25 ps aim
search SRAM leads, SS                           31.6 to 41.8 ps         34.8 to 42.5 ps         45 ps aim
coefficient SRAM clocks from the mean, SS       -10.8 and -11.5 ps      -9.3 and -12.9 ps       30 ps bar
forwarded clocks from the mean, SS              -2.4 / +0.8 ps          -1.7 / +1.8 ps          30 ps
==============================================  ======================  ======================  ==========

With the history leads at 25 ps the core skew falls from 60.5 to 38.3 ps and the core insertion
from 286.8 to 269.0 ps. In ``func`` at FF the history SRAMs' addresses and enables keep 30 to
43 ps of hold slack without a cell, and their write data 42 and 48 ps.

Static IR drop by layer
-----------------------

Release 2.0's 1.80% was split by layer on r23's own grid model (``r25_trial_test_mode.rst``):
46 to 56% along M6, 22 to 25% in the stacks from M6 to M9, the rest in M4, V4 and M5 at the north
coefficient SRAM, where the 1.6 um M8 straps had cut 17 of the 44 M6 straps off the mesh. With
the M8 straps in the gaps between M6 pairs every stack stands, and the drop falls to 1.03% (VDD,
7.22 mV at the south coefficient SRAM) and 1.35% (VSS, 9.48 mV at the north one). The rest is
mainly the lateral run along M6 beside the coefficient SRAM, 4.3 mV of the VSS figure on the trial
copy of r23 with the same grid; the M9 straps, which are the block's pins, were not moved.

Trial and runs
--------------

The trial of the case and the clocks at the SRAMs in both timers, the layout r25 and its hold
miss, the grid and ECO fixes of r26, and the keep-out fault that stopped r28 are in
``r25_trial_test_mode.rst``. The worst path of each mode, corner and check at both grades is in
``r30_worst_paths_1351.txt`` and ``r30_worst_paths_1228.txt``, and the cross-ratio report of
every path group with the worst setup and hold slack per direction at both corners is
``r30_cross_ratio.txt``. Power by group and unit is ``r30_power.txt``.

Checks
------

The project's own checks in r30, each passed at both grades where it reads a grade: pins against
the floorplan and release 1.4's LEF, the floorplan check on the final layout (worst cell 17.9 um
from a spare cluster), hold cells by class, the scan shift of all 16 chains and through the
register gates, loop latency (80 cycles), the four-state runs and the gated clock run (69 gates),
the first-read netlist bench, the proofs against releases 1.4.1 and 2.0, the placement check
with its clock gate item, the test-mode netlist bench on the final netlist (0 SRAM clock edges in
shift, capture and exit, 64 of 64 coefficient words read back) with its bad input, the test-mode
RTL run with its bad input, and at each grade the views, targets, cross-ratio report, reading of
the views (971 SRAM inputs and 288 registers held in shift), failing classes, worst paths, power
and the drift run. CI passed on commit d7327f9 with an empty ``HOME`` in 715 s, the lock
included. Release 2.0's final netlist failed the test-mode bench (29,790 shift and 22 capture
edges, 4 words lost) and its stitched database the placement check's clock gate item.

Open at release
---------------

- The second ECO round did not run in r30. Where it runs, its hold repair pads many ends beside
  the few under its margin (753 cells for 15 ADC inputs in r26); a targeted padding was tried
  and not taken in (``r25_trial_test_mode.rst``).
- Hold at FF is +5.3 ps, on the ADC inputs in shift, and the ADC capture registers lead the core
  mean by 28.5 ps at SS against the 20 ps aim.
- Scan capture does not observe the logic that only feeds SRAM inputs, and no SRAM bypass was
  added.
- The test-mode benches are zero-delay simulations, so a runt pulse at the switch of the clock
  muxes is not modelled; the exit order keeps every SRAM enable at 0 there by reasoning and by
  the bench's check of the enables.
