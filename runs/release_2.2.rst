Copper-DFE release 2.2
======================

Release 2.2 is release 2.1 with a memory BIST that software runs through AXI4-Lite on all nine
SRAMs at their own clocks, observation registers that capture every SRAM input pin in a scan
test, and four mends of the pilot loop: the handover word is clamp(Fc) with Fc formed in 26 bits,
a window keeps the length that it started with, both shifts of a dump are taken at one edge, and
a search after a baseband reset or a BIST run is as long as any other, because only the transform
waits for the twiddle table. The die grows to 392 rows (213.84 x 106.92 um), so release 2.2 is a
new hard macro whose LEF the chip takes; pins keep their names, order and edges. Release 2.1
(run r30, commit d7327f9) is the reference below.

Run r43 built release 2.2 with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 70c0114, which wrote the rows of ``runs/signoff.csv`` for the new layout (commit
f725a3d), and ended (``r43_signoff_verdicts.txt``)::

    SIGNOFF PASS copper_dfe_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copper_dfe_compact_1228: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: command and checks passed at both grades, 1 items open in tb/pending

The item open in ``tb/pending`` is the project's own: the bad-input test of the proof against
release 2.1, of which two changes end without an answer (below). The run took 155 minutes beside
other work on the machine.

With nothing pending in the command's keys and those rows committed, run r44, the command with
``--release`` on r43's build at commit f725a3d, compared every recorded figure and passed at both
grades (``r44_release_verdicts.txt``)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS copper_dfe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_compact_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.2 is signed off at 1351.68 and 1228.8 MHz. The bench tests of the pilot loop mends
landed after r44 (below) and change only the bench; CI (run r45, make ci in a clean clone of commit 5374546 with an empty ``HOME``) passed in 1,120 s, its sign-off bench 15 of 15 at both grades with 99.7% of lines, 99.2% of branches and 96.7% of mutants caught.

.. image:: release_2.2_layout.png
   :width: 720

The hand-off picture of r43 (``make handoff_image``): release 2.1's regions on the taller die,
with the BIST on each clock and the SRAM collars and observation registers in their own colours,
and 39 spare clusters in black.

Release 2.1 against release 2.2
-------------------------------

All figures are the sign-off command's unless a row names another source. Timing is at SS with
5% OCV and the specified uncertainty, hold at FF as well; power is at TT on the sustained
workload, as the command reports it. Every figure that touches an SRAM rests on its typical-only
Liberty and is an estimate.

==========================================  ================  ================  ================  ================
figure                                      2.1, 1351.68      2.2, 1351.68      2.1, 1228.8       2.2, 1228.8
==========================================  ================  ================  ================  ================
die / core (um2)                            22,290 / 21,949   22,864 / 22,519   same layout       same layout
utilization, cells, taps and SRAMs / core   69.5%             69.7%
wire length (signal)                        317,935 um        338,419 um
global route overflow                       0                 0
setup WNS, func SS / TT / FF                +12.4 / +65.1 /   +5.5 / +55.4 /    +86.3 / +139.0 /  +79.5 / +129.4 /
                                            +88.3 ps          +79.1 ps          +162.3 ps         +153.1 ps
setup WNS, shift SS                         +4,567.9 ps       +4,441.8 ps       same              same
setup TNS, every mode and corner            0                 0                 0                 0
hold WNS, func SS / TT / FF                 +31.2 / +18.2 /   +28.0 / +17.0 /   same as 1351.68   same as 1351.68
                                            +8.8 ps           +4.6 ps
hold WNS, shift SS / TT / FF                +31.2 / +17.4 /   +28.0 / +17.0 /   same as 1351.68   same as 1351.68
                                            +5.3 ps           +9.8 ps
