r04: scan enable slew and static IR drop
========================================

The two layout failures of r03 were mended in the flow, the layout was built
again from the power grid on (``make final gds late_image``, same netlist as
r03), and the affected checks were run with ``signoff run --only
drc,lvs,grid,routing,power,ir,electrical,slack,clocks``. All nine passed
(SIGNOFF PARTIAL).

Scan enable slew
   ``slew/func/SS: 11 pins over; worst rebuffer2583/A 0.3491 ns (at most
   0.32)``. The eleven pins were the loads of one INVx1 in the ``scan_en``
   buffer tree, spread over 32 x 20 um. ``scan_en`` is held by case analysis
   in both modes, so the flow's timer gave the tree no slew, and neither its
   repair nor its own report saw the miss. Detailed placement now lifts the case
   on ``scan_en`` for ``repair_design``, which also keeps 10% of each slew limit
   in hand (``SLEW_MARGIN``) for the difference between the placement estimate
   and extraction. The repair found 37 slew misses and mended them by 54
   buffers and 11 resized cells.

Static IR drop
   ``drop/VDD: 5.193 % (at most 3), 36.4 mV at u_carrier1.u_coeffs.u_macro``.
   The worst points were the two coefficient SRAMs, 6.1 um wide, narrower than
   the 5.4 um pitch of the M5 pairs, so each net reached the macro by one M5
   strap and two V5 crossings, and the south-east one stood 5 um east of the
   last M9 pair. A macros-only model of the grid (3 mW on each SRAM, sign-off's
   sheet and via resistances) located the drop: denser M5 over the macro alone did
   not lower it, the two-column M7 stacks of r03 added 0.4 points, and the
   0.288 um M6 straps between the macro and the nearest stack were the main
   resistance. The grid now has:

   - M6 straps of 0.544 um (an odd multiple of the least width, as M6.W.3 asks);
   - an M8 and M9 mesh whose pitch (20.708 um across, 22.232 um up) fits a whole
     number of pairs into the core, so that the outermost pairs stand over the
     SRAMs at the core edges;
   - a macro grid for ``fakeram_32x46`` with M5 pairs at a 1.08 um pitch,
     joined to M4 and M6.

   In the macros-only model the worst drop went from 3.54% to 1.51%.

==============================  =================  =================
figure (sign-off)               r03                r04
==============================  =================  =================
ir_drop_pct VDD / VSS           5.19 / 5.57        2.22 / 2.10
worst slew func SS (ns)         0.3491, 11 over    0.3197, 0 over
setup slack func SS / TT / FF   +22.3 / +104.8     +22.3 / +102.8
(ps)                            / +140.1           / +140.4
hold slack func SS / TT / FF    +27.4 / +18.0      +27.7 / +16.9
(ps)                            / +10.4            / +10.2
setup slack shift SS (ps)       +4,331             +4,384
clk_core mean arrival SS (ps)   229.2              228.9
clk_bb mean arrival SS (ps)     314.3              318.2
clk_out mean arrival SS (ps)    307.0              312.2
port skew, worst (ps)           11.5               10.7
clock slew at TT (ps)           44.3               42.0
placed cells (flow count)       59,898             59,698
cell area (um2)                 9,113              9,089
wire length (mm)                359                353
power_mw                        71.7               71.6
drc markers judged              0                  0
stock-class drc markers         21,052             26,520
router violations               0                  0
==============================  =================  =================

The worst slew is now ``u_clock_reset.u_sync_out.u_bypass.u_cell/A2`` at
0.3197 ns against 0.32, which passes with 0.3 ps in hand: that net runs from
the kept reset bypass cell's driver and was not widened here. The wider M6
straps raised the stock-class marker ``V5.M6.AUX.2`` from 2,477 to 7,547; that
class is broken by stock blocks too and is not judged. The first global routes
overflowed more (4,158 tracks against 2,165) because the M6 straps take more
tracks, and the final global routing had no overflow. The ADC input path is
again the worst setup path at SS(+22.3 ps, ``adc_sample1[9]``).

Not run on this layout: the bench, coverage, mutants, gatesim, equivalence,
rtl, structure, crossings, placement, macros, corners, parasitics, sdc,
constrained, exceptions, goals and record checks. Equivalence and the
simulation checks passed in r03 on the same netlist, but this layout's
repairs differ, so they stand unchecked here. The ``rtl`` failure (184
registers) and the missing ``runs/signoff.csv`` row of r03 remain open.
