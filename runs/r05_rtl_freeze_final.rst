r05: the frozen RTL to GDS, and the whole sign-off run
======================================================

The RTL has not changed since commit 5f6f95d, which is the RTL freeze. The
outline was fixed at that point (die 233.28 x 116.64 um, core 232.20 x
115.56 um, commit 24adf59), and the block was built again with ``make final
gds late_image views`` from synthesis on. ``signoff run`` was then run whole
with ``--record`` on that layout, from a checkout of commit 24adf59, and the
project's own checks were run on the same layout (``make targets``, ``make
scan_shift``, ``make xprop``, ``make loop_latency``).

The verdict was SIGNOFF FAIL: 27 checks passed, and ``rtl`` failed::

    FAIL  rtl          5 of 6 items passed, 1505 s
          fail registers: 180 of 10859 registers' next states differ from the RTL:
          u_carrier0.u_nco.align_valid[2], u_carrier0.u_nco.align_valid[1],
          u_carrier0.u_nco.phase[0], ... and 175 more
          note: 2 registers of the final netlist have no partner: scan_lockup_0,
          u_halfband2.valid_pipe[3]

The register named as having no partner stands in both the RTL and the final
netlist under the same name, ``equiv`` proves the final netlist equal to the
synthesized one, and CI's equivalence step proves the stitched placement
equal to the RTL. A try with the register listed under ``[[retimed]]`` gave
the same failure, and the entry was taken out again. The cause is not found;
the item stands in ``signoff/pending``, so a run with this pending list ends
SIGNOFF OPEN. The checkout that ran had the list from before that row.

=========================================  =========  =========  =========
figure (sign-off)                          SS         TT         FF
=========================================  =========  =========  =========
setup slack, func (ps)                     +22.3      +102.8     +140.4
hold slack, func and shift (ps)            +27.7      +16.9      +10.2
setup slack, shift (ns)                    +4.38      +4.49      +4.54
mean clock arrival clk_core (ps)           228.9      179.0      153.1
mean clock arrival clk_bb (ps)             318.2      239.0      195.4
mean clock arrival clk_out (ps)            312.2      240.0      200.8
=========================================  =========  =========  =========

Port skew 10.7 ps, clock slew at TT 42.0 ps, static drop 2.22% (15.6 mV),
power 71.6 mW on the workload (46.8 mW of it in the SRAMs, an estimate),
utilization 58.2% with 59,698 placed cells, 52,956 logic cells after 53,025 at
synthesis, wire length 353 mm, no router violation and no judged DRC marker.

The targets script on this layout with the run's extracted parasitics:

=========================  =========  =========  ======
figure                     SS         FF         limit
=========================  =========  =========  ======
insertion delay clk_core   253.1 ps   171.1 ps   350 ps
insertion delay clk_bb     349.1 ps   217.4 ps   420 ps
insertion delay clk_out    333.7 ps   215.8 ps   420 ps
skew clk_core              23.1 ps    24.9 ps    80 ps
skew clk_bb                13.3 ps    13.3 ps    80 ps
skew clk_out               1.4 ps     1.7 ps     80 ps
skew clk_scan (shift)      24.7 ps    24.9 ps    80 ps
axi_aclk from mean         -2.1 ps    -3.1 ps    30 ps
frm_clk from mean          +2.8 ps    -1.2 ps    30 ps
=========================  =========  =========  ======

SLVT is 6.3% of the cells (limit 32%), and the loop latency is 80 core cycles
(limit 96). The cross-ratio path groups are in ``r05_cross_ratio.txt`` beside
this record: every direction with paths has positive setup and hold slack at
both corners, and ``clk_out`` launches nothing into the other two clocks. The
scan shift simulation flushed a 64-bit pattern through all 16 chains of the
final netlist (656 to 662 flops each), and the four-state run found no unknown
control output after reset. The check verdicts are in
``r05_signoff_verdicts.txt``, and the worst setup and hold path of each mode in
``r05_worst_paths.txt``: the worst setup path is the ADC input into its capture
register, which carries four hold buffers for the input's minimum delay of 0.
