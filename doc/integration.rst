============================
Copper-DFE integration notes
============================

Copper-DFE is delivered as one flat hardened block, ``copper_dfe``, in ASAP7, with nine SRAM macros inside it.
It takes ADC samples on its west edge at 1228.8 MHz, or 1351.68 MHz in the faster speed grade, delivers two carrier lanes to the framer on its east edge, is configured through an AXI4-Lite slave on its north edge and is tested through scan ports on its south edge.
The ports and registers are specified in *Copper-DFE ports and registers*, and the clocking, floorplan and power plan in *Copper-DFE specification*.
Release 2.1 replaces release 2.0, the compact derivative for the four-receiver terminal, and holds the SRAMs in test mode.
Its release run r30 built it from commit d7327f9 (*Copper-DFE release 2.1*), and the figures of its section are r30's.
Release 2.0 builds from commit 1a5d244, and releases 1.4 and 1.4.1 from commit a8db29c; their notes follow.

Release 2.1
===========

Release 2.1 is a drop-in replacement for release 2.0 on new base masks.
The chip needs no change of placement or pins: the outline, the LEF pins with their names, directions, order, layers and positions, the M9 supply straps, the function in ``func`` and both speed grades are release 2.0's.
What changes for the chip:

* In test mode the nine SRAMs see no clock edge, in shift or in capture, so a scan test or a scan dump no longer changes their words. The coefficient sets survive a scan test when test mode is entered and left in the order of *Copper-DFE ports and registers*, section Test mode. The chip's test program must follow that order: the block quiet before ``test_mode`` rises, and on leaving, ``rst_n`` low with at least four ``scan_clk`` edges before ``test_mode`` falls with ``scan_clk`` low. In any other order the coefficient sets must be written again.
* Scan capture no longer observes the logic that only feeds SRAM inputs, and the registers that load from an SRAM take the word read last before the test; patterns must be made again, and no SRAM bypass was added.
* The shift SDC views hold the nine macro gates' outputs at 0. 971 SRAM inputs and 288 registers fed from SRAM outputs alone are untimed in shift on purpose; the chip's shift timing should expect them.
* The M8 straps inside the block are narrower and placed between the M6 straps, so the LEF's M8 obstructions differ; the static IR drop falls from 1.80% to 1.35% of the supply, leaving more of the 3% limit to the chip.
* Timing and power at 1351.68 / 1228.8 MHz: setup +12.4 / +86.3 ps, hold +5.3 ps, power on the sustained workload 55.23 / 52.78 mW.
* Scan keeps its 16 chains with release 1.3's lengths in a new order (``scan_chains.txt``), and the spare lattice gives 37 clusters (592 cells with their ties), listed in ``6_1_spares.tsv``.

Release 2.0
===========

Release 2.0 is a new hard macro, not a drop-in for release 1.4 or 1.4.1.
Its release run r23 built it from commit e7242bb, and run r24 built the same layout from commit cba4d52 and passed the sign-off command with ``--release`` at both grades (*Copper-DFE release 2.0*); the figures of this section are r23's.
Its ports are release 1.4's, with the same names, directions and order in the LEF and on the same edges, and its function in cycles is release 1.4.1's.
What changes for the chip:

* The outline is 211.14 x 105.57 um (22,290 um2), against 233.28 x 116.64 um (27,210 um2), so four blocks take about 19,700 um2 less. It is still twice as wide as it is tall, but it is sized from 65% of release 1.0's cell and macro area, not from the 53% that fixed the earlier releases' outline.
* Every pin has a new position (see `Outline and pins`_): each edge's ports are placed in name order with bits ascending, on the same layers as before, and the LEF abstract, GDS and every other view are new.
* A coefficient word read handshaken at e9, the earliest edge after the pin reset, answers at A+1, as in release 1.4.1; release 2.0 has the reset of ``ack_q`` in its RTL rather than in metal.
* The supply pins are the M9 straps as before, at a pitch of 20.6 um across the smaller die; the M5 and M6 straps inside are denser (4.656 and 4.864 um). The block's own static IR drop is 1.80% of 0.7 V at 1351.68 MHz (12.6 mV), against 1.47% in release 1.4, so less of the 3% limit is left for the chip's grid (see `Power`_).
* Timing and power at 1351.68 / 1228.8 MHz: setup +3.5 / +77.5 ps, hold +6.1 ps, power on the sustained workload 55.26 / 52.80 mW (r23).
* Scan has the same 16 chains with release 1.3's lengths and a new order (``scan_chains.txt``); patterns must be made again. The 37 clusters of spare cells (592 cells with their ties) are listed in ``6_1_spares.tsv``.

