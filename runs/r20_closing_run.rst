r20: closing run of releases 1.4 and 1.4.1
==========================================

Run r20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 10f0397. It built release 1.4 to GDS with its views, made
release 1.4.1 on release 1.4's final database, and ran the sign-off command and
the project's own checks for both releases at both grades.

Changes since r19
-----------------

Two findings of release 1.3 were taken up on release 1.4's layout, each first
tried on a rebuild of release 1.3 (commit 5b27603) with the sign-off timing
group at both grades, and then judged on release 1.4 by the hold cells on SRAM
inputs and the skew.

*The second carrier's history SRAM fell short of its lead.* The clock tree
stage hangs each SRAM's gate on the net and size that come nearest the aim,
with the sizes of ``SRAM_GATE_CELLS`` (ICGx2, ICGx4, ICGx8DC, all LVT). Near
``u_carrier1.u_history`` the tree offers two usable nets, a level-2 net and
the trunk above it, and on the trunk the lead steps from 34.8 to 56.8 ps
between ICGx4 and ICGx8DC, while the trunk's load delays the core registers,
which the growth weight counts three times (r18's trial list)::

    clknet_leaf_1__011513_ ICGx8DC_ASAP7_75t_L error 21.5 growth 1.0 offsets ss -31.6 ff -22.2
    clknet_2_0__f__011513_ ICGx8DC_ASAP7_75t_L error 24.3 growth 5.9 offsets ss -56.8 ff -38.6
    clknet_2_0__f__011513_ ICGx4_ASAP7_75t_L  error 26.6 growth 3.8 offsets ss -34.8 ff -28.6

A first attempt let every size and threshold of the kit's clock gate choose
the net. The gate moved to the trunk as ICGx5 SLVT and reached 45.1 ps at SS,
but the load there delayed the core registers below it: the ``clk_bb`` to
``clk_core`` crossing of the staged coefficients took 418 more hold cells
against 184 saved at the SRAM, and the ADC inputs lost 3.4 ps of setup. It was
left out. The change kept (commit 10f0397) lets the coarse sizes choose the
net as before, and then gives the gate whichever size and threshold of the
kit's clock gate comes nearest the aim on that net. On release 1.4 the second
carrier's history SRAM now leads by 35.4 ps at SS (27.9 before, 50 aimed), and
the first carrier's by 49.3 ps (37.2 before). The aim is bounded by the delay
that a gate on the trunk adds to the core registers, not by the skew limit.

*No stage removed surplus hold cells.* The ECO stage now takes out, after its
hold repair and on the routed parasitics, the hold cells of each chain from
the endpoint's side while the worst hold path through the chain keeps the hold
margin plus 1 ps in all four scenes (func and shift at SS and FF). Each cell
counts with its delay and the wires beside it, the first cell of a chain stays
so that no path off the chain slows, and chains on port paths are left,
because their budgets hang on a reference register. Without the extra 1 ps
the rerouted wires left five paths up to 0.5 ps under the margin. In r20 the
stage took 1,519 cells out of 1,003 of 1,215 chains::

    timing: 1519 surplus hold cells taken out of 1003 of 1215 chains
    timing: trimmed chains in ss worst setup 247.0 ps, 0 under the margin
    timing: trimmed chains in ff worst hold 12.1 ps, 0 under the margin
    timing: trimmed chains in shift_ff worst hold 13.8 ps, 0 under the margin

Both changes together, on release 1.4 before (commit 5858180, flow rebuilt with
``make final THREADS=8``) and after (r20), from ``make hold_buffers``, ``make
sram_hold_paths`` (``r20_sram_hold_paths.txt``) and the final reports' trees
at SS:

==============================================  ===============  ===============
figure                                          before           r20
==============================================  ===============  ===============
hold cells, all                                 4,576            2,928
hold cells on SRAM inputs                       881              457
``u_carrier0.u_history`` data inputs            256              60
``u_carrier1.u_history`` data inputs            447              236
lead of the history SRAMs, carrier 0 / 1        37.2 / 27.9 ps   49.3 / 35.4 ps
skew over every sink, core / bb / out           48.6 / 58.8 /    60.6 / 59.3 /
                                                1.4 ps           1.6 ps
skew over every sink, ``clk_scan`` (shift)      63.8 ps          75.8 ps
sign-off setup / hold at 1351.68 MHz            +14.1 / +10.4    +11.6 / +8.0
==============================================  ===============  ===============

The core and scan skews rose with the first carrier's history lead, which is
now near its aim, and stay under 80 ps. Setup fell by 2.5 ps on the ADC
input, whose budget hangs on the register nearest the core mean and moves with
it. The first closing attempt of the spare release, run r19, and the fix of the
ECO stage's reading order that these figures start from are in
``r19_first_layout_with_spares.rst``.
