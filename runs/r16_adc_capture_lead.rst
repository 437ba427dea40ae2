r16: the ADC capture registers on a leaf of their own
=====================================================

Run r16 is the layout of commit 1fef6a6, built with ``make final THREADS=8``
from the same synthesis and placement as r15, and timed by the sign-off
command's timing group at 1351.68 MHz. The only change is in the clock tree
stage: the 21 ADC capture registers move to a leaf buffer of their own, which
is hung on the core tree net that brings it nearest a lead of 20 ps on the
core register mean at SS.

::

    clock: ADC capture, 21 registers, by BUFx12_ASAP7_75t_SL on net clknet_4_3__f__011513_,
           aim -20 ps, ss -12.1 ff -7.9 ps, register mean +0.1 ps
    PASS  slack        45 of 45 items passed, 142 s

===============================================  ==========  ==========
figure (1351.68 MHz, sign-off)                   r15         r16
===============================================  ==========  ==========
ADC capture clock ahead of the core mean, SS     4.0 ps      12.1 ps
setup WNS, func SS (worst end on an ADC input)   +2.0 ps     +7.9 ps
hold WNS, func FF                                +4.4 ps     +5.5 ps
hold WNS, shift FF                               +2.6 ps     +3.6 ps
SLVT share                                       9.1%        7.5%
===============================================  ==========  ==========

The tree's taps limit the lead: the nearest nets above the capture column
gave 12.1 ps at SS, not 20. The worst setup and hold ends are still the ADC
inputs, now with about 8 ps of setup and 5 ps of hold, which the
specification's window (about +7 ps with two hold cells) predicted. This
layout's commit goes to the closing run.