timed endpoints / exceptions                43,201 / 7        44,250 / 8        same              same
power, sustained workload (goal)            55.23 (60.1)      55.62 (60.1)      52.78 (57.2)      53.14 (57.2)
clock / sequential, mW                      4.02 / 12.29      4.02 / 12.32      3.65 / 11.18      3.66 / 11.20
combinational / macro, mW                   6.44 / 32.48      6.73 / 32.55      5.86 / 32.09      6.13 / 32.15
leakage                                     1.24 mW           1.26 mW           1.24 mW           1.26 mW
static IR drop, VDD / VSS                   1.03 / 1.35%      1.47 / 1.42%      1.03 / 1.35%      1.46 / 1.41%
port registers from the mean, worst         28.5 ps (ADC)     28.6 ps (ADC)     same              same
cells after synthesis                       49,307            52,408            same              same
SLVT share of cells (targets)               6.9%              9.1%
cell area                                   8,752.6 um2       9,183.5 um2
hold cells, all (``make hold_buffers``)     2,558             2,361
hold cells on SRAM inputs                   39                7
==========================================  ================  ================  ================  ================

Setup at 1351.68 MHz falls from +12.4 to +5.5 ps, on the ADC capture inputs, whose path from the
pin is set by the input delay of 530 ps and the capture register's clock (``r43_worst_paths_1351.txt``).
Hold at FF falls from +5.3 to +4.6 ps, now from carrier 1's FIR result to its framer lane in
``func``. Power on the sustained workload rises by 0.39 mW (0.7%), within the 1% aim for the BIST
and the observation, which are idle in that workload; the combinational share carries most of it.
The timed endpoints rise by 1,049, and the eighth exception is the case that holds the
observation registers' gate outputs at 0 in ``func``, where ``test_mode`` keeps those gates
closed. The drift run draws
50.38 mW at 1351.68 MHz and 48.86 mW at 1228.8 MHz; its bench holds the BIST runs from release
2.2, so these are not comparable with release 2.1's 61.23 and 58.23 mW.

Pilot loop mends
----------------

The four mends went into the RTL and the model (commit 788dc78) before r43, and the chains grew
by twelve flops (682 in each chain, 677 in the last, commit 70c0114). The main bench passed 15 of
15 on the mended RTL before the layout. Four bench tests written from the faults' cases landed
after r44 (commit 5374546); on the sign-off bench each fails on the RTL before the mends and
passes after it:

======================  ============================================  =========================
test (after)            before the mends                              after
======================  ============================================  =========================
handover_clamp (clamp)  IF_WORD_IN_USE 0x24B555 after the handover,   0x25F555 throughout
                        0xFE2400 for Fc below 0
window_change           a dump of 113,033 where 16 samples (about     dumps of 16, then of 4
(pin_reset)             589,824) were due                             (about 36,900)
shift_change (dark)     word 0x409708 at I+5 against 0x409E42         equal to the run without
                        without the write                             the write
search_after_reset      3,954 edges against 3,699 for a search        3,699 edges for each
(soft_bb)               started in TRACK
======================  ============================================  =========================

The proof against release 2.1 takes release 2.1's RTL with the mends as a patch
(``ref/release_2.2/loop_mends.patch``) and passes; its bad-input test finds three of its five
changes, and the copy with the live window length, like the history read copy, ends without an
answer, both listed in ``tb/pending``.

Hold cells by class
-------------------

Every hold cell counted once, in the first class that applies (``make hold_buffers``;
``r30_hold_buffers.txt``, ``r43_hold_buffers.txt``).

====================================================  ==========  ==========
class                                                 2.1 (r30)   2.2 (r43)
====================================================  ==========  ==========
history SRAM write data, carrier 0 / 1                0 / 0       0 / 0
coefficient SRAMs, address and enables                15          7
coefficient SRAMs, write data                         21          0
search buffers and twiddle, address and enables       3           0
crossings ``clk_bb`` to ``clk_core``                  1,419       827
crossings ``clk_core`` to ``clk_bb`` / ``clk_out``    8 / 8       0 / 45
crossings ``clk_bb`` to ``clk_out``                   2           0
scan chain links                                      347         394
ports                                                 692         973
within one domain                                     43          115
all                                                   2,558       2,361
====================================================  ==========  ==========

