========================
Copper-DFE specification
========================

Copper-DFE is the receive DSP of one fiber of the fronthaul link terminal.
A photodiode beats the received optical carrier against a free-running local laser, and the beat sits near 614.4 MHz and wanders by up to 250 MHz either way.
The block takes two 10-bit real ADC samples per core cycle at 1228.8 MHz (2.4576 GS/s), or at 1351.68 MHz (2.70336 GS/s) in the faster speed grade of release 1.3, mixes the beat to DC with an NCO that follows the tracked beat, and decimates it to 614.4 MS/s complex.
It finds the pilot tone with an FFT search, tracks it with a pilot loop that steers the mixer's NCO, and extracts two carriers at 61.44 MS/s each.
The carriers leave on two 32-bit I/Q lanes to the framer, and software configures the block through an AXI4-Lite slave.

The design is one flat level, ``copper_dfe``, in ASAP7, of about 55,000 cells and nine SRAM macros.
What is seen at the ports and registers is specified in *Copper-DFE ports and registers*, and the failing cases found in this plan are kept in *Copper-DFE design review*.

Units
=====

Data flows from the ADC on the west edge to the framer on the east edge.
Each unit is one module in ``rtl/``, instantiated once in the top under the name given.

===================================================  ========  ===================================================  ======================
unit (instance)                                      clock     rate                                                 memories
===================================================  ========  ===================================================  ======================
ADC capture (``u_adc_capture``)                      core      2 real samples per cycle
IF mixer and its NCO (``u_if_mixer``)                core      2 samples per cycle
first halfband (``u_halfband1``)                     core      2 complex in, 1 out per cycle
second halfband (``u_halfband2``)                    bb        2 complex in, 1 out per cycle
acquisition search (``u_search``)                    bb        1,024-sample capture, FFT, peak                      4 x 256x64, 1 x 256x32
pilot loop (``u_pilot_loop``)                        bb        one update per integration window
carrier decimators (``u_carrier0``, ``u_carrier1``)  bb, core  1 complex per bb cycle in, 1 per 20 core cycles out  64x256 and 32x46 each
AXI4-Lite slave and registers (``u_axi_regs``)       bb
framer lanes (``u_output_lanes``)                    out       1 sample per lane per 5 out cycles
clocks and resets (``u_clock_reset``)                all
===================================================  ========  ===================================================  ======================

Each carrier decimator contains its NCO (``u_nco``, baseband), the coefficient store logic and SRAM (``u_coeffs``, baseband), the history SRAM (``u_history``, core) and the FIR engine (``u_fir``, core).
Every SRAM, clock mux, clock buffer, clock gate, divider register and reset synchronizer stands behind a wrapper module.
The macros have the pins ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``, and ``rd_out`` is registered on ``clk`` whenever ``ce_in`` is high.

Numerics
========

Every sample is a two's complement integer.
The operator ``>>>`` is an arithmetic shift right, which rounds toward minus infinity, and nothing is rounded unless stated.
``sat16(v)`` clamps ``v`` to the range -32768 to 32767.
ADC samples are 10-bit signed, and complex samples between units have a 16-bit I and a 16-bit Q part.
The reference model in ``model/`` computes exactly the rules below, sample by sample, and the testbench compares the design with it.

Sine table
----------

Every NCO uses one table (module ``nco_sine_table``) indexed by the top 10 bits of its 24-bit phase, ``p = phase[23:14]``::

   SIN[p] = round(2047 * sin(2*pi*p/1024))        p = 0..1023, 12-bit signed
   COS[p] = SIN[(p + 256) mod 1024]

The RTL stores the quarter wave ``QSIN[k] = round(2047*sin(2*pi*k/1024))``, k = 0..256, and forms the quadrant ``q = p[9:8]`` with ``k = p[7:0]`` as QSIN[k], QSIN[256-k], -QSIN[k] and -QSIN[256-k] for q = 0 to 3.
The script ``model/tables.py`` computes the table for the model and writes the RTL's table package, which carries a first-line comment naming it.

IF mixer
--------

Sample index n counts ADC samples from the datapath start (see `Resets and the datapath start`_).
ADC pair k holds x[2k] from ``adc_sample0`` and x[2k+1] from ``adc_sample1``.
F[k] is the 24-bit frequency word in use for pair k, per ADC sample, with 2^24 equal to 2457.6 MHz.
The nominal beat of 614.4 MHz is 0x400000, and 1 MHz is 6826.67 units::

   P[0] = 0
   P[k+1] = (P[k] + 2*F[k]) mod 2^24
   phase of x[2k]   = P[k]
   phase of x[2k+1] = (P[k] + F[k]) mod 2^24

   p = th[23:14],  c = COS[p],  s = SIN[p]
   mi = (x*c) >>> 6
   mq = (-(x*s)) >>> 6

The mixer multiplies by exp(-j*th), so a beat above the word appears at a positive frequency.

Halfbands
---------

Both halfbands decimate by two, separately for I and Q, with histories that start at zero::

   h1 = [21, 0, -302, 0, 1419, 0, -4792, 0, 20032, 32768, 20032, 0, -4792, 0, 1419, 0, -302, 0, 21]
   y[k] = (sum for j = 0..18 of h1[j] * m[2k+1-j]) >>> 16          m[n] = 0 for n < 0

   h2 = [-12, 0, 154, 0, -660, 0, 2003, 0, -5379, 0, 20282, 32768, 20282, 0, -5379, 0, 2003, 0, -660, 0, 154, 0, -12]
   z[m] = (sum for j = 0..22 of h2[j] * y[2m+1-j]) >>> 16          y[k] = 0 for k < 0

The first halfband runs in the core domain and the second in the baseband domain, at one z sample per ``clk_bb`` cycle (614.4 MS/s).
The pair crossing carries y[2m] and y[2m+1] together.

No part overflows before the FIR.
The table's vector length is at most 2047.7, so the mixer output has a complex magnitude of at most 512 x 2047.7 / 64, about 16,400.
The halfbands have absolute tap sums of 85,900 and 89,748 against a unity gain of 65,536, which bounds y by about 21,500 and z by about 29,400.

Carrier NCO and gather
----------------------

Carrier c (0 or 1) has the 24-bit word Wc from ``CARRIERc_WORD``, per z sample, with 2^24 equal to 614.4 MHz::

   Q[0] = 0
   Q[m+1] = (Q[m] + Wc) mod 2^24
   p = Q[m][23:14],  co = COS[p],  si = SIN[p]
   ui = (zi*co + zq*si) >>> 12
   uq = (zq*co - zi*si) >>> 12

History word w (256 bits) holds u[8w+i] in bits [32i+31 : 32i] for i = 0..7, with I in the upper 16 bits of each slot and Q in the lower.
Word w is written to history address w mod 64.
The rotation keeps the magnitude of u below about 14,700.

FIR
---

The FIR length is the parameter ``FIR_TAPS`` (T), allowed from 57 to 69 and set to 69 (see `Size`_).
The coefficients a[0..T-1] are 6-bit signed.
Output r of carrier c, for r >= 0, is::

   accI = sum for t = 0..T-1 of a[t] * ui[10r + T-1 - t]        accQ likewise with uq
   out_I = sat16(accI >>> 6)
   out_Q = sat16(accQ >>> 6)
   frm_dataC = {out_I[15:0], out_Q[15:0]}

Output 0 uses samples 0 to T-1 written since the datapath start, and no output is ever made from samples older than the start.
A clamp sets the carrier's sticky saturation flag.
The sum stays within 26 bits at T = 69, so only the final ``sat16`` can clamp.

Coefficient store
-----------------

Each carrier has a 32 x 46 coefficient SRAM that holds three sets.
Set s (0 to 2) occupies addresses 10s to 10s+9, and coefficient t of a set is in word 10s + t/7 (integer division), bits [6*(t mod 7)+5 : 6*(t mod 7)].
Bits 45 to 42 are unused, and coefficients of index T or above are ignored.
Writing ``COEF_SEL`` loads the selected set of both carriers from their SRAMs into registers, and the core adopts the loaded set at the next output boundary after the load completes.
An output is computed entirely with one set.
After the pin reset the active coefficients are 0, and soft resets keep them.

Search
------

The search (module ``search``) captures the next 1,024 z samples that reach it after the flush, z[i], i = 0..1023, into X and transforms them with a 1,024-point radix-2 decimation-in-frequency FFT with a scaling in every stage::

   for s = 0..9:
      half = 512 >> s
      for each group base g in steps of 2*half, each i in 0..half-1:
         a = X[g+i];  b = X[g+i+half]
         X[g+i]      = ((a.re + b.re) >>> 1, (a.im + b.im) >>> 1)
         d           = ((a.re - b.re) >>> 1, (a.im - b.im) >>> 1)
         X[g+i+half] = cmul(d, W(i << s))

   cmul(d, W) = ((Wr*d.re - Wi*d.im) >>> 15, (Wr*d.im + Wi*d.re) >>> 15)

   W(k), k < 256:   Wr = round(32767*cos(2*pi*k/1024)),  Wi = round(-32767*sin(2*pi*k/1024))
   W(k), k >= 256:  Wr(k) = Wi(k-256),  Wi(k) = -Wr(k-256)        (W(k) = -j*W(k-256))

Twiddle SRAM word k (k < 256) is {Wr[15:0], Wi[15:0]}.
Bin b, in natural order, is X at position bitrev10(b).
Each stage halves the sum and rotates the difference, so no value grows past the input's bound of about 29,400 and the 16-bit parts hold every stage.

The peak is taken over the signed bins bs = b for b < 512 and bs = b - 1024 otherwise, restricted to \|bs\| <= 416 (the beat range of +/-250 MHz)::

   power(b) = re^2 + im^2                 unsigned 32-bit

The largest power wins, and a tie goes to the lowest b.
The pilot is therefore found only where no other bin in the range holds more power than its own.
A pilot midway between two bins loses 3.9 dB of its bin's power, and in the model two carrier tones like the testbench's, 40 LSB each, in one bin outweighed a pilot of 96 LSB 0.3 MHz off a bin (r46).
A peak at or above ``SEARCH_THRESHOLD`` is handed over as the coarse word ``Fc = IF_WORD + 4096*bs`` (4,096 units are one bin of 0.6 MHz), and a lower one is a miss (see `Acquisition and tracking`_).
``SEARCH_RESULT`` holds bs and ``PEAK_POWER`` its power after every attempt.

Pilot loop
----------

In TRACK the pilot loop (module ``pilot_loop``) mixes z with its own NCO, integrates and dumps over a window of M = ``LOOP_CONFIG.window`` samples (1 to 16, default 16), and filters the phase error::

   R[0] = 0 at handover,  R[m+1] = (R[m] + PILOT_WORD) mod 2^24
   v = z * exp(-j*R)                       as the carrier NCO, >>> 12
   SI = sum of vi over the window,  SQ = sum of vq
   power = (SI >>> 4)^2 + (SQ >>> 4)^2      unsigned 32-bit
   e = SQ if SI >= 0, else -SQ

   per dump:
   acc  = acc + e                                           signed 32-bit, saturating
   word = clamp(Fc + (e >>> KP) + (acc >>> KI), 0x400000 - 1706667, 0x400000 + 1706667)

KP is ``LOOP_CONFIG.kp_shift`` and KI is ``LOOP_CONFIG.ki_shift``.
The sum inside the clamp is formed without wrap-around, and the clamp range is +/-250 MHz around the nominal beat.
At handover the loop clears ``acc``, the window count and R, and its word is ``clamp(Fc)`` until the first dump.
The default shifts were chosen with the model so that a pilot 0.3 MHz off after handover is pulled in within 3 us at the bench's pilot level.
The model settles within 0.15 MHz in about 1.2 us, and the loop is unstable at a ``kp_shift`` of 0.

============  =====
default       value
============  =====
``kp_shift``  2
``ki_shift``  6
============  =====

Loss of lock is a power below ``LOSS_THRESHOLD`` on ``LOSS_COUNT`` consecutive dumps.
It sets the sticky ``STATUS.loss_event``, starts a search and restarts the count of low dumps, as every exit from TRACK does.
Once locked, the loop follows a beat that drifts by up to 0.9 MHz/us with a pilot of 96 LSB, 0.4 MHz/us at 48 LSB and 0.2 MHz/us at 32 LSB, and at 96 LSB it loses the pilot at 1 MHz/us.
At 0.9 MHz/us and 96 LSB the word stays within 0.24 MHz of the beat from 3 us after the handover with the pilot alone, and within 0.34 MHz beside carriers like the testbench's.
A search hands over a word that the loop pulls in only while the beat drifts by no more than 0.1 MHz/us at 96 LSB (0.03 MHz/us at 48 LSB), since the beat moves on for about 5 us between the capture and the handover.
A faster drift during a search or in TRACK, or a step of the beat while the pilot is present, can leave the loop off the pilot with dumps still at or above ``LOSS_THRESHOLD``, which is not declared as a loss of lock.
These figures are from runs of the model and, for the locked loop, of the loop path's RTL, at the reset settings with 6 LSB rms of noise (r46).

From release 1.1 the power of the last dump is readable as ``PILOT_POWER``.
The power register is formed from the dump registers two ``clk_bb`` edges after a dump, so it holds each dump's power from then until the next dump, and the comparison reads it one edge later.
A dump is the end of a window in the integrator, whatever the loop state.
The valid pipe from the sample input to the integrator is four registers deep and is not cleared when the loop leaves TRACK, so the four samples in it at that edge still reach the integrator.
A dump that they complete updates ``PILOT_POWER`` while no comparison uses it.
After a loss, which leaves TRACK four edges after the last sample of the deciding dump, eight samples follow that dump, so this happens with M of 8 or less.
After ``track_enable`` is cleared or a software start, it happens whenever the window lacked at most four samples, at any M.
The model follows the same definition, and the register is read straight from the power register, so no second copy can disagree with the comparison.

The power and dump registers have no reset, so a flag register (``power_loaded``), reset by ``bb_track_rst`` and set by the dump's valid one stage before the power register, masks the read value to 0 until a dump has reached the power register since the reset.
The mask also holds while ``bb_track_rst`` is asserted, so a read sampled after the edge that sets ``soft_rst_bb`` returns 0.
Resetting the dump and power registers instead would take a reset on 132 registers of the loop's datapath, and a read sampled at the first edge after the soft reset's edge B would still return the old power.

Loss threshold
--------------

The threshold is set from the pilot and noise levels at the ADC, whose full scale is 512 LSB in amplitude (0 dBFS for a sine), through the gains of the path to the dump.
A pilot of amplitude A LSB at the frequency of the word in use leaves the IF mixer at DC with a complex amplitude of A x 2047/128, about 16A, because the mixer scales by 2047/64 and only half of a real tone lands at DC.
The halfbands pass DC with gains of 65,524/65,536 and 65,544/65,536, and the pilot mixer scales by 2047/4096, so in lock v has a magnitude of about 8A and SQ is near 0.
A dump of M samples then gives SI of about 8MA, and the power after the shift by 4 is about (MA/2)^2.

White ADC noise of sigma LSB rms leaves the IF mixer as complex noise of variance (2047/64)^2 sigma^2, spread evenly over the 2457.6 MHz band.
A dump integrates only a narrow band around DC, where both halfbands have unit gain, so after the decimation by 4 the noise that counts is about 256 sigma^2 per z sample and 64 sigma^2 per v sample.
The noise power of a dump therefore has a mean of about M sigma^2/4.
It is the sum of two squared Gaussian parts, so a dump without pilot reaches a threshold T with a probability of exp(-4T/(M sigma^2)).

==========================  ===========  ======================================
quantity                    value        bench stimulus, M = 16
==========================  ===========  ======================================
pilot amplitude at the ADC  A            96 LSB (-14.5 dBFS)
noise at the ADC            sigma        6 LSB rms (-35.6 dBFS)
pilot power of a dump       (MA/2)^2     589,824 (588,601 with the exact gains)
mean noise power of a dump  M sigma^2/4  144
==========================  ===========  ======================================

The threshold must lie well below the power of the weakest pilot that should keep the lock, and far enough above the noise that no dark dump reaches it, so that a loss is declared on the ``LOSS_COUNT``-th dump after the pilot goes.
The reset value of 0x4000 (16,384) is the power of a pilot of 16 LSB (-30.1 dBFS) at M = 16, which is 15.6 dB under the bench's pilot.
It is 114 times the bench's mean noise power, so a dark dump reaches it with a probability of about exp(-114), and the loss is declared after 8 dumps (0.21 us) for any noise up to 24 LSB rms, where that probability rises to 8e-4.
A threshold near the noise does not serve.
At 0x100 about 17% of the dark dumps at the bench's noise reach the threshold, so a loss takes about 20 dumps instead of 8, and at 10 LSB rms it takes about 750 dumps (20 us).

For a shorter window the pilot power falls as M^2 and the noise power only as M.
The same least pilot of 16 LSB then needs a threshold of 64 M^2, which software must program with the window.

==========  ==================
M           ``LOSS_THRESHOLD``
==========  ==================
16          0x4000
8           0x1000
4           0x400
2           0x100
1           0x40
==========  ==================

The margin over the noise shrinks with the window, and at M = 1 a dark dump at the bench's noise reaches 0x40 with a probability of 8e-4.
The model's check of the threshold (``make model_check``) runs the bench's stimulus with and without light through the front end and the loop at M = 16, 8, 4 and 1 with these values.
With light, no run of 8 dumps falls below the threshold, and in the dark a loss is declared at least 90% as often as once per 8 dumps.
The same check rejects 0x100 in the dark and 0x100000 with light.

Acquisition and tracking
========================

The search and the loop share one state, which is IDLE after a reset, SEARCH while a search runs and TRACK after a handover.
A search starts on any of three events: a rising ``CTRL.track_enable``, a 1 written to ``CTRL.search_start``, or a loss of lock in TRACK.
The release of ``soft_rst_bb`` with ``track_enable`` at 1 counts as a rising ``track_enable``.
Events that arrive together start one search.
An event during SEARCH is ignored and sets the sticky ``STATUS.start_ignored``, because a restart would overwrite the buffer that the FFT is using.
The loop takes a start event or a cleared ``track_enable`` written to ``CTRL``, and the end of a baseband reset, at the ``clk_bb`` edge after the write's edge B (or B', or a BIST run's edge D).
A read of ``STATUS`` sampled after that edge shows the new state, and ``start_ignored`` shows one edge later.

