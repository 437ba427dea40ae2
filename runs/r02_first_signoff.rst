r02: first routed layout and the first whole sign-off run
=========================================================

The placed database of r01 was taken through the clock trees, global and
detailed routing, the ECO stage, fill and the GDS, and ``signoff run`` was run
whole on it. The layout's RTL is that of commit 80d8389 (``FIR_TAPS`` = 65);
the bench, cases and checks had moved on to commit b02a326 (69 taps) by the
time of the run, so every check that simulates the final netlist against the
cases was bound to fail. The run was made to find the classes of failure.

==========================  ==========  ==========  ==========
figure                      SS          TT          FF
==========================  ==========  ==========  ==========
setup slack, func (ps)      +16.6       +88.4       +114.2
hold slack, func (ps)       +24.3       +15.9       +10.0
hold slack, shift (ps)      -15.4       -17.6       -18.5
clock arrival clk_core      230.9       177.1       148.7
clock arrival clk_bb        322.3       240.1       194.8
clock arrival clk_out       316.4       239.9       197.7
==========================  ==========  ==========  ==========

Utilization after the tree, repair and fill was 59.1% (61,203 placed cells),
wire length 355 mm, router violations 0, port skew 25.8 ps.

Verdict SIGNOFF FAIL. The failures, by class, and what followed:

``crossings``
   ``rst_n reaches u_carrier0.u_coeffs.u_macro.addr_in[0], which is no
   flip-flop ... and 2256 more``. Synthesis had merged the synchronizers' test
   bypass mux into OA222 gates that take ``rst_n`` on two inputs, so case
   analysis on ``test_mode`` could not cut the pin from the domains' logic.
   The bypass now stands behind one kept AND-OR cell (commit 4d2687f).

``structure``
   The two lockup latches were not listed. They are now under ``[[allow]]``.

``slack``
   ``output_hold/shift``: -15 to -18 ps from ``scan_clk`` to ``axi_aclk`` and
   ``frm_clk``, which the shift constraints timed as data outputs. They are now
   generated clocks on their ports in shift as in func (commit a3faa12).

``clocks``
   ``slew/func/TT: 99.054 ps (at most 60), u_search.bank_addr[0][3]/CLK; 394
   of 10432 pins over``. One leaf cluster of the search is driven too weakly
   for the typical-corner bar; the tree's slew aim must be set for TT.

``electrical``
   ``port_buffers: 99 ports meet logic with no buffer or pad``. The flow puts
   no buffer on the ports; it must.

``drc``
   ``rule/M7.W.2: 91 of 'Max. horizontal width of M7 : 640nm'``. The grid's M7
   via-stack pads between M6 and M8 are wider than the rule allows.

``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir``, ``rtl``
   The axi and lanes runs failed on the RTL (the collision timing of the
   coefficient port and the lane resume estimate, both taken up in the
   specification and the bench), and the final netlist was older than the
   RTL and the 69-tap cases.

``record``
   No ``runs/signoff.csv`` yet.

Passed: lock, placement, size (52,044 cells), design, grid, parasitics,
corners, equiv, macros, lvs, routing, exceptions, constrained, sdc, goals.
