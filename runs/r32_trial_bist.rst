r32 to r35 and r38: trial of release 2.2, the memory BIST and the observed SRAM inputs
======================================================================================

Runs r32 to r35 are the first layouts of release 2.2, each built with ``make global_route
THREADS=8`` to global route and hold repair, with release 2.1's floorplan, grid and settings.
The specification's release 2.2 sections and the review's fixes were committed first (0db0cd7,
79ad7b3), and release 2.1's count of logic that reaches SRAM inputs alone was taken before the RTL
changed (run r31, 1,720 cells, ``runs/r31_sram_only_logic_2_1.txt``).

r32: the tree builder and the held observation gates
----------------------------------------------------

Run r32 took a working copy of the RTL, before the review's additions to the controller, with the
functional case on the nine observation gates. It stopped in the tree stage::

    Error: cts.tcl, 339 can't use empty string as operand of "-"

The tree builder had reached 4,481 ``clk_core`` and 6,185 ``clk_bb`` sinks, about the new
registers of the BIST and none of the 126 observation registers: it follows the timer's clocks,
and the case stops them at the gates. The flow then read the mean arrival of each gate's registers
in ``func``, where the observation registers have none. Since ``shift`` times them, the case is
now lifted while the trees are built, and the gate offsets and the domain means skip the
observation registers in ``func`` (commit 2089d32). The rerun built trees to 4,545 and 6,238 sinks
and reached global route. r32 is kept only for that finding.

r33 and r34: release 2.1's die and a taller one
-----------------------------------------------

Run r33 built commit 2089d32 on release 2.1's 387-row die. Run r34 built commit a97131a, which
has the same RTL, flow and constraints, with ``DIE_HEIGHT=106.92`` (392 rows, 213.84 x 106.92 um)
given to make.

==============================================  =================  =================  =================
figure                                          release 2.1 (r30)  r33, 387 rows      r34, 392 rows
==============================================  =================  =================  =================
cells at synthesis                              49,307             52,235             52,235
utilization after detailed placement            67.9%              69.8%              68.0%
utilization after the tree                      69.3%              71.2%              69.5%
utilization after global route and repair       69.7%              71.6%              70.0%
rows held by cells and taps after repair        62.0%              64.9%              62.7%
global route resources used                     16.3%              17.7%              17.1%
overflow (H / V / total)                        0 / 0 / 0          0 / 0 / 0          0 / 0 / 0
wire length at global route                     \-                 465,504 um         465,988 um
setup WNS at SS, 1351.68 MHz, after repair      \-                 +9.9 ps (ADC)      +0.2 ps (ADC)
hold WNS at FF after repair, func / shift       \-                 +8.3 / +8.3 ps     +8.2 / +8.2 ps
hold cells inserted at the tree                 \-                 2,197              2,234
clk_scan skew in shift, all 10,901 registers    38.3 ps (final)    40.8 ps            49.5 ps
==============================================  =================  =================  =================

Release 2.1's figures are from the logs of r30's stages.

Utilization against the bound
-----------------------------

The bound of 72% was derived from a global route that filled 62.9% of the rows, with three points
kept for the growth between layouts and for the ECO stage's hold repair (*Copper-DFE
specification*, section Derivative outline). On 387 rows r33 filled 64.9% of the 14,349 um2 of
rows after hold repair (9,307 um2 of cells and taps), so with the three points the rows would be
67.9% full against 66%: release 2.2 exceeds the bound on release 2.1's die, although its own
71.6% is under 72%. On 392 rows r34 filled 62.7% of 14,921 um2, and 65.7% with the reserve. With
the same cell area, 391 rows would hold about 63.2% and 66.2% with the reserve. The outline is
therefore fixed at 392 rows (commit c1a2733), and the bound derived again for that die is 72.2% of
the core, so the checks still allow 40% to 72%.

Congestion
----------

Neither run overflowed. The congestion map (``make congestion_map``) counts each net's guides per
gcell against the tracks left by the SRAM obstructions and the power straps; its usage figures
count via and pin guides too, so they lie above the router's own. In the 10 um bands in front of
the SRAM pin edges:

================================  =================  =================  =================
band (horizontal / vertical max)  r30                r33                r34
================================  =================  =================  =================
carrier 0 history, east edge      81 / 54%           72 / 46%           74 / 49%
carrier 1 history, west edge      56 / 84%           64 / 78%           67 / 79%
carrier 0 coefficients            40 / 65%           38 / 68%           40 / 75%
carrier 1 coefficients            67 / 70%           71 / 70%           64 / 72%
search buffers, worst             39 / 64%           50 / 83%           56 / 75%
twiddle, east edge                121 / 95%          108 / 107%         103 / 105%
================================  =================  =================  =================

The twiddle band's peak is a dense cluster of the search's logic beside it, as in release 2.1.
The collars and observation trees stand in the pin channels and along the north side of the
search row (``r34_placed.png``, in pink), where r33's map shows its hottest band, 111 gcells over
100% in all against 54 in r30's map, with no overflow in the router.

.. image:: r34_placed.png
   :width: 600

.. image:: r34_congestion.png
   :width: 600