=================================================  ===========  =======
step of a search                                   bb cycles    time
=================================================  ===========  =======
flush of the new word through mixer and halfbands  64           0.10 us
capture of 1,024 z samples into the ping buffer    1,024        1.67 us
FFT, ten stages, with the peak taken in the last   about 2,600  4.23 us
total, start to handover or repeat                 about 3,690  6.0 us
=================================================  ===========  =======

From the start of a search until its handover, the loss counter is held at 0.
With ``track_enable`` at 1 the mixer uses ``IF_WORD`` during SEARCH and IDLE and the loop word in TRACK, so every search starts from ``IF_WORD`` rather than from the last loop word.
With ``track_enable`` at 0 the mixer always uses ``IF_WORD``.
A search started by ``search_start`` with ``track_enable`` at 0 still runs and reports its bin and power, which lets software measure the beat without closing the loop.
The end of an attempt takes ``track_enable`` as it is then.
At 1 a peak at or above the threshold is handed over and a miss repeats the attempt from the flush, and at 0 the loop returns to IDLE.
A miss is counted either way, and a start event that the loop takes at the end of an attempt is a start during the search.
Clearing ``track_enable`` in TRACK returns the loop to IDLE, so ``STATUS.tracking`` falls to 0 and the word in use becomes ``IF_WORD``.

The loop word crosses into the core domain through one capture register and is used by the phase accumulator on the next core cycle.
The twiddle table is loaded by a sequencer from RTL constants in about 260 baseband cycles after the pin reset and after a baseband soft reset, which both reset the search, and ``STATUS.twiddle_ready`` is 1 once it is loaded.
The FFT does not start before ``twiddle_ready``, which never delays a search because the first capture ends at least 1,088 cycles after the reset.
The core and output soft resets keep the table.

FFT schedule
------------

The four 256x64 banks hold two complex samples of 16+16 bits per word.
Banks 0 and 1 form the ping buffer and banks 2 and 3 the pong buffer, each holding 1,024 samples.
The capture writes ping, stage 0 reads ping and writes pong, and the stages alternate, so stage 9 writes ping.
In every cycle of a stage the FFT reads one word from each bank of one buffer and writes one word to each bank of the other, which gives two butterflies per cycle on single-port SRAMs.
The two butterflies of a cycle share one twiddle read.
In stage 0 they are butterflies i and i+256, which use W(i) and W(i+256) = -j*W(i), and in later stages they are butterflies with the same i in two groups, which use the same twiddle.
A stage takes 256 cycles and a few more to drain its pipeline, so ten stages take about 2,600 cycles.
The storage order and the bank of each sample are free as long as every butterfly is the one given in `Search`_.

The peak picker follows the last stage's outputs, maps each position to its bin and compares power with the tie rule on b.
Because bins arrive in bit-reversed order, a later bin of equal power wins only if its b is lower.

FIR engine schedule
===================

The history SRAM (64x256, single port) is read on every other core cycle into a 256-bit read register.
The FIR engine forms the 8 I products of a word in the cycle after its read and the 8 Q products in the next, and history writes use the cycles that reads leave free.
The read register is needed because the SRAM's output changes on every enabled edge (a write returns the old word and an idle enabled edge gives X in the model), so ``rd_out`` is never used except in the cycle after a read.

An output starts at sample 10r, whose offset in its word is 0, 2, 4 or 6, so the number of words it spans depends on T.

==  =========================  ===========
T   words per output, at most  read cycles
==  =========================  ===========
57  8                          16
65  9                          18
69  10                         20
==  =========================  ===========

One output per carrier leaves every 20 core cycles across the whole range.
The carrier writes one history word per 16 core cycles, and at least 10 of every 20 cycles are free of reads, so a write waits at most one cycle.
A window of 69 samples and the word being gathered occupy at most 12 of the 64 history words.
The result and a toggle are held for 20 core cycles and captured by the output lane on ``clk_out``.

The active coefficients sit in registers in the core domain, next to the engine.
A set load reads the first (T + 6) / 7 words of each carrier's selected set (nine from 57 to 63 taps, ten from 64 to 69) into a staged set in the baseband domain and then flips a toggle.
The core adopts the staged set in one edge at its next output boundary, or at once while its engine is in reset or has no output in progress, and returns the toggle.
A ``COEF_SEL`` write takes effect at its edge B and requests a load.
At most one load waits, and it starts only after the core has returned the toggle of the previous set, so the staged set never changes before the core has adopted it.
A load reads the sets that ``COEF_SEL`` holds when it starts, so of several writes during a load the last is loaded.
``STATUS.coef_loading`` is 1 from the ``COEF_SEL`` write until the toggle of the last load is returned.
Coefficient accesses are accepted on the AXI handshakes during a load and reach the SRAM once ``coef_loading`` is 0, because the load has priority on the SRAM port.
The active set and the core's side of this handshake are reset only by the pin.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 10 12 30

   * - clock
     - source
     - frequency
     - period
     - setup uncertainty
     - contents
   * - ``clk_core``
     - port ``clk_core``, west edge
     - 1228.8 MHz (1351.68 MHz)
     - 813.8 ps (739.82 ps)
     - 24.4 ps
     - ADC capture, IF mixer, first halfband, FIR engines, history SRAMs
   * - ``clk_bb``
     - divide-by-2 of ``clk_core``
     - 614.4 MHz (675.84 MHz)
     - 1627.6 ps (1479.64 ps)
     - 48.8 ps
     - second halfband, carrier NCOs, coefficient stores, search, pilot loop, AXI slave and registers
   * - ``clk_out``
     - divide-by-4 of ``clk_core``
     - 307.2 MHz (337.92 MHz)
     - 3255.2 ps (2959.28 ps)
     - 97.7 ps
     - framer lanes
   * - ``clk_scan``
     - port ``scan_clk``, west edge
     - 100 MHz
     - 10 ns
     - 300 ps
     - every register in shift

Figures in brackets are those of the 1351.68 MHz speed grade (see `Speed grades`_); the setup uncertainties are the same at both grades.
Hold uncertainty is 10 ps on every clock, and 5% OCV derates apply early and late.
``axi_aclk`` and ``frm_clk`` are generated clocks on their output ports, forwarded from ``clk_bb`` and ``clk_out``.

The clock structure in ``clock_reset`` sits just inside the west edge beside the ``clk_core`` pin.
A mux selects ``scan_clk`` in test mode and ``clk_core`` otherwise onto the root net ``clk_root``.
Two divider registers are clocked from ``clk_root`` ahead of the core tree.
``div2`` toggles on every edge, and ``div4`` toggles only on edges where ``div2`` is 0 before the edge, so every rising edge of ``clk_out`` is a rising edge of ``clk_bb`` and every rising edge of ``clk_bb`` a rising edge of ``clk_core``.
Each divider register drives its own mux to ``scan_clk``, and the generated clocks ``clk_bb`` and ``clk_out`` are defined on those muxes' outputs.
All clock cells use SLVT or LVT cells and count toward the SLVT share.

There are two modes.
In ``func``, ``test_mode`` and ``scan_en`` are 0 by case analysis.
In ``shift`` both are 1, ``scan_clk`` reaches every register through the three muxes, and the 16 scan chains inserted in layout shift between ``scan_in`` and ``scan_out``.
The nine SRAMs see no clock edge while ``test_mode`` is 1 (see `Release 2.1: SRAMs held in test mode`_).
In ``shift`` every port has a budget of 2.0 ns of the 10 ns period.

Every crossing among ``clk_core``, ``clk_bb`` and ``clk_out`` is timed as synchronous, with no false path and no clock group.
A path between ``clk_core`` and a divided clock is checked over one core period, and one between ``clk_bb`` and ``clk_out`` over one baseband period.
A multicycle path between these clocks is allowed only where a qualifier register fixes the launch and capture edges, with a written reason and a testbench assertion on the qualifier, and none is planned.

Clock gating
============

The nine SRAM macros and the register banks that load rarely take their clock through clock gates, so that they see no edge while they are idle.
The function is that of release 1.1 cycle for cycle, with the same ports in the same order.
Every register loads under the same conditions and at the same edges as in release 1.1, every port carries the same values, and no path gains or loses a cycle.

Each gate is an instance of ``clock_gate``, named ``u_gate_<bank>`` and placed in the module of the macro or bank that it clocks.
It holds one kit cell, ``ICGx2_ASAP7_75t_L`` (instance ``u_cell``).
A macro's gate is an instance of ``macro_clock_gate``, which holds a ``clock_gate`` (instance ``u_gate``) and closes it in test mode (see `Macro gates`_).

=================  =========  ===================================================
port               direction  use
=================  =========  ===================================================
``clock``          input      ``clk_core`` or ``clk_bb``, to the cell's ``CLK``
``enable``         input      the bank's load condition, to ``ENA``
``test_enable``    input      the port ``scan_en`` at every register gate, 0 at a macro gate, to ``SE``
``gated_clock``    output     clock of the macro or bank, from ``GCLK``
=================  =========  ===================================================

The cell's latch is open while ``clock`` is low and holds ``enable | test_enable`` while it is high, so a rising edge passes exactly when the enable was high before it.
The enable is therefore a setup path to the rising edge at the gate, and the clock gating checks of ``func`` time it.
``scan_en`` is 0 in ``func`` and 1 in ``shift``, so in ``shift`` every register gate is open and every gated register shifts on its chain, and in capture the register gates follow their enables.
The gates are nodes of their domain's tree, and the limits of `Clock trees`_ hold for every sink, gated or not.

Macro gates
-----------

A macro's gate takes exactly the decode that release 1.1 drives to the macro's ``ce_in``, and ``ce_in`` still receives it, so every access stays in its cycle.
The gate is held closed while ``test_mode`` is 1, so the decode reaches the cell's ``ENA`` only with ``test_mode`` low, and ``SE`` is tied to 0.

=================  =========  ==========================================================
port               direction  use
=================  =========  ==========================================================
``clock``          input      ``clk_core`` or ``clk_bb``
``enable``         input      the macro's access decode
``test_mode``      input      the port ``test_mode``
``gated_clock``    output     the macro's ``clk``
=================  =========  ==========================================================

.. list-table::
   :header-rows: 1
   :widths: 24 8 18 28 22

   * - gate
     - clock
     - macro
     - enable
     - RTL signal
   * - ``u_search.u_gate_twiddle``
     - bb
     - ``u_search.u_twiddle``
     - a twiddle write of the load after a reset, or an FFT twiddle read
     - ``twiddle_ce`` (register)
   * - ``u_search.u_gate_bufferN``, N = 0 to 3
     - bb
     - ``u_search.u_bufferN``
     - a capture write, or an FFT read or write, in bank N
     - ``bank_ce[N]`` (register)
   * - ``u_carrierC.u_gate_coeffs``, C = 0, 1
     - bb
     - ``u_carrierC.u_coeffs``
     - a word of a set load, or a coefficient access started in this cycle
     - ``coef_ce = load_active || access_start``
   * - ``u_carrierC.u_gate_history``, C = 0, 1
     - core
     - ``u_carrierC.u_history``
     - a history read or write
     - ``history_ce = read_now || write_now`` of ``u_fir``

``access_start`` follows ``coef_request``, which a coefficient read of a free carrier raises from the AXI pins in its handshake cycle, so the enable of ``u_gate_coeffs`` is an AXI input path and is never taken from a register.
``write_now`` is formed from the toggle captured at the edge before the write (``history_toggle_q``), which an enable registered a cycle earlier could not see.

A macro behind a closed gate sees no edge, so ``rd_out`` keeps the word of its last access.
The 1.1 model made ``rd_out`` unknown after an edge with ``ce_in`` low, so in simulation the butterfly stages of the search, which load from ``rd_out`` on every edge, hold unknown values outside a search in release 1.1 and the last word's results in release 1.2. Their values are used only in the cycles that follow a read, in both releases.

Register gates
--------------

Bit counts are those of the RTL at 69 taps, and C is 0 or 1.
A gate is open at every edge at which a register of its bank takes a new value in release 1.1, and closed only where every register of the bank holds.
Where a register had an enable in release 1.1, its gate takes that enable together with the bank's resets, and the register behind the gate loads at every edge that reaches it.
The search's sequencer keeps its own conditions behind a gate that is open through a search.
A bank that loaded on every edge in release 1.1 has no gate, as the end of this section explains.

