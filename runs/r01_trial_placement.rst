r01: first placement of the trial netlist
=========================================

The first full-size netlist (commit 239c49f, ``FIR_TAPS`` = 65) was taken through
synthesis, the floorplan, the power grid, the scan swap, global placement,
stitching and detailed placement with ``make place``. The run settled the core
size and showed where the logic is deep.

Synthesis gave 52,130 cells (10,430 registers, 13,903 um2 with the macros). The
core was sized at 53% from 7,649 um2 of cells and 6,409 um2 of macros, which
gives 231.12 x 115.02 um. The architecture had assumed about 12,000 um2 in all,
so the core is larger than its first estimate of 212 x 106 um.

=========================  ==========  ==========  ===============================================
clock                      WNS (ps)    TNS (ps)    worst path
=========================  ==========  ==========  ===============================================
clk_core                   +29.8       0           ``u_carrier1.u_fir`` coefficient to product, 20 cells
clk_bb                     +52.4       0           ``u_carrier0.u_nco`` product to ``mixed_i``, 40 cells
clk_out                    +191.9      0           lockup latch to ``lane_data`` scan input
=========================  ==========  ==========  ===============================================

The figures are at SS with placement parasitics, ideal clocks, 5% derates and
the specified uncertainty. The flow's own summary prints 0.0 ps on clk_core
because a lockup latch borrows time; the worst register path has +29.8 ps.

Before the synthesis margin was added, clk_bb missed by 117 ps on the carrier
NCO's rotation adder, because the scan flops are slower than the flops that
synthesis timed. Synthesis now builds register paths with 15% margin
(``SYNTH_DERATE`` in the tool include), for 1.1% more area. Seeds and
densities had moved clk_bb between +20 and -150 ps before that change.

Placed utilization is 56.7% (54,186 standard cells, 3,725 taps, 9 macros).
Scan swapped 10,422 registers into 16 chains of at most 652, with two lockup
latches. The six synchronizer registers and the two divider registers are not
scanned. The early sign-off run on the placed DEF gave SIGNOFF PARTIAL with no
failure (lock, placement, exceptions, constrained and sdc).

Not run here: the clock tree, hold at any corner, routing and the whole
sign-off run.

.. image:: r01_placed.png
   :width: 600