Releases 1.4 and 1.4.1 build from commit a8db29c with ``make signoff THREADS=8``, as run r21 built them.
At that commit the lock check finds the derivative's limits file missing, because it was locked after that commit, and it fails there for that reason alone.

Releases 1.4 and 1.4.1
======================

The chip takes its base masks from release 1.4 and then, once release 1.4.1 is accepted, the changed metal masks of release 1.4.1, which are M1 to M4 and the vias V1 to V3 (``mask_changes.txt`` of the ECO's build).
M5 to M9 and V4 to V8, the clock trunks among them, are the same in both, and the sign-off command's frozen check holds them at both grades.
Both releases keep release 1.3's function in cycles apart from the first coefficient read after power-up, the ports, the pins with their shapes, layers, positions and order, the outline, the supply straps and the names of the views.
What changed for the chip:

* Every view is new in release 1.4, since the block was placed and routed again with the spares; the LEF pin sections and the DEF pins equal release 1.3's. Release 1.4.1's views differ from release 1.4's only in the eight nets of the fix and in the timing of the paths through them.
* 41 clusters of 14 spare cells (RVT inverters, buffers, two-input gates, AOI, OAI, XOR, XNOR, AO22 and one scan flip-flop) with two tie cells each stand in the base layers, outside the ADC capture column and the clock root. They are listed by cluster, position and master in ``6_1_spares.tsv`` of the build. Release 1.4.1 uses ``spare_20_and2_0`` and ``spare_27_and2_0``; the other 654 remain for later fixes, which should prefer gates (*Copper-DFE specification*, section Spare cells).
* In release 1.4.1 a coefficient read handshaken at e9, the earliest edge after the pin reset, answers at A+1 as any later read does. Releases 1.1 to 1.4 can answer it at A+2 after power-up, or leave ``axi_arready`` unknown in four-state simulation (*Copper-DFE ports and registers*, section Resets).
* Timing and power at 1351.68 / 1228.8 MHz are the same for both releases: setup +11.6 / +85.5 ps, hold +8.0 ps, power on the sustained workload 54.87 / 52.45 mW, static IR drop 1.47 / 1.46% (r20). Hold into the two ``ack_q`` of release 1.4.1 is +48.5 and +42.6 ps at FF.
* Scan has the same 16 chains with release 1.3's lengths but a new order (``scan_chains.txt``), since placement changed; patterns must be made again for release 1.4 and serve release 1.4.1 unchanged. Spare flip-flops are on no chain.
* The ECO stage now removes hold cells that the routed parasitics show to be surplus, so release 1.4 has fewer hold cells than release 1.3 (*Copper-DFE releases 1.4 and 1.4.1*, the release record).

Release 1.3
===========

Release 1.3 is the same block for a converter that runs 10% faster, and replaces release 1.2 in the chip with no other change: the function in cycles, the ports, the pins with their shapes, layers and positions, the outline, the supply straps and the names of the views are those of release 1.2.
The RTL is release 1.2's, unchanged.
One layout is signed off at two speed grades.

=========================  ==============  ==============
clock                      1228.8 MHz      1351.68 MHz
=========================  ==============  ==============
``clk_core``               813.8 ps        739.82 ps
``clk_bb``, ``axi_aclk``   1627.6 ps       1479.64 ps
``clk_out``, ``frm_clk``   3255.2 ps       2959.28 ps
=========================  ==============  ==============

The setup uncertainties (24.42, 48.83 and 97.66 ps), the hold uncertainty of 10 ps and the port budgets (ADC 530 ps, AXI 0.80 ns, framer 1.40 ns) are the same at both grades.
What changed for the chip:

* The views of each grade are written from the same layout: ``build/views/`` holds the 1351.68 MHz grade's and ``build/views_1228/`` the 1228.8 MHz grade's, with the file names of the earlier releases. The GDS, LEF, netlist and SPEF are the same in both; the SDC views differ in their periods, in the scan ports' budget of a quarter of the core period and in the reset pin's bound of one baseband period, and the Liberty models are written at each grade's constraints.
* Every view is new, since the block was synthesized, placed and routed again at 739.82 ps. The LEF pin section equals release 1.2's.
* The ADC capture registers now hang on a clock leaf of their own that leads the core register mean by about 12 ps at SS, within the 30 ps port-skew bar, so the ADC input's hold margin at the block's pins is smaller than in release 1.2 (+5.3 ps of hold at FF in func and +1.8 ps in shift in r18, against a minimum input delay of 0).
* Power on the sustained workload is 55.02 mW at 1351.68 MHz and 52.59 mW at 1228.8 MHz (r18); the drift run draws 61.06 and 58.07 mW.
* Scan has the same 16 chains with a new order (``scan_chains.txt``); patterns must be made again. The scan clock stays at 100 MHz.
* The static IR drop is 1.47% of 0.7 V at 1351.68 MHz and 1.46% at 1228.8 MHz (r18).

Release 1.2 is built from commit 3a6c079 with ``make signoff THREADS=8``, as run r13 built it.

Release 1.2
===========

Release 1.2 draws less power than release 1.1 and replaces it in the chip with no other change: the function, the ports, the pins with their shapes, layers and positions, the outline, the supply straps and the names of the views are those of release 1.1.
Its RTL is proved equal to release 1.1's register by register (``make rtl_equivalence``), and the locked bench of release 1.1 passes on it.
What changed for the chip:

* Power on the sustained workload is 53.20 mW against 71.5 mW (r10), because the nine SRAMs and 3,470 registers take their clocks through 69 clock gates (*Copper-DFE specification*, section Clock gating).
* Every view is new: the GDS, LEF obstructions, netlist, SPEF, Liberty models and SDC views, since the block was placed and routed again. The LEF pin section equals release 1.1's.
* The clock trees hold the gates, so the mean register arrivals and the forwarded clocks' arrivals moved by a few picoseconds, and the SRAMs' clocks lead their domains' registers by 24 to 49 ps at SS.
* Scan has the same 16 chains with a new order, which the stitching stage lists in ``scan_chains.txt``. The gates' test enable is ``scan_en``, so every gate is open in shift and follows its enable in capture. Patterns must be made again.
* The static IR drop fell from 15.6 mV to 10.2 mV, and the drop budget left to the chip grew accordingly.

Releases 1.0 and 1.1 are no longer built at the head, since their sources and the ECO stage of release 1.1 have left it. Both build from commit c01600b, as run r10 built them::

    git checkout c01600b
    make signoff THREADS=8

``make views`` at that commit writes release 1.0's views to ``build/views/`` and release 1.1's to ``build/pilot_power/views/``.

Release 1.1
===========

Release 1.1 added one read-only register, ``PILOT_POWER`` at 0x03C, which release 1.0 answered with SLVERR (*Copper-DFE ports and registers*, section PILOT_POWER).
Software can use it to set the loss threshold of each fiber, as the procedure below describes.
At the block's boundary nothing else changes:

* The ports, the pins with their shapes and layers, the outline and the supply straps are those of release 1.0, and every release 1.0 cell keeps its place.
* The LEF is equal to release 1.0's up to its obstructions. Of the 43,502 obstruction rectangles, 663 differ, on M3 to M7 and the threshold-voltage layers, where rerouted nets and new cells changed the merged shapes. Nothing changed on M8 or M9.
* The Liberty models and the SDC views changed by a few table points and at most 0.2 ps of clock latency, since 88 cells were added and 194 nets routed again.
* Scan chain 1 is one register longer (663), because the new flag register ``power_loaded`` follows ``error_valid`` in it. Patterns for chain 1 must be made again.


Hand-off views
==============

``make views`` builds the views, running every flow stage that is out of date up to the final database and the GDS.
``make signoff`` builds the same views and then runs the sign-off command and the project's own checks on them.
The views are placed in ``build/views/``, or under ``$(BUILD_DIR)`` when another build folder is given, with the file names of the earlier releases.

==============================================================  ================================================================
file                                                            content
==============================================================  ================================================================
``copper_dfe.gds``                                              layout, streamed from the final DEF with the cell layouts merged
``copper_dfe.lef``                                              abstract with the outline, the pins and the blockages
``copper_dfe_ss.lib``, ``copper_dfe_ff.lib``                    timing model of the functional mode, one per corner
``copper_dfe_abstract_ss.sdc``, ``copper_dfe_abstract_ff.sdc``  constraints at the block's pins for the LEF and Liberty
``copper_dfe.v``                                                routed netlist, written from the final database
``copper_dfe_ss.spef``, ``copper_dfe_ff.spef``                  extracted parasitics, one per corner
``copper_dfe_func_ss.sdc``, ``copper_dfe_func_ff.sdc``          block constraints of ``func`` for the netlist and SPEF
``copper_dfe_shift_ss.sdc``, ``copper_dfe_shift_ff.sdc``        block constraints of ``shift`` for the netlist and SPEF
==============================================================  ================================================================

Each file named for a corner goes with the other files of that corner. No SDC view sources the sign-off command's helper script, which the flow's own constraints use for the port budgets.
The block can be read in two ways:

* At the chip's top level the block is its LEF and Liberty, in which no inner pin exists. The abstract SDC of the same corner names only ports and the clocks on them: ``clk_core``, and ``axi_aclk`` and ``frm_clk`` as clocks divided by 2 and 4 from ``clk_core`` on their own ports.
* Timed flat, the block is its netlist with the SPEF of one corner and the SDC of one mode at that corner, which defines ``clk_bb`` and ``clk_out`` on the outputs of the clock muxes as the flow does.

The Liberty models are written from the functional constraints with propagated clocks and the routed parasitics of their corner.
They leave out the driving cell assumed at the block inputs, because it would be counted into every arc and make hold at the top look better than it is.
The chip's own drivers therefore time the block inputs.
No model is written for the shift mode.

The port budgets count from the mean clock arrival at the domain's registers, which the flow's constraints take as the clock arrival at one register near the mean (a reference pin).
In the views each budget is resolved, at its corner, into a plain ``set_input_delay`` or ``set_output_delay`` with ``-source_latency_included``, so that it counts from the clock edge at the ``clk_core`` port.
An input's latest and an output's hold value take the reference register's late arrival, and an input's earliest and an output's setup value its early arrival.
An output path also has a reconvergence credit for the clock path that it shares with the reference register, and each output's credit is added into its delay.
Timed on the netlist and SPEF, the views therefore give the port paths the slack that the flow's own constraints give them on the same parasitics.
The abstract SDC carries the same delays, against ``axi_aclk`` and ``frm_clk`` in place of ``clk_bb`` and ``clk_out``.
The Liberty relates every arc to ``clk_core``, while the AXI and framer registers take only every second and fourth ``clk_core`` edge, so the abstract SDC gives those ports multicycle paths of 2 and 4 (hold 1 and 3) and the AXI inputs the setup uncertainty of ``clk_bb``.
The Liberty has no arc to the forwarded clock ports, so their arrival is given as the source latency of ``axi_aclk`` and ``frm_clk``.
Its delay arcs carry no on-chip variation derate, unlike its setup and hold arcs, so the abstract SDC derates the block's cell by 5% early and late.

``make read_views`` reads each view once as the chip team would and writes ``build/read_views.log``.
The place-and-route tool loads the LEF with the Liberty of both corners and checks that their ports agree, times the abstract with its SDC in a netlist that holds the block alone, and times the netlist with each corner's SPEF and each mode's SDC.
KLayout reads the GDS and reports its top cell, extent and layers.
The target fails when a view does not read, a loaded net has no parasitics or an endpoint is left unconstrained.
``make cross_ratio`` writes ``build/cross_ratio.txt``, the worst setup and hold slack between ``clk_core``, ``clk_bb`` and ``clk_out`` at both corners, with the kinds of paths that cross in each direction.

Outline and pins
================

The outline of release 2.0 is a rectangle twice as wide (east to west) as it is tall: a die of 211.14 x 105.57 um (22,290.0 um2) and a core of 210.06 x 104.49 um, 387 rows of 0.27 um with a 0.54 um margin on each side.
Releases 1.0 to 1.4.1 have a die of 233.28 x 116.64 um.

Each edge's ports are placed in name order, bits ascending, on the tracks of the edge's layer and spread evenly over one span per edge, so the order along an edge follows the names.
The spans below are those of the released layout, and the exact positions are in the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 8 60 8 18 6

   * - edge
     - ports, in order along the edge
     - count
     - span (um)
     - layer
   * - west
     - ``clk_core``, then ``rst_n``, ``scan_clk``, ``test_mode``, then ``adc_sample0`` and ``adc_sample1``, south to north
     - 24
     - y = 52.76 to 80.94
     - M4
   * - north
     - the AXI4-Lite ports and ``axi_aclk`` in name order, west to east
     - 107
     - x = 91.98 to 102.16
     - M5
   * - east
     - ``frm_clk``, ``frm_data0``, ``frm_data1``, ``frm_valid0``, ``frm_valid1``, south to north
     - 67
     - y = 69.66 to 88.67
     - M4
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``, west to east
     - 33
     - x = 108.20 to 152.75
     - M5

``clk_core`` is placed at the middle of the west edge (y = 52.76 um), beside the clock muxes and dividers inside it, and the ADC pins stand 26.3 um above it beside their capture registers, at release 1.4's offsets.

Signals route on M2 to M7 inside the block (M1 only inside the cells), and the clock trees on M5 to M7, their trunks at double spacing.
M8 and M9 carry only the power mesh, and no routing channel over the block is reserved for the chip.

Power
=====

The supply pins are the M9 straps of ``VDD`` and ``VSS``.
They are 1.6 um wide, run north to south over the whole outline and come in one ``VDD`` and ``VSS`` pair per 20.6 um in release 2.0 (21.6 um in releases 1.0 to 1.4.1), 1.0 um apart.
Under them an M8 mesh of about the same pitch, straps on M5 and M6 (4.656 and 4.864 um apart in release 2.0, 5.4 um before) and rails on M1 and M2 carry the current to the cells.
The SRAM supply pins are on M4 and are reached from the M5 straps above them.
M7 carries no straps, only the via stacks between M6 and M8.

The static IR drop limit is 3% of the supply per rail (18.9 mV at 0.63 V).
The block is flat, so the whole limit belongs to it.
A drop in the chip's grid up to the M9 pins adds to the drop inside the block and is not covered by this budget.
Each SRAM is assumed to draw 3 mW, and the cells are taken at the activity of the sustained workload.
In release 2.0 the block's own drop is 12.6 mV on the sustained workload at 1351.68 MHz, with ideal supplies on the M9 pin shapes (r23).
The sign-off command reports it as 1.80% of the 0.7 V at which it runs the power analysis, and it is 2.0% of 0.63 V, so 6.3 mV of the 18.9 mV limit is left.
In releases 1.2 to 1.4.1 the block's own drop was about 10.2 mV (1.46% to 1.47% of 0.7 V).
When the block is placed in a chip, the two drops add: the chip's grid must hold its own drop up to the M9 straps within that remainder, or the chip must budget the whole path itself and count the block's drop in it.
The SRAM figures in this drop are estimates, since their power is taken as the assumed 3 mW each.

Clocks and modes
================

=============  =====  ==============  ==========  ======================================================
clock          dir    source          frequency   use
=============  =====  ==============  ==========  ======================================================
``clk_core``   in     port            1228.8 MHz  core domain, and the source of both divided clocks
``axi_aclk``   out    ``clk_bb``      614.4 MHz   forwarded clock for the AXI master
``frm_clk``    out    ``clk_out``     307.2 MHz   forwarded clock for the framer
``scan_clk``   in     port            100 MHz     every register in shift, unused in func
=============  =====  ==============  ==========  ======================================================

``clk_bb`` and ``clk_out`` divide ``clk_core`` by 2 and 4 inside the block and are defined on the outputs of their clock muxes.
``axi_aclk`` and ``frm_clk`` are generated clocks on their output ports, each driven by a clock buffer that is balanced as a sink of its domain's tree.
Their arrival at the port is held within 30 ps of the mean register arrival of their domain (*Copper-DFE specification*, section Clock trees).
In r13 (release 1.2) ``axi_aclk`` was 8.0 ps (SS) and 8.6 ps (FF) ahead of the ``clk_bb`` mean, and ``frm_clk`` 1.5 ps after and 1.6 ps ahead of the ``clk_out`` mean.
The mean register arrivals at SS were 242 ps for ``clk_core``, 332 ps for ``clk_bb`` and 328 ps for ``clk_out``, and 159, 211 and 209 ps at FF, measured from the ``clk_core`` pin.
The AXI master and the framer must be clocked from these ports, because the port budgets assume it.
``clk_core`` must keep running through every reset.

Setup uncertainty is 3% of each period, hold uncertainty is 10 ps, and 5% OCV derates apply early and late.
There are two modes.
In ``func`` the constraints hold ``test_mode`` and ``scan_en`` at 0 by case analysis, and the chip must hold them low.
In ``shift`` both are 1, and ``scan_clk`` reaches every register through the three clock muxes and appears on both forwarded clock ports.

Port timing
===========

Every budget counts from the mean arrival of its clock at the registers of its domain inside the block.
An input budget is the delay allowed outside the block after the launching edge, and an output budget the delay left outside the block before the capturing edge.
Every minimum is 0, so the data at a port, input or output, must not change before that mean arrival.

============================================================  ============  =====  =========  ==========
ports                                                         clock         mode   input max  output max
============================================================  ============  =====  =========  ==========
``adc_sample0``, ``adc_sample1``                              ``clk_core``  func   530 ps
AXI4-Lite inputs                                              ``clk_bb``    func   0.80 ns
AXI4-Lite outputs                                             ``clk_bb``    func              0.80 ns
``frm_data0``, ``frm_data1``, ``frm_valid0``, ``frm_valid1``  ``clk_out``   func              1.40 ns
``scan_in``, ``scan_out``                                     ``clk_core``  func   203.45 ps  203.45 ps
every data port and ``rst_n``                                 ``clk_scan``  shift  2.0 ns     2.0 ns
============================================================  ============  =====  =========  ==========

In ``func`` the scan ports get a quarter of the core period, since the tester holds them still in that mode.
The timing of every input assumes a ``BUFx4_ASAP7_75t_R`` driver, and every output carries 5 fF.

Reset
=====

``rst_n`` is active low, asserted asynchronously and released through a two-register synchronizer in each domain (``u_sync_core``, ``u_sync_bb`` and ``u_sync_out`` in ``u_clock_reset``).
The divider registers are reset from the core synchronizer through two more core registers, so the divided clocks stop and start on clock edges without a runt pulse.
In ``func`` the paths from the pin are bounded to 1627.6 ps (one baseband period), and there is no hold check on the pin.
In test mode the synchronizers are bypassed and ``rst_n`` is an ordinary input timed against ``scan_clk``.

The shortest low time of ``rst_n``, the outputs during the reset and the release edge by edge, with the earliest AXI handshake at the ninth edge after ``rst_n`` rises, are given in *Copper-DFE ports and registers*, section Pin reset.

Each datapath domain also has a soft reset bit in ``CTRL``, which resets that domain's datapath while the others run.
``soft_rst_core`` resets the ADC capture, the mixer, both halfbands, the carrier NCOs and gathers, the FIR engines and the framer lanes, ``soft_rst_bb`` resets all of that and the search and pilot loop (the twiddle table is then loaded again), and ``soft_rst_out`` resets the framer lanes.
During any of them ``frm_valid0`` and ``frm_valid1`` stay low, ADC samples are discarded, and the AXI slave, the registers and the clocks keep running, so software can always clear the bit.
The outcome at the ports, and the first access after each reset ends, are given in *Copper-DFE ports and registers*, section Soft resets.

Loop settings
=============

At their reset values the loop registers track a pilot of 16 LSB or more at the ADC (-30 dBFS) with a window of 16 samples, and a loss of lock is declared 8 dumps after the pilot goes.
The testbench's drift run tracks, loses the lock and reacquires with these values, ``LOSS_THRESHOLD`` at 0x4000 among them.
Software that sets a window of M samples in ``LOOP_CONFIG`` must also write ``LOSS_THRESHOLD`` as 64 M^2 before it sets ``CTRL.track_enable``, and for a weakest pilot of A LSB it writes (MA/2)^2 instead.
The derivation, with the noise margin that bounds such a choice, is in *Copper-DFE specification*, section Loss threshold, and the beat drift that a search and the locked loop follow at each pilot level, and the steps that the loop does not detect, in section Pilot loop.

Setting the loss threshold
--------------------------

From release 1.1, ``PILOT_POWER`` (0x03C) shows the power of the last dump, the value that the loss comparison holds against ``LOSS_THRESHOLD``.
The link budget differs between fibers, so software should set the threshold from the pilot that each fiber delivers rather than from the specified level alone:

#. Set the window M in ``LOOP_CONFIG`` and a provisional ``LOSS_THRESHOLD`` of 64 M^2, then set ``CTRL.track_enable``.
#. Wait for ``STATUS.tracking`` at 1, then for at least 64 dumps (64 (M + 8) ``axi_aclk`` cycles), so that the loop has settled.
#. Read ``PILOT_POWER`` 64 times, at least M + 4 ``axi_aclk`` cycles apart, and check after the last read that ``STATUS.tracking`` is still 1 and ``STATUS.loss_event`` is 0. Otherwise clear ``loss_event`` and start again from step 2.
#. Take the least reading P. A reading of 0 means that no dump has completed since a baseband reset and is discarded.
#. Write ``LOSS_THRESHOLD`` as P / 36, which declares a loss when the pilot falls 15.6 dB under its measured level, the margin that the reset value gives the specified pilot at M = 16.
   If P / 36 is below 64 M^2, the fiber's pilot is weaker than 96 LSB at the ADC, and 64 M^2 is kept, since a lower threshold comes too close to the noise.

The power of a dump follows (MA/2)^2 for a pilot of A LSB at the ADC, so the amplitude that the fiber delivers is A = 2 sqrt(P) / M.
Each reading is one dump's power, so its spread shows the noise and the residual phase error, and a single reading is not a measure of the pilot.
A read returns the whole value of one dump, also when it meets an update.
After the loop leaves TRACK, ``PILOT_POWER`` keeps the last dump, which may be one completed just after the exit, and after a baseband reset it reads 0 until the first dump.
The core and output soft resets do not change it.

Scan
====

The block has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]`` on the south edge, with ``scan_en`` beside them and ``test_mode`` and ``scan_clk`` on the west edge.
Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1, and ``scan_clk`` then clocks every register through the three clock muxes.
Chains 0 to 14 hold 662 flops each and chain 15 holds 656, 10,586 in all (in release 1.1 chain 1 held 663 and chain 15 held 655). The registers behind each clock gate follow one another in their chain, and every gate opens on ``scan_en``, so shift reaches every gated register.
The scan flops pass their inverted output to the next flop, so a bit is inverted once at every flop it passes.
A lockup latch, which does not invert, stands where a chain passes from one clock tree to another: in chain 9 after position 140 (``clk_bb`` to ``clk_core``) and in chain 15 after position 582 (``clk_core`` to ``clk_out``).
The six synchronizer registers and the two divider registers are not scanned.
The stitching stage lists the order of every chain in ``scan_chains.txt`` in the build folder, which is not among the views.
Of the test modes only shift is constrained, and no capture mode or test patterns are delivered.

