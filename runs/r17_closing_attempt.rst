r17: first closing run at both grades, stopped by the coefficient SRAM's clock
================================================================================

Run r17 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 38d989b, the layout of r16 rebuilt from synthesis. Its
build folder was not kept; the figures below come from its log, and from a
second build of commit dad152c, whose changes after 38d989b are documents
only. That build gave the same figures at 1351.68 MHz to the last digit, as
runs at a fixed thread count do; its own checks were run on it as well.

The sign-off command passed at both grades on the one layout::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copper_dfe_1228: 28 passed
    figures: bench_output_interval_cycles=20 bench_reacquire_us=8.81 synth_cells=48648
             cell_area_um2=8772.2 power_mw=55.014 period_ns=0.73982 setup_slack_ns=0.007896
             hold_slack_ns=0.003577 timed_endpoints=44469 exceptions=6 excepted_endpoints=18

The project's own ``targets`` check failed at both grades with one item. In
the second build, timed on the flow's own extraction::

    CHECK sram_offset.func.SS.u_carrier0.u_coeffs.u_macro/clk -23.8ps +-30ps PASS
    CHECK sram_offset.func.FF.u_carrier0.u_coeffs.u_macro/clk -31.3ps +-30ps FAIL
    CHECK sram_offset.func.FF.u_carrier1.u_coeffs.u_macro/clk 0.1ps +-30ps PASS
    CHECKS FAIL 1 failed

The first carrier's coefficient SRAM ends AXI input paths, so its clock is
held to the 30 ps port-skew bar at every corner; it led the bank clock's
register mean by 31.3 ps at FF. The clock tree stage had hung its gate by the
slow corner alone (an ICGx2 on a leaf net, estimated at -12.6 ps at SS and
-21.8 ps at FF against an aim of -15 ps), and routing added about 10 ps of
lead at both corners. The sign-off command's own port skew (26.8 ps) counts
the registers at the ports and does not see this SRAM at FF.

What it decided: the tree stage judges a gate whose SRAM is held to the
port-skew bar by its worst corner, and the aim of the coefficient SRAMs falls
from 15 ps to 10 ps, so that the overshoot seen in r13 and r17 (up to 16 ps)
stays inside the bar (run r18). Nothing else changed; the rest of r17's
figures stand as the reference for r18.
