r12: first layouts with clock gates
===================================

Run r12 is the series of layouts that took the gated RTL through the flow,
each from the database of the stage that had changed, at ``THREADS=8``. The
trials named f9 to f14 below are its layouts, and s10, s12 and s14 the whole
``make signoff`` runs made on three of them. The figures are from the flow's
reports unless they name a sign-off run, whose figures come from the command's
parasitics. The closing run from a clean checkout is r13.

Clock gates in the trees
------------------------

The tree builder balances the registers behind a gate against the free ones
only coarsely, and it hung each SRAM's gate on a leaf net, where an ``ICGx2``
driving the 25 fF clock pin lagged the registers by about 95 ps at SS. The
tree stage now takes the SRAM gates off the tree while it is built, and then
hangs each one beside its SRAM on the tap net and with the size (``ICGx2``,
``x4`` or ``x8DC``) that come nearest the planned lead on the domain's
register mean: 45 ps at SS for the search and history SRAMs, 15 ps for the
coefficient SRAMs, whose inputs are AXI ports. A candidate that delays the
register mean counts three times. A bank gate more than 12 ps from its
domain's mean moves to a nearby tree net that brings it closer, and
``BUFx4`` left the tree buffers, since the builder had put one on a 31 fF
trunk behind the gates (80 ps a stage).

Two trials decided the weights. Without the growth penalty the SRAM gates
went onto root nets and ``clk_bb`` insertion reached 477 ps against 420. With
a weight of 1, two history gates shared a level-2 net of 55 fF and skew in
shift reached 81.5 ps at global route. Moving every bank gate greedily up the
tree raised core skew to 77 ps, so the move is limited to nearby nets.

Shift behind the gates
----------------------

The timer passes no rising edge through an integrated clock gate whose
``SE`` is held at 1, so with ``scan_en`` held at 1, as sign-off's shift mode
holds it, every register behind a gate went untimed in the layout's shift
mode and its hold was not repaired. The layout's own shift constraints
(``constraints/copper_dfe_shift_layout.sdc``) lift the case on the port and
hold only the scan flops' ``SE`` pins at 1, which times the gated registers
as if their gates were open. Sign-off keeps the specification's shift mode.

Scan chains
-----------

Stitching found each flop's clock by the net at its pin, so every gate looked
like another clock and chains needed 63 lockup latches (f9). Looking through
the gates to the domain's mux brought that to 2. Stitched by location across a
domain, the chains then passed 1,936 times between gated and free registers,
and those links took 937 hold cells (s12). Ordering each chain gate by gate
(f13) left 60 such links with 8 hold cells.

Delay buffers in shift
----------------------

In f13 the shift balancer's first delay buffer left the core tree 17.7 ps late
in shift, and hold repair put 4,097 cells on ``clk_bb`` to ``clk_core`` paths.
The balancer now takes back a buffer that leaves its tree further from the
latest one (f14): the core tree needs none and ends 4.7 ps early, and hold
cells fell to 4,439 in all.

Figures
-------

Every sink is counted, gated registers and SRAM clock pins included. The
ungated baseline is r11, read with the same targets script.

==================================  =====================  ==================  =====================  =====================
figure                              r11 (ungated)          f10 / s10           f11 / s12              f14 / s14
==================================  =====================  ==================  =====================  =====================
gates                               0                      69                  69                     69
skew core / bb / shift, SS (ps)     20.0 / 30.1 / 30.1     38.3 / 46.3 / 46.3  37.7 / 46.1 / 46.1     47.8 / 54.7 / 55.1
insertion core / bb / out, SS (ps)  277.5 / 375.0 / 352.9  \-                  276.1 / 380.8 / 358.5  263.7 / 374.6 / 361.5
offset bb after core, SS / FF (ps)  78.5 / 38.3            88.3 / 49.5         89.2 / 50.1            98.0 / 50.5
hold cells, all / on SRAM inputs    5,371 / 2,820          \- / 974            5,511 / 1,019          4,439 / 453
setup, func SS (ps)                 +2.1                   +13.5               +23.0                  +17.9
hold, func FF (ps)                  +10.5                  +9.4                +9.9                   +10.5
power, sustained workload (mW)      71.28                  52.49               52.43                  52.40
==================================  =====================  ==================  =====================  =====================

The skew limit is 80 ps and the insertion limits 350 ps (core) and 420 ps
(divided clocks). Skew is higher than in the ungated layout because gated
branches sit up to 15 ps from the free ones. The history SRAMs lead by 28 to
35 ps at SS, short of the 45 ps aimed at, since taps higher in the tree load
the trunks, and most of the 453 hold cells left on SRAM inputs are on their
``wd_in`` pins. The coefficient SRAMs lead by 15.9 and 17.1 ps at SS, within
the 30 ps bar, and sign-off's port skew was 16.4 ps at most.

The offset between the divided and core trees moved from 78.5 to 98.0 ps at
SS. It is now the divider path itself, since the trees meet in shift with no
delay buffer on the core tree, and the ungated layout's smaller figure came
from its core tree ending 10 ps late in shift. The crossing budgets of the
specification assume about 100 ps, and the core to ``clk_bb`` hold at FF took
about 12 ps more padding, which repair gave.

The gating checks on the 69 enables met before the tree stage's repair (setup
+46.2 ps at SS, hold +65.6 ps at FF in f11) and ended at +116.5 ps setup (SS)
and +71.9 ps hold (FF) in f14. One gate had been sized to an RVT master by the
tree builder in f10, which the count of clock cells missed; RVT gates are now
barred in the late stages and gates count among the tree cells.

Each of s10, s12 and s14 ended with every check of the command passing but
``record``, whose figures were those of release 1.1 (71.54 mW), and with the
project's own checks passing.
