r15: first layout at the faster grade
=====================================

Run r15 builds the layout from synthesis at the 1351.68 MHz grade, commit
4e69dc4, with ``make final THREADS=8`` in an empty build folder, and then
runs the sign-off command's timing group on it at that grade. The changes
against release 1.2's flow are those that run r14 called for: synthesis and
every repair at 739.82 ps, the hold cells on failing setup paths taken out at
global route and on the routed database before hold repair, and an aim of
50 ps for the history SRAMs' clock lead. The rest of the sign-off was not run
on this build.

::

    PASS  slack        45 of 45 items passed, 152 s
    PASS  clocks       16 of 16 items passed, 415 s
    PASS  parasitics, electrical, corners, exceptions, constrained, sdc
    figures: period_ns=0.73982 setup_slack_ns=0.002011 hold_slack_ns=0.002622

=================================  ===============  ===============
figure (1351.68 MHz)               r14              r15
=================================  ===============  ===============
setup WNS, func SS                 -101.3 ps        +2.0 ps
failing setup ends                 224              0
setup TNS                          -6,740.3 ps      0
hold WNS, func FF / shift FF       +9.7 / +9.7 ps   +4.4 / +2.6 ps
cells after the layout             56,270           55,772
SLVT share                         6.4%             9.1%
skew every sink, core / bb (SS)    41.5 / 76.3 ps   46.6 / 71.3 ps
=================================  ===============  ===============

Every register, SRAM, gate and crossing class of r14 closed in synthesis and
repair at the new period. Global route took 8 hold cells off failing setup
paths and the ECO stage 6, and hold repair put back fewer. The worst ends at
both SS setup and FF hold are now the ADC capture registers: setup +2.0 ps on
``adc_sample1[0]``, hold +4.4 ps in func and +2.6 ps in shift on
``adc_sample1[9]``.

The ADC capture clock arrived 4.0 ps ahead of the core register mean at SS
(268.4 against 272.4 ps in sign-off's arrivals) and 3.3 ps at FF. The
specification's ADC capture window takes a further lead, up to the port-skew
bar, as the next means when the ADC paths stay under +5 ps, so the next run
gives the capture registers a leaf of their own, hung to lead by 20 ps.
