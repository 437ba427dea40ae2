r24: one clean make signoff of release 2.0
==========================================

Run r24 is ``make signoff`` (8 threads) in a clean clone of commit cba4d52, which adds the record
rows of r23 to ``runs/signoff.csv``, with an empty ``HOME`` and its own build folder, in 68
minutes. Its final DEF is byte for byte r23's. The sign-off command passed at both grades, the
lock and record checks included, and so did every check of the project's own::

    SIGNOFF PASS copper_dfe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_compact_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: command and checks passed at both grades

With nothing pending, the command then ran with ``--release`` on r24's build at each grade, with
its own output folders (``r24_release_verdicts.txt``)::

    SIGNOFF PASS copper_dfe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_compact_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal r23's: setup +3.5 ps at 1351.68 MHz and +77.5 ps at 1228.8 MHz, hold +6.1 ps,
power 55.26 and 52.80 mW on the sustained workload (61.27 and 58.27 mW on the drift run), static
IR drop 1.80%, 580 hold cells on SRAM inputs of 3,339, every cell of the final layout within
18.0 um of a spare cluster, pins equal to release 1.4's in names, order, directions and edges.