The crossings from ``clk_bb`` to ``clk_core`` fall by 592 and the ports rise by 281. The offset
of the baseband tree after the core tree rose from 41.4 to 61.3 ps at FF, which gives those
crossings more hold margin without a cell; the ports' cells were not traced one by one.

Clock trees and SRAM leads
--------------------------

From the targets script on the sign-off parasitics (``r30_targets.txt``, ``r43_targets.txt``) and
the SRAM lead table of the hold cell report. In ``func`` the observation registers held by the
case are checked held and count for no clock figure.

==============================================  ======================  ======================  ==========
figure                                          2.1 (r30)               2.2 (r43)               limit
==============================================  ======================  ======================  ==========
skew core / bb / out, SS                        38.3 / 54.3 / 0.8 ps    38.9 / 54.3 / 0.7 ps    80 ps
insertion core / bb / out, SS                   269.0 / 360.5 / 347.0   259.8 / 375.6 / 353.7   350 / 420
insertion core / bb / out, FF                   179.5 / 228.2 / 218.2   173.5 / 239.7 / 223.1   report
skew ``clk_scan`` (shift), SS / FF              38.3 / 27.3 ps          52.4 / 36.9 ps          80 ps
insertion ``clk_scan`` (shift), SS              277.2 ps                282.6 ps                report
offset bb after core, SS / FF                   81.9 / 41.4 ps          106.7 / 61.3 ps         report
history SRAM lead, carrier 0 / 1, SS            22.6 / 22.2 ps          23.4 / 22.9 ps          25 ps aim
search SRAM leads, SS                           34.8 to 42.5 ps         29.7 to 43.5 ps         45 ps aim
coefficient SRAM clocks from the mean, SS       -9.3 and -12.9 ps       -14.2 and -12.0 ps      30 ps bar
forwarded clocks from the mean, SS              -1.7 / +1.8 ps          -3.6 / -2.8 ps          30 ps
==============================================  ======================  ======================  ==========

Static IR drop
--------------

The worst drop stands at carrier 0's coefficient SRAM on both rails, 10.3 mV (1.47%) on VDD and
9.9 mV (1.42%) on VSS at 1351.68 MHz. The grid is release 2.1's on the taller die; its drop was
not split by layer for this release.

Runs
----

The trial to global route (r32 to r35 and r38) is in ``r32_trial_bist.rst``, and the first full
layouts (r39 to r42) in ``r39_first_full_layout.rst``. The worst path of each mode, corner and check at both grades is in
``r43_worst_paths_1351.txt`` and ``r43_worst_paths_1228.txt``, and the cross-ratio report of
every path group with the worst setup and hold slack per direction at both corners is
``r43_cross_ratio.txt``. Power by group and unit is ``r43_power.txt``.

Checks
------

The project's own checks in r43, each passed at both grades where it reads a grade: pins against
the floorplan and release 1.4's LEF, the floorplan check on the final layout, hold cells by
class, the scan shift of all 16 chains and through the register gates, loop latency (80 cycles),
the four-state runs and the gated clock run (91 gates), the first-read netlist bench, the proof
against release 2.1 with the pilot loop mends, the placement check, the test-mode netlist bench
and the test-mode RTL run with their bad inputs, the BIST fault bench (181 of 181), the count of
logic that reaches SRAM inputs alone (0), the netlist bench of the observed SRAM inputs, and at
each grade the views, targets, cross-ratio report, reading of the views, failing classes, worst
paths, power and the drift run.

Open at release
---------------

- The proof against release 2.1 ends without an answer on two changes of its bad-input test, the
  history SRAM's enable without its read term and a pilot loop window that takes the live
  length, which the test lists as misses (``tb/pending``). The pilot loop mends are covered by
  bench runs, not by a proof.
- Setup at 1351.68 MHz is +5.5 ps on the ADC capture inputs and hold at FF +4.6 ps; the ADC
  capture registers lead the core mean by 28.6 ps at SS against the 20 ps aim.
- In test mode the logic fed by ``rd_out`` still sees the word held before the test, and no SRAM
  bypass was added. The test-mode benches are zero-delay simulations, so a runt pulse at the
  switch of the clock muxes is not modelled.