.. list-table::
   :header-rows: 1
   :widths: 25 5 27 6 20 17

   * - gate
     - clock
     - registers
     - bits
     - enable
     - RTL signal
   * - ``u_search.u_gate_sequencer``
     - bb
     - ``state``, ``flush_count``, ``capture_count``, ``stage_cycle``, ``stage``
     - 32
     - reset, a launch, or a search in progress
     - ``rst || busy || launch``
   * - ``u_search.u_gate_capture_even``
     - bb
     - ``capture_word[31:0]``
     - 32
     - an even z sample taken in the capture
     - ``capture_take && !capture_count[0]``
   * - ``u_search.u_gate_capture_odd``
     - bb
     - ``capture_word[63:32]``
     - 32
     - an odd z sample taken in the capture
     - ``capture_write``
   * - ``u_search.u_peak.u_gate_best``
     - bb
     - ``best_q``
     - 43
     - reset, a launch, or a slot winner
     - ``rst || clear || slot_valid_q``
   * - ``u_search.u_gate_twiddle_even``
     - bb
     - ``twiddle_even``
     - 32
     - the even twiddle read of a slot
     - ``pipe_valid[2] && !pipe_word[2][7]``
   * - ``u_search.u_gate_operands``
     - bb
     - ``operand0``, ``operand1``
     - 64
     - a slot that loads or rotates the twiddle operands
     - ``pipe_valid[3] && (!pipe_word[3][7] || pipe_stage[3] != 9)``
   * - ``u_search.u_gate_result``
     - bb
     - ``found``, ``bin``, ``peak_power``
     - 43
     - reset or the peak picker's result
     - ``rst || result_valid``
   * - ``u_search.u_gate_load``
     - bb
     - ``loading``, ``load_count``
     - 9
     - reset, or the twiddle load that follows it
     - ``rst || loading``
   * - ``u_pilot_loop.u_gate_coarse``
     - bb
     - ``coarse_word``
     - 24
     - the handover
     - ``handover``
   * - ``u_pilot_loop.u_gate_dump``
     - bb
     - ``dump_i``, ``dump_q``
     - 40
     - the last sample of a window
     - ``dump_enable = v_valid && window_end``
   * - ``u_pilot_loop.u_gate_integrator``
     - bb
     - ``integrator``
     - 32
     - reset, the handover, or a new phase error
     - ``rst || handover || error_valid``
   * - ``u_carrierC.u_nco.u_gate_history_word``
     - bb
     - ``history_word``
     - 256
     - the eighth sample of a history word
     - ``mixed_valid && gather_count == 7``
   * - ``u_carrierC.g_staged[w].u_gate_staged``, w = 0 to 9
     - bb
     - ``staged_coefficients`` of taps 7w to 7w+6
     - 42, 36 for w = 9
     - pin reset, or word w captured in a set load
     - ``coef_rst || (capture_valid && capture_word == w)``
   * - ``u_carrierC.u_gate_read``
     - bb
     - ``coef_read_data``
     - 46
     - pin reset, or the cycle after a coefficient access
     - ``coef_rst || access_wait``
   * - ``u_carrierC.u_fir.u_gate_active``
     - core
     - ``active``, ``coef_seen``
     - 415
     - reset, or a staged set adopted at an output boundary
     - ``adopt = rst || (boundary && staged_toggle_q != coef_seen)``
   * - ``u_carrierC.u_fir.u_gate_hold``
     - core
     - ``q_hold``, ``coefficient``, ``operand_first``, ``operand_last``
     - 178
     - a read data cycle
     - ``data_valid``
   * - ``u_carrierC.u_fir.u_gate_frame``
     - core
     - ``current_base``, ``current_phase``, ``next_base``, ``next_phase``
     - 17
     - reset or the start of an output
     - ``rst || start``
   * - ``u_carrierC.u_fir.u_gate_pending``
     - core
     - ``pending_data``, ``pending_clamp``
     - 33
     - the end of an output's accumulation
     - ``finished``
   * - ``u_carrierC.u_fir.u_gate_result``
     - core
     - ``result_data``, ``result_toggle``
     - 33
     - reset or the publication of a result
     - ``rst || publish``
   * - ``u_carrierC.u_fir.u_gate_written``
     - core
     - ``history_seen``, ``written``
     - 8
     - reset or a history write
     - ``rst || write_now``
   * - ``u_axi_regs.u_gate_if_word``, ``u_gate_threshold``, ``u_gate_loop_config``, ``u_gate_loss_threshold``, ``u_gate_loss_count``, ``u_gate_pilot_word``, ``u_gate_carrier0_word``, ``u_gate_carrier1_word``
     - bb
     - ``if_word``, ``search_threshold``, ``loop_window_q`` with ``kp_shift`` and ``ki_shift``, ``loss_threshold``, ``loss_count_q``, ``pilot_word``, ``carrier0_word``, ``carrier1_word``, one register each
     - 24, 32, 15, 32, 8, 24, 24, 24
     - reset, or a register write to the register's own address
     - ``reset | (write_enable & (aw_address[11:2] == ADDR_...))``
   * - ``u_axi_regs.u_gate_stagingC_low``
     - bb
     - ``stagingC_low``
     - 32
     - reset, or a low-half coefficient write of carrier C
     - ``reset | (write_coef_go & ~aw_address[2] & (aw_address[8] == C))``
   * - ``u_axi_regs.u_gate_stagingC_high``
     - bb
     - ``stagingC_high``
     - 14
     - reset, or a high-half coefficient write going to carrier C
     - ``reset | write_go[C]``
   * - ``u_axi_regs.u_gate_misses``
     - bb
     - ``search_misses``
     - 16
     - reset, ``soft_rst_bb``, or a miss below the count's limit
     - ``reset | soft_rst_bb | (search_miss & (search_misses != 16'hFFFF))``

There are 69 gates: 7 macro gates and 48 register gates on ``clk_bb``, and 2 macro gates and 12 register gates on ``clk_core``.
They clock 2,106 bits on ``clk_bb`` and 1,368 on ``clk_core``, 3,474 in all.
Synthesis removes ``dump_i[3:0]``, which nothing reads, in both releases, so the netlist has 3,470 gated registers.

The search's datapath and peak picker, and the pilot loop's error and power terms, load on every edge in release 1.1, though their inputs stand still outside a search or between dumps.
A gate on them would leave them holding values that release 1.1 does not hold (the butterfly stages that follow ``rd_out`` most of all), so that the release could no longer be proved equal to release 1.1 register by register.
They stay on the free clock, and the power that they draw in the sustained workload is left as it is.

Banks left on the free clock
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - reason
   * - ADC capture, IF mixer and its phase accumulator, both halfbands, pair gather
     - load on every cycle, and sit on the path from the ADC pins to the NCO word
   * - ``u_pilot_loop``: ``pilot_phase``, ``z_i_delay``, ``z_q_delay``, the derotation products, ``v_i``, ``v_q``, ``integral_i``, ``integral_q``
     - the NCO phase accumulator and stages that load on every sample while tracking, on the loop path
   * - ``u_pilot_loop``: ``proportional``, ``word_sum``, ``frequency_word``
     - load on every cycle, follow ``kp_shift``, ``ki_shift`` and ``IF_WORD``, which software can change at any edge, and end in the NCO word
   * - ``u_pilot_loop``: ``low_count``, ``window_count``, state and flags
     - 8 bits or fewer, and ``low_count`` is cleared on every cycle outside tracking
   * - ``u_carrierC.u_nco``: ``phase``, alignment, products, mixed samples, ``gather``
     - the NCO phase accumulator and stages that load on every sample
   * - ``u_carrierC.u_fir``: ``operand``
     - loads the I half in a read data cycle and ``q_hold`` in the next, so on every cycle of a frame
   * - ``u_carrierC.u_fir``: ``product``, ``pair_sum``, ``quad_sum``, ``word_sum``, ``data_first``, ``data_last``, ``data_index``, pipeline flags
     - load on every cycle
   * - ``u_carrierC.u_fir``: ``accumulator_i``, ``accumulator_q``
     - each loads on half the cycles of a frame, which is not rare
   * - ``u_carrierC.u_fir``: ``history_toggle_q``, ``staged_toggle_q``, ``clear_q``, ``clear_held``, ``saturation``
     - crossing captures that load on every cycle, and single flags
   * - ``u_carrierC``: set load state (``load_count``, ``load_base``, ``capture_word``, flags)
     - fewer than 8 bits each
   * - ``u_search``: ``twiddle_ce``, ``twiddle_we``, ``twiddle_addr``, ``bank_ce``, ``bank_we``
     - the registers that the macro gates take as enables, kept as in release 1.1
   * - ``u_search``: ``pipe_valid``, ``pipe_stage``, ``pipe_word``, ``bank_addr``, ``write_capture``, ``write_swap``, ``last_sum``, ``last_product``, ``last_combine``, both butterflies, and the peak picker's pair and slot stages and ``result_valid``
     - load on every edge, 1,017 bits
   * - ``u_pilot_loop``: ``error``, ``power_i``, ``power_q``, ``power``
     - load on every edge from the dump, 113 bits
   * - ``u_search``: ``twiddle_ready``, ``done``
     - single bits
   * - ``u_axi_regs``: ``aw_address``, ``w_data``, ``w_strb``, ``ar_address``
     - load on handshakes decided from the AXI pins in the same cycle, and only the coefficient SRAM gate, which must, takes an enable from the pins
   * - ``u_axi_regs``: ``rdata_q``, ``bvalid_q``, ``bresp_q``, ``rvalid_q``, ``rresp_q``
     - port registers, held within 30 ps of their domain's mean arrival
   * - ``u_axi_regs``: CTRL and COEF_SEL fields, handshake and read state, sticky status, pulses
     - 6 bits or fewer each, or load on every cycle
   * - framer lanes
     - port registers, held within 30 ps of their domain's mean arrival
   * - clock and reset block (dividers, synchronizers, datapath reset registers), lockup latches added in layout
     - must see every edge of their clock

Rules
-----

Every gate's enable contains every synchronous reset of its bank, soft resets included, so a bank behind a closed gate still resets.
In the search and the pilot loop this is ``bb_track_rst``, in the FIR engines ``core_dp_rst``, in the coefficient store and the registers the pin's ``sync_bb``, and for the search miss count also ``CTRL.soft_rst_bb``.
A bank without a reset needs no term, and no gated bank has an asynchronous reset, which would need no clock.

No gate adds a cycle.
An enable is formed in the cycle before the edge at which its bank loads, from the signals that decided that load in release 1.1, so every gated register loads at the same edge as in release 1.1.
The path from the ADC pins to the NCO word keeps its length.

A gated register and an ungated register of the same domain share each edge.
A gated register that reads an ungated register which changes at that edge takes the old value, as in silicon, where the gated clock arrives within the skew limit of its domain and hold is met.
The kit cell's model gives the same in RTL simulation, because its gated clock rises in the same time step as its source, before any register updated by that edge changes, and gate-level simulation must give it too.

Power estimate
--------------

The estimate below was made from the baseline layout of release 1.1 (run r11, 71.28 mW on the sustained workload) before any layout with gates was measured.
The sustained workload runs no search and no set load after its start, keeps the loop off, and runs both FIR engines at 69 taps.
An SRAM's Liberty charges 1.345 pJ at each clock edge, rising and falling, and a register that holds costs about 0.74 uW on ``clk_bb`` in r11 (``u_axi_regs`` and ``u_search``), almost all of it at its clock pin, and is taken at twice that, 1.5 uW, on ``clk_core``.
The 27 mW that sign-off assumes for the nine SRAMs does not move.

========================================  ==========  ======================================================
saving                                    estimate    basis
========================================  ==========  ======================================================
five search SRAMs                         8.2 mW      1.65 mW each in r11, no access in the workload
two coefficient SRAMs                     3.2 mW      1.65 mW each, accessed only in the set loads at the start
two history SRAMs                         3.0 mW      3.32 mW each, accessed in 11 of 20 core cycles
registers on ``clk_bb``                   1.4 mW      2,106 gated bits, about nine in ten idle
registers on ``clk_core``                 1.7 mW      830 coefficient bits idle, 356 hold bits idle half the time, 182 others mostly idle
clock tree below closed gates             0.8 mW      4.27 mW of tree for 10,600 sinks in r11, about a fifth behind closed gates
69 gate cells and their enables           -0.2 mW     about 3 uW each
total                                     18.1 mW     about 53 mW against the goal of 57.2 mW, 20% below release 1.1's 71.5 mW in run r10
========================================  ==========  ======================================================

Hold buffers on the SRAM inputs draw little in r11 (0.21 mW for all 5,371 hold buffers of the design), so a lead of an SRAM's clock saves area and routing rather than power.

Resets and the datapath start
=============================

The pin ``rst_n`` is asserted asynchronously and released through a two-register synchronizer in each domain, ``sync_core`` on ``clk_root``, ``sync_bb`` on ``clk_bb`` and ``sync_out`` on ``clk_out``.
The divider registers are reset from ``sync_core`` through two more ``clk_root`` registers without asynchronous reset, so the dividers stop and start on clock edges.
``div4`` takes this reset only on edges where ``div2`` is 0, like its toggle, so a ``frm_clk`` high phase is never cut to one core period.
The dividers reset to 0, so the divided clocks stop low while ``rst_n`` is low.
In test mode the synchronizer outputs are taken from ``rst_n`` directly.
The edge-by-edge release after the pin reset is given in *Copper-DFE ports and registers*, section Resets.

No functional register has an asynchronous reset, so that every one can become a scan register. Registers that hold only data, such as capture words, operands, pipeline stages and results, have no reset, and the control registers have a synchronous one.
The AXI slave, the registers, the coefficient store and the dividers are reset only by the pin, so software can always clear a soft reset.
The datapath resets are synchronous and active high::

   bb_dp_rst    = sync_bb | CTRL.soft_rst_bb | CTRL.soft_rst_core
   bb_track_rst = sync_bb | CTRL.soft_rst_bb
   core_dp_rst  = clk_core register of (sync_core | sync_bb | CTRL.soft_rst_bb | CTRL.soft_rst_core)
   out_rst      = sync_out | clk_out register of (sync_bb | CTRL.soft_rst_out | CTRL.soft_rst_bb | CTRL.soft_rst_core)

``bb_dp_rst`` resets the second halfband, the carrier NCOs and gathers and any pending history write.
``bb_track_rst`` resets the search and the pilot loop.
``core_dp_rst`` resets the ADC capture, the mixer and its phase accumulator, the first halfband, the pair gather and the FIR engines.
During ``core_dp_rst`` the ADC capture register holds 0.
The IF word in use is not reset by a datapath reset, since it belongs to the registers or the loop.

The datapath starts at the clk_bb edge at which the last of these resets clears.
The ADC pair sampled by the capture register at the second ``clk_core`` edge after that edge is pair 0 (sample n = 0), with P[0] = 0, every filter history zero, the carrier NCO phases 0 and the history empty.
This edge is itself a ``clk_bb`` edge, so the core datapath's cycle count is even exactly on ``clk_bb`` edges, and the pair gather and FIR slot counter take their phase from it without a phase detector.
A lane's valid stays low after any reset behind it until its first FIR output is ready.

Crossings
=========

Every crossing is register to register, apart from the capturing register's own reset and enable and the following logic, and all are timed as synchronous crossings:

- the reset gate of ``ack_q`` (baseband), which the returned toggle ``coef_seen`` (core) passes from release 2.0,
- the gate of the first halfband pair by its valid in front of the second halfband,
- the ORs of baseband terms (``sync_bb``, the soft reset bits and the BIST's busy) in front of the ``core_dp_rst``, ``out_rst`` and ``u_mbist_core`` reset registers,
- the ``STATUS`` read mux, which the saturation flags pass,
- from release 2.2, the BIST collar's mux on the history write data, the start logic through which the BIST start and settings reach ``u_mbist_core``, and the mux in front of the history fail bits of ``MBIST_STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 10 34 40

   * - direction
     - what
     - form
   * - core to bb
     - first halfband pair y[2m], y[2m+1] and valid
     - pair register held for two core cycles, captured on a ``clk_bb`` edge
   * - bb to core
     - IF frequency word
     - one core capture register, used by the accumulator on the next cycle
   * - bb to core
     - history word (256 bits) and request toggle
     - held in bb for 8 bb cycles until core writes it in a free cycle
   * - bb to core
     - staged coefficient set and toggle, returned toggle
     - staged set unchanged until the core returns the toggle
   * - core to out
     - FIR results (2 x 32 bits) and toggles
     - held for 20 core cycles, captured on ``clk_out``
   * - core to bb
     - sticky saturation flags
     - read through ``STATUS``
   * - bb to core
     - sticky clear, soft reset bits
     - register outputs
   * - bb to out
     - lane enables and the output soft reset
     - register outputs

The divided clocks arrive about 100 ps after the core clock (see `Clock trees`_).
A path from core into a divided clock therefore has one core period plus the offset for setup, and is padded by the offset plus the 10 ps hold uncertainty.
A path from a divided clock into core has one core period less the offset, 813.8 - 100 - 24.4 = 689 ps (739.8 - 100 - 24.4 = 615 ps at the faster grade), less clock-to-output and setup.
Paths between ``clk_bb`` and ``clk_out`` see no offset and have one baseband period.
Holding a value longer than one cycle, as the pair, history and result registers do, is functional margin and needs no timing exception.

Floorplan
=========

This section gives the floorplan of releases 1.0 to 1.4.1.
Release 2.0 changes the outline, the macro places, the pins and the strap pitch, as `Release 2.0: compact outline`_ describes.

Outline
-------

The core is a rectangle twice as wide (east to west) as it is tall, sized from the synthesized cell and macro area at 53% utilization and fixed at RTL freeze.
The first estimate follows.

===================  ============  =====  ==========
macro                size (um)     count  area (um2)
===================  ============  =====  ==========
``fakeram_256x64``   16.72 x 42.0  4      2,809
``fakeram7_256x32``  8.36 x 42.0   1      351
``fakeram7_64x256``  33.25 x 46.8  2      3,112
``fakeram_32x46``    6.08 x 11.2   2      136
all macros                         9      6,408
===================  ============  =====  ==========

With about 5,600 um2 of cells (55,000 cells at about 0.10 um2 each), the total is about 12,000 um2.
At 53% that needs 22,640 um2, so the core is 212 x 106 um, of which the macros fill 28.5%.
The outline is recomputed from the first synthesized area and recorded in `Measured results`_.

Macros
------

Macro pins are all on the west edge at M4, so a macro in R0 faces west and one in MY faces east.
Every macro faces the logic that uses it.
A placement row narrower than 14 um beside a macro gets no tap cells, so every gap beside a macro is either at least 14 um wide or blocked for placement.

The search's five SRAMs stand in one row flush with the south edge in the western half, in pairs facing a 14 um channel, with the FFT datapath and the pilot loop above them.
The two history SRAMs stand in the eastern half, facing east toward their FIR engines, one flush with the north edge and one with the south edge.
Stacked in one column they would leave a gap of 106 - 2 x 46.8 = 12.4 um, so they stand side by side in x with a 14 um gap.
The coefficient SRAMs stand in the north-east and south-east corners, facing west toward their carriers.
Positions are lower-left corners in core coordinates before snapping to the placement grid.

========================  ===========  ======  ======
instance                  orientation  x (um)  y (um)
========================  ===========  ======  ======
``u_search.u_buffer0``    MY           2.00    0.00
``u_search.u_buffer1``    R0           32.72   0.00
``u_search.u_buffer2``    MY           51.44   0.00
``u_search.u_buffer3``    R0           82.16   0.00
``u_search.u_twiddle``    MY           100.88  0.00
``u_carrier0.u_history``  MY           106.00  59.20
``u_carrier1.u_history``  MY           153.25  0.00
``u_carrier0.u_coeffs``   R0           205.92  94.80
``u_carrier1.u_coeffs``   R0           205.92  0.00
========================  ===========  ======  ======

The twiddle SRAM ends the row at x = 109.2 and faces a 14 um channel east of it.
A 14 um channel between two facing 256x64 banks carries their 278 signals against nearly 900 vertical tracks on M3, M5 and M7, less the M5 straps.
Each history SRAM has 521 pins on its 46.8 um edge, against 975 M4 tracks.
The 2 um gaps between back-to-back banks and the strips beside the corner SRAMs are blocked for placement.

Logic
-----

The ADC capture registers stand in a column at the west edge beside their pins, with the clock muxes and dividers just inside it at the middle of the edge.
The IF mixer and first halfband fill the western third above the search row, the second halfband and carrier NCOs the middle, and the FIR engines and framer lanes the eastern third.
The AXI slave and registers sit at the north edge west of the north history SRAM, near their pins.
Carrier 0's FIR engine takes the north-east region east of its history SRAM, and carrier 1's the south-east region and the band between the history SRAMs, with the framer lanes at the middle of the east edge.
The floorplan leaves room at the macro pin edges for about 5,000 hold buffers on the 972 SRAM data, address and enable inputs.

Pins
----

=====  ======================================================================================  =====  =====================
edge   ports                                                                                   count  span and layer
=====  ======================================================================================  =====  =====================
west   ``clk_core``, ``rst_n``, ``scan_clk``, ``test_mode``, ``adc_sample0``, ``adc_sample1``  24     y = 44 to 80 um, M4
north  AXI4-Lite and ``axi_aclk``                                                              107    x = 20 to 100 um, M5
east   ``frm_data0``, ``frm_data1``, ``frm_valid0``, ``frm_valid1``, ``frm_clk``               67     y = 14 to 92 um, M4
south  ``scan_en``, ``scan_in``, ``scan_out``                                                  33     x = 112 to 150 um, M5
=====  ======================================================================================  =====  =====================

The west pins keep clear of the search row below y = 42 um, and the north pins keep clear of the north history SRAM.
Signals route on M1 to M7, and M8 and M9 carry power.

Power
=====

Rails run on M1 and M2 and straps on M5 and M6 across the core and over the macros, whose supply pins are on M4.
A mesh on M8 and M9 carries power from the block pins, which are the M9 straps.
M7 carries signals, and power only in the via stacks between M6 and M9.
The M8 straps stand in gaps between M6 pairs, so that no M8 strap takes the place of a via stack (see `Power grid`_).

The static IR drop limit is 3% of the supply per rail, 18.9 mV at 0.63 V.
The design is one flat level, so the whole limit belongs to it.
The plan shares it as about 6 mV each for the M8 and M9 mesh with its pins, the M5 and M6 straps with their via stacks, and the rails.
Each SRAM is taken at 3 mW (4.8 mA at 0.63 V), 27 mW for all nine, and the cells at the activity of the sustained workload.
The straps over each macro land on its M4 supply pins along its full height, so a macro's current does not crowd into one via stack.

Clock trees
===========

The core tree is built from the west root across the die.
The divided clocks pass the divider register and their mux before their trees, about 100 ps at the slow corner with SLVT or LVT cells, and their trees are built to the same depth after their muxes.
The trees are not padded to meet one another, because that would put the divider and mux into the core tree's length.
The divided clocks therefore arrive about 100 ps after the core clock in ``func``, and this offset is budgeted at the crossings.
In ``shift`` the scan clock enters all three muxes, so the three trees meet within the skew target.

======================================================  ======  ======================
quantity                                                limit   plan
======================================================  ======  ======================
core insertion delay                                    350 ps  320 ps or less
``clk_bb`` and ``clk_out`` insertion delay              420 ps  core plus about 100 ps
skew in each domain, and across all trees in ``shift``  80 ps   80 ps
port registers from their domain's mean arrival         30 ps   30 ps
forwarded clock from its domain's mean arrival          30 ps   30 ps
======================================================  ======  ======================

Because the divided insertion is the core insertion plus about 100 ps, the core tree must stay within 320 ps for the divided trees to meet 420 ps, and the core's own limit of 350 ps does not bind.
If the divider and mux measure longer than 100 ps, the core target shrinks by the difference.
With clock gates (release 1.2), a gate hangs on the tree so that its registers arrive with the free ones, and an SRAM's gate so that the SRAM's clock leads its domain's register mean by about 45 ps at SS, which takes hold buffers off its inputs, or by about 15 ps for the coefficient SRAMs, whose inputs are AXI ports held to the 30 ps bar (10 ps at both corners from release 1.3).
The lead is part of the domain's skew and stays within the 80 ps limit at both corners.
The port-skew bar on ASAP7 is 5% of the period or 30 ps, whichever is less, which is 30 ps in every domain.
The ADC capture registers, close to the root, must still arrive within 30 ps of the core clock's mean arrival.
``axi_aclk`` and ``frm_clk`` each leave through a clock buffer placed near their port and balanced as a sink of its domain's tree, and the targets script checks their offset.
The clock trees route on M5 and above with a non-default rule, and the macros' clock pins hang on the register trees behind their gates (see `Clock gating`_).

Budgets
=======

Ports
-----

Port budgets count from the mean clock arrival at the registers.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 34 30

   * - path
     - budget inside the block
     - after the 30 ps skew or offset
   * - ADC pin to capture register
     - 813.8 - 530 - 24.4 = 259 ps (739.8 - 530 - 24.4 = 185 ps)
     - see `ADC capture window`_, which also takes the OCV of both clock paths
   * - framer register to pin
     - 3255.2 - 1400 - 97.7 = 1,758 ps (2959.3 - 1400 - 97.7 = 1,462 ps)
     - 1,728 ps (1,432 ps)
   * - AXI input and output
     - 1627.6 - 800 - 48.8 = 779 ps (1479.6 - 800 - 48.8 = 631 ps)
     - 749 ps (601 ps)

Figures in brackets are those of the 1351.68 MHz grade.
The ADC input delay of 530 ps is the flight from the converter's retiming registers in the analog island across the die, which a faster clock does not shorten: it is 65% of the core period at 1228.8 MHz and 71.6% at 1351.68 MHz, and stays 530 ps at both grades (see `ADC capture window`_).
The framer and AXI budgets include the forwarded clock's offset from the domain's mean register arrival.

Core datapath
-------------

The NCO's phase accumulator closes one 24-bit add in one core cycle, 813.8 ps, and 739.82 ps at the faster grade.
The word in use is registered before the adder, the doubling is a shift, and the table lookup is pipelined after it.

Loop latency
------------

The bound is 96 core cycles from the ADC pin to the new word in use, for a step at any position in a window.
A step in the last sample of a window reaches the word in about 50 core cycles.

================================  ===========
stage                             core cycles
================================  ===========
ADC capture                       1
IF mixer                          5
first halfband                    8
pair gather                       2
second halfband                   12
pilot mixer and integrator        8
phase error                       6
loop filter                       6
crossing and use                  2
from the last sample of a window  50
================================  ===========

A step in sample j of an M-sample window waits for the rest of the window, 2(M-1-j) core cycles, so the worst case is 50 + 2(M-1), which is 80 at M = 16.
The window is capped at 16 samples for this reason, and 16 cycles of margin remain.

Reacquisition
-------------

The limit is 20 us from loss of lock to a settled loop in the drift workload.

=========================================================  ============
step                                                       time
=========================================================  ============
loss detection, 8 dumps of 16 samples at the reset values  0.21 us
search, start to handover                                  6.0 us
pull-in after handover, pilot within 0.3 MHz               3 us or less
total                                                      about 9.2 us
=========================================================  ============

A search that misses repeats in 6.0 us, so one miss still meets the limit (15.2 us) and two do not.
A loss of lock cannot restart a running search, and a start requested during a search is ignored.

SLVT share
----------

At most 32% of cells may be SLVT, about 17,600 of 55,000.
The core domain (ADC capture, mixer, first halfband and FIR engines) holds roughly half of the cells and every path at 1228.8 MHz.
Synthesis maps with LVT and RVT, and repair uses SLVT only on failing paths, mostly in the NCO add, the mixer's multipliers and the FIR's product sums.
The clock cells count toward the share, and hold buffers are RVT.

Speed grades
============

Release 1.3 signs off one layout at two speed grades.
The faster grade serves a converter at 2.70336 GS/s, so ``clk_core`` runs at 1351.68 MHz (44 x 30.72 MHz).
Its function in cycles is release 1.2's, with the same bench and test cases run at the faster period, and its outline, pins, pin order and view names are release 1.2's.

==============  ===========  =============  ==================  ==================
clock           1228.8 MHz   1351.68 MHz    setup uncertainty   hold uncertainty
==============  ===========  =============  ==================  ==================
``clk_core``    813.8 ps     739.82 ps      24.42 ps            10 ps
``clk_bb``      1627.6 ps    1479.64 ps     48.83 ps            10 ps
``clk_out``     3255.2 ps    2959.28 ps     97.66 ps            10 ps
``clk_scan``    10 ns        10 ns          300 ps              10 ps
==============  ===========  =============  ==================  ==================

The constraints hold the core period as one variable, 739.82 ps unless the sign-off configuration of the 1228.8 MHz grade sets 813.8 ps, and derive from it every figure that follows the period: the divided clocks, the scan ports' budget of a quarter of the core period and the reset pin's bound of one baseband period.
Two figures do not follow it.
The setup uncertainty of a clock is the larger of 3% of its period, rounded up to 0.01 ps, and the 1228.8 MHz grade's figure, which the specification's limits hold as the least allowed; it is therefore the same at both grades (3.3% of the faster periods).
The ADC budget stays 530 ps, and the AXI (0.80 ns) and framer (1.40 ns) budgets are absolute.
The layout is built at the faster grade; the 1228.8 MHz grade is the same layout timed at the longer period.

The targets of the requirements hold at both grades: setup and hold in both modes at SS and FF with OCV, skew 80 ps per domain over every sink, insertion 350 ps (core) and 420 ps (divided), at most 32% SLVT cells, at most 3% static IR drop, a loop latency of at most 96 core cycles, reacquisition within 20 us and one output per carrier every 20 core cycles.
The locked bench computes ``reacquire_us`` from cycles at 1228.8 MHz, so at the faster grade its figure overstates the real time by 10%; records give both.

ADC capture window
------------------

No stage can go ahead of the ADC capture registers, so the ADC path is the first closure item at the faster grade.
Its window inside the block is 739.82 - 530 = 209.8 ps (283.8 ps at 1228.8 MHz), and it must hold the setup uncertainty, the capture register's setup and hold times, the OCV on both clock paths and the spread of the input path between SS and FF.
The ADC data may change right at the converter's edge, because its minimum flight time is not documented, so the minimum input delay is 0.
Both delays count from the ``clk_core`` reference pin that sign-off takes at the mean register arrival, late at SS and early at FF, while the capture register's own clock is taken early at SS and late at FF.
With ``C_SS`` the reference pin's late arrival less the capture clock's early arrival at SS, and ``C_FF`` the capture clock's late arrival less the reference pin's early arrival at FF, the input path ``d`` must meet

- setup at SS: ``d_SS <= 209.8 - 24.4 (setup uncertainty) - 14.9 (setup time of SDFHx1) - C_SS = 170.5 - C_SS``
- hold at FF: ``d_FF >= 10 (hold uncertainty) + 8.2 (hold time of SDFHx1) + C_FF = 18.2 + C_FF``

``C_SS`` and ``C_FF`` hold the 5% OCV on both clock paths (about 24 ps of 480 ps at SS, 15 ps of 310 ps at FF) and the capture clock's offset from the reference pin.
In run r14, sign-off's worst ADC path (``adc_sample1[7]``) has the reference pin at 263.9 ps late and the capture clock at 218.7 ps early, so ``C_SS`` = 45.2 ps, of which 21 ps is the capture clock ahead of the reference pin, and ``C_FF`` = 18.9 ps.
Its input path is 184.2 ps at SS and 76.2 ps at FF: the port wire, the input buffer and the AND gate of the capture registers' synchronous reset (52.1 ps at SS, 22.7 ps at FF), and four hold cells (132.1 ps at SS, 53.5 ps at FF).
The two formulas give -58.9 ps of setup and +39.1 ps of hold, against sign-off's -58.9 and +38.4 ps.

Logic cells take about 2.2 times as long at SS as at FF (1.97 for the cells and 1.05 / 0.95 for the derates), and r14's hold cells 2.5 times (33 ps at SS and 12.5 ps at FF each).
Hold needs 18.2 + 18.9 + 8 (the layout's hold margin) - 22.7 = 22.4 ps of padding at FF on r14's clock, which is two hold cells.

==============================================================  ===========  ===========  ===========  ===========
case                                                            hold cells   input at FF  input at SS  setup slack
==============================================================  ===========  ===========  ===========  ===========
run r14, as built                                               4            76.2 ps      184.2 ps     -58.9 ps
r14's clock, padding for an 8 ps hold margin                    2            47.7 ps      118 ps       about +7 ps
capture clock 18 ps further ahead, at the 30 ps bar             1            35.2 ps      85 ps        about +22 ps
==============================================================  ===========  ===========  ===========  ===========

The window holds the path, though with little to spare, provided the hold padding is what the routed parasitics need and no more.
In r14 an earlier stage's hold repair had sized the padding on estimated parasitics, and at 1228.8 MHz the window (283.8 ps) had room for it.
Once hold binds, moving the capture clock later by ``x`` at SS gains ``x`` of setup but raises the hold need at FF by about 0.68 ``x``, which the hold cells pay 2.5 times at SS, so it costs about 0.7 ``x`` net; a lead gains as much, in whole hold cells, until no hold cell is left.

The window is met by these means, in order:

1. Hold padding sized on the routed parasitics: at global route and again in the ECO stage on the routed database, the hold cells on every path that fails setup are taken out before the repairs, and hold repair then puts back only what those parasitics need, within the setup slack.
2. The capture registers' clock inside the 30 ps port-skew bar at every corner, and never later than in r14. A further lead, up to the bar, is the next means if the first layout leaves the ADC paths under +5 ps at SS.
   The first layout at the faster grade (run r15) left them at +2.0 ps, so the clock tree stage gives the capture registers a leaf of their own, hung on the tree net that brings it nearest a lead of 20 ps on the core register mean at SS; the tree's taps gave 12.1 ps at SS and 7.9 ps at FF, and the ADC paths +7.9 ps (run r16).
3. The shortest input path: the capture column at the ADC pins (unchanged), with the input buffer and the reset gate as its only cells.
4. A capture register with a smaller hold time is not needed: SDFHx1's 8.2 ps at FF is less than one hold cell.

If these cannot hold the path, the faster grade is not feasible as planned, and the ADC path stays open with its figure.

Baseline at the faster grade
----------------------------

Run r14 times release 1.2's final database (run r13) with the faster grade's constraints, nothing else changed, on the sign-off parasitics, in both modes at SS, TT and FF.
Hold, the crossings, the clock gate enables, the SRAM inputs, the AXI and framer ports and all of ``shift`` pass; every failing end is a setup end in ``func`` at SS, 224 of 22,236, with a worst slack of -101.3 ps and a total of -6,740.3 ps (the sign-off command's timing, grouped by ``scripts/failing_classes.py``).

============  ==================  =====  =========  ==========  =====================================================================
capture       class               ends   worst      total       units and cause
============  ==================  =====  =========  ==========  =====================================================================
``clk_core``  ADC pin to capture  20     -58.9 ps   -875.5 ps   ``u_adc_capture``; four hold cells of 132.1 ps at SS with 38.4 ps of hold to spare at FF
``clk_core``  register            136    -59.1 ps   -2,993.6    ``u_carrier1`` 61 and ``u_carrier0`` 48 (FIR product pair, quad and word sums, products), ``u_if_mixer`` 17 (phase to sine table), ``u_halfband1`` 10 (folded sums)
``clk_bb``    register            68     -101.3 ps  -2,871.2    ``u_search`` 36 (butterfly products behind the product select), carriers 18 (NCO table by sample products, the carrier NCOs' phase accumulators), ``u_pilot_loop`` 10 (table by sample products), ``u_halfband2`` 4
============  ==================  =====  =========  ==========  =====================================================================

The failing register paths are logic, 30 to 45 cells deep (adders and multipliers in RVT and LVT cells), and none is set by a long wire, a clock gate or a crossing.

Closure plan
------------

The estimate of what closes each class, from r14, made before the first layout with changes:

==========================  =========================================================================================  ========================
class                       means                                                                                      expected
==========================  =========================================================================================  ========================
ADC pin to capture          hold cells re-sized on routed parasitics (`ADC capture window`_)                           +5 to +10 ps
register, ``clk_core``      synthesis and the layout's repairs at 739.82 ps: threshold swap to SLVT and sizing         met
register, ``clk_bb``        the same                                                                                   met
enables, crossings, hold    unchanged; hold is re-read at both grades                                                  met
RTL                         none called for by r14                                                                     no change
==========================  =========================================================================================  ========================

Threshold swap comes first because the layout uses 6.4% SLVT cells (r13) against the cap of 32%.
The failing register paths are 204 ends in eight units, so the share is expected to rise to about 10 to 12%, and leakage, 1.24 mW in r13, by up to 0.5 mW, which counts against the power goal.
Placement keeps release 1.2's floorplan, pins and regions, since no failing class is a long wire: the worst paths are logic (products and adds) or hold cells.
The RTL changes only where a report shows that the layout cannot close a path; a stage may then change a latency only where *Copper-DFE ports and registers* leaves it free, the NCO's 24-bit accumulator closes in one core cycle or is split with its carry registered and both halves realigned, and the loop latency stays within 96 core cycles (80 now).

SRAM clock leads at the faster grade
------------------------------------

A lead ``L`` of an SRAM's clock on its domain's register mean at SS costs ``L`` of setup on the paths into the SRAM and gains as much on those out of it, and takes about 0.65 ``L`` off the hold need at FF on each of its inputs, roughly one BUFx2 hold cell (12 ps at FF) for every 18 ps of lead.
It is part of the domain's skew over every sink, which is limited to 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 16 10

   * - SRAMs
     - setup into them at SS, r14
     - lead in r13 (aim)
     - domain skew in r13
     - aim in 1.3
   * - search buffers and twiddle (``clk_bb``)
     - +640.7 to +653.5, +268.2 ps
     - 36 to 49 ps (45)
     - 76.3 ps
     - 45 ps
   * - history (``clk_core``)
     - +82.1 and +107.0 ps
     - 26.2 and 29.9 ps (45)
     - 41.5 ps
     - 50 ps
   * - coefficient (``clk_bb``, AXI ports)
     - +81.5 and +96.5 ps
     - 23.7 and 27.0 ps (15)
     - port-skew bar 30 ps
     - 10 ps

- The search SRAMs are bound by the skew limit: their lead makes up most of the ``clk_bb`` skew (76.3 of 80 ps), so their aim stays 45 ps although setup could afford more.
- The history SRAMs reached only 26 to 30 ps of their 45 ps aim, while their data inputs carry 967 of the 983 hold cells on SRAM inputs (687 and 280, r13), so their aim rises to 50 ps.
  The core skew of 41.5 ps in r13 puts the latest core sink about 12 ps after the mean, and the tree has overshot an aim by up to 12 ps (the coefficient SRAMs), so a lead of 50 ps keeps the core skew under 50 + 12 + 12 = 74 ps; an aim of 60 ps could reach 84 ps and break the limit.
  A lead raised by about 20 ps costs as much setup on the history inputs (82.1 ps to spare at the faster grade) and on the history gates' enable checks (+44.6 ps in r14), and as much hold on the SRAMs' outputs, which hold repair pays for; it takes about 13 ps of hold need at FF off each data input.
- The coefficient SRAMs end AXI input paths, whose clock must stay within the 30 ps port-skew bar of the mean at every corner.
  With an aim of 15 ps the tree overshot to 24 to 27 ps at SS (r13), and to 31.3 ps at FF in r17, where the gate had been hung by the slow corner alone and routing added about 10 ps; so their gates are hung by the worst corner, and their aim falls to 10 ps, which keeps the overshoot seen so far (up to 16 ps) inside the bar.
  The bar covers the registers and SRAM clock pins on port paths, as sign-off measures it; the coefficient gates, whose enables come from the AXI pins, clock a few ps ahead of their SRAMs, and their enables are timed by the clock gating checks (+57.0 ps at SS in r14).

Measured in r18: the search SRAMs led by 31 to 52 ps at SS with a ``clk_bb`` skew of 73.7 ps, the coefficient SRAMs by 7.0 and 4.9 ps at SS and 14.4 and 0.3 ps at FF, and the history SRAMs by 35.8 and 28.5 ps at SS against their aim of 50 ps, the second carrier's no more than in r13 because the nearest tap gave no more.
The hold cells on SRAM inputs rose from 983 to 1,249, not fell: in shift at FF the core tree ends 7.3 ps later against ``clk_bb`` than in r13, and the second carrier's history word gate, on ``clk_bb``, was hung 7.7 ps earlier, so that carrier's history data inputs took 605 cells against 280, while the first carrier's took 549 against 687 on its 13.8 ps of added lead (``make sram_hold_paths``; *Release 1.3*, section SRAM clock leads and hold cells).
A lead on an SRAM saves hold cells only together with its launching registers' clock, which no stage aligns with it.

Power goals
-----------

Power has no limit in the requirements; the release sets its own goals in the sign-off configurations.
At 1228.8 MHz the goal stays release 1.2's, at most 57.2 mW on the sustained workload.
At 1351.68 MHz it is release 1.2's goal at the same dynamic energy per sample, with the SRAMs' sign-off power and the leakage held fixed: of the 57.2 mW, the 27 mW that sign-off adds for the nine SRAMs and the 1.24 mW of leakage (r13) do not scale with the clock, so (57.2 - 27 - 1.24) x 1.1 + 28.24 = 60.1 mW.
Leakage that threshold swap adds counts against it.
From r13's 53.20 mW, the faster grade is expected at about (53.20 - 28.24) x 1.1 + 28.24 = 55.7 mW plus the added leakage and the dynamic power of the cells that repair adds, about 56.5 mW, and the 1228.8 MHz grade on the same layout at about 54 mW.
Each grade's sign-off runs the bench at its own core period, so the power check sees ``clk_bb`` at that grade's period; the drift run's power is reported beside each as a figure.

Size
====

The first estimate is given by unit, beside the first synthesis count of each unit.
The unit counts come from a synthesis that kept the units apart, at 65 taps (run r01); the flow's flat netlist at that size had 52,130 cells.

=============================  =========  ================
unit                           estimate   first synthesis
=============================  =========  ================
ADC capture                    300        63
IF mixer with NCO              7,000      3,348
first halfband                 6,000      4,328
second halfband                5,000      4,082
acquisition search             10,000     9,382
pilot loop                     3,500      4,485
carrier decimators             2 x 9,500  11,884 and 12,003
FIR read registers             1,000      in the carriers
AXI4-Lite slave and registers  2,500      1,949
framer lanes                   800        215
clocks and resets              100        33
total                          55,200     51,806
spare cells (release 1.4)      none       656 with ties, a provision
=============================  =========  ================

The mixer and halfbands came out at about half their estimates, because their constant multipliers map to few adders, and the carriers at a quarter above theirs, mostly in the NCO's four 16 x 12 multipliers and the FIR's coefficient selection.
``FIR_TAPS`` was then set to 69, the end of the accepted range nearest the planned size, and the flat netlist has 53,054 cells (run r07), about 4% under the planned 55,000.

With 8 products per cycle fixed, ``FIR_TAPS`` changes only the coefficient registers (6 bits per tap in the active and staged sets), about 150 cells per carrier over the range 57 to 69.
It cannot move the count by much, so an estimate that proves wrong is corrected in this table rather than by the tap count.
The layout adds about 5,000 hold buffers on the SRAM inputs and more on the crossings into the divided clocks.

Release 1.2's clock gates replaced the enable multiplexers of the gated registers: synthesis gave 52,744 cells for release 1.1's RTL (run r11) and 48,237 with the gates (run r13), 4,507 fewer, of which 3,470 are the multiplexers, one for each gated register; the other 1,037 were not traced cell by cell.
The planned size of the gated design is therefore corrected to about 50,500 cells (55,000 less 4,507), and is neither padded back nor cut further.
The spare cells of release 1.4 (see `Spare cells`_) stand on their own row and are not counted in the planned size.

Spare cells
===========

Release 1.4 is release 1.3 with spare cells in the base layers, so that a fault found after the base masks are made can be fixed in metal.
The RTL, the function in cycles, the outline, the pins and their order and the view names are release 1.3's.
Spare cells are a provision for fixes, like the tap and fill cells, and not part of the function: the size table lists them on a row of their own, and the planned size of about 50,500 cells is not changed by them.

Mix
---

The mix follows from the fixes that this design is likely to need after the base masks: an inverted or extra term in a control decode, a synchronous reset or enable in front of a register, a bit of a compare or count, and a delay for hold on a crossing.
Every cluster holds the same fourteen cells and two tie cells.

===========================  =====  ================================================================================
master                       count  fix that it serves
===========================  =====  ================================================================================
``INVx2_ASAP7_75t_R``        2      an inverted term or reset polarity, the select of the multiplexer below
``BUFx2_ASAP7_75t_R``        2      a hold delay on a crossing (the hold cells' own master) or a repeater on a new wire
``NAND2x1_ASAP7_75t_R``      1      an extra term in a decode
``NOR2x1_ASAP7_75t_R``       1      a synchronous reset on an inverted data term
``AND2x2_ASAP7_75t_R``       1      a synchronous reset or an enable in front of a data pin
``OR2x2_ASAP7_75t_R``        1      a synchronous set, or a wider decode
``AOI21x1_ASAP7_75t_R``      1      a reset and an enable in one gate
``OAI21x1_ASAP7_75t_R``      1      a reset and an enable in one gate, other polarity
``XOR2x1_ASAP7_75t_R``       1      a bit of a compare or a count, a conditional inversion
``XNOR2x1_ASAP7_75t_R``      1      an equality bit of a compare
``AO22x1_ASAP7_75t_R``       1      a two-input multiplexer with one of the inverters, since the kit has no mux cell
``SDFHx1_ASAP7_75t_R``       1      a fix that needs state, in the design's own scan flip-flop
``TIELOx1_ASAP7_75t_R``      2      the ties of the cluster's inputs
===========================  =====  ================================================================================

All are RVT, the threshold of most of the logic and of the flip-flops, so the SLVT share falls slightly and the spares add little leakage.

Count and spread
----------------

The clusters hold about 1% of the layout's standard cells, so that every logic cell has a cluster within 20 um.
On r18's placeable core (about 20,000 um2), a hexagonal lattice needs about 37 points to come within 20 um of every point, and 25 points reach only about 25 um.
The spare stage finds the clusters' places from the legalized placement itself:

1. One cluster in each macro pin channel: the two 14 um channels between the search SRAM pairs (buffer 1 abuts buffer 2, and the twiddle SRAM abuts buffer 3, so there are two channels between search SRAMs, not three), and the channels of the history SRAMs and their coefficient SRAMs.
2. Points on a hexagonal lattice with 28 um between neighbours and rows 24.2 um apart (16.2 um from any point of an unbounded plane to the nearest), the first row half a row inside the core.
3. A lattice point on an SRAM or its halo, or in a keep-out, moves to the nearest free place within 14 um, or is dropped, and so is a point within 14 um of a channel cluster.
4. While a logic cell lies more than 18 um from every cluster, a cluster is added at the free place nearest the farthest such cell. The 2 um left under the bound are for legalization, which moves the spares and their neighbours.
5. A cluster whose cells all have another cluster within 18 um is dropped, fewest cells first, while any is left.

A lattice built for 20 um (34 um between neighbours) leaves points 19.8 um from every cluster even in the open core, so step 4 then fires in nearly every triangle of the lattice and gives about 56 clusters, against 41 with the closer lattice.
On the placement of release 1.3's netlist the stage gives 41 clusters (574 spare cells and 82 tie cells, 1.0% of the layout's standard cells) with the worst logic cell 18.2 um from its nearest cluster.

The distance is taken from a cell's centre to the mean of its cluster's cell centres.
The placement check reports the worst distance from a logic cell to its nearest cluster, and fails above 20 um.

Keep-outs
---------

The ADC capture column and the clock root on the west edge keep their thin hold and setup margins, so no cluster is placed within 10 um of the bounding box of the ADC capture registers, nor within 12 um east and 10 um north or south of the ``clk_core`` pin.
Cells there reach a cluster just outside the keep-out within the bound.

Connection
----------

Each cluster's first tie cell holds the inputs of its inverters, buffers, two-input AND, OR, NAND and NOR gates and its AOI, and the second those of the OAI, XOR, XNOR and AO22 cells and of the flip-flop, fifteen inputs each.
Outputs are left open.
Spare gates and tie cells are marked dont_touch, so sizing, buffering and removal leave them alone.
The spare flip-flop has its clock, data, scan enable and scan input tied, and is on no scan chain and in no clock tree.
It is not dont_touch, because a dont_touch flip-flop stops the clock tree builder.

Stage
-----

The spares are placed after scan stitching and before detailed placement, so the stitcher never sees a spare flip-flop and the chains keep release 1.3's lengths, which the floorplan check compares with a listing of release 1.3's chains.
Detailed placement legalizes them with the rest, and fill after routing is unchanged.
The spare stage writes the number of spares placed by master, and the clock tree, detailed routing and final stages each count the spares again and stop on any difference.
The early sign-off run, the placement and floorplan checks and the equivalence check in CI run on the spare stage's database.

Using a spare
-------------

A gate-only fix is preferred.
A fix that uses a spare gate changes only the metal and via layers of the nets that it touches, and can keep the clock trees unchanged.
A fix that uses a spare flip-flop connects its clock to a tree leaf, so it adds a sink that the ``[frozen]`` clock tree check must list under ``except`` with its reason, changes that leaf's wiring on M5 to M7, where the trees run, and moves the skew of the leaf's sinks, which must be checked again.

Engineering change: PILOT_POWER
===============================

Release 1.1 adds ``PILOT_POWER`` as a functional ECO on the final database of release 1.0 (run r07, commit 06be28e).
The RTL, scripts and bench of release 1.0 are not changed, so ``make`` still rebuilds its database exactly.
The RTL, bench and model changes are patches in ``eco/pilot_power/``, which ``make eco_source`` applies to a copy of the sources under the build folder.
The ECO itself is the flow stage ``flow/eco_pilot_power.tcl``, run on the release 1.0 database after its last stage.
This section describes release 1.1 as commit c01600b builds it. From release 1.2 the patches are folded into the sources, and the patches, the ECO stage and its sign-off configuration are no longer at the head.

Logic
-----

The patched RTL adds the flag ``power_loaded`` and the output ``pilot_power`` to ``pilot_loop``, maps ``pilot_power`` at 0x03C in ``axi_regs``, and counts 0x03C as mapped for reads and writes.
In the netlist this changes the next state of four groups of registers, and the ECO adds gates in front of them instead of resynthesizing the block:

=====================================  ============================================================================  ==========================
register                               next state in release 1.1                                                     gates added
=====================================  ============================================================================  ==========================
``u_pilot_loop.power_loaded`` (new)    0 in ``bb_track_rst``, else set by ``error_valid``                            a scan flip-flop, three gates
``u_axi_regs.rdata_q[31:0]``           release 1.0's next state, or ``power[i]`` for a register read of 0x03C        an inverter and an AND-OR
                                       with ``power_loaded`` set and ``bb_track_rst`` clear                          per bit, a shared select
``u_axi_regs.rresp_q[1]``              release 1.0's next state, cleared for a register read of 0x03C                one gate
``u_axi_regs.bresp_q[1]``              release 1.0's next state, cleared for a write of 0x03C                        one gate
=====================================  ============================================================================  ==========================

Release 1.0 answers a read of 0x03C with 0 and SLVERR and a write with SLVERR, so the new terms only set a data bit or clear the error bit in exactly the cases where the address is 0x03C.
The select of a read is ``ar_held``, the address decode and ``read_state`` other than READ_FIRST, as in the RTL, in which the coefficient word's second cycle takes priority over a register read.
The address decodes (12 bits each for reads and writes), the select and its buffers bring the estimate to about 90 new cells, of which 64 are the per-bit inverters and AND-ORs.

The new flag is a flip-flop because no register of release 1.0 tells whether a dump has reached the power register since the reset.
It is a scan register like every functional register, and it joins the scan chain of ``error_valid`` right after it, so that chain grows by one register and keeps its order otherwise.

Layout
------

The final database of release 1.0 is filled to the last site and has no spare cells, so a metal-only change is not possible.
The ECO stage finds each object by its name in the database and then:

* removes only filler and decap cells, and only from the sites that the new cells take;
* places each new cell next to its load (the inverters beside the power registers, the AND-ORs beside the ``rdata_q`` registers, the decodes beside the address registers), with every release 1.0 cell locked where it is;
* times every register input on a touched net at both corners in both modes, and stops on a negative slack rather than move or size a release 1.0 cell;
* routes again only the nets whose pins changed, with the global and detailed router in incremental mode, and fills the remaining gaps again.

Proof
-----

The ECO's netlist is compared with the patched RTL synthesized alone, and with the patched RTL itself.
That synthesis is built like release 1.0's wherever the text is the same, from the choices that release 1.0's synthesis reports, so that the unchanged logic keeps its structure.
The operators whose results reach the power register do not follow those choices, since the change makes that register readable, and synthesis builds the two derotation multipliers of the pilot loop in another structure than the ECO keeps.
The sign-off equivalence check does not decide that pair of multipliers, so the ECO's netlist is also proved equal to the synthesized netlist by the project's own equivalence run, register by register, in functional mode.
A copy of the ECO stage with one read data bit crossed must fail both.

Frozen items
------------

The sign-off configuration ``signoff/copper_dfe_pilot_power.toml`` compares the ECO's final database with release 1.0's.

==============  ========  ===========================================================================================
item            kept      reason
==============  ========  ===========================================================================================
ports           yes       the change adds no port
pins            yes       no pin shape moves
pin_order       yes       no pin moves
outline         yes       die and core are fixed
placement       yes       every release 1.0 logic cell stays where it is, and the check does not count filler or decap cells
clock_tree      yes       the tree is not rebuilt, and the new flag's sink is excepted
netlist         no        the change adds logic
logic           no        the change adds logic, which the equivalence checks judge instead
base_layers     no        new cells replace fill, so the base layers change
==============  ========  ===========================================================================================

Its own targets are goals on the frozen figures, from the estimate above, written before the first ECO run:

=================  =====  ===============================================================================
figure             goal   estimate
=================  =====  ===============================================================================
``cells_added``    250    about 90 logic cells, and fill cells for the gaps that they leave
``cells_removed``  200    one or two filler or decap cells for each new cell
``cells_moved``    0      every release 1.0 cell locked
``cells_resized``  10     a driver of a touched net that repair sizes up
``nets_rerouted``  250    about 190 nets whose pins change, and neighbours that the router must move
=================  =====  ===============================================================================

Engineering change: coefficient read fix
========================================

Release 1.4.1 fixes the one functional fault carried since release 1.1, as a metal-only ECO on release 1.4's final database.
Release 1.4's RTL and scripts stay as they are, so ``make`` still rebuilds its database exactly.
The RTL change is the patch ``eco/coef_read_fix/rtl.patch``, which make applies to a copy of the sources under the build folder.
This section describes release 1.4.1 as it builds from commit a8db29c; the head keeps the patch as ``ref/release_1.4.1/rtl.patch``, and release 2.0 has the fix in its RTL (`Release 2.0: compact outline`_).

Fault and fix
-------------

``ack_q`` in each carrier's coefficient control has no reset.
After power-up it can differ from ``staged_toggle``, so ``coef_loading`` reads 1 although no set load runs, and a coefficient read handshaken at e9, the earliest edge, waits one cycle and raises ``axi_rvalid`` at A+2, or leaves ``axi_arready`` unknown in a four-state simulation.
Release 1.4.1 gives ``ack_q`` a synchronous reset to 0 on ``coef_rst``.
``coef_rst`` is the baseband pin reset (``sync_bb``) alone.
The soft resets do not reach it, and they reload ``coef_seen`` from ``staged_toggle_q``, so ``ack_q`` follows within two baseband cycles and stays in step with ``staged_toggle``.
No cycle that the locked bench checks changes.

In the netlist, the data pin of each carrier's ``ack_q`` is driven by the last hold cell of the ``coef_seen`` crossing.
That pin carries ``coef_seen`` in its true polarity, and leaves of the inverted ``sync_bb`` reset run within a micron of each ``ack_q``.
So the ECO puts one spare AND2 of the nearest cluster between the last hold cell's net and the data pin, with the nearest leaf of the inverted reset on its other input.
A NOR2 on the inverted data term would skip the crossing's hold cells (about 62 ps at FF, against about 35 ps of hold slack), so it is not used.
The scan connection of ``ack_q`` does not change.
The path from ``coef_seen`` (core) into ``ack_q`` (baseband) had 489 ps of setup slack at SS in release 1.2 and about 415 ps at 1351.68 MHz, and the gate adds to its hold margin, so no repair is expected.
Any hold or slew repair that the new wires need is made with spare buffers.

Held masks
----------

The ECO adds, removes, moves and resizes no cell, fill included, and aims to change only M1 to M4 and V1 to V3.
The release 1.1 ECO stage cannot do that, since it destroys and routes again every net whose pins change on M2 to M7, and the router then also moves neighbouring wires and the clock trunks on M5 to M7.
So the change is routed in a separate session that reads release 1.4's final DEF:

1. The connections are changed by query: the data pin leaves the hold cell's net for the spare's output, the hold cell's net gains the spare's input, and the spare's inputs leave their tie net.
2. Every unchanged net is made special, with its wires as special wires, so the router treats them as fixed shapes.
3. The nets whose pins changed lose their wires and are routed with M4 as the top layer. The reset leaf keeps its wires wherever they reach M5 or above, and takes a branch to the spare's input; a leaf whose wires lie on M1 to M4 alone is routed again whole within those layers, since that changes no mask that is not already changing.
4. The session's router markers are sorted: those of a leaf's held wires on the pins that left it for the session are of the session alone, and any other fails it. A branch that leaves a marker against a held net, which the router cannot move, is routed again in a new session from the leaf's next pin by distance.
5. The connections and the new wiring are spliced into a copy of release 1.4's final DEF, which becomes release 1.4.1's, and the sign-off LVS, DRC and routing checks judge the result.

The masks that change are counted from the difference of the two DEF files by layer, with the nets whose wires changed, and the count fails if a clock net's wires changed on any layer.
A mask outside M1 to M4 and V1 to V3 that still changes is named in the record with its reason.

Frozen items
------------

Each grade's sign-off configuration compares release 1.4.1's final layout with release 1.4's final DEF.

==============  ========  ===========================================================================================
item            kept      reason
==============  ========  ===========================================================================================
ports           yes       the change adds no port
base_layers     yes       the same cells in the same places, fill included: a metal-only change
clock_tree      yes       no clock cell, wire or sink changes, since the fix uses gates only
pins            yes       no pin shape moves
pin_order       yes       no pin moves
outline         yes       die and core are fixed
layers          M5 to M9  the clock trunks, the upper signal layers and the grid, with vias V4 to V8
netlist         no        the spares are connected
logic           no        the fix changes the next state of two registers, which the equivalence checks judge
==============  ========  ===========================================================================================

Its own targets are goals on the frozen figures, written before the first ECO run:

==================  =====  ===============================================================================
figure              goal   estimate
==================  =====  ===============================================================================
``cells_added``     0      a metal-only change
``cells_removed``   0      a metal-only change
``cells_moved``     0      a metal-only change
``cells_resized``   0      a metal-only change
``nets_rerouted``   8      four nets per carrier (the data pin, the hold cell's net, the reset leaf, the tie net); the AND2 adds delay, so no hold buffer is expected
==================  =====  ===============================================================================

Proof and tests
---------------

The ECO netlist is compared by the sign-off equivalence check with the patched RTL synthesized by the project's synthesis script.
The RTL equivalence with release 1.1 stays in CI for every unit of release 1.4; for release 1.4.1 the carriers' coefficient control leaves it, since ``ack_q`` now has a reset.
The locked bench passes on release 1.4.1 unchanged at both grades.
The unit bench ``coef_first_read`` passes on the patched RTL and fails on release 1.4's, where it stays in the pending list.
On the flat netlist the bench's force on ``u_carrier0.staged_toggle`` has no scope, so its netlist form sets ``staged_toggle`` of both carriers to 1 by a scan load with ``rst_n`` held low, keeps ``rst_n`` low while ``test_mode`` returns to 0, and then releases it and reads at the earliest edge.
A pin reset taken with the clocks running would not serve, because ``clk_bb`` then gets one edge with ``coef_rst`` high, which clears ``staged_toggle`` and brings ``ack_q`` into step on release 1.4 too.
It must fail on release 1.4's netlist and pass on release 1.4.1's.
A four-state run on RTL reads a coefficient word at the earliest edge after power-up and checks that ``axi_arready``, ``axi_rvalid`` and ``axi_rresp`` are known and that ``axi_rvalid`` rises at A+1.
Since the SRAM contents are unknown until written, ``axi_rdata`` is checked on a read at the earliest edge after a later pin reset, of a word written before it.
The run also reads a coefficient word in the first cycle after each soft reset.
It must fail on release 1.4's RTL and pass on release 1.4.1's.

Release 2.0: compact outline
============================

The terminal carries four receivers, so the chip places this block four times.
Release 2.0 is release 1.4.1's function in a smaller outline: the same ports in the same order on the same edges, both speed grades and every target under the requirements' Targets heading.
It is a new hard macro, not a drop-in, so the chip takes its new LEF and pin positions.
Releases 1.4 and 1.4.1 build from commit a8db29c.

Derivative outline
------------------

The requirements fix the outline from a starting utilization of 53%.
Release 2.0 changes that one rule of the specification, for the derivative alone: its outline is sized from 65% of the cell and macro area that fixed release 1.0's outline, 14,220 um2 (53% of release 1.0's core of 232.20 x 115.56 um).
The growth by whole rows described at the end of this section is part of the same change.
Releases 1.0 to 1.4.1 keep the 53% rule, and every target under the requirements' Targets heading holds for release 2.0.
14,220 / 0.65 = 21,877 um2, and the smallest core on whole rows at or above it, within a 2:1 die, has 387 rows:

===========================================  ===============  ==========  ============
item                                         size (um)        area (um2)  share of 1.4
===========================================  ===============  ==========  ============
die                                          211.14 x 105.57  22,290      82%
core                                         210.06 x 104.49  21,949      82%
rows after the halos (387 rows, 996 pieces)                   14,349      75%
===========================================  ===============  ==========  ============

Across the four receivers the smaller die saves about 19,700 um2.

The project's checks measure utilization as the area of every instance but fill and decap cells, that is standard cells, spares, tap cells and SRAMs, over the core.
The synthesized netlist of release 2.0 (7,378.5 um2 of cells and 6,408.5 um2 of SRAMs) starts at 62.8% of this core, against 51.4% of release 1.4's.
On the trial layout (run r22) the figure was 67.7% after detailed placement, 70.3% after global routing and hold repair, and 69.3% on the final layout, where release 1.4's was 56.8% (r20).
Beside the SRAMs the cells fill 61% of the rows left after the 2 um halos, against 45.5% in release 1.4.

The bound that the targets script and the floorplan check allow is derived from the rows.
At the trial's global route, after the tree and hold repair, the rows held 62.9% of cells and taps with no overflow, and every repair cell was legalized.
Three points above that are kept for the growth between layouts of one netlist (168 um2, 1.2% of the rows, over release 1.4's last three) and for the ECO stage's hold repair, so the rows may be 66% full.
66% of the 14,349 um2 of rows, with the 6,408.5 um2 of SRAMs, is 15,879 um2, which is 72.3% of the core.
The checks therefore allow 40% to 72%.

Global placement may not use the rows inside the four pin channels (1,911 um2 of the channels' 2,488 um2, whose edges are halo), so it sees about 12,440 um2 of rows.
The cells after scan swap (about 7,710 um2) fill 62% of that, so release 1.4's density of 0.62 leaves the placer no room to spread.
The placement density is 0.72, which lets a bin rise 10 points above the average for the cells that the tree and repair add later.

The die may grow by whole rows to at most 394 rows (214.92 x 107.46 um, 23,095 um2) only where a run record shows a cause that no floorplan or setting removes.
The trial on 387 rows showed none: the global route had no overflow (16.1% of the resources used) and the setup slack at SS after repair was +1.2 ps, so the outline is fixed at 387 rows.
The locked goal bounds the die area from above only, so the floorplan check holds the die at exactly 211.14 x 105.57 um in releases 2.0 and 2.1, and at the outline of `Release 2.2 outline`_ from release 2.2.

Macro places
------------

The macros keep their rules: pins on one vertical edge at M4, facing the logic that uses them, every gap beside a macro at least 14 um wide or blocked, 2 um halos.
The search row is release 1.4's, flush with the south edge from the west core edge, and ends at x = 103.78 um, short of the middle at 105.57 um.
The two history SRAMs cannot share a column, since 104.49 - 2 x 46.8 = 10.9 um is under 14 um, so they stay offset in x.

In release 1.4 both history SRAMs faced east, so the second carrier's FIR engine had only a 27 um strip east of its SRAM and spread to both sides of it (north east and south middle).
In release 2.0 each carrier has one region:

- Carrier 0's history SRAM stands flush with the north edge at the middle, facing east, with its coefficient SRAM across a 14 um channel, and its logic fills the north east.
- Carrier 1's history SRAM stands in the south east corner, flush with the south and east edges, facing west, with its coefficient SRAM across a 14 um channel facing it, and its logic fills the south between that SRAM and the search row and the band above the corner SRAM.

The framer lanes stand at the east edge above carrier 1's history SRAM, between the two carriers.
Positions are lower-left corners in die coordinates.

========================  ===========  =======  ======
instance                  orientation  x (um)   y (um)
========================  ===========  =======  ======
``u_search.u_buffer0``    MY           0.54     0.576
``u_search.u_buffer1``    R0           31.26    0.576
``u_search.u_buffer2``    MY           47.98    0.576
``u_search.u_buffer3``    R0           78.70    0.576
``u_search.u_twiddle``    MY           95.42    0.576
``u_carrier0.u_history``  MY           107.57   58.224
``u_carrier0.u_coeffs``   R0           154.82   93.792
``u_carrier1.u_coeffs``   MY           157.20   0.576
``u_carrier1.u_history``  R0           177.312  0.576
========================  ===========  =======  ======

Four pin channels are kept free of global placement by soft blockages, so that hold cells fit at the macro pins later:

=================================================  ==========================  ==================================================
channel                                            box (um)                    tracks
=================================================  ==========================  ==================================================
between ``u_buffer0`` and ``u_buffer1``            x 17.26 to 31.26, 42 tall   about 900 vertical on M3, M5 and M7, 278 signals
between ``u_buffer2`` and ``u_buffer3``            x 64.70 to 78.70, 42 tall   about 900 vertical, 278 signals
east of carrier 0's history SRAM                   x 140.82 to 154.82, 46.8    about 900 vertical, 975 on M4 at the SRAM's edge
between carrier 1's coefficient and history SRAMs  x 163.28 to 177.31, 46.8    about 900 vertical, 975 on M4 at the SRAM's edge
=================================================  ==========================  ==================================================

Each history SRAM has 521 signal pins on its 46.8 um edge, against 975 M4 tracks, so each pin has a track and the hold cells at the pins reach it on M2 and M3.
No strip narrower than 14 um is left beside a macro: the search SRAMs abut in pairs or face a channel, the north and south SRAMs stand flush with the core edges, carrier 1's history SRAM stands flush with the east edge, and the 2 um halos cut the rows around every SRAM, so the gaps between abutted banks hold no row.
The search pair channels are those of release 1.4.

Pin spans
---------

Each edge's ports are placed by query, in name order with bits ascending, on the tracks of the edge's pin layer and spread evenly over a span that the floorplan derives.
The west pins keep their offsets above the ``clk_core`` pin from release 1.4, so the ADC capture column and the clock root keep the geometry on which the ADC capture window was closed.

=====  =====  ===========================================  ===================================================================
edge   count  span (um) and layer                          rule
=====  =====  ===========================================  ===================================================================
west   24     ``clk_core`` at y = 52.76, M4                the middle of the edge
              ``scan_clk``, ``test_mode``, ``rst_n``        14.88 um above ``clk_core``
              at y = 67.64 to 67.93
              ADC samples at y = 79.12 to 80.94             26.30 um above ``clk_core``
north  107    x = 91.98 to 102.16, M5                      a 13 um span ending 4 um west of carrier 0's history SRAM
east   67     y = 69.66 to 88.67, M4                       a 20 um span centred at 75% of the height, above the corner SRAM
south  33     x = 108.20 to 152.75, M5                     4 um clear of the search row and of carrier 1's coefficient SRAM
=====  =====  ===========================================  ===================================================================

The pin check compares the names, order, directions and edges of the LEF's and the DEF's pins with release 1.4's LEF, listed in ``ref/release_1.4/pins.txt``, and the final DEF's pin shapes with the floorplan's.

Strap pitch
-----------

The grid keeps its layers: rails on M1 and M2, straps on M5 and M6 over the core and the macros, the mesh on M8 and M9 with the M9 straps as block pins.
The SRAMs keep their area and their 3 mW each, so their current density does not change, but the cells' 22.4 mW (r20) moves from 20,425 um2 of core beside the SRAMs to 15,541 um2, 31% more current per unit area, or 34% more over the rows left after the halos.
A rail between two M5 straps carries the current of the cells along it, so its drop grows with the current density and with the square of the M5 pitch.
Holding the rails' drop at release 1.4's with 34% more current needs an M5 pitch of 5.4 / sqrt(1.34) = 4.66 um, and the M5 straps are set 4.656 um apart (97 tracks), which gives 1.34 x (4.656 / 5.4)^2 = 1.00 of release 1.4's rail drop.
An M5 strap between two M6 straps carries the current of the rails that it taps, so its drop grows with the current density, the M5 pitch and the square of the M6 pitch.
The M6 straps are set 4.864 um apart (76 tracks, 18 rows), which gives 1.34 x (4.656 / 5.4) x (4.864 / 5.4)^2 = 0.94 of release 1.4's drop on those segments.
Over the SRAMs the same straps land on the M4 supply pins along the full height, more densely than before.
The mesh pitch follows the core as before (20.6 um across and 20.0 um up).
Scaling release 1.4's 1.47% by the 1.31 to 1.34 of the cells' current would give at most 2.0% with the old pitches, and the new ones are expected to hold it near release 1.4's figure, within the 3% limit.
Run r23 measured 1.80% at both grades, within the limit but above that expectation; release 2.1 found the cause in the M8 straps, which cut M6 straps off the mesh (see `Power grid`_).

Trees and leads
---------------

The trees are built again for the new placement with the rules of release 1.4: skew within 80 ps in each domain and across all trees in ``shift``, insertion within 350 ps for the core clock and 420 ps for the divided clocks.
The SRAM clock leads keep their aims (45 ps for the search SRAMs, 50 ps for the history SRAMs and 10 ps for the coefficient SRAMs at SS).
The shorter wires lower the spread of each domain's registers (r22, after the tree: ``clk_core`` 24.9 ps and ``clk_bb`` 26.8 ps against 27.0 and 30.6 ps in release 1.4), so each lead keeps more room under the 80 ps limit.
The second carrier's history SRAM now stands beside its own logic, and its lead reached 51.2 ps after the tree in r22, against 35.1 ps in release 1.4.
``clk_scan`` skew in ``shift`` was 75.9 of 80 ps in release 1.4 and 64.5 ps after the tree in r22.

Spare lattice
-------------

The spares keep their mix, their keep-outs and their stage.
A cluster's place keeps half a cluster's width (3 um) from each keep-out, so that its cells stay out of it once legalized; release 2.1 added this after a cluster placed 0.4 um off the ADC keep-out had its centre inside it after legalization.
The lattice is laid out again for the new core with 26 um between neighbours (22.5 um between rows), against 28 um in release 1.4, since the clusters must now serve the cells that the tree, repair and the ECO stage add after the spare stage as well.
The stage therefore measures its reach from points on every fourth row, 2 um apart, as well as from the placed logic cells, and adds clusters until every such point is within 18 um.
The taps cut each row into pieces, so a piece's row is counted from its height, and every piece of a sampled row is sampled.
A place between the sampled points lies at most 1.14 um from one, so the stage stops with an error if a sampled point is farther than 18.86 um from its cluster after legalization.
In release 1.4, 21 repair cells placed after the stage lay 20.8 to 25.5 um from a cluster, because the lattice had been judged only where logic stood at the stage.
The trial gives 37 clusters, 592 cells with ties (1.1% of the final layout's cells), with the worst logic cell 18.0 um and the worst row point 17.9 um from its nearest cluster.
The floorplan check runs on the final layout as well as on the spare stage's, and its spare distance item measures every cell of the final layout, repair and tree cells included, against 20 um.

Fix in the RTL
--------------

``ack_q`` of each carrier's coefficient control gets the synchronous reset on ``coef_rst`` that release 1.4.1 made in metal, since release 2.0 has new base masks and needs no metal fix.
The reason is the fault of review row RV-1: without it, a coefficient read handshaken at the earliest edge after power-up can answer at A+2 or leave ``axi_arready`` unknown, and the unit bench ``coef_first_read`` fails.
The RTL is proved equal to release 1.4.1's patched RTL, and to release 1.1's with the same fix applied, which shows every other unit equal to release 1.1's.
``coef_first_read`` passes and leaves the pending list.

Configurations
--------------

Release 2.0's configurations are named for the derivative, ``copper_dfe_compact`` at 1351.68 MHz and ``copper_dfe_compact_1228`` at 1228.8 MHz, with the drift runs ``copper_dfe_compact_drift`` and ``copper_dfe_compact_1228_drift``.
They include only the derivative's locked limits, which are release 1.4's with a goal of at most 23,100 um2 on ``die_area_um2``.
Release 1.4's limits file stays in the project as a locked copy that no configuration uses.

Release 2.1: SRAMs held in test mode
====================================

Release 2.0 opens every clock gate on ``scan_en``, the nine macro gates included.
In ``shift`` every SRAM is then clocked by ``scan_clk`` while its ``ce_in``, ``we_in``, address and write data come from registers that are shifting, so a scan test or a scan dump reads and writes all nine SRAMs at random.
The coefficient sets, which software writes once and no reset clears, are lost, and software must write them again after every scan test.
The layout also times every SRAM input in ``shift``, where the three trees meet and the history SRAMs' clocks lead the NCO registers that launch their write data by only about 11 ps at FF.
In r23, 580 of the 3,339 hold cells sit on SRAM inputs, 534 of them on the history write data, and ``func`` needs few of them.

Release 2.1 closes the macro gates in test mode.
It is a drop-in replacement for release 2.0 on new base masks: the same function in ``func``, the same outline, LEF, pins, floorplan, power grid, spare lattice and both speed grades.
Release 2.0 builds from commit 1a5d244.

Macro gates in test mode
------------------------

Each of the nine macro gates (``u_search.u_gate_twiddle``, ``u_search.u_gate_buffer0`` to ``u_gate_buffer3``, ``u_carrierC.u_gate_coeffs`` and ``u_carrierC.u_gate_history``) is an instance of ``macro_clock_gate``.
The wrapper drives its ``clock_gate`` with ``enable & ~test_mode`` and ties ``test_enable`` to 0, so the cell's latch holds 0 at every rising edge while ``test_mode`` is 1.
The kit cell stays inside ``clock_gate``, so the gate list and the four-state gated clock run find all 69 kit gates, 60 register gates on ``scan_en`` and nine macro gates on ``test_mode``.

``test_mode`` is used rather than ``scan_en``, since capture cycles with scan-loaded state would write the SRAMs just as shift does.
While ``test_mode`` is 1 an SRAM sees no rising edge, in shift or in capture, so its contents and ``rd_out`` hold through the whole test.
The registers that load from ``rd_out`` (the FIR products, the butterfly operands and the coefficient read data) see in capture the last word read before the test.
No SRAM bypass is added for test coverage.
Faults in the logic that only feeds SRAM inputs are therefore not observed by a capture, and the logic behind ``rd_out`` is controlled only through the held word.

In ``func`` ``test_mode`` is 0 by case analysis and every gate takes release 2.0's decode.
The history gates' enables are core-clock paths, timed at 739.82 ps in the faster grade, and the term must not cost setup there; synthesis may merge it into the decode's last gate.

Entry to test mode
------------------

``test_mode`` is untimed, so it must not change while an SRAM access is under way: the gate's enable would fall inside the latch's setup window while the clock muxes switch, and the gate could pass a short pulse with ``we_in`` high.
Test mode is therefore entered in this order.

1. The block is quiet: either no AXI4-Lite transfer is open and ``STATUS.coef_loading`` reads 0, or ``rst_n`` has been low for at least nine ``clk_core`` edges.
2. ``test_mode`` rises, with ``scan_clk`` low.
3. ``scan_en`` rises.

A search or a FIR history access may still be running at step 2 without a pin reset, and their SRAMs' words may then be lost, but the coefficient SRAMs are idle.

Exit from test mode
-------------------

The coefficient sets, the twiddle table and the other SRAM words survive a scan test when test mode is left in this order.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - pins
     - what holds the SRAMs
   * - 1
     - ``scan_en`` falls, ``test_mode`` stays 1
     - the macro gates, closed on ``test_mode``
   * - 2
     - ``rst_n`` is asserted, and ``scan_clk`` gives at least four rising edges, then stays low
     - the macro gates; with the synchronizers bypassed in test mode every domain reset is asserted at once, and after the second edge every SRAM enable is 0
   * - 3
     - ``test_mode`` falls while ``rst_n`` stays low and ``scan_clk`` is low
     - every enable, held at 0 by the resets, so no gate passes an edge while the clock muxes switch
   * - 4
     - ``rst_n`` rises with ``clk_core`` running
     - the pin reset's release timeline (*Copper-DFE ports and registers*, section Resets)

At the first ``scan_clk`` edge of step 2 the AXI write staging, the coefficient load state, the core reset copy and the search's bank and twiddle enables take their reset values, and the FIR engines' history write term falls, since the core reset gates it.
Their history read term follows at the second edge, one edge behind the core reset copy.
``axi_arready`` and ``axi_awready`` stay low while the baseband reset holds, so no coefficient access can start from the AXI pins.
The divider registers are on no chain and divide ``scan_clk`` during the test; ``div2`` takes its reset at the third edge and ``div4`` at the fourth, since it moves only where ``div2`` is 0.
After four edges, with ``scan_clk`` low, the divided clocks are low on both sides of the muxes, so ``axi_aclk`` and ``frm_clk`` do not rise when ``test_mode`` falls.
In step 3 both stages of each synchronizer are held by ``rst_n`` itself and the dividers by their reset, so the resets stay asserted across the switch of the clock muxes.

After step 4 the block behaves as after any pin reset, whose SRAMs also keep their words.
The search loads its twiddle table again after the reset, with the same values.
An exit in another order may corrupt the SRAMs.
If ``test_mode`` falls before the resets have cleared the enables, the first ``clk_core`` and ``clk_bb`` edges take enables decoded from scan data, so any SRAM can be written at a random address, the coefficient SRAMs included.
If ``rst_n`` rises while ``test_mode`` is 1, the block runs on ``scan_clk`` with the SRAMs held, so SRAM writes started then are lost and reads return the held word.
After such an exit software must write the coefficient sets again, following a pin reset in ``func``.

Shift constraints
-----------------

With ``test_mode`` held at 1 in ``shift``, each macro gate's ``ENA`` and ``SE`` are constant 0.
That alone does not stop the clock in the timers.
The kit gate's ``GCLK`` is a state function of an internal latch, which the sign-off timer does not read, and its clock arcs carry ``when`` conditions that the layout's timer and the sign-off timer treat differently at held pins.
Both shift constraint files therefore hold the nine macro gates' ``GCLK`` pins at 0 by case analysis, found by query as the outputs of the kit gates that drive an SRAM clock pin.
The reason stands beside the command: in test mode the gate's enable and test input are 0 by construction.
No ``clk_scan`` edge then reaches an SRAM clock pin in ``shift``, and no path into or out of an SRAM is timed there.
In ``func`` the case is not set, and ``clk_core`` and ``clk_bb`` reach the SRAM clock pins as before.

The ``shift`` skew and insertion figures of the targets script count register clock pins only.
The script checks that no SRAM clock pin has a ``clk_scan`` edge in ``shift``, and counts the SRAM clock pins with their domain's registers in ``func``.
Its check reads the timer, whose clocks follow the case itself, so it shows the constraints and not the design; the netlist bench and the placement check below show that the gates are closed.

In the sign-off command's ``shift`` reports of r23 (release 2.0) ``clk_scan`` reaches 10,596 register clock pins, 3,471 of them behind register gates whose ``SE`` is held at 1, and the nine SRAM clock pins; only the 37 spare flip-flops, whose clocks are tied, are unclocked.
The layout's timer clocks the same pins with ``scan_en`` held or free, although release 2.0's layout constraints said that it passed no edge through a gate with ``SE`` held.
The layout's shift constraints still leave ``scan_en`` free and hold the scan flops' ``SE``, which adds the paths from ``scan_en`` to the gates' test inputs to those that sign-off times.

With the SRAM clocks held, the ``shift`` SDC views leave 971 SRAM inputs and 288 registers untimed that load only from ``rd_out`` (``q_hold`` of each FIR engine and ``twiddle_even`` of the search).
The reading of the views counts them as held by the case, names every other end that carries no clock, and fails on any such end.

SRAM clock leads for ``func``
-----------------------------

The leads of `SRAM clock leads at the faster grade`_ were set to take hold cells off the SRAM inputs in both modes.
With the SRAMs out of ``shift`` they are derived again for ``func`` alone, from the sign-off timing of r23 at 1351.68 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 14 12

   * - SRAMs
     - setup into / out of them, SS
     - hold into them at FF, ``func``
     - lead in r23
     - aim in 2.1
   * - history (``clk_core``)
     - +104.5 / +470.8 ps
     - +32.7 ps (address), +64.3 ps (``ce_in``), no cells on either
     - 43.9 and 46.5 ps
     - 25 ps
   * - search buffers and twiddle (``clk_bb``)
     - +784.2 (buffers), +411.3 (twiddle) / +1159.8 ps
     - +17.9 ps, 12 cells
     - 45 ps aim
     - 45 ps
   * - coefficient (``clk_bb``, AXI ports)
     - +113.0 ps (from ``axi_araddr``)
     - +18.2 ps, 31 cells
     - 10 ps aim
     - 10 ps

- In ``func`` the history write data is launched by ``clk_bb`` registers that arrive some 57 ps after the history clock at FF, so it needs no hold cells at any lead.
  The history addresses, ``ce_in`` and ``we_in`` come from core registers, and each picosecond of lead takes about 0.65 ps off their hold need.
  A lead of 25 ps instead of about 45 ps leaves about 32.7 - 0.65 x 20 = 20 ps of hold slack on the address at FF without cells, more than the layout's hold margin of 8 ps, and gives the history addresses about 20 ps more setup.
  A history gate with a smaller lead also hangs lower on the core tree, where its load delays fewer core registers; in release 1.4 a history gate moved up to a trunk net for its lead cost the ADC inputs 3.4 ps of setup.
- The search SRAMs keep their aim of 45 ps: their inputs still take about 0.65 ps less hold need for each picosecond of lead, setup into them has over 400 ps to spare, and ``clk_bb`` skew was 50.4 of 80 ps in r23.
- The coefficient SRAMs end AXI input paths, so their aim stays 10 ps inside the 30 ps port-skew bar.

The release figures of the leads, hold cells and skew are in `Measured results`_ and in the release record.

Power grid
----------

Release 2.0's static IR drop of 1.80% (r23) was split by layer and rail on the sign-off command's own grid model.
Its worst node in both rails is the north coefficient SRAM, and 46 to 56% of the drop lies along M6, a further 22 to 25% in the via stacks from M6 to M9, and 15 to 29% in M4 and V4 at the SRAM's supply pins; the M8 and M9 straps carry almost none.
The 1.6 um M8 straps with their keep-out lay over 17 of the 44 M6 straps, and pdngen leaves out the M6 to M9 stack wherever a strap of M8 stands over the M6 strap, so over that SRAM only one M6 strap reached the mesh.
In release 2.1 the M8 straps are 0.4 um wide with 0.48 um between them, and stand in every fourth gap between the M6 pairs (19.456 um apart, offset 2.825 um), so every M6 strap keeps its stacks.
The M9 straps, which are the block's supply pins, keep their width, pitch and place.
Rebuilt on a copy of r23 the grid read 1.35% (VSS) and 1.03% (VDD); a denser M9 pitch over the coefficient SRAMs read 0.85% but would move the pins, and was left out.

Proof and tests
---------------

The RTL is proved equal to release 2.0's with ``test_mode`` and ``scan_en`` at 0, register by register with the clock gates read as enables, and the proof is shown to fail on a copy in which one macro gate's access decode loses a term; a copy without the ``~test_mode`` term passes it, since the proof holds ``test_mode`` at 0.
A run of the extra RTL bench therefore raises ``test_mode``: it writes the coefficient sets, enters test mode in the order above with ``scan_en`` low and ``scan_clk`` running, makes a coefficient write over AXI4-Lite, leaves test mode in order and reads every word back, and it fails on release 2.0's RTL.
A netlist bench on the final netlist with its chains writes all three coefficient sets of both carriers over AXI4-Lite, enters test mode and shifts in patterns built to set up a coefficient write of each carrier: the AXI write staging and each carrier's coefficient control hold an address and data for a coefficient word with no load running, which random patterns reach on fewer than one run in thirty.
It gives capture edges with ``scan_en`` low as well as shift edges, and counts the rising edges at the nine SRAM clock pins, in capture apart from shift, since only the capture count tells a gate closed on ``test_mode`` from one closed on ``scan_en`` alone.
It enters and leaves test mode by the steps above and reads every coefficient word back.
At the entry it checks that no AXI4-Lite transfer is open and ``STATUS.coef_loading`` reads 0, and at the exit that every SRAM enable is 0 after the second ``scan_clk`` edge and that ``axi_aclk`` and ``frm_clk`` do not rise as ``test_mode`` falls.
On release 2.1's final netlist both counts must be 0 and every word must read back; on release 2.0's final netlist the counts are not 0 and a word is lost, which shows that the bench can fail.
The project's placement check holds every register gate's ``SE`` on ``scan_en`` and every macro gate's ``ENA`` at 0 with ``test_mode`` at 1 and its ``SE`` tied 0, and fails on release 2.0's netlist.
The locked bench, the scan shift simulation, the four-state runs, the loop latency and the drift run are run on release 2.1 unchanged.

Release 2.2: memory BIST and SRAM input observation
===================================================

In release 2.1 the nine SRAMs hold through a scan test, so no test program reaches the SRAM arrays, and scan capture does not observe the logic whose only loads are SRAM inputs.
Release 2.2 adds a memory BIST, run by software through AXI4-Lite in ``func`` at each SRAM's own clock, and observation registers on every SRAM input pin that capture in test mode.
It keeps release 2.1's function in traffic, its ports, floorplan regions, power grid and both speed grades, and adds two registers, ``MBIST_CTRL`` and ``MBIST_STATUS`` (*Copper-DFE ports and registers*, section Memory BIST).
Release 2.1 builds from commit ae02f9b.

SRAM numbers
------------

The BIST and its registers number the SRAMs as follows.

======  ===========================  =======  ===========  ==============
number  instance                     words    bits         clock
======  ===========================  =======  ===========  ==============
0       ``u_search.u_twiddle``       256      32           ``clk_bb``
1 to 4  ``u_search.u_buffer0`` to 3  256      64           ``clk_bb``
5       ``u_carrier0.u_coeffs``      32       46           ``clk_bb``
6       ``u_carrier1.u_coeffs``      32       46           ``clk_bb``
7       ``u_carrier0.u_history``     64       256          ``clk_core``
8       ``u_carrier1.u_history``     64       256          ``clk_core``
======  ===========================  =======  ===========  ==============

Controllers and collars
-----------------------

Two controllers run the test, each in the clock domain of its SRAMs.
``u_mbist_bb`` runs on ``clk_bb`` and serves SRAMs 0 to 6, and ``u_mbist_core`` runs on ``clk_core`` and serves SRAMs 7 and 8.
Each SRAM wrapper holds an ``mbist_collar``, one module parameterized by width and depth and used for all nine SRAMs.
The collar has a mux on ``ce_in``, ``we_in``, the address and the write data, which gives the controller the SRAM while it owns it, and a comparator on ``rd_out`` with a sticky fail register.
An SRAM is owned while a run is under way and its bit of ``MBIST_CTRL.select`` is 1.

The controller sends the collar only the access (enable, write, address), a data bit for the even and one for the odd bit positions, a compare strobe and the expected values of the even and odd bits.
The collar repeats the two data bits across the word for the write data.
Since every expected word has one value on its even bits and one on its odd bits, the comparator reduces the read word to the AND and the OR of its even bits and of its odd bits, and the fail register is set when the reduction that matters differs from the expected bit (the AND where the expected bit is 1, the OR where it is 0).
A single flipped bit of any word is therefore found.
The compare strobe travels with the read through the collar, so the collar compares ``rd_out`` at the edge after the read's edge.

The controller's address counts over 256 words in ``u_mbist_bb`` and 64 words in ``u_mbist_core``.
The coefficient collars take an access, and compare its read, only while the address is below 32, so a coefficient SRAM sees each element's sweep over its own 32 words in the same order, and the word read last is never compared against an address beyond it.
Every SRAM in one domain is therefore tested in the same cycles, and the run length does not depend on ``select``.

The history collars register the controller's signals once more beside their SRAM before the mux, since ``u_mbist_core`` stands between the two carriers and a core-clock path across the die has no room for the collar mux.
This delays each history access by one ``clk_core`` cycle, and the compare strobe with it.

While an SRAM is owned its macro gate takes the collar's enable, which is the BIST access alone, so no functional request reaches it.
When it is not owned the collar passes the functional inputs unchanged, and the macro gate takes the functional decode as in release 2.1.
Either way the gate is closed while ``test_mode`` is 1.

Algorithm
---------

A full run is March C- on two backgrounds, first the checkerboard and then the solid one, so that its last element leaves every word 0.

=======  ===========  ======================  ===================
element  order        operations on a word    accesses per word
=======  ===========  ======================  ===================
M0       ascending    write 0                 1
M1       ascending    read 0, write 1         2
M2       ascending    read 1, write 0         2
M3       descending   read 0, write 1         2
M4       descending   read 1, write 0         2
M5       ascending    read 0                  1
=======  ===========  ======================  ===================

In the checkerboard background, "0" in word a is the word whose bit i is 1 where i + a is odd, and "1" is its inverse.
In the solid background "0" is every bit 0 and "1" every bit 1.
Every SRAM is accessed once a cycle at its own clock, and a read and the write after it go back to back to the same word.
One background takes 10 x 256 = 2,560 ``clk_bb`` cycles in ``u_mbist_bb`` and 10 x 64 = 640 ``clk_core`` cycles in ``u_mbist_core``.

A read-only run reads every word once in ascending order and compares it with a background chosen in ``MBIST_CTRL``, solid or checkerboard, as is or inverted, and writes nothing.
It serves as a retention check after a pause, and lets software check a word that it wrote over AXI4-Lite.

``MBIST_CTRL.invert`` inverts the expected values of the run, so that a run which passes without it fails every selected SRAM, which checks the compare and status paths in the field.
With ``MBIST_CTRL.invert_element`` at n (1 to 5) only the reads of element Mn are inverted, in both backgrounds, and at 0 every read.
``u_mbist_bb`` records its first failing compare in ``MBIST_STATUS``: its address, its element and its background.
An inverted element must therefore fail first at that element's first address in the checkerboard background (255 for M3 and M4, 0 for the others), which shows the order and background of every element at the ports, although fault-free SRAMs never fail.
The two controllers are one module, so this also shows the sequence of ``u_mbist_core``.

Run length
----------

The write to ``MBIST_CTRL`` that starts a run takes effect at its edge B, like any register write.
``u_mbist_bb`` issues its access k in the cycle after edge B + k, so the SRAM performs it at edge B + 1 + k, and the last of the 5,120 accesses of a full run at B + 5,120.
Its read is compared at B + 5,121, and ``MBIST_STATUS.done`` rises and ``busy`` falls at B + 5,122, with every fail bit final.
A full run therefore lasts 5,122 ``clk_bb`` cycles, 8.34 us at 1228.8 MHz and 7.58 us at 1351.68 MHz, and a read-only run 258 cycles.

``u_mbist_core`` takes the start from ``clk_bb`` at the first ``clk_core`` edge after B and ends about 1,290 ``clk_core`` cycles later, with its two fail bits registered back on ``clk_bb``.
The copies of those fail bits in ``MBIST_STATUS`` are ``clk_bb`` registers, cleared at B with the others and loaded when the core part ends, so a read after B never shows the last run's history fails.
The core part of a read-only run ends about 75 ``clk_core`` cycles after B.
Both end long before ``u_mbist_bb``, so its count sets the run length.
The main testbench measures the length as ``FIGURE mbist_cycles``, and the project's sign-off configurations hold it as a goal.

Starts and refusals
-------------------

A start is accepted only while ``CTRL.soft_rst_bb`` is 1, so that the whole datapath is in reset, and while the coefficient control is idle: no ``COEF_SEL`` load queued or running, ``STATUS.coef_loading`` at 0, and no coefficient read waiting for its carrier or under way.
A start at any other time is refused: ``MBIST_STATUS.refused`` is set, nothing else changes and no SRAM is accessed.

While a run is under way:

- every datapath reset is held, whatever ``CTRL`` holds, and the edge at which ``done`` rises acts as edge B' for every soft reset bit that is then 0;
- a coefficient word access, read or write of either half, answers SLVERR, changes no staging register and reaches no SRAM;
- a ``COEF_SEL`` write answers SLVERR, leaves ``COEF_SEL`` unchanged and queues no set load;
- a write to ``MBIST_CTRL`` answers OKAY and is ignored, so a second start neither restarts nor is flagged;
- every other register access behaves as in release 2.1.

Without the SLVERR on ``COEF_SEL`` a write during a run would queue a set load, since the FIR engines adopt the staged set every cycle while in reset.
The load would drive the coefficient SRAM's enable for ten cycles while the collar holds it, and the staged and active coefficients would take March patterns or stale words with no status to show it.

The pin reset stops a run at once: both controllers, the collars' fail registers and ``MBIST_STATUS`` reset, and the SRAM contents are unknown.
Test mode also stops it, since the macro gates close and the controllers take the resets of the exit order (*Copper-DFE ports and registers*, section Test mode).

After a full run every word of every selected SRAM is 0.
Software must then write the coefficient sets again and write ``COEF_SEL``, and the search reloads its twiddle table when ``soft_rst_bb`` is cleared, as after any baseband soft reset.

Crossings
---------

The start and the run's settings cross from ``clk_bb`` into ``clk_core``, and the history controller's done and fail bits back, between registers on the ratio clocks with logic in front of the capturing registers.
They are timed as every other crossing between the ratio clocks, with no exception.
``u_mbist_core`` has a reset of its own from the core synchronizer and the baseband synchronizer, copied on ``clk_root`` like the core datapath reset, without the soft resets.

Observation of the SRAM inputs
------------------------------

Every SRAM data, address and enable pin, 972 in all, is observed in test mode.
The nets at the pins, after the collar's mux, feed XOR trees of at most eight pins of one SRAM, and each tree ends in a register in that SRAM's clock domain.

===========================  ==========  =====  ========================
SRAMs                        input pins  trees  clock
===========================  ==========  =====  ========================
twiddle                      42          6      ``clk_bb``
search buffers, each         74          10     ``clk_bb``
coefficient, each            53          7      ``clk_bb``
history, each                264         33     ``clk_core``
all nine                     972         126
===========================  ==========  =====  ========================

The observation registers have a clock gate of their own in each SRAM wrapper, whose enable is ``test_mode`` and whose test input is ``scan_en``.
They are scan registers on the chains, so they capture in every capture cycle and shift with the rest, and they draw no clock power in ``func``.
In ``func`` the gate's output is held at 0 by case analysis in the functional constraints, because ``test_mode`` is 0 there by construction.
The 126 registers then have no clock in ``func``, and their data pins are the only ends left untimed there by the case: the project's placement check counts them as held by it and fails on every other unconstrained end.
The clock trees must still reach them, since ``shift`` times them, so the trial reports their tree, skew and insertion in ``shift``.
A single stuck-at fault on one SRAM input pin, or on a functional net in front of it, flips exactly one observation register in a capture.

The collar's two pattern nets each drive half of the write data pins of an SRAM, so a fault on one of them flips many pins at once, and a tree that holds an even number of those pins would not change.
The write data pins are therefore put into the trees so that every tree of eight data pins holds three even and five odd bits, or five even and three odd, and a fault on either pattern net flips every such tree.
The address, enable and write pins of the controller reach one pin of every SRAM that it serves, and each flips the tree that holds that pin.
Repair puts hold cells and inverter pairs in front of some SRAM pins, so after hold repair at the tree and at global route the layout moves each tap onto the net at the pin itself (run r35), and the netlist bench checks that every one of the 972 pins is read at its own net.
The registers load from nothing else and drive nothing but the chain, so synthesis must keep them.

The logic fed by ``rd_out`` still sees the word held before the test, and that stays a listed weakness.
Before the change, the cells of release 2.1's synthesized netlist whose every load path ends at an SRAM input are counted by query (``make sram_only_logic``), and the same count on release 2.2 must be 0.
Release 2.1's synthesized netlist of run r30 has 1,720 such cells (run r31), 766 of them in the twiddle table's write data, besides nine that reach only the macro gates' enables, which ``test_mode`` itself holds.

Size and floorplan
------------------

The BIST adds about 2,300 cells (collar muxes 1,000, comparators about 600, controllers 600, registers 100) and the observation about 1,000 (850 XOR cells and 126 registers), so the synthesized netlist grows from 49,307 to about 52,600 cells.
By cell area that is about 460 um2 at synthesis, before the buffer trees on the collar selects and pattern bits, hold repair and the new chain links.
The utilization bound on the compact die stays 72%, derived with three points kept for growth between layouts and for ECO hold repair (`Derivative outline`_).
Release 2.1 stands at 69.5%, so about 549 um2 remain, and release 2.2 needs nearly all of it.

The collars and observation trees stand at their SRAM's pin edge, in the channel that the SRAM's logic already uses.
``u_mbist_bb`` stands between the search row and the AXI registers, and ``u_mbist_core`` between the carriers, with its signals registered again beside each history SRAM.
The first layout is a trial on release 2.1's 387-row die through global route and hold repair, judged by overflow, the congestion map at the SRAM pin edges, placed timing at 1351.68 MHz at SS, and the utilization with the reserve for later growth against the unchanged 72% bound.
If the trial exceeds the bound, the die grows by whole rows before the full layout, to at most 394 rows, and the bound is derived again for that die.
The outcome of the trial fixes the outline below.

Release 2.2 outline
-------------------

The trial on the 387-row die (run r33) reached global route with no overflow (17.7% of the resources used, against 16.3% in release 2.1), setup at SS of +9.9 ps and hold of +8.3 ps after repair, and 71.6% utilization after hold repair.
That leaves 9,307 um2 of cells and taps in the 14,349 um2 of rows, 64.9%, where the bound allows 66% with the three points of reserve still to come, so release 2.2 exceeds the bound on that die.

The die therefore grows by whole rows.
With 392 rows the same netlist (run r34) held 62.7% of the rows after hold repair (70.0% of the core), again with no overflow, so the three points of reserve fit below 66%.
With the same cell area 391 rows would hold about 63.2%, and the reserve would not fit.

===========================================  ===============  ==========
item                                         size (um)        area (um2)
===========================================  ===============  ==========
die (392 rows)                               213.84 x 106.92  22,864
core                                         212.76 x 105.84  22,519
rows after the halos                                          14,921
===========================================  ===============  ==========

The bound is derived again for this die as in `Derivative outline`_: 66% of the 14,921 um2 of rows, with the 6,408.5 um2 of SRAMs, is 16,256 um2, 72.2% of the core, so the checks still allow 40% to 72%.
The die stays within the locked goal of 23,100 um2, twice as wide as tall.
The macros keep their rules and places relative to the core edges and the middle, which the floorplan script finds by query, and the pins keep their names, order and edges; their positions follow the taller die, so release 2.2 is a new hard macro whose LEF the chip takes.
The spare stage's chain lengths are release 2.2's own (16 chains of 682 flops, the last of 677).

Timing
------

The collar muxes sit on every functional SRAM input path: the coefficient SRAMs' access from the AXI pins in the handshake cycle (631 ps at 1351.68 MHz after the 0.80 ns input delay and 48.8 ps of uncertainty), the history write data from ``clk_bb`` into ``clk_core``, and the search banks.
The comparators load ``rd_out``, whose access time is 218 ps in the typical-only Liberty, and each reduction tree ends in the collar's fail register within one cycle of its domain.
Setup at 1351.68 MHz stays at least release 2.0's +3.5 ps.

Power
-----

In ``func`` outside a run the controllers' registers sit behind clock gates that open only for a start and during a run, the observation registers behind their ``test_mode`` gates, and the collar selects are constant.
The record states what the BIST and observation cost on the sustained workload, against an aim of at most 1% over release 2.1.

Proof and tests
---------------

The RTL is proved equal to release 2.1's with ``test_mode`` and ``scan_en`` at 0 and the BIST idle, which the proof states as a constraint on the controllers' state, and the proof is shown to fail on a bad copy.
The observation registers and the BIST state have no counterpart in release 2.1 and drive no output in ``func``.

The main testbench runs a full BIST on all nine SRAMs and checks done, pass and the run length, the first failing address, element and background of an inverted run of each element, every coefficient word reading 0 after it, the twiddle reload and a search after ``soft_rst_bb`` is cleared, the refused starts, SLVERR on a coefficient access and on a ``COEF_SEL`` write during a run, a soft reset cleared during a run, a pin reset in a run followed by a passing run, the inverted run failing all nine, and a read-only run that fails exactly the coefficient SRAM in which a word planted over AXI4-Lite differs from the background.

A unit testbench with SRAM models of its own injects into each of the nine SRAMs each fault class that March C- must find: stuck-at 0 and 1, rising and falling transition, address aliasing, inversion and idempotent coupling between neighbouring words, and a stuck read bit.
Each run must fail that SRAM alone, and a run with no fault must pass.

A netlist testbench on the stitched netlist forces a stuck-at on one input pin net of each SRAM, runs a scan load, capture and unload, and shows the unload differing from the fault-free one.
It also forces a collar pattern net, with the ownership scan-loaded to 1.
It fails on release 2.1's final netlist.

Verification
============

The bit-exact Python model in ``model/`` writes stimulus and expected outputs into ``tests/cases/``, and the self-checking SystemVerilog testbench in ``tb/`` compares the design with them.
Each run is selected with ``+test=NAME``, and a run may name several tests separated by commas.
The sign-off command takes at most twelve runs of the bench, so each of the last four tests below runs after the test named in its row, in one run.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12

   * - run
     - what it checks
     - result
   * - workload
     - sustained traffic on both lanes, bit-exact at 69 taps with history writes in Q cycles, prints ``FIGURE output_interval_cycles`` (at most 20) and gives the activity for power
     - passes, 20.000
   * - drift
     - beat drift and steps that break lock, a second loss of lock and a software start during a search, prints ``FIGURE reacquire_us`` (at most 20)
     - passes, 8.85 us
   * - dark
     - pilot absent through several missed searches, then back at up to 250 MHz from nominal, lock to the true bin and not its mirror, and a search after ``soft_rst_bb`` is released with ``track_enable`` at 1
     - passes
   * - axi
     - every register, strobes, unmapped addresses, address-first and data-first writes, and every collision in *Copper-DFE ports and registers*, then a search of a tone on odd bin 37 whose peak power must equal the bench's own transform exactly, and six searches cut by a baseband soft reset around the last butterfly, after which ``SEARCH_RESULT`` and ``PEAK_POWER`` must read 0
     - passes
   * - coef_change
     - coefficient set changes in traffic, each output made with one set, coefficient accesses and a ``COEF_SEL`` write during a load, and three ``COEF_SEL`` writes swept over 45 start times and gaps after each core soft reset, with both carriers given the same sets, whose lanes must then be equal
     - passes
   * - pin_reset
     - ``rst_n`` during an AXI write and a framer transfer, the release timeline, an access in the first cycle after release
     - passes
   * - soft_core, soft_bb, soft_out
     - each soft reset alone in traffic, first outputs after release against the model, an AXI access in the first cycle after release
     - pass
   * - saturation
     - clamped outputs, the sticky saturation flags and their clear, one carrier at a time, a set field of 3
     - passes
   * - lanes
     - each lane disabled and re-enabled in traffic, first output after the enable against the grid of output slots
     - passes
   * - clamp
     - beats beyond both edges of the drift range, every loop word from the handover on held at or inside the clamp, and ``track_enable`` cleared during a search
     - passes
   * - handover_clamp, after clamp
     - handovers whose coarse word lies 20 bins below the drift range and below 0, after which every read of ``IF_WORD_IN_USE`` gives the lower limit, before the first dump and after it
     - passes (r45)
   * - window_change, after pin_reset
     - ``LOOP_CONFIG.window`` changed from 16 to 4 with its edge B at the last sample of a window and at the first and sixth samples of the next, and from 16 to 12 at the fourteenth, where ``PILOT_POWER`` shows that each window keeps the length that stood before its first sample
     - passes (r45)
   * - shift_change, after dark
     - one ``LOOP_CONFIG`` write of both shifts one and two edges after the last sample of a window, in three runs of one stimulus from a pin reset, where the word of that dump must be that of both new or both old shifts
     - passes (r45)
   * - search_after_reset, after soft_bb
     - searches started by the release of ``soft_rst_bb`` with ``track_enable`` at 1 and by a software start 16 edges after a baseband reset, both while the twiddle table loads, each as long as a search started in TRACK
     - passes (r45)

The reacquisition time runs from the first ADC sample after the step in the beat to the first dump after which the word in use stays within 683 units (0.1 MHz) of the beat's word.
Testbench assertions check that every rising edge of ``clk_out`` meets a rising edge of ``clk_bb``, that every high phase of ``axi_aclk`` and ``frm_clk`` lasts exactly its nominal width and every low phase at least that, and that the handshake outputs are low during the pin reset.
The lane checkers hold consecutive outputs of a lane to exactly 20 core cycles apart.
After a lane is re-enabled or ``soft_rst_out`` is released, they count the output slots that passed since the last output delivered, on the grid of valid edges measured before the stop, and expect the first output to be exactly that many outputs later in the model's sequence.
The AXI master expects each response at its edge in *Copper-DFE ports and registers*, including A+2 for a coefficient read that meets a high-half write of its carrier, and for an access that meets a set load it expects the response no earlier than ten edges after the ``COEF_SEL`` write.

In zero-delay simulation the divided clocks come from register outputs, so registers clocked by ``clk_bb`` or ``clk_out`` take the new value of a ``clk_core`` register that changes at a shared edge, where silicon takes the old value.
Every crossing from the core clock into a divided clock is held or toggle-coded, so both capture each value exactly once, but a latency measured in simulation can be one divided-clock cycle shorter than in silicon.

Unit benches in ``tb/unit/`` cover the clock and reset block (release timeline, pulse widths, test mode), the 64x256 model (its output changes on a write and on an idle enabled edge), the FIR engine at 57, 65 and 69 taps, the FFT and peak picker against the model (tie rule and the +/-416 bin limit), and the loop path.
``scripts/loop_latency.sh`` drives the loop path bench with a step at each of the 64 ADC sample positions of a 16-sample window (the longest) and fails above 96 core cycles.
``scripts/drift_follow.sh`` drives the same loop path with drifting beats that the model writes, and gives the largest distance of the loop word from the beat (section `Pilot loop`_); it is a measurement outside CI.
A scan shift simulation on the netlist shifts a pattern through every chain in ``shift``.
A short four-state simulation checks that no control output (the AXI handshakes, the lane valids and the forwarded clocks) is unknown after reset.
The targets script checks each target that the sign-off command does not measure: insertion delay and skew per domain, the forwarded clock offsets, the shift-mode skew, the SLVT share and the loop latency.
A floorplan check in CI holds the placed design to utilization, keep-outs, pin sides, macro orientation, chains and routing layers.
Each of the project's own checks is shown to fail once on a bad input.
The results above are those of the top-level bench in the sign-off command's bench check of run r07, where the bench also passed on the synthesized and final netlists from three random starts and from all ones. The four runs added with the pilot loop mends of release 2.2 passed in the bench check of run r45, and each failed on the RTL before the mends. The unit benches pass under ``make unit``, and the scripts' results are in `Measured results`_.

Measured results
================

Each figure names the run that made it (``runs/``), and the runs of the bench are those of the sign-off command in run r07.
Figures that rest on the typical-only SRAM Liberty are estimates.

=================================================================  ====================  ==================================  ==========================
figure                                                             limit                 value                               run
=================================================================  ====================  ==================================  ==========================
cells at synthesis                                                 55,000 planned        53,054                              r07
outline at 53%                                                     2:1                   233.28 x 116.64 um die              r07 (fixed at RTL freeze)
placed utilization                                                                       58.3%                               r07
worst setup slack, ``func``, SS / TT / FF                          0                     +17.7 / +97.1 / +135.8 ps           r07
worst hold slack, ``func`` and ``shift``, SS / TT / FF             0                     +26.8 / +17.7 / +10.4 ps            r07
insertion delay, core (SS)                                         350 ps                257.0 ps                            r07, targets script
insertion delay, ``clk_bb`` and ``clk_out`` (SS)                   420 ps                349.3 and 354.6 ps                  r07, targets script
skew per domain (SS), and in ``shift``                             80 ps                 14.8, 15.8, 0.6 ps; 21.6 ps         r07, targets script
offset of the divided clocks from the core clock (SS / FF)         about 100 ps planned  85 and 97 / 46 and 59 ps            r07, targets script
forwarded clock offsets (SS)                                       30 ps                 -1.7 ps and -2.5 ps                 r07, targets script
SLVT share                                                         32%                   5.4%                                r07, targets script
static IR drop, VDD and VSS                                        3%                    2.22%                               r07 (estimate)
power on the workload                                                                    71.5 mW                             r07 (estimate)
loop latency, worst window position                                96 cycles             80 cycles                           r07, ``scripts/loop_latency.sh``
reacquisition, drift workload                                      20 us                 8.85 us                             r07, bench drift
output interval, sustained workload                                20 cycles             20.000 mean                         r07, bench workload
=================================================================  ====================  ==================================  ==========================

Release 1.2 was measured by run r13 on its own layout, with skew and insertion taken over every sink, gated registers and SRAM clock pins included.

=================================================================  ====================  ==================================  ==========================
figure                                                             limit                 value                               run
=================================================================  ====================  ==================================  ==========================
cells at synthesis                                                 55,000 planned        48,237                              r13
worst setup slack, ``func``, SS                                    0                     +14.9 ps                            r13
worst hold slack, ``func`` and ``shift``, FF                       0                     +9.7 ps                             r13
insertion delay, core (SS)                                         350 ps                274.4 ps                            r13, targets script
insertion delay, ``clk_bb`` and ``clk_out`` (SS)                   420 ps                391.1 and 353.3 ps                  r13, targets script
skew per domain (SS), and in ``shift``                             80 ps                 41.5, 76.3, 1.9 ps; 76.3 ps         r13, targets script
offset of the divided clocks from the core clock (SS / FF)         about 100 ps planned  90 and 87 / 52 and 50 ps            r13, targets script
SRAM clock lead on the domain's register mean (SS)                 80 ps skew            24 to 49 ps                         r13, cross-ratio report
coefficient SRAM clocks from their domain's mean (SS)              30 ps                 -23.7 and -27.0 ps                  r13, targets script
forwarded clock offsets (SS)                                       30 ps                 -8.0 ps and +1.5 ps                 r13, targets script
SLVT share                                                         32%                   6.4%                                r13, targets script
static IR drop, VDD and VSS                                        3%                    1.46%                               r13 (estimate)
power on the workload                                              57.2 mW (release)     53.20 mW                            r13 (estimate)
loop latency, worst window position                                96 cycles             80 cycles                           r13
=================================================================  ====================  ==================================  ==========================

The loop latency is measured in simulation, where a crossing into a divided clock can take one divided-clock cycle less than in silicon (see `Verification`_), so the silicon figure is at most 82 cycles.

Release 2.0 was measured by run r23 on its own layout, at 1351.68 MHz unless a row names both grades.

=====================================================  ========================  ==============================  ====================
figure                                                 limit                     value                           run
=====================================================  ========================  ==============================  ====================
cells at synthesis                                     55,000 planned            48,975                          r23
die, 2:1 at 65% of release 1.0's area                  23,100 um2 locked         211.14 x 105.57 um, 22,290 um2  r23
utilization, cells, taps and SRAMs over the core       72%                       69.5%                           r23, targets script
worst setup slack, ``func``, SS, 1351.68 / 1228.8 MHz  0                         +3.5 / +77.5 ps                 r23
worst hold slack, ``func`` and ``shift``, FF           0                         +6.1 ps                         r23
insertion delay, core (SS)                             350 ps                    286.8 ps                        r23, targets script
insertion delay, ``clk_bb`` and ``clk_out`` (SS)       420 ps                    375.0 and 357.8 ps              r23, targets script
skew per domain (SS), and in ``shift``                 80 ps                     60.5, 50.4, 2.2 ps; 60.5 ps     r23, targets script
history SRAM leads, carrier 0 and 1 (SS)               50 ps aim                 43.9 and 46.5 ps                r23, final reports
SLVT share                                             32%                       8.2%                            r23, targets script
static IR drop, VDD and VSS                            3%                        1.80%                           r23 (estimate)
power on the workload, 1351.68 / 1228.8 MHz            60.1 / 57.2 mW (release)  55.26 / 52.80 mW                r23 (estimate)
spare cells, worst distance on the final layout        20 um                     592 cells, 18.0 um              r23, floorplan check
loop latency, worst window position                    96 cycles                 80 cycles                       r23
=====================================================  ========================  ==============================  ====================

Release 2.1 was measured by run r30 on its own layout, at 1351.68 MHz unless a row names both grades.

=====================================================  ========================  ==============================  ====================
figure                                                 limit                     value                           run
=====================================================  ========================  ==============================  ====================
cells at synthesis                                     55,000 planned            49,307                          r30
die, 2:1 at 65% of release 1.0's area                  23,100 um2 locked         211.14 x 105.57 um, 22,290 um2  r30
utilization, cells, taps and SRAMs over the core       72%                       69.5%                           r30, targets script
worst setup slack, ``func``, SS, 1351.68 / 1228.8 MHz  0 (2.1: at least +3.5)    +12.4 / +86.3 ps                r30
worst hold slack, ``func`` and ``shift``, FF           0                         +5.3 ps                         r30
insertion delay, core (SS)                             350 ps                    269.0 ps                        r30, targets script
insertion delay, ``clk_bb`` and ``clk_out`` (SS)       420 ps                    360.5 and 347.0 ps              r30, targets script
skew per domain (SS), and in ``shift``                 80 ps                     38.3, 54.3, 0.8 ps; 38.3 ps     r30, targets script
history SRAM leads, carrier 0 and 1 (SS)               25 ps aim                 22.6 and 22.2 ps                r30, targets script
hold cells, all and on SRAM inputs                     below 3,339               2,558 and 39                    r30, ``make hold_buffers``
SLVT share                                             32%                       6.9%                            r30, targets script
static IR drop, VDD and VSS                            3%                        1.03% and 1.35%                 r30 (estimate)
power on the workload, 1351.68 / 1228.8 MHz            60.1 / 57.2 mW (release)  55.23 / 52.78 mW                r30 (estimate)
spare cells, worst distance on the final layout        20 um                     592 cells, 17.9 um              r30, floorplan check
loop latency, worst window position                    96 cycles                 80 cycles                       r30
=====================================================  ========================  ==============================  ====================