SRAM views
==========

The Liberty of the SRAM macros has only a typical view, which the flow uses at every corner.
Their cell delays get a 10% derate early and late in place of 5%.
Every timing figure that touches an SRAM is therefore an estimate, among them the arcs of the block Liberty models that start or end at an SRAM.

Not delivered or not verified
=============================

* ASAP7 has no LVS deck. The sign-off LVS holds each cell to its library layout and traces the metal and vias of the GDS to every pin, supplies included, and extracts no devices.
* The SRAMs have no GDS. They stand in the block GDS as black boxes, and the chip must merge their layouts and run DRC and LVS on the merged GDS.
* The SRAM views are typical only, so every timing, power and IR figure that touches an SRAM is an estimate.
* Views are written for the slow and fast corners only, and the Liberty models cover only the functional mode.
* In release 2.0 every cell of the final layout lies within 18.0 um of a spare cluster (r23). In releases 1.4 and 1.4.1, 21 hold and repair cells placed after the spare stage lie 20.8 to 25.5 um from the nearest cluster.
* No run has placed the block in a chip. ``make read_views`` times the abstract only in a netlist that holds the block alone, with no load or driver at its ports, and there the abstract read output setup slack up to 19 ps better and output hold slack up to 16 ps worse than flat timing at SS.
* The sign-off DRC deck ran on 49 of the die's 242 windows in release 2.0 (58 of 288 in release 1.4), and markers in the rules that stock blocks also break were not judged.
* The loop latency (80 cycles against 96) is measured in zero-delay simulation, which can be one divided-clock cycle shorter than silicon.
* In releases 1.1 to 1.4, a coefficient read handshaken at the earliest edge after a power-up reset can answer one cycle late, or leave ``axi_arready`` unknown in four-state simulation, because two registers of the coefficient store have no reset (*Copper-DFE design review*, RV-1). Release 1.4.1 fixes it in metal, and release 2.0 in its RTL.
* The SRAM clocks lead their domains; ``clk_scan`` skew in shift is 60.5 ps at SS against the 80 ps limit in release 2.0 (75.9 ps in releases 1.4 and 1.4.1).
