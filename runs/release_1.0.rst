Release 1.0
===========

Release 1.0 is the layout of commit 06be28e, built and signed off by run r07.
The tag ``v1.0`` marks that commit. The commits after it change only
documents, run records, the picture that r07 drew, and the pending list.

Build
-----

Commit 06be28e was cloned into a new folder with ``build/`` linked to an empty
folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, as one
command (run r07, 2,946 s). It built the block from synthesis to GDS, the
pictures, the views and the cross-ratio report, ran the sign-off command
whole, and then the project's own checks::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECKS PASS 0 failed                    (targets)
    CHECKS PASS 16 chains shifted           (scan shift)
    FIGURE loop_latency_cycles 80
    CHECK bench.xprop XPROP PASS PASS
    READ VIEWS PASS 8 of 8 readings
    signoff: command and checks passed

The check verdicts are in ``r07_signoff_verdicts.txt`` and the figures in
*r07: the closing run, make signoff from a clean checkout*.

The release bars
----------------

With ``signoff/pending`` empty, as it was at commit 06be28e, the sign-off
command was run once more on the same build with ``--release`` and its own
output folder::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS copper_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars were met (``"release": true`` in its report), in 1,980 s.
Every check gave the figures of r07, and ``record`` compared them with the
``runs/signoff.csv`` that r07 wrote.

After that run, ``signoff/pending`` gained one row of the project's own: the
specification's limit on the cell count plans twice the requirements' size.
It names no failing check, and the design meets the requirements' bar.

Views
-----

``make views`` wrote these files from the final database of r07:

=================================================  ===========  ========================================
file                                               size         content
=================================================  ===========  ========================================
``copper_dfe.gds``                                 73.7 MB      layout, SRAMs as black boxes
``copper_dfe.lef``                                 1.8 MB       abstract: outline, pins, blockages
``copper_dfe_ss.lib``, ``copper_dfe_ff.lib``       0.6 MB each  timing models of ``func``
``copper_dfe_abstract_ss.sdc``, ``_ff.sdc``        64 kB each   constraints at the ports, for the abstract
``copper_dfe.v``                                   11.1 MB      routed netlist
``copper_dfe_ss.spef``, ``copper_dfe_ff.spef``     61.6 MB      extracted parasitics
``copper_dfe_func_ss.sdc``, ``_func_ff.sdc``       81 kB each   ``func`` constraints for flat timing
``copper_dfe_shift_ss.sdc``, ``_shift_ff.sdc``     81 kB each   ``shift`` constraints for flat timing
=================================================  ===========  ========================================

The two SPEF files are equal in size because one set of extraction rules
serves both corners in this kit.

``make read_views`` then read every view once, as a chip team would, and
passed 8 of 8 readings (``release_1.0_read_views.txt``):

- The place-and-route tool read the LEF (class BLOCK, 233.280 x 116.640 um,
  231 signal pins and 2 supply pins) with both Liberty models, whose 231 ports
  match the LEF pins by name.
- It timed each corner's abstract with its SDC in a netlist that holds the
  block alone: at SS the worst input setup slack was 21.1 ps
  (``adc_sample1[8]``), and the worst output hold slack 84.9 ps.
- It read the netlist (141,282 instances) with the SPEF of each corner, in
  which no loaded driver lacks parasitics, and timed it with the SDC of each
  mode at that corner: func SS setup +22.2 ps, func FF hold +10.8 ps, shift SS
  setup +4,369 ps, shift FF hold +10.8 ps. Only the clock ports ``axi_aclk``
  and ``frm_clk`` are left unconstrained, and ``rst_n`` is bounded by a path
  delay.
- KLayout read the GDS: top cell ``copper_dfe``, 223 cells, 44 layers, extent
  233.280 x 116.640 um.

These are the flow's own timing sessions on the views, and their slack
differs by a few picoseconds from the sign-off command's, which extracts its
own parasitics.

Open at release
---------------

The README lists every open item with its reason. None is a failing check.
