r07: the closing run, make signoff from a clean checkout
=========================================================

Commit 06be28e was cloned into a new folder, ``build/`` was linked to an
empty folder, and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran once, as one command. It rebuilt the
block from synthesis to GDS, drew the pictures, wrote the views and the
cross-ratio report, ran the sign-off command whole, and then the project's own
checks. It took 2,946 s and ended::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECKS PASS 0 failed                    (targets)
    CHECKS PASS 16 chains shifted           (scan shift)
    FIGURE loop_latency_cycles 80
    CHECK bench.xprop XPROP PASS PASS
    READ VIEWS PASS 8 of 8 readings
    signoff: command and checks passed

``record`` is not applicable because the run wrote ``runs/signoff.csv`` anew
with ``--record``, committed with this record. The verdict lines are in
``r07_signoff_verdicts.txt``, the worst setup and hold path of each mode in
``r07_worst_paths.txt``, the targets script's figures in ``r07_targets.txt``,
and the cross-ratio path groups in ``r07_cross_ratio.txt``.

What changed since r05
----------------------

================================================  ========  ===================================
change                                            kind      record
================================================  ========  ===================================
``align_valid`` coded as a packed vector          RTL       r06 (the rtl check)
``LOSS_THRESHOLD`` reset value 0x100 to 0x4000    RTL       *Copper-DFE specification*,
                                                            section Loss threshold
pilot loop's second mapping of the window and     RTL       coverage exclusions dropped
loss count removed, search's pending start
removed
forwarded clock buffers legalized again after     layout    below
their size is chosen
three bench checks for mutant survivors           bench     below
build folder for every script's output            scripts
hand-off picture, SDC views with resolved port    views     *Copper-DFE integration notes*
budgets, cross-ratio report, reading of the views
================================================  ========  ===================================

The RTL changes are after freeze, each with its reason in its commit. On the
netlist of the new RTL the tree stage first stopped on a placement check
(DPL-0033): the ``frm_clk`` buffer, held in place since detailed placement,
took a wider master and overlapped the end cap beside it. The forwarded clock
buffers are now placed again by the tree stage's legalizer and held after it.

Figures
-------

=========================================  ==========  ==========
figure (sign-off)                          r05         r07
=========================================  ==========  ==========
cells at synthesis                         53,025      53,054
setup slack, func SS (ps)                  +22.3       +17.7
hold slack, func and shift FF (ps)         +10.2       +10.4
setup slack, shift SS (ns)                 +4.38       +4.38
mean clock arrival clk_core SS (ps)        228.9       234.3
mean clock arrival clk_bb SS (ps)          318.2       319.8
mean clock arrival clk_out SS (ps)         312.2       332.8
port skew (ps)                             10.7        11.7
static IR drop                             2.22%       2.22%
power on the workload (mW)                 71.6        71.5
utilization                                58.2%       58.3%
wire length (mm)                           353         351
=========================================  ==========  ==========

Setup slack fell from +22.3 to +17.7 ps on the same path class as in r05: the
ADC input into its capture register (``adc_sample1[8]``). The budget counts
from a reference register near the core mean (255 ps, late), while the
capture register, near the root, takes its edge at 212 ps (early). With a
minimum input delay of 0, each ADC path needs four hold buffers, and the setup
slack of those paths follows which buffers hold repair chose on the new
placement. Hold on the same paths is met, setup is met with 17.7 ps, and no
ECO was made for it.

The targets script on this layout, with the run's extracted parasitics:

=========================  =========  =========  ======
figure                     SS         FF         limit
=========================  =========  =========  ======
insertion delay clk_core   257.0 ps   170.5 ps   350 ps
insertion delay clk_bb     349.3 ps   219.8 ps   420 ps
insertion delay clk_out    354.6 ps   227.0 ps   420 ps
skew clk_core              14.8 ps    14.7 ps    80 ps
skew clk_bb                15.8 ps    10.8 ps    80 ps
skew clk_out               0.6 ps     3.0 ps     80 ps
skew clk_scan (shift)      21.6 ps    18.0 ps    80 ps
axi_aclk from mean         -1.7 ps    -3.8 ps    30 ps
frm_clk from mean          -2.5 ps    -2.9 ps    30 ps
=========================  =========  =========  ======

SLVT is 5.4% of the cells (limit 32%), and the loop latency is 80 core cycles
(limit 96). Every cross-ratio direction with paths has positive setup and hold
slack at both corners, the least being 29.4 ps of hold at FF from
``clk_core`` into ``clk_out``, and ``clk_out`` launches nothing into the other
two clocks. The bench measured an output interval of 20.000 core cycles and a
reacquisition of 8.85 us.

Mutants
-------

The mutants check caught 29 of 30 drawn mutants and 20 of 20 control
mutants. Three former survivors are now caught: the twiddle SRAM's clock
inverted and the peak picker's pipeline valid left out of reset (both by the
axi run), and a queued coefficient load folded into the one starting (by the
coef_change run). Each new check was also seen to fail on an RTL copy with its
mutation applied by hand.

The survivor is a reset value of the second halfband's history (bit 9 of
``even_i[2]``'s reset value inverted). It is equivalent in func mode:

1. ``even_i`` is a delay line whose only reader is ``centre_i <= even_i[5]``,
   which feeds the centre tap of ``z_i``. ``z_q`` and ``z_valid`` do not
   depend on it.
2. Let R be the last ``clk_bb`` edge at which the halfband's reset is sampled
   high. The value in tap 2 reaches ``even_i[5]`` after R+3, ``centre_i``
   after R+4, the adder stage after R+5 and ``z_i`` after R+6, and zeros enter
   tap 0 until the first valid pair.
3. ``z_valid`` after an edge E is ``pair_valid`` sampled at E-3, so the
   altered ``z_i`` could only be marked valid if ``pair_valid`` were high at
   edge R+3.
4. Every source of the halfband's reset (the pin's synchronizer and the
   baseband and core soft resets) also feeds the core datapath reset, which
   is still 1 after the core edge of R.
5. The first core edge out of reset is two core cycles after R. The capture
   valid rises there, the mixer's 4 core edges later and the first halfband's
   4 after that, and the pair gather needs two samples, so ``pair_valid``
   first rises at core edge R+12, which is baseband edge R+6 (R+7 in silicon).
6. That is at least three edges after R+3, so the altered sample always leaves
   with ``z_valid`` low, and every user of z (search capture, pilot loop,
   carrier NCOs) takes z only with a valid aligned to ``z_valid``.

Not run or not judged
---------------------

The DRC deck ran on 58 of the die's 288 windows, as the command draws them,
and 25,468 markers in 14 rules that stock blocks also break were not judged.
LVS is a trace of metal and vias to the cells' pins, since the kit has no LVS
deck. Figures that touch an SRAM (its timing, the power of 46.9 mW in the
macros and the IR drop) rest on typical-only views and are estimates. The rtl
check left 955 of 33,061 compare points, the FIR multiplier products, to
20,000 random cycles. The loop latency is measured in zero-delay simulation
(at most 82 cycles in silicon). ``make ci`` passed from a clean clone of the
same commit, with an empty HOME and 4 threads, in about 25 minutes beside this
run.
