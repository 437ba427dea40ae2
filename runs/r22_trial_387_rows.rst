r22: trial of release 2.0 on the 387-row die
============================================

Run r22 is the first layout of release 2.0: the RTL with the ``ack_q`` reset and the floorplan of
the derivative (211.14 x 105.57 um die, carrier 1's history SRAM in the south east corner facing
west, pins by query, spares on a 26 um lattice), built with ``make global_route`` at 8 threads
from the working tree that became commit e7242bb, with the M5 and M6 straps still at 4.86 um. The
specification's section on the derivative was written while this run was under way, from the
floorplan script's own figures, not before it. It was judged at global route, and then taken on through detailed routing and the ECO stage to see
whether the ECO stage holds on this die.

Global route
------------

==========================================  =================  =================
figure                                      release 1.4 (r21)  r22
==========================================  =================  =================
utilization after detailed placement        55.4%              67.7%
utilization after global route and repair   57.1%              70.3%
global route resources used                 13.6%              16.1%
overflow (H / V / total)                    0 / 0 / 0          0 / 0 / 0
wire length at global route                 452,753 um         425,098 um
setup WNS at SS before repair               +7.1 ps            -3.9 ps (ADC)
setup WNS at SS after repair                +1.7 ps            +1.2 ps (ADC)
hold after repair (func FF, shift FF)       +6.4, +8.0 ps      +8.0 ps, -0.4 ps
hold cells inserted at the tree             1,896              2,969
hold cells inserted at global route         1,847              2,792
==========================================  =================  =================

The global route had no overflow and the congestion report showed no edge over capacity, so no
cause for a larger die was found and the outline stays at 387 rows. The worst setup paths at
global route are the ADC capture inputs, as in release 1.4.

After the tree, the history SRAMs' clocks led their domain's register mean by 48.0 ps (carrier
0) and 51.2 ps (carrier 1) at SS against the 50 ps aim (35.1 ps for carrier 1 in release 1.4),
and ``clk_scan`` skew in shift was 64.5 ps (80.2 ps after release 1.4's tree).

The placement picture (``r22_placed.png``) shows carrier 0's FIR engine, staged coefficients and
most of its NCO in the north east, east of its history SRAM, with 266 of the NCO's 769 registers
beside the second halfband west of that SRAM. Carrier 1's FIR engine (1,069 of 1,255 registers)
and staged coefficients lie in the south between the search row and its coefficient SRAM, and
its NCO mostly in the band above the corner SRAM, next to the SRAM's pin channel.

Hold cells rose against release 1.4, mostly from hold in shift: before repair at the tree,
shift at FF had 877 failing ends (112 in release 1.4). They were not traced further in this run.

ECO stage on the trial
----------------------

Taken through detailed routing (no router markers) and the ECO stage, the layout passed the
router's checks, and the sign-off command's slack check (run alone, with electrical) failed::

    fail setup/func/SS: -0.001618 ns (at least 0), adc_sample1[8] to u_adc_capture.sample1[8]$_DFF_P_/D; 6 of 22107 endpoints miss
    fail hold/shift/FF: -0.010551 ns (at least 0), u_carrier0.staged_coefficients[390]$_SDFF_PP0_/QN to u_carrier0.u_fir.active[65][0]$_DFF_P_/D; 421 of 22104 endpoints miss

The ECO stage read the routed SPEF before it added the shift mode, and a SPEF read before the
scenes exist does not reach them, so the stage's hold repair and its removal of surplus hold
cells timed shift without wires. It saw the shift FF hold at -0.7 ps on 10 ends, where the final
reports, which read the SPEF with one mode and corner loaded, saw -10.1 ps on 326 ends. The
removal took out 3,570 cells judged on those figures. In release 1.4 the same order left shift
hold at +7.7 ps, because these crossing paths were longer there. The ADC input took a second hold
cell in the stage's repair, which cost it its last setup margin.

Fixes (commit e7242bb): the shift scenes read the SPEF once they exist; the stage's hold repair
keeps 4 ps of setup (``ECO_SETUP_GUARD``); a second round on the routed database
(``flow/eco_repair.tcl``) repairs hold where an end is under 2 ps in some scene and otherwise
changes nothing, since the repair also pads ends that meet the margin narrowly.

=====================================  =========================  ==========================
on the trial's detailed routing        ECO as in release 1.4      after the fixes
=====================================  =========================  ==========================
surplus hold cells taken out           3,570                      2,667
final reports, setup WNS at SS         +0.3 ps (ADC)              +5.0 ps (ADC)
final reports, hold WNS shift FF       -10.1 ps, 326 ends         +2.0 ps
final utilization                      69.3%                      69.5%
sign-off slack (func and shift)        fail, 427 ends             pass, 45 of 45 items
sign-off electrical                    pass                       pass
=====================================  =========================  ==========================

The second round found every end above 2 ps and changed nothing. Run without the 2 ps test, its
repair padded 872 narrow ends with 907 cells, which is why the test stands.

Not run on the trial: the rest of the sign-off command (IR drop, DRC, LVS, power, equivalence),
the project's own checks other than the floorplan and pin checks, and the 1228.8 MHz grade. The
strap pitches changed after the trial (4.656 and 4.864 um), so its grid is not the release's.
