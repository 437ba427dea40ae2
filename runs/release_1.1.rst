Release 1.1
===========

Release 1.1 is release 1.0's layout (commit 06be28e, run r07) with the
read-only register ``PILOT_POWER`` at 0x03C, added as a functional ECO on the
final database. It was built and checked by run r10 from commit c01600b, which
the tag ``v1.1`` marks. Release 1.0 is still built exactly, from the same
commit, and its verdict and figures in r10 are those of r07.

Build
-----

Commit c01600b was cloned into a new folder with ``build/`` linked to an empty
folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, as one
command (run r10, 2,566 s). It built release 1.0 from synthesis to GDS with
its pictures, views and cross-ratio report, then patched a copy of the
sources, synthesized it, ran the ECO stage on release 1.0's final database and
wrote the ECO's GDS, pictures and views. It ran the sign-off command on both
configurations and the project's own checks on the ECO layout::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN copper_dfe_pilot_power (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    CHECKS PASS 0 failed                    (targets)
    CHECKS PASS 16 chains shifted           (scan shift)
    FIGURE loop_latency_cycles 80
    CHECK bench.xprop XPROP PASS PASS
    READ VIEWS PASS 8 of 8 readings
    CHECK eco_equivalence proved PASS
    signoff: command and checks passed, 1 items open in signoff/pending

The verdict lines of both configurations are in ``r10_signoff_verdicts.txt``,
and the figures in *r10: the closing run of release 1.1*.

The release bars
----------------

``--release`` was not run on the ECO configuration. Release 1.1 has one item
in ``signoff/pending``, the equivalence check that leaves two multipliers
undecided, and the release bars allow no open item.

What changed for the chip
-------------------------

=============================  ==============================================================
item                           release 1.1 against release 1.0
=============================  ==============================================================
ports and pins                 none: the same 231 signal pins and 2 supply pins, shapes and
                               layers, on the same outline of 233.280 x 116.640 um
registers                      ``PILOT_POWER`` at 0x03C, read-only; 1.0 answered SLVERR there
LEF                            equal up to the obstructions; 663 of 43,502 obstruction
                               rectangles differ, on M3 to M7 and the threshold-voltage
                               layers; none on M8 or M9
Liberty and SDC views          a few table points, and clock latency within 0.2 ps
scan                           chain 1 holds 663 registers (``power_loaded`` at position 651)
soft_rst_core                  no change of behaviour; the interface document now describes
                               the RTL, in which the loop receives no samples while it is held
=============================  ==============================================================

The 88 cells that the ECO added are drawn in red below, over release 1.0's
cells in a window around the AXI registers and the pilot loop. Run r10 drew
the picture with ``make eco_images`` of commit c01600b from the ECO stage's
cell report.

.. image:: release_1.1_eco_cells.png
   :width: 320

Views
-----

``make views`` wrote release 1.1's views into ``build/pilot_power/views/``
from the ECO's final database, with the same file names as release 1.0's.
``make eco_read_views`` read every one of them once and passed 8 of 8
readings (``release_1.1_read_views.txt``). The LEF compared with release
1.0's as in the table above.

Open at release
---------------

The README lists every open item with its reason. One is a check of the
sign-off command, the equivalence of the ECO's netlist with the synthesized
patched RTL, with its stand-in passing.

The stand-in compares a copy of the ECO's final netlist of run r10
(``build/pilot_power/final.v`` from commit c01600b) with the synthesized
patched RTL. The copy has ``scan_out`` made an internal wire and the two
lockup latches taken as buffers. Its verdict line in r10, the same as in r09,
ends::

    instances dropped: 0 in the golden, 80972 in the candidate

The checker's log and report give this count alone and name no instance. The
80,972 are the filler, decap and tap cells of the netlist, which have no pins
there and no cell in the Liberty files. Counted by master in ``final.v``,
these three classes make up exactly 80,972 of its 141,385 instances, and
``final.def`` has the same number of such components. The netlist has no
antenna cells, and each of its 120 tie cells, 60,284 other logic cells and
nine SRAMs drives at least one load. A one-off script counted the instances
by master and looked for a load on every output pin, with the pin directions
from the Liberty files.

==============  ===============================================  =======
class           masters                                          dropped
==============  ===============================================  =======
filler          ``FILLER``, ``FILLERxp5`` (R, L, SL)              32,295
decap           ``DECAPx1`` to ``DECAPx10`` (R, L, SL)            44,937
tap             ``TAPCELL`` (R)                                    3,740
antenna         none in the netlist                                    0
tie             ``TIEHIx1``, ``TIELOx1`` (L), 120, each loaded         0
logic, no load  none in ``final.v``                                    0
total                                                             80,972
==============  ===============================================  =======

The edits to the copy leave 18 buffers in it without a load: the 16 output
buffers of ``scan_out`` and the two clock leaf buffers that fed only the
lockup latches. The three classes already make up the count exactly, so it
has no room for these buffers, but which instances were dropped is known from
the count alone, since the checker lists none.
