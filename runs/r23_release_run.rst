r23: release 2.0 built from a clean clone
=========================================

Run r23 is ``make signoff`` (8 threads) in a clean clone of commit e7242bb, with its own build
folder, in 70 minutes. It synthesized the RTL with the ``ack_q`` reset, laid out the 387-row die
with the strap pitches of 4.656 and 4.864 um, drew the pictures, wrote the views of both grades,
and ran the sign-off command at 1351.68 and 1228.8 MHz and the project's own checks.

Layout
------

=========================================  ==================  ==================
stage                                      setup WNS at SS     hold WNS, func / shift FF
=========================================  ==================  ==================
clock tree, after repair                   +11.9 ps            +8.4 / -0.7 ps
global route, after repair                 +0.2 ps             +8.3 / -6.8 ps
ECO, first round (after routing)           +4.4 ps             +10.3 / +6.0 ps
ECO, second round                          no change           no change
final reports, one mode and corner each    +4.3 ps             +10.4 / +6.9 ps
=========================================  ==================  ==================

The global route used 16.1% of its resources with no overflow, and detailed routing, both ECO
rounds and fill left no router marker. The first ECO round took out 2,667 surplus hold cells; the
second found every end above 2 ps in every scene and changed nothing::

    timing: every end meets hold by 2 ps in every scene, so no hold repair
    eco: 0 cells new, resized or moved, 0 nets routed again

The final layout holds 55,483 standard cells (69.5% utilization against the bound of 72%), all
592 spares by master at the tree, after routing and in the final database, and 16 chains of
release 1.3's lengths.

Sign-off
--------

Every check of the command passed at both grades but the record check, since ``runs/signoff.csv``
had no row for the derivative's configurations::

    error run: runs/signoff.csv has no row for copper_dfe_compact: run once with --record, and commit it
    figures: bench_output_interval_cycles=20 bench_reacquire_us=8.81 synth_cells=48975 die_area_um2=22290 core_area_um2=21949 cell_area_um2=8762.2 wire_length_um=3.15e+05 power_mw=55.258 period_ns=0.73982 setup_slack_ns=0.003503 hold_slack_ns=0.006075 timed_endpoints=44469 exceptions=6 excepted_endpoints=18 max_delays_ns=1.4796
    SIGNOFF FAIL copper_dfe_compact (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_output_interval_cycles=20 bench_reacquire_us=8.81 synth_cells=48975 die_area_um2=22290 core_area_um2=21949 cell_area_um2=8762.2 wire_length_um=3.15e+05 power_mw=52.802 period_ns=0.8138 setup_slack_ns=0.077483 hold_slack_ns=0.006075 timed_endpoints=44469 exceptions=6 excepted_endpoints=18 max_delays_ns=1.6276
    SIGNOFF FAIL copper_dfe_compact_1228 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

So the make ended ``signoff: not passed``. The command then ran with ``--record`` on r23's build at
each grade, with its own output folders, and wrote the two rows that the commit after e7242bb
adds to ``runs/signoff.csv`` (``r23_signoff_verdicts.txt``). The lock item is not applicable in
the clone, which has no lock beside it. The goals held: period 0.73982 ns, power 55.26 mW against
60.1 at 1351.68 MHz and 52.80 mW against 57.2 at 1228.8 MHz, die 22,290 um2 against at most 23,100.

The project's own checks all passed: pins, the floorplan check on the final layout (worst cell
18.0 um from a spare cluster), the hold cells on SRAM inputs (3,339 hold cells, 580 of them on
SRAM inputs), scan shift through all 16 chains, the clock gates on ``scan_en``, loop latency (80
cycles), the four-state runs, the first-read netlist bench, the RTL proof against release 1.4.1,
and at each grade the views, targets, cross-ratio report, reading of the views, failing classes,
worst paths, power breakdown and drift power. Their figures are in ``release_2.0.rst`` and the
``r23_*.txt`` files.

CI
--

``make ci`` in a clean clone of commit e7242bb, with an empty ``HOME``, ran every step in 755 s
and failed one, ``bench_1228``, whose output folder held files of an earlier CI run that had been
stopped in that folder before this one started::

    SIGNOFF ERROR: .../signoff_bench_1228 holds files that signoff did not write; give another --out

Run again alone in the same clone after the folder was emptied, ``make bench_1228`` passed (lock,
design and bench, 15 of 15 bench items). Every other step passed, the lock check, the bench with
its mutants and coverage, both RTL proofs (54 and 44 s) and the early sign-off run among them.

``make ci`` then passed whole from a clean clone of commit cba4d52 with an empty ``HOME``, in 913 s
(lock 3 s, bench 421 s, bench at 1228.8 MHz 178 s, early sign-off run 125 s).
