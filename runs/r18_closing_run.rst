r18: closing run of commit 5b27603 (partial record)
===================================================

Run r18 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 5b27603, in which the clock tree stage hangs the
coefficient SRAMs' gates by their worst corner at a 10 ps aim (see r17).
This record was written while the run went on; it holds what had finished.

At 1351.68 MHz the sign-off command passed::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_output_interval_cycles=20 bench_reacquire_us=8.81 synth_cells=48648
             cell_area_um2=8767.2 power_mw=55.02 period_ns=0.73982 setup_slack_ns=0.009411
             hold_slack_ns=0.001756 timed_endpoints=44469 exceptions=6 excepted_endpoints=18

Against r17: setup +9.4 ps (was +7.9), hold +1.8 ps (was +3.6), power
55.02 mW (was 55.01), cell area 8,767.2 um2 (was 8,772.2).

Not yet recorded here: the sign-off command at 1228.8 MHz, the project's own
checks at both grades (targets, cross-ratio, views and their reading, hold
cells on SRAM inputs, scan shift, four-state run, gated clocks, pins, loop
latency), the power breakdown and the drift-run power. Until they are, the
release is not signed off.
