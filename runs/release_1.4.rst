Copper-DFE releases 1.4 and 1.4.1
=================================

Release 1.4 is release 1.3 with 41 clusters of spare cells in the base layers,
so that a fault found after the chip's base masks are made can be fixed in
metal. Its RTL, function in cycles, outline, pins, pin order and view names
are release 1.3's. Release 1.4.1 fixes the one functional fault carried since
release 1.1, the first coefficient read after power-up, as a metal-only ECO on
release 1.4's final database with two of those spares. Run r20 built both from
a clean checkout of commit 10f0397 with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` (``r20_closing_run.rst``)::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copper_dfe_1228: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's targets check failed in that run at both grades, on the 41
spare flip-flops, which it counted as clock sinks off the trees; the check was
corrected (commit b584682) and passed on r20's build at both grades. Release
1.4.1 in that run failed the sign-off routing check with three end-of-line
markers that its routing session had reported and nothing had read; the
session now judges its markers and routes a faulty branch from the leaf's next
pin (commit 80b7a43), and a new final database now removes the GDS and reports
made from an older one (commit cc43af2). Release 1.4.1 was then made again on
r20's release 1.4 database at commit cc43af2 and signed off::

    SIGNOFF PASS copper_dfe_coef_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copper_dfe_coef_fix_1228: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

On the same builds the command with ``--release`` passed for both releases at
both grades (``r20_release_verdicts.txt``)::

    SIGNOFF PASS copper_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_coef_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_coef_fix_1228: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks of both releases are listed under Checks. Run r21, ``make
signoff THREADS=8`` from a clean checkout of commit 937d43a, then built both
releases again, byte for byte r20's final DEFs, and ended::

    signoff: command and checks passed for both releases at both grades, 1 items open in tb/pending Release 1.3 still builds from commit 5b27603.

.. image:: release_1.4_layout.png
   :width: 720

The picture is the hand-off picture of release 1.4 in r20 (``make
handoff_image``): cells coloured by unit, the 41 spare clusters in black, the
SRAMs and the pins. Release 1.4.1's differs only in the wires of eight nets.

What changed
------------

* The spare stage after scan stitching (*Copper-DFE specification*, section
  Spare cells) placed 41 clusters of 14 RVT spares and two tie cells, 656
  cells, one in each macro pin channel; on that stage's placement the worst
  logic cell lies 18.2 um from its nearest cluster against 20 um (on the final
  layout see Open at release), no cluster stands in the ADC or clock
  keep-out, and the 16 chains keep release 1.3's lengths. The clock tree,
  detailed routing and final stages counted all 656 spares by master.
* The ECO stage reads the routed parasitics before the constraints, so that
  the port budgets take the same reference register as sign-off (run r19,
  where the ADC inputs missed setup by 7.3 ps).
* The clock tree stage gives each SRAM gate the size and threshold nearest its
  lead on the net that the coarse sizes choose, and the ECO stage takes out
  hold cells that the routed parasitics show to be surplus (r20 record).
* Release 1.4.1: one spare AND2 per carrier between the last hold cell of the
  ``coef_seen`` crossing and ``ack_q``'s data pin, with the nearest leaf of the
  released baseband reset on its other input (``spare_20_and2_0`` with leaf
  ``net2928`` joined at ``_069602_/B``; ``spare_27_and2_0`` with leaf
  ``net2025`` joined at ``_069613_/A1``, the second pin tried). The RTL
  equivalence with release 1.1 stays in CI for every unit of release 1.4; for
  release 1.4.1 the carriers' coefficient control leaves that proof, since
  ``ack_q`` now has a reset, and the sign-off equivalence compares the ECO's
  netlist with the patched RTL synthesized (equiv passed at both grades).

Before and after
----------------

Release 1.3 is run r18 (commit 5b27603). All figures are the sign-off
command's unless a row names another source.

======================================  ===============  ===============  ===============  ===============  ===============  ===============
figure                                  1.3, 1351.68     1.4, 1351.68     1.4.1, 1351.68   1.3, 1228.8      1.4, 1228.8      1.4.1, 1228.8
======================================  ===============  ===============  ===============  ===============  ===============  ===============
setup WNS (func SS)                     +9.4 ps          +11.6 ps         +11.6 ps         +83.4 ps         +85.5 ps         +85.5 ps
setup TNS                               0                0                0                0                0                0
hold WNS (FF)                           +1.8 ps          +8.0 ps          +8.0 ps          +1.8 ps          +8.0 ps          +8.0 ps
power, sustained workload (goal)        55.02 (60.1)     54.87 (60.1)     54.87 (60.1)     52.59 (57.2)     52.45 (57.2)     52.45 (57.2)
power, drift run (figure)               61.06 mW         60.91 mW         \-               58.07 mW         57.94 mW         \-
clock / sequential, mW                  3.99 / 12.27     3.77 / 12.39     3.77 / 12.39     3.63 / 11.16     3.43 / 11.27     3.43 / 11.27
combinational / macro, mW               6.30 / 32.46     6.25 / 32.46     6.25 / 32.46     5.73 / 32.07     5.68 / 32.07     5.68 / 32.07
leakage                                 1.25 mW          1.24 mW          1.24 mW          1.25 mW          1.24 mW          1.24 mW
SLVT share of cells (targets)           9.0%             7.1%             7.1%             9.0%             7.1%             7.1%
cells after synthesis                   48,648           48,648           48,975           48,648           48,648           48,975
standard cells after the layout         55,587           54,769           54,769           55,587           54,769           54,769
spare cells (of them)                   0                656              656, 2 used      0                656              656, 2 used
hold cells, all                         4,329            2,928            2,928            4,329            2,928            2,928
hold cells on SRAM inputs               1,249            457              457              1,249            457              457
cell area                               8,767.2 um2      8,735.5 um2      8,735.5 um2      8,767.2 um2      8,735.5 um2      8,735.5 um2
wire length                             338,637 um       341,676 um       341,770 um       338,637 um       341,676 um       341,770 um
port registers from the mean, worst     19.3 ps          22.9 ps          22.9 ps          19.3 ps          22.9 ps          22.9 ps
static IR drop                          1.47%            1.47%            1.47%            1.46%            1.46%            1.46%
======================================  ===============  ===============  ===============  ===============  ===============  ===============

Power is in mW, at SS with the sustained workload's activity; every figure that
touches an SRAM rests on its typical-only Liberty and is an estimate. The cells
after synthesis of release 1.4.1 are those of its patched RTL synthesized
alone, the netlist that its equivalence check reads; its layout holds release
1.4's cells. The drift run's power was measured for release 1.4 only, since the
fix changes no activity but the first read. The spares add 0.01 mW or less of
leakage, within the rounding of the figure.

The worst paths of every mode, corner and check at both grades of release 1.4
are in ``r20_worst_paths_1351.txt`` and ``r20_worst_paths_1228.txt``; release
1.4.1's worst paths are the same paths with the same slack to 0.1 ps. The
paths that the fix changed, into each ``ack_q`` from its crossing and its
reset leaf, on release 1.4.1's final database at 1351.68 MHz::

    u_carrier0.ack_q$_DFF_P_/D  setup SS +385.1 ps  hold SS +149.2 ps  hold FF +48.5 ps
    u_carrier1.ack_q$_DFF_P_/D  setup SS +408.6 ps  hold SS +120.3 ps  hold FF +42.6 ps

Clock trees
-----------

Skew and insertion over every sink, SRAM clock pins included, from the targets
script on the sign-off parasitics (``r18_targets.txt``, ``r20_targets.txt``).
Release 1.4.1 has release 1.4's trees: its frozen check keeps every clock cell,
place and sink, and no clock net's wires changed.

==========================================  ======================  ======================  ==========
figure                                      1.3 (r18)               1.4 and 1.4.1 (r20)     limit
==========================================  ======================  ======================  ==========
skew core / bb / out, SS                    46.8 / 73.7 / 1.3 ps    60.3 / 59.4 / 1.5 ps    80 ps
skew core / bb / out, FF                    39.4 / 56.6 / 2.8 ps    45.1 / 48.1 / 4.4 ps    report
skew ``clk_scan`` (shift), SS               73.7 ps                 75.9 ps                 80 ps
insertion core / bb / out, SS               306.4 / 404.4 / 378.4   266.3 / 383.9 / 363.2   350 / 420
insertion core / bb / out, FF               202.7 / 266.4 / 238.8   178.0 / 245.9 / 233.8   report
offset bb after core, SS / FF               78.1 / 45.2 ps          104.3 / 58.7 ps         report
ADC capture clock ahead of the core mean    12.1 ps SS, 7.9 FF      15.9 ps SS, 9.8 FF      30 ps bar
==========================================  ======================  ======================  ==========

SRAM clock leads and hold cells
-------------------------------

The lead of each SRAM's clock on its domain's register mean (negative: the
SRAM clocks earlier), beside the aim at SS, and the hold cells on its inputs
(``make hold_buffers``; a cell that reaches several inputs counts in each
row). The history SRAMs' data inputs, captured on ``clk_core`` from words
launched on ``clk_bb``, are bound in shift at FF
(``r20_sram_hold_paths.txt``).

================================  ====  ==================  ==================  =============  =============
SRAM                              aim   r18 SS / FF         r20 SS / FF         cells r18      cells r20
================================  ====  ==================  ==================  =============  =============
``u_carrier0.u_history``          50    -35.8 / -30.9       -49.4 / -34.8       549            61
``u_carrier1.u_history``          50    -28.5 / -20.5       -35.1 / -22.0       605            238
``u_carrier0.u_coeffs``           10    -7.0 / -14.4        -15.9 / -10.7       22             73
``u_carrier1.u_coeffs``           10    -4.9 / -0.3         -12.5 / -11.2       42             80
``u_search.u_buffer0`` to ``3``   45    -30.9 to -42.1 /    -35.6 to -40.9 /    56             40
                                        -15.1 to -28.3      -24.8 to -30.1
``u_search.u_twiddle``            45    -51.5 / -36.0       -43.5 / -35.0       0              8
all                                                                             1,249          457
================================  ====  ==================  ==================  =============  =============

The history SRAMs' cells fell from 1,154 to 299, by the surplus removal and
the first carrier's nearer lead. The second carrier's history SRAM still leads
by 35.1 ps against its 50 ps aim; the gate that reached the aim stood on the
trunk and delayed the core registers below it (r20 record). The coefficient
SRAMs' inputs gained hold cells (64 in r18, 153 in r20), with their clocks
leading by 10.7 to 15.9 ps against 0.3 to 14.4 ps in r18. Most of those chains
start at AXI input ports, which the surplus removal leaves alone; the cause of
the rise was not traced further.

Frozen figures and masks
------------------------

Release 1.4.1 against release 1.4's final DEF, from the sign-off frozen check
at both grades (16 of 16 items passed) and ``make eco_masks``
(``release_1.4_mask_changes.txt``):

==================  =====  ======
figure              goal   r20
==================  =====  ======
``cells_added``     0      0
``cells_removed``   0      0
``cells_moved``     0      0
``cells_resized``   0      0
``nets_rerouted``   8      8
==================  =====  ======

The masks that change are M1 to M4 and V1 to V3, seven in all. M5 to M9 and V4
to V8 are held, as the frozen check's ``layers`` entry requires, and no clock
net's wires changed. M1 changes only by the vias' landing shapes on the pins
that the new wires reach.

Pins and views
--------------

Release 1.4's LEF pin section (233 pins) and DEF pins (231 signal pins) equal
release 1.3's, in the same order, with the same outline and the same 13 view
names, and release 1.4.1's equal release 1.4's (``release_1.4_pins.txt``).
Release 1.4.1's LEF alone lists the supply pins VDD and VSS first instead of
last, since its database was read from its DEF; the signal pins keep their
order, and every pin its shapes.

Checks
------

``r20_signoff_verdicts.txt`` and ``r20_release_verdicts.txt`` hold the
command's last lines. The project's own checks of release 1.4 in r20 passed
at both grades but the targets check named above: pins against release 1.1's,
hold cells on SRAM inputs, scan shift through 16 chains, the gated-clock scan
shift, loop latency (80 cycles), the four-state run, the gated clock check,
views and their reading, cross-ratio, failing classes, worst paths, power by
unit and drift power. Release 1.4.1's own checks passed on its build: pins,
hold cells on SRAM inputs (457), scan shift through 16 chains and the
gated-clock scan shift on its netlist, the four-state runs and the gated clock
check on its patched RTL, the masks (seven, none held), the first-read unit
bench and the four-state coefficient reads on its patched RTL, the latter
seen to fail on release 1.4's RTL, the netlist first-read bench (5 of 5 on its
netlist, failing on release 1.4's), and at both grades the views and their
reading, targets (0 failed; its trees equal release 1.4's to 0.1 ps),
cross-ratio, failing classes, worst paths (the same paths and slacks as release
1.4's) and power by unit (54.87 and 52.45 mW). Its loop latency and drift power
were not run, since the fix changes neither the loop's path nor any activity
but the first read. CI on the final commit is in the README.

Open at release
---------------

* ``tb/pending`` keeps ``unit_coef_first_read`` for release 1.4, whose
  function equals release 1.1's; it does not apply to release 1.4.1.
* The second carrier's history SRAM lead, 35.1 ps against 50 ps.
* The spare distance holds on the spare stage's placement (18.2 um), where
  the specification measures it, but not on the final layout: the floorplan
  check on r20's final DEF finds 21 cells beyond 20 um, 19 hold cells at the
  pins of ``u_carrier1.u_coeffs`` in the south-east corner (up to 21.8 um) and
  two repair inverters at the south edge near x = 201 um (25.5 um). The
  repairs after the spare stage put them where no logic stood; a cluster at
  the coefficient SRAM's pin edge of that channel would serve them.
* Hold is +8.0 ps in shift at FF and ``clk_scan`` skew 75.9 ps against 80 ps.
