r08: the PILOT_POWER ECO on the release 1.0 database
====================================================

Release 1.0 was rebuilt from commit 7b00c34 with ``make final gds views``
(``THREADS=8``), and the ECO stage ``flow/eco_pilot_power.tcl`` ran on its
final database (``make eco_layout eco_gds eco_views``, 54 s for the stage,
the GDS and the views). The sign-off command then ran whole on the ECO's
configuration, and its equivalence check three more times. This run decided
how the change is proved equal to the patched RTL.

The stage
---------

The stage found every object by name: the registers by their RTL name, the
``bb_track_rst`` complement as the release 1.0 gate whose inputs are the
``soft_rst_bb`` register and the synchronizer's bypass (``_035959_``), and the
scan successor of ``error_valid`` (``u_pilot_loop.dump_q[0]``)::

    eco: 88 cells and 88 nets added
    eco: 124 filler and decap cells removed
    eco: 187 nets routed again
    route: antenna violations 0
    route: router violations with fill 0

=============================  =====  ==============================================
new cells                      count  use
=============================  =====  ==============================================
``SDFHx1``                     1      the flag ``power_loaded``, a scan register
``INVx1``                      36     true polarity of ``power`` (32), decodes
``AO21x1``                     32     one read data term in front of each ``rdata_q``
``AND4``, ``OR4``, ``NOR3``,   17     address decodes of 0x03C, the read select,
``NAND2``, ``AND2``, ``OR2``          the flag's logic, the response bits
``BUFx4``                      2      the read select to its 32 loads
=============================  =====  ==============================================

A new register was needed because no register of release 1.0 tells whether a
dump has reached the power register since the reset. No release 1.0 logic
cell was removed, moved or resized. Each new cell took the nearest run of
filler or decap sites to its load, at a median of 0.32 um and at most 2.09 um
from it.

The stage times every register input on a rerouted net at both corners in
both modes and stops on a negative slack. No touched path needed repair::

    eco: max ss       worst slack   374.1 ps at u_axi_regs.rdata_q[11]$_SDFFE_PP0P_/D
    eco: min ss       worst slack    51.0 ps at u_axi_regs.staging0_high[0]$_SDFFE_PP0P_/SI
    eco: max ff       worst slack   580.9 ps at u_axi_regs.rdata_q[11]$_SDFFE_PP0P_/D
    eco: min ff       worst slack    20.0 ps at u_axi_regs.staging0_high[0]$_SDFFE_PP0P_/SI

The stage therefore has no repair step of its own, and a layout on which a
touched path misses stops there.

The sign-off run
----------------

All checks but two passed on the ECO's layout. ``frozen`` kept ports, pins,
pin order, outline, placement and clock tree with no change, the new flag
being the one clock sink that ``except`` allows. ``record`` failed because
``runs/signoff.csv`` had no row for the new configuration yet; the closing
run writes it. ``equiv`` failed as below.

================  =====  =======
frozen figure     goal   r08
================  =====  =======
cells_added       250    88
cells_removed     200    0
cells_moved       0      0
cells_resized     10     0
nets_rerouted     250    194
================  =====  =======

The check does not count filler and decap cells, so the 124 removed ones are
not in ``cells_removed``. Setup slack stayed at +17.9 ps (func SS, the ADC
input path of release 1.0) and hold at +10.4 ps (FF), power at 71.5 mW and
static IR drop at 2.22%. The ``rtl`` check proved 9,700 of 10,658 registers
against the patched RTL and left 958 compare points, the FIR products as in
release 1.0, to random runs with no difference.

Equivalence with the synthesized patched RTL
--------------------------------------------

The ``equiv`` check compares the ECO's netlist with the patched RTL
synthesized alone. It left the next states of two multipliers of the pilot
loop undecided::

    ERROR equiv        5 of 6 items passed, 646 s
            error registers: 46 of 10594 registers' next states are undecided: u_pilot_loop.q_cosine[10], ...

These are bits 5 to 27 of ``q_cosine`` and ``q_sine``, the 16 by 12 bit
products of the derotation. The ECO keeps the multipliers that synthesis of
release 1.0 built, while synthesis of the patched RTL builds them in another
structure, and the check does not decide such a pair within its limits.

=========================================================  ======================  ==============
attempt                                                    undecided registers     time
=========================================================  ======================  ==============
synthesis of the patched RTL anew                          46 (an earlier build)   \-
synthesis built like release 1.0 from its choices          46                      646 s
the same with ``patience = 4``                             36                      2,176 s
the same with ``patience = 16``                            36                      2,534 s
=========================================================  ======================  ==============

The run with ``patience = 16`` was made later on the same build, after r09,
and decided no more registers than ``patience = 4``.

Synthesis built like release 1.0 followed its choices for 147 of 165
operators. The 18 others are the operators whose results reach the power
register, which the change makes readable: a read of a single bit of
``power`` was enough to change them, so no form of the patch keeps them.

The item is listed in ``signoff/pending`` as a limit of the command, and
``make eco_equivalence`` stands in for it. It proves the ECO's netlist equal
to the same synthesized netlist, register by register from the first frame,
with ``scan_en`` and ``test_mode`` at 0::

    eco_equivalence: 2 lockup latches taken as buffers
    CHECK eco_equivalence proved PASS

It took 10 s, and the checker's own verdict lines are kept with the tools. The lockup latches have no partner in the synthesized netlist,
and in functional mode they feed only scan inputs that ``scan_en`` = 0
deselects, so the stand-in takes them as buffers in its copy.

A wrong ECO
-----------

``make eco_equiv_bad`` ran a copy of the stage in which read data bit 3 takes
``power`` bit 4, laid it out like the right one, and ran both checks on its
netlist. Both failed on the crossed register::

    FAIL  equiv        5 of 6 items passed, 1320 s
            fail registers: 1 of 10594 registers' next states differ from the synthesised netlist: u_axi_regs.rdata_q[3]
    CHECK eco_equivalence not_equivalent FAIL
    CHECK eco_crossed_bit PASS: equivalence and its stand-in fail on the crossed bit

The test passes only when ``rdata_q[3]`` is reported as a difference, not as
an undecided point, since the right ECO leaves other points undecided.

Views
-----

The 1.1 LEF is not equal to 1.0's byte for byte. Everything up to the
obstructions is identical (outline, site, every pin with its shapes and
layers). Of 43,502 obstruction rectangles of release 1.0, 663 differ, on M3
to M7 and the threshold-voltage layers, where rerouted nets and new cells
changed the merged shapes. Nothing changed on M8 or M9. The Liberty models
and SDC views changed by a few table points and up to 0.2 ps of clock
latency.

Not run here: the project's own checks on the ECO layout, mutants and
coverage on the final bench patch, and CI. The closing run r09 runs them.
