r18: closing run of commit 5b27603
==================================

Run r18 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 5b27603, in which the clock tree stage hangs the
coefficient SRAMs' gates by their worst corner at a 10 ps aim (see r17). It
ended::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copper_dfe_1228: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: command and checks passed at both grades, 1 items open in tb/pending

The open item is ``unit_coef_first_read``, release 1.1's fault kept in
``tb/pending`` (README, open items).

=======================================  ================  ================
figure (sign-off, one layout)            1351.68 MHz       1228.8 MHz
=======================================  ================  ================
setup WNS                                +9.4 ps           +83.4 ps
hold WNS                                 +1.8 ps           +1.8 ps
power, sustained workload (goal)         55.02 mW (60.1)   52.59 mW (57.2)
power, drift run (figure)                61.06 mW          58.07 mW
cells after synthesis                    48,648            48,648
cell area                                8,767.2 um2       8,767.2 um2
=======================================  ================  ================

The project's checks at both grades passed: targets (``runs/r18_targets.txt``:
skew over every sink 46.8 / 73.7 / 1.3 ps and insertion 306.4 / 404.4 /
378.4 ps for core / bb / out at SS, the coefficient SRAMs at -7.0 and -4.9 ps
at SS and -14.4 and -0.3 ps at FF, SLVT 9.0%), pins equal to release 1.2's
(231 pins, none missing, extra or changed), scan shift through 16 chains, the
four-state run and the gated clock check, cross-ratio, the views and their
reading, loop latency, and 1,249 hold cells on SRAM inputs (a figure). Power
by group and unit is in ``runs/r18_power.txt``, and the worst path of each
mode, corner and check in ``runs/r18_worst_paths_1351.txt`` and
``runs/r18_worst_paths_1228.txt``. Hold (+1.8 ps) is the thinnest margin.

On the same build the command with ``--release`` passed at both grades, 29
passed each (``runs/r18_release_verdicts.txt``). CI was not run.
