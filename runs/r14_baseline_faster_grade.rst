r14: release 1.2 at the faster grade
====================================

Run r14 times release 1.2's final database, the one that run r13 built from
commit 3a6c079, with the constraints of the 1351.68 MHz grade (commit
6af0f71) and nothing else changed. It is the sign-off command's timing group
alone (``signoff run signoff/copper_dfe.toml --only timing -D build=...``),
which extracts the parasitics afresh and reads the layout at SS, TT and FF in
both modes. The layout, the views and the rest of the sign-off were not run.

::

    FAIL  slack        44 of 45 items passed, 152 s
            fail setup/func/SS: -0.10135 ns (at least 0), u_search.last_product$_DFF_P_/QN to
            u_search.u_butterfly1.product0_q[31]$_DFF_P_/D; 224 of 22107 endpoints miss, by 6.74 ns in all

Hold, the crossings, the clock gate enables, the SRAM inputs, the AXI and
framer ports and every check in ``shift`` pass. The failing ends
(``scripts/failing_classes.py``, full table in ``r14_failing_classes.txt``):

============  ==================  =====  =========  ==========  ==========================================
capture       class               ends   worst      total       units
============  ==================  =====  =========  ==========  ==========================================
``clk_core``  ADC pin to capture  20     -58.9 ps   -875.5 ps   ``u_adc_capture`` 20
``clk_core``  register            136    -59.1 ps   -2,993.6    ``u_carrier1`` 61, ``u_carrier0`` 48,
                                                                ``u_if_mixer`` 17, ``u_halfband1`` 10
``clk_bb``    register            68     -101.3 ps  -2,871.2    ``u_search`` 36, ``u_carrier0`` 12,
                                                                ``u_pilot_loop`` 10, ``u_carrier1`` 6,
                                                                ``u_halfband2`` 4
============  ==================  =====  =========  ==========  ==========================================

Causes
------

The register paths are logic. The worst, from the search's product select
``last_product`` into a butterfly product, runs through 45 cells, most of them
RVT adders (``FAx1``, ``MAJx2``) that synthesis mapped for 813.8 ps. The
others are the FIR's product sums, the NCO and pilot products behind their
sine tables, the carrier NCOs' phase accumulators and the halfbands' folded
sums. None is set by a long wire, a clock gate or a crossing.

The ADC paths carry hold cells that they no longer need. ``adc_sample1[7]``
reaches its capture register through the input buffer, the AND gate of the
synchronous reset and four hold cells of 132.1 ps at SS, and the same path
keeps 38.4 ps of hold slack at FF. The capture clock arrives at the
``clk_core`` mean within 1 ps, so the window of 209.8 ps is lost to the
padding, not to the clock.

Decision
--------

The specification's section *Speed grades* takes these classes as the reason
for the changes of the next run: synthesis and every repair at 739.82 ps, the
hold cells on failing setup paths taken out at global route and on the routed
database before hold repair sizes them again, and a longer aim for the
history SRAMs' clock lead (45 to 60 ps), whose data inputs carry 967 of the
983 hold cells on SRAM inputs. No RTL change is called for.
