r03: port buffers, west-edge regions and the M7 via pads
========================================================

The layout was built again from synthesis with ``make clean`` and ``make final
gds late_image`` on the RTL of commit bc6bb0c (``FIR_TAPS`` = 69, the reset
bypass cell and the forwarded clocks of the shift constraints), with the flow
changes below, and ``signoff run`` was run whole on it. Three failure classes
of r02 were taken up.

Port buffers
   r02 failed ``electrical/port_buffers`` because the flow put no cell between
   a port and its logic. Detailed placement now runs ``buffer_ports`` on inputs
   and outputs once the chains are stitched, so that the scan ports are buffered
   on the nets that the chains use. ``buffer_ports`` leaves out ``test_mode`` and
   ``scan_en`` (held by case analysis), ``scan_clk`` and ``rst_n`` (their loads
   are kept cells), so these four get a buffer by ``insert_buffer`` at their pin
   (``PORT_BUFFER_INPUTS``). The buffers are then held FIRM: in a first build the
   repairs of the clock tree stage had pulled some output buffers up to 61 um
   from their pins (``scan_out[9]``). Held, the farthest is 5.9 um from its pin
   and the mean is 1.5 um.

West edge
   The clock muxes and the divider registers were placed by the placer's
   timing alone (core mux at x = 37 um, the others near x = 85 um, while the
   ``clk_core`` pin is at the middle of the west edge). Global placement now
   holds two groups in inclusive regions, found by instance pattern:
   ``clock_root`` (the three muxes and both divider registers, 4.3 x 4.6 um
   beside the ``clk_core`` pin) and ``adc_capture`` (the 21 capture registers,
   a column 3.2 um wide spanning the ADC pins with 2.7 um above and below).
   Other cells may use the regions. The tree builder then put the core root
   buffer at x = 0.65 um beside its mux, and the capture registers stand at
   x = 0.65 to 2.4 um.

M7 via pads
   The grid's via stacks from M6 to M9 drew M7 pads as wide as the M9 straps
   (1.39 um and 1.31 um), against ``M7.W.2`` (0.64 um at most). The stack now
   keeps two columns of cuts (``-max_columns 2``), and its widest M7 pad is
   0.628 um.

=====================================  ==============  ==============
figure (sign-off)                      r02             r03
=====================================  ==============  ==============
setup slack func SS / TT / FF (ps)     +16.6 / +88.4   +22.3 / +104.8
                                       / +114.2        / +140.1
hold slack func SS / TT / FF (ps)      +24.3 / +15.9   +27.4 / +18.0
                                       / +10.0         / +10.4
setup slack shift SS (ps)              \-              +4,331
hold slack shift SS / TT / FF (ps)     -15.4 / -17.6   +27.4 / +18.0
                                       / -18.5         / +10.4
clk_core mean arrival SS / TT / FF     230.9 / 177.1   229.2 / 179.2
(ps)                                   / 148.7         / 153.2
clk_bb mean arrival SS / TT / FF (ps)  322.3 / 240.1   314.3 / 236.5
                                       / 194.8         / 194.5
clk_out mean arrival SS / TT / FF      316.4 / 239.9   307.0 / 235.4
(ps)                                   / 197.7         / 196.4
port skew, worst (ps)                  25.8            11.5
clock slew at TT (ps)                  99.1            44.3
utilization (%)                        59.1            58.3
placed cells                           61,203          59,898
cell area (um2)                        9,197           9,113
wire length (mm)                       355             359
router violations                      0               0
drc markers judged                     91 (M7.W.2)     0
ir_drop_pct                            \-              5.57
power_mw                               \-              71.7
=====================================  ==============  ==============

Sign-off gave SIGNOFF FAIL with 25 checks passed. ``drc`` passed (21,052
markers in 15 rules that stock blocks break too, on 58 of 288 windows), and
``electrical/port_buffers`` passed. The failures:

``electrical``
   ``slew/func/SS: 11 pins over; worst rebuffer2583/A 0.3491 ns (at most
   0.32)``, the same in shift. All eleven are loads of one INVx1 in the
   ``scan_en`` buffer tree, which global placement had built. See r04.

``ir``
   ``drop/VDD: 5.193 % (at most 3), 36.4 mV at u_carrier1.u_coeffs.u_macro
   (229.7, 6)`` and ``drop/VSS: 5.5651 %``. See r04.

``rtl``
   ``184 of 10859 registers' next states differ from the RTL:
   u_carrier0.u_nco.align_valid[2], ...``. ``equiv`` passed on the same
   netlist, so these are registers that synthesis merged or retimed. This is
   synthesis work and was not taken up here.

``record``
   ``runs/signoff.csv has no row for copper_dfe``. The run was not made with
   ``--record``.

The ADC input paths kept their margin with the buffers: +105 ps at TT and
+140 ps at FF (``adc_sample0[2]``), and the capture registers are within
4.6 ps (SS) and 7.1 ps (FF) of the core clock's mean arrival. A first start of
this sign-off run was stopped after two minutes, because commit 5f6f95d
changed the RTL while it ran; the layout was then built again.
