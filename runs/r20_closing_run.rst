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

Verdicts
--------

The closing run's sign-off runs of release 1.4, with ``--record``::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copper_dfe_1228: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two faults showed in the rest of the run, both of the project:

* The targets check failed at both grades with ``CHECK clock_sinks_off_trees
  41 0 FAIL``: the 41 spare flip-flops, whose clock is tied. The check now
  leaves out what ``SPARE_CELLS`` matches (commit b584682) and passed on r20's
  build at both grades, with every other figure as before
  (``r20_targets.txt``).
* Release 1.4.1 ended ``SIGNOFF FAIL copper_dfe_coef_fix: 28 passed; failed:
  routing``::

      fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: _012686_ and net2025 at 191.592 71.154 um
      fail rules/Lef58SpacingEndOfLine/M2: 1 in .../routing/violations.txt: _012686_ and net2025 at 191.592 71.163 um

  The branch of the reset leaf ``net2025`` reached its joining pin
  ``_069613_/B1`` by a via on the M2 track where the held net ``_012686_``'s
  wire ends 36 nm away. The routing session had reported these markers, among
  its own shorts and minimum areas of the leaves' held wires, and nothing read
  them; the router's checker on the spliced layout does not report these
  rules. The session now sorts its markers and routes a branch with a fault
  from the leaf's next pin (commit 80b7a43): the second session joined
  ``net2025`` at ``_069613_/A1`` with none. A new ECO database now also removes
  the GDS, pictures and reports made from an older one (commit cc43af2), which
  had stayed in place, and the grade checks of release 1.4.1, whose list was
  empty where make expanded it, now run (commit 688ba59).

The closing run was stopped there. Release 1.4.1 was made again on r20's
release 1.4 database at commit cc43af2 and signed off, with ``--record``::

    SIGNOFF PASS copper_dfe_coef_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copper_dfe_coef_fix_1228: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A later ECO rebuild on the same build, made when commit 688ba59 changed the
ECO's make file, gave the same masks statement for statement
(``release_1.4_mask_changes.txt``). A ``make eco_checks`` given THREADS=4
restarted release 1.4's stages 1 to 7 on r20's build, since the thread count
is one of their settings; it was stopped at the clock tree stage, and the
rebuilt synthesis, spare and placement databases were byte for byte r20's, so
no later stage ran again.

Confirming run r21
------------------

Run r21 is ``make signoff THREADS=8`` from a clean checkout of commit 937d43a,
with every fix above, in 93 minutes. Its final DEFs of both releases are byte
for byte r20's, and it ended::

    SIGNOFF PASS copper_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_coef_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_coef_fix_1228: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: command and checks passed for both releases at both grades, 1 items open in tb/pending

The open item is ``unit_coef_first_read``, kept for release 1.4 and not
applying to release 1.4.1. The record check passed against r20's figures in
``runs/signoff.csv``.
