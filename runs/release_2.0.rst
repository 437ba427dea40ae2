Copper-DFE release 2.0
======================

Release 2.0 is the compact derivative for the four-receiver terminal: release 1.4.1's function,
the same ports in the same order on the same edges, both speed grades and every target of the
requirements, in a die of 211.14 x 105.57 um (22,290 um2) in place of 233.28 x 116.64 um
(27,210 um2). Its outline is sized from 65% of the cell and macro area that fixed release 1.0's
outline, a change of the specification's 53% rule for this derivative alone (*Copper-DFE
specification*, section Release 2.0: compact outline). Release 1.4 (run r20, commit 10f0397) is
the reference below; releases 1.4 and 1.4.1 build from commit a8db29c.

Run r23 built release 2.0 from a clean clone of commit e7242bb with ``make signoff``
(``r23_release_run.rst``). The sign-off command passed every check at both grades but the record
check, since ``runs/signoff.csv`` had no row for the new configurations yet::

    SIGNOFF FAIL copper_dfe_compact (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL copper_dfe_compact_1228 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The command with ``--record`` on r23's build then wrote both rows and passed::

    SIGNOFF PASS copper_dfe_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copper_dfe_compact_1228: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock item is not applicable in that clone, which has no lock beside it; the lock check
passes in the project's own checkout and in CI. Every check of the project's own passed in r23 at
both grades.

Run r24, ``make signoff`` in a clean clone of commit cba4d52, which adds those rows, gave the same
layout byte for byte and ended ``signoff: command and checks passed at both grades``, and the
command with ``--release`` on its build passed at both grades (``r24_confirming_run.rst``,
``r24_release_verdicts.txt``)::

    SIGNOFF PASS copper_dfe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_compact_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: release_2.0_layout.png
   :width: 720

The hand-off picture of r23 (``make handoff_image``): cells coloured by unit, the 37 spare
clusters in black, the SRAMs and the pins. Carrier 0's logic fills the north east, east of its
history SRAM; carrier 1's fills the south between the search row and its coefficient SRAM and the
band above its history SRAM in the south east corner. The trial on the same die, with its
placement picture, is ``r22_trial_387_rows.rst``.

Release 1.4 against release 2.0
-------------------------------

All figures are the sign-off command's unless a row names another source. Timing is at SS with
5% OCV and the specified uncertainty, hold at FF as well; power is at SS on the sustained
workload. Every figure that touches an SRAM rests on its typical-only Liberty and is an estimate.

==========================================  ================  ================  ================  ================
figure                                      1.4, 1351.68      2.0, 1351.68      1.4, 1228.8       2.0, 1228.8
==========================================  ================  ================  ================  ================
die (um2)                                   27,210            22,290            same layout       same layout
core (um2)                                  26,833            21,949
utilization, cells, taps and SRAMs / core   56.8%             69.5%
cells over the core beside the SRAMs        42.8%             56.4%
cells and taps over the rows after halos    45.5%             61.4%
wire length (signal)                        341,676 um        314,999 um
global route overflow                       0                 0
setup WNS (func SS)                         +11.6 ps          +3.5 ps           +85.5 ps          +77.5 ps
setup TNS                                   0                 0                 0                 0
hold WNS (FF, shift)                        +8.0 ps           +6.1 ps           +8.0 ps           +6.1 ps
hold WNS (FF, func)                         +10.1 ps          +8.1 ps           +10.1 ps          +8.1 ps
power, sustained workload (goal)            54.87 (60.1)      55.26 (60.1)      52.45 (57.2)      52.80 (57.2)
clock / sequential, mW                      3.77 / 12.39      4.10 / 12.27      3.43 / 11.27      3.73 / 11.16
combinational / macro, mW                   6.25 / 32.46      6.41 / 32.48      5.68 / 32.07      5.83 / 32.08
leakage                                     1.24 mW           1.24 mW           1.24 mW           1.24 mW
power, drift run (figure)                   60.91 mW          61.27 mW          57.94 mW          58.27 mW
static IR drop                              1.47%             1.80%             1.46%             1.80%
port registers from the mean, worst         22.9 ps           16.8 ps           22.9 ps           16.8 ps
cells after synthesis                       48,648            48,975            48,648            48,975
standard cells after the layout             54,769            55,483
spare cells with ties                       656 (41)          592 (37)
SLVT share of cells (targets)               7.1%              8.2%
cell area                                   8,735.5 um2       8,762.2 um2
hold cells, all (``make hold_buffers``)     2,928             3,339
hold cells on SRAM inputs                   457               580
==========================================  ================  ================  ================  ================

The smaller die shortens the wires by 8% and the setup margin at the faster grade falls from
11.6 to 3.5 ps, on the ADC capture inputs in both releases. Power rises by 0.39 mW at 1351.68 MHz
and 0.35 mW at 1228.8 MHz, mostly in the clock tree (+0.33 mW), and stays within both goals. The
IR drop rises to 1.80% (12.6 mV of the 18.9 mV limit at 0.63 V would be 2.0%), more than the
1.47% that the denser straps were expected to hold; the drop was not split by layer, so its cause
is not known. The drift run's power is the command's power
check alone on the drift workload, a figure beside the goal.

Clock trees and SRAM leads
--------------------------

Skew and insertion over every sink, SRAM clock pins included, from the targets script on the
sign-off parasitics (``r20_targets.txt``, ``r23_targets.txt``); the SRAM leads from the final
reports' trees at SS.

==============================================  ======================  ======================  ==========
figure                                          1.4 (r20)               2.0 (r23)               limit
==============================================  ======================  ======================  ==========
skew core / bb / out, SS                        60.3 / 59.4 / 1.5 ps    60.5 / 50.4 / 2.2 ps    80 ps
skew core / bb / out, FF                        45.1 / 48.1 / 4.4 ps    46.9 / 34.0 / 1.4 ps    report
skew ``clk_scan`` (shift), SS                   75.9 ps                 60.5 ps                 80 ps
insertion core / bb / out, SS                   266.3 / 383.9 / 363.2   286.8 / 375.0 / 357.8   350 / 420
insertion core / bb / out, FF                   178.0 / 245.9 / 233.8   190.8 / 231.4 / 226.5   report
offset bb after core, SS / FF                   104.3 / 58.7 ps         87.0 / 43.1 ps          report
history SRAM lead, carrier 0 / 1, SS            49.3 / 35.4 ps          43.9 / 46.5 ps          50 ps aim
search SRAM leads, SS                           35.5 to 42.9 ps         31.6 to 41.8 ps         45 ps aim
coefficient SRAM leads, SS                      13.4 and 17.0 ps        11.6 and 12.1 ps        10 ps aim
coefficient SRAM clocks from the mean, SS       \-                      -10.8 and -11.5 ps      30 ps bar
==============================================  ======================  ======================  ==========

The second carrier's history SRAM now stands beside its own logic, and its lead rose from 35.4 to
46.5 ps; the first carrier's fell from 49.3 to 43.9 ps. ``clk_scan`` skew in shift has 19.5 ps of
room under 80 ps, against 4.1 ps in release 1.4.

Hold cells on the SRAM inputs
-----------------------------

In shift at FF, which binds the SRAM inputs, from ``make sram_hold_paths`` (``r20_sram_hold_paths.txt``
and ``r23_sram_hold_paths.txt``): the hold cells on each SRAM's data inputs, and the SRAM clock
against the mean of the launching registers' clocks.

==========================================  ===================  ===================
SRAM data inputs (``wd_in``)                1.4 (r20)            2.0 (r23)
==========================================  ===================  ===================
carrier 0 history, cells / SRAM - launch    60 / -28.8 ps        271 / -11.1 ps
carrier 1 history, cells / SRAM - launch    236 / -2.1 ps        263 / -11.6 ps
carrier 0 coefficients                      33 / +8.8 ps         14 / +16.3 ps
carrier 1 coefficients                      40 / +6.4 ps         6 / +15.7 ps
==========================================  ===================  ===================

The history SRAMs' data come from the carrier NCOs on ``clk_bb``. In shift the trees meet, so the
lead that counts is that of the SRAM clock on the NCO registers, not on the core registers: it is
11 ps for both carriers in release 2.0, against 28.8 and 2.1 ps in release 1.4, and the history
inputs took 534 hold cells against 296. The coefficient SRAMs' inputs took 35 cells against 153
in ``make hold_buffers`` (82 in the table above, which counts the worst path of each pin), although
their clocks now arrive later than their launching AXI staging registers. The run does not
separate the causes of that fall, such as the wire from the staging registers or the repair's
padding of narrow ends.

Spares
------

The spare stage placed 37 clusters, 4 in the macro pin channels, 26 from the 26 um lattice and 7
added, with 518 spare cells and 74 ties. After legalization the worst logic cell lay 18.0 um from
its nearest cluster and the worst sampled row point 17.9 um. On the final layout, with every tree,
repair and hold cell placed after the stage, the floorplan check found the worst cell at 18.0 um
against 20 um (``make final_floorplan``), where release 1.4's final layout had 21 cells at 20.8 to
25.5 um.

Worst paths
-----------

The worst path of each mode, corner and check at both grades is in ``r23_worst_paths_1351.txt``
and ``r23_worst_paths_1228.txt``. At 1351.68 MHz, setup at SS: func +3.5 ps (ADC capture), shift
+4,418.8 ps; hold at FF: func +8.1 ps, shift +6.1 ps; at TT, setup +57.5 ps and hold +16.4 ps. The
cross-ratio report of every path group, with the worst setup and hold slack per direction at
both corners, is ``r23_cross_ratio.txt``.

Checks
------

The project's own checks in r23, each passed at both grades where it reads a grade: pins against
the floorplan and against release 1.4's LEF for names, order, directions and edges (231 DEF pins
and 233 LEF pins, order kept), the floorplan check on the final layout, the hold cells on SRAM
inputs, the scan shift of all 16 chains (15 of 662 flops and one of 656), the clock gates opening
on ``scan_en``, loop latency (80 cycles against 96), the four-state run of the top and the gated
clock run, the netlist form of the first-read bench (5 of 5 groups, A+1 at e9), the RTL proof
against release 1.4.1's patched RTL, the views, targets, cross-ratio report and reading of the
views at each grade, the failing classes and worst paths, the power by group and unit, and the
drift run's power. The proof against release 1.1 with the fix applied, the first-read unit bench,
the four-state first-read run and its failure on release 1.4's RTL ran in CI (``r23_release_run.rst``).

Open at release
---------------

- The history SRAMs' data inputs carry 534 hold cells against 296 in release 1.4, since the SRAM
  clocks lead the NCO registers by only 11 ps in shift.
- Setup at 1351.68 MHz is +3.5 ps, on the ADC capture inputs, against +11.6 ps in release 1.4.
- The static IR drop is 1.80%, within 3% but above release 1.4's 1.47%.
- The trial's placement picture showed 266 of carrier 0's 769 NCO registers beside the second
  halfband, west of its history SRAM.