Paths through the collars
-------------------------

``make collar_paths`` reports the worst paths into the SRAM inputs, which all pass a collar's mux,
and into the collars' fail registers (``r34_collar_paths.txt``). At SS and 1351.68 MHz the worst
is the coefficient SRAM's access from the AXI pins in the handshake cycle, +37.3 ps in r33 and
+25.5 ps in r34 (``axi_araddr[0]`` to ``u_carrier0.u_coeffs.u_macro``), and the worst compare is
the history read word into the history collar's fail register, +66.5 ps in r34. Hold at FF into
the SRAM inputs is +21.1 ps at least.

Checks on r33's database
------------------------

On the spare stage's database of r33, the placement check passed with 271 ``func`` ends held by
the case on the 126 observation registers and no other unconstrained end, and 82 register gates;
``make sram_only_logic`` counted 0 cells on the synthesized netlist; the sign-off command's early
run passed in both modes, and counts the new case as an eighth exception::

    PASS  exceptions   3 of 3 items passed, 187 s
    PASS  constrained  19 of 19 items passed, 188 s
    PASS  sdc          20 of 20 items passed, 188 s
    figures: timed_endpoints=44202 exceptions=8 excepted_endpoints=18 max_delays_ns=1.4796

The floorplan check failed only on the chain lengths, which it compared with release 1.3's (662
flops a chain): release 2.2 has 681, and its own lengths are now the reference. Not run on these
trials: detailed routing, parasitic extraction and sign-off timing, power and IR drop.

r35: the taps at the SRAM pins
------------------------------

The netlist bench of the observed inputs (``make sram_inputs``), run on r33's stitched netlist
and r34's global route netlist, found the trees reading 54 and 85 of the 972 SRAM input pins
through nets in front of repair's buffers and inverter pairs, mostly hold cells and inverter
pairs at the coefficient and history SRAMs. A stuck-at on the net behind them changed no unload
bit::

    CHECK sram_inputs.pin_nets 918_read_at_the_pin,54_behind_buffers 972,0 FAIL
    CHECK sram_inputs.behind5 stuck1,0_bits,none 1_bit,u_carrier0.u_coeffs.u_observation.observed[5] FAIL

From commit 81eed56 the tree and global route stages move each tap onto the net at the pin after
hold repair (``flow/observation_taps.tcl``). A first form moved every other load of the collar's
nets, which took the macro gate's enable term behind a hold cell and cost the AXI path into
``u_carrier1.u_gate_coeffs`` 52 ps; the form kept moves only loads whose paths all end at
observation registers. Run r35 is r34 built again from the tree with that form: 84 taps moved at
the tree and 17 at global route, one of them past a single inverter, whose register then takes
the inverse of its tree. Setup at SS after repair is +0.3 ps (ADC) and hold +8.2 ps in both modes,
at 70.0% utilization.

On r35's global route netlist every pin is read at its own net, each pin fault flips exactly its
own observation register, and both collar pattern nets flip every data tree that they reach with
the ownership scan-loaded to 1 (21 checks, ``CHECKS PASS``). On release 2.1's final netlist of r30
every pin fault leaves the unload unchanged, and ``make sram_inputs_bad`` passes. The ECO stage of
the full layout repairs hold after routing too, and does not move the taps yet.

r38: the trial on the final RTL
-------------------------------

Commit bfbd01a took out the extra edge of the collars' clear (one register in each controller),
which the fail_solid fix of 47c1e79 had added. With it in, CI of 7904393 failed twice on it: the
stitched chains held 10,897 flops in lengths of 682 and 667, which the floorplan check compares
with the reference of r34 (681 and 680), and the proof against release 2.1 found no relation for
the new register and ended without an answer. Without it, run r38 built commit 786371b with
``make global_route`` (``THREADS=8``) on 392 rows:

==================================  ============  ============
figure                              r35           r38
==================================  ============  ============
setup at SS after repair, all       +0.3 ps       +7.7 ps
hold at FF, ``func`` and ``shift``  +8.2 ps       +8.3 ps
overflow, final report              0             0
utilization                         70.0%         70.0%
cells                               \-            58,855
SLVT share                          \-            9.1%
taps moved, tree / global route     84 / 17       53 / 12
worst collar path into an SRAM      +25.5 ps      +41.4 ps
==================================  ============  ============

The worst setup path is still the ADC input (``adc_sample0[4]``), and the worst path into an
SRAM the AXI read address into ``u_carrier1.u_coeffs`` in the handshake cycle. The worst path into
a collar fail register has +136.0 ps, and hold into the SRAM inputs at FF +27.2 ps. Global route
needed two extra passes to clear the last 2 edges short of tracks. On the spare stage's database
the floorplan check passed with the chain lengths equal to the reference, and the sign-off
command's early run passed (``timed_endpoints=44202 exceptions=8``). On r38's global route
netlist (``make sram_inputs NETLIST=build/9_global_route.v``) every pin fault flips exactly its
own observation register and both collar pattern nets flip every tree that they reach, 20 of 20
checks. Not run: detailed routing, extraction, sign-off timing, power and IR drop, which belong to
the full layout.

