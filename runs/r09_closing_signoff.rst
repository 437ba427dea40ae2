r09: the first closing run of release 1.1
=========================================

Release 1.1's closing run is r10, made after a correction of the model. The
layout of r09 and every figure of its layout, views and own checks are those
of r10, whose excerpts (``r10_targets.txt``, ``r10_worst_paths.txt``,
``r10_cross_ratio.txt``) were equal to r09's apart from their first line.

Commit 9080e90 was cloned into a new folder, ``build/`` was linked to an empty
folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, as one
command. It rebuilt release 1.0 from synthesis to GDS with its pictures, views
and cross-ratio report, made the ECO of release 1.1 on 1.0's final database
with its synthesis, GDS, pictures and views, ran the sign-off command whole on
both configurations, and then the project's own checks on the ECO layout. It
took 2,134 s and ended::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN copper_dfe_pilot_power (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    CHECKS PASS 0 failed                    (targets)
    CHECKS PASS 16 chains shifted           (scan shift)
    FIGURE loop_latency_cycles 80
    CHECK bench.xprop XPROP PASS PASS
    READ VIEWS PASS 8 of 8 readings
    CHECK eco_equivalence proved PASS
    signoff: command and checks passed, 1 items open in signoff/pending

``record`` is not applicable on either configuration because the run wrote
their rows of ``runs/signoff.csv`` anew with ``--record``, committed with this
record; release 1.0's rows came out as r07 had written them. The verdict
lines are in ``r09_signoff_verdicts.txt``.

A first run of the same command at commit 7b00c34 (2,387 s) ended with the
same verdicts. Its targets script read the flow's own SPEF for the ECO layout,
since it looks for the sign-off extraction in release 1.0's output folder, and
gave insertion delays about 4 ps lower than release 1.0's on the same clock
trees. The ECO's checks now point it at the ECO configuration's folder, and
its scan shift check traced the chains from the netlist alone, since the ECO
stage wrote no chain listing then. Both were mended before this run.

Figures
-------

====================================  ==========  ==========
figure (sign-off)                     1.0 (r09)   1.1 (r09)
====================================  ==========  ==========
cells at synthesis                    53,054      52,900
registers                             10,593      10,594
setup slack, func SS (ps)             +17.7       +17.9
hold slack, func and shift FF (ps)    +10.4       +10.4
setup slack, shift SS (ns)            +4.38       +4.38
mean clock arrival clk_core SS (ps)   234.3       234.3
mean clock arrival clk_bb SS (ps)     319.8       320.1
mean clock arrival clk_out SS (ps)    332.8       332.8
port skew (ps)                        11.7        11.5
static IR drop                        2.22%       2.22%
power on the workload (mW)            71.5        71.5
standard cell area (um2)              9,138       9,145
utilization                           58.3%       58.4%
wire length (mm)                      351         354
====================================  ==========  ==========

Release 1.0's figures are those of r07. The cells at synthesis of release 1.1
are those of the patched RTL synthesized alone, which the equivalence check
and the size check read; the ECO layout holds release 1.0's cells and 88 more.

The ECO
-------

The stage made the same change as in r08, on the same database, in 17 s::

    eco: 88 cells and 88 nets added
    eco: 124 filler and decap cells removed
    eco: 187 nets routed again
    route: antenna violations 0
    route: router violations with fill 0
    eco: max ss       worst slack   374.1 ps at u_axi_regs.rdata_q[11]$_SDFFE_PP0P_/D
    eco: min ff       worst slack    20.0 ps at u_axi_regs.staging0_high[0]$_SDFFE_PP0P_/SI

================  =====  =====
frozen figure     goal   r09
================  =====  =====
cells_added       250    88
cells_removed     200    0
cells_moved       0      0
cells_resized     10     0
nets_rerouted     250    194
================  =====  =====

``frozen`` kept ports, pins, pin order, outline, placement and clock tree with
no change. Setup slack is 0.15 ps better on the worst path, the ADC input
path of release 1.0, which the ECO did not touch; the cause of that small
difference was not traced.

Checks of release 1.1
---------------------

The bench passed its twelve runs on the patched RTL with the model's reads of
``PILOT_POWER`` (reacquisition 8.81 us, output interval 20.000 cycles), the
gate-level runs passed on the synthesized and the final netlists, mutants
caught 29 of 30 (20 of 20 in control), and coverage reached 99.6% of lines and
branches. The open ``equiv`` check left the same 46 registers undecided as in
r08, and the stand-in proved the pair equal in a few seconds.

The targets script on the sign-off parasitics of the ECO layout gave the
figures of release 1.0 within 0.2 ps (``r10_targets.txt``, equal in r09). The scan shift
check held the ECO netlist to the ECO's chain listing and shifted all 16
chains, chain 1 with 663 registers. The loop latency bench measured 80 cycles
on the patched RTL, and the four-state run read 0x03C after the pin reset and
around ``soft_rst_bb`` with no unknown bit.

Not run here: ``--release`` on the ECO configuration, since an item is
pending, and the crossed-bit test, which r08 ran.
