r19: first layout with spare cells, and a first ECO on it
=========================================================

Run r19 is ``make final gds THREADS=8`` at commit e8f4038, the first layout of
release 1.4: release 1.3's RTL and flow with the spare stage after scan
stitching. The sign-off command then ran on it at 1351.68 MHz, and release
1.4.1's ECO was made on it and signed off at the same grade, as a trial of the
held-mask method before the closing run.

Spares
------

The spare stage placed 41 clusters (4 in the macro channels, 33 from the
lattice, 4 added at the farthest cells) with 574 spare cells and 82 tie cells.
The worst logic cell lay 18.2 um from its nearest cluster after legalization,
against 20 um, and the clock tree, detailed routing and final stages each
counted all 656 spares by master. The chains kept release 1.3's lengths (15 of
662 flops and one of 656).

A first attempt stopped in the sign-off command's netlist reader: the tie cells
and their nets had the same name (``spare_00_tie0``), which the reader refuses::

    ERROR: Cannot add cell `\spare_00_tie0' because a signal with the same name was already created

and the parasitics check missed the 82 tie nets for the same reason. The nets
were renamed ``spare_NN_lowG`` (commit e8f4038), and structure, crossings and
parasitics then passed.

ADC setup
---------

The command failed one check, slack::

    fail setup/func/SS: -0.007347 ns (at least 0), adc_sample0[1] to u_adc_capture.sample0[1]$_DFF_P_/D; 3 of 22107 endpoints miss

The path carried two hold cells (27.4 and 40.3 ps at SS). The ECO stage had
seen this input at +0.5 ps setup and 7.1 ps hold at FF, under the 8 ps hold
margin, while the final reports saw -6.7 ps setup and more than 10.5 ps hold.
The cause is the order of the stage's session: the port budgets take their
reference register (``at_mean_arrival``) when the constraints are read, and
the stage read them before its extraction, on the unrouted tree. The final
reports read the parasitics first. Reading them first in the ECO stage as well
(commit 5858180) gave the following on the same layout up to detailed routing:

==============================  ==================  ==================
final reports, func             r19                 after the fix
==============================  ==================  ==================
setup WNS at SS                 -6.7 ps (3 ends)    +13.9 ps
hold WNS at FF                  +10.5 ps            +10.5 ps
hold cells taken out at 11_eco  0                   4
==============================  ==================  ==================

ECO trial
---------

Release 1.4.1's ECO on r19 took ``spare_20_and2_0`` and ``spare_21_and2_0``
(9.7 and 14.3 um from the two ``ack_q``) and joined the released reset leaves
``net2033`` and ``net2037`` at pins 9.5 and 12.2 um away. The routing session
held 61,755 nets (1,004,510 shapes) and routed eight nets under M4 in 5 s; the
148 router markers of that session are shorts and minimum areas of the leaves'
held wires on their own pins, which leave the leaves in that session only, and
the spliced DEF has no router marker. The mask count::

    layers changed: M1(48) M2(181) M3(153) M4(59) V1(48) V2(60) V3(37)
    MASKS PASS 7 masks changed, none of M5 M6 M7 M8 M9 V4 V5 V6 V7 V8

The sign-off command on the ECO ended ``SIGNOFF FAIL copper_dfe_coef_fix: 28
passed; failed: slack, record``: frozen passed 16 of 16 items with
``nets_rerouted`` 8 and no cell added, removed, moved or resized, equiv passed
against the synthesized patched RTL, and slack failed on the same ADC input
as release 1.4 (-7.3 ps). The record check wants a row of the new
configuration in ``runs/signoff.csv``, which the closing run writes. The
netlist bench passed on the ECO's netlist and failed on r19's, as it must.
