========================
Copper-DFE design review
========================

Each row is a case that fails in an earlier form of the plan, worked through step by step against the requirements.
The fix is now part of *Copper-DFE specification* or *Copper-DFE ports and registers*, and the last column names the run or test that must cover it.
The results in the last column are those of the runs named there, recorded in ``runs/``.
Rows DR-E1 to DR-E12 were found on the change of release 1.1 (``PILOT_POWER`` as an ECO on the release 1.0 layout): DR-E1 to DR-E5 on the change as it was requested, DR-E6 to DR-E10 on the written change and ECO method, before the patch, and DR-E11 and DR-E12 by reading the RTL against the patched model, after it.
Rows DR-P1 to DR-P4 were found on the plan of release 1.2 (clock gating for power) before it was written into the specification, and rows RV-1 to RV-7 by one reviewer with no part in the change, who read its specification (*Copper-DFE specification*, section Clock gating, with the list of gates) before the RTL and then the RTL against it.
Rows DR-S1 to DR-S4 were found on the plan of release 1.3 (a 1351.68 MHz speed grade) before it was written into the specification, and rows RV-S1 to RV-S7 by one reviewer with no part in the change, who read its written form (*Copper-DFE specification*, section Speed grades, with the ADC capture window and the closure plan) before the first layout with changes.
Rows DR-M1 to DR-M6 were found on the plan of releases 1.4 (spare cells) and 1.4.1 (the coefficient read fix as a metal-only ECO) before it was written into the specification.
Rows RV-M1 to RV-M6 were found by one reviewer with no part in the change, who read its written form (*Copper-DFE specification*, sections Spare cells and Engineering change: coefficient read fix, and the first-read paragraphs of *Copper-DFE ports and registers*) before the first layout with spares, and worked it on release 1.3's placement and netlist.
Rows DR-C1 to DR-C5 were found on the plan of release 2.0 (the compact derivative) before it was written into the specification.
Rows RV-C1 to RV-C8 were found by one reviewer with no part in the change, who read its written form (*Copper-DFE specification*, section Release 2.0: compact outline) with the flow scripts and macro views that implement it, and recomputed its figures. The reading came after the trial r22 had been taken through detailed routing to test the ECO stage, and before the release layout r23; the strap pitches, the spare sampling and the checks of RV-C1, RV-C2, RV-C4 and RV-C5 changed before r23.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - The Q products of a history word are formed in the cycle after its read, which is the cycle a history write takes. The SRAM output changes on every enabled edge, so every 65-tap output used at least one wrong Q word.
     - high
     - A 256-bit read register per carrier holds each word for its I and Q cycles. The project's 64x256 model changes its output on every enabled edge, as the macro does.
     - bench run workload bit-exact at 69 taps and the carrier unit bench bit-exact at 57, 65 and 69 taps, with writes in Q cycles, and the SRAM model check in ``tb/unit/``: pass
   * - DR-2
     - A loop latency of 50 cycles counted only from the last sample of a window. A step one sample after a dump waits 50 + 2(M-1) cycles, 112 with a 32-sample window against 96.
     - medium
     - The window is at most 16 samples (80 cycles at worst), and the bound holds at every window position.
     - ``scripts/loop_latency.sh`` over all 64 positions of a 16-sample window: worst case 80 cycles, pass
   * - DR-3
     - A divide-by-4 counting as a plain two-bit counter makes ``clk_out`` rise on falling edges of ``clk_bb``. Timing then assumes 1,627.6 ps on baseband-to-output paths that have 813.8 ps.
     - high
     - The divide-by-4 register toggles only on core edges at which ``clk_bb`` rises.
     - bench assertion that every rising ``clk_out`` edge meets a rising ``clk_bb`` edge (every run): pass; the cross-ratio path group report (``make cross_ratio``, r07): every direction met at SS and FF
   * - DR-4
     - The pin reset stops the divided clocks, so the AXI readies and valids and the lane valids keep their last values through reset, and a write on the first baseband edge after release meets a slave still in reset. The core also left reset before the baseband registers it reads.
     - high
     - Each domain's synchronizer output, which asserts without a clock, holds its handshake outputs low for the whole reset. The core datapath waits for the baseband domain, and the lanes for both.
     - bench run pin_reset with an access in the first cycle after release, and the four-state simulation (``make xprop``): pass
   * - DR-5
     - A baseband soft reset either blocked the AXI write that clears it or let the FIR engines send sums of stale history. After any reset the history held old or unknown words, so the first outputs differed from the model.
     - high
     - Soft resets never reach the AXI slave, the registers or the dividers. After a reset of a carrier's baseband or core side, its lane's valid stays low until a full window of new samples is written.
     - bench runs soft_core, soft_bb and soft_out, first outputs against the model and an access in the first cycle after release: pass
   * - DR-6
     - Balancing the divided trees to the core tree put the divider register, its buffer and two muxes into the core tree, about 390 ps against 350, and RVT clock cells gave the divided clocks 450 to 600 ps against 420. In shift the same balance left about 140 ps of skew.
     - high
     - The dividers clock from the root net ahead of the core tree, the generated clocks are defined on the divided muxes, and clock cells are SLVT or LVT. The trees are built to equal depth after their muxes and not padded to each other, and the offset of about 100 ps is budgeted at the crossings with hold padding into the divided clocks.
     - the clock tree stage and the targets script (insertion delay, skew and offset per domain at both corners, shift skew), and the cross-ratio path group report (``make cross_ratio``); see the README's table
   * - DR-7
     - Loss of lock is detected in about 1 us while a search takes about 6 us, so a running loss counter restarted every search before its peak. A start during a search overwrote the ping buffer in use and pushed reacquisition to about 21.6 us.
     - medium
     - From the start of a search to its handover the loss counter is held at 0 and the mixer keeps ``IF_WORD``. A start during a search is ignored and flagged in ``STATUS``.
     - bench run drift with a second loss of lock and a software start during a search: 8.85 us, pass
   * - DR-8
     - With 8 products per cycle fixed, ``FIR_TAPS`` moves only the coefficient registers, about 150 cells per carrier over its range, so it cannot bring the count to 55,000. The estimate also left out about 5,000 hold buffers on the SRAM inputs and the crossing padding.
     - medium
     - The plan states the small effect of ``FIR_TAPS``, compares the first synthesis count with its estimate unit by unit, and corrects the estimate where it is wrong. The floorplan leaves room for hold buffers at the macro pin edges.
     - first synthesis count by unit (``runs/r01_trial_placement.rst``, *Copper-DFE specification*, section Cell estimate)
   * - R2-1
     - A search that starts from the last loop word can lock to the mirror image at 2457.6 MHz minus the beat, or miss a beat outside the +/-307 MHz span of the FFT.
     - high
     - Every search starts from ``IF_WORD`` (nominal 614.4 MHz), waits for the pipeline to flush, and hands over only a peak at or above ``SEARCH_THRESHOLD`` within +/-416 bins (+/-250 MHz).
     - bench runs dark and drift: pass
   * - R2-2
     - The forwarded clocks had no arrival limit relative to their domain's registers, so port timing against the mean register arrival could pass while the AXI master or the framer sees a different edge.
     - medium
     - Each forwarded clock leaves through its own clock buffer, placed and balanced in its domain's tree. Its offset from the domain's mean register arrival is held to the port-skew bar of 30 ps (5% of the period or 30 ps on ASAP7, whichever is less) and counted in the port budgets.
     - the targets script on the routed design; see the README's table
   * - R2-3
     - After a core-only soft reset, samples from before the reset still in the second halfband, the carrier gathers or a pending history write could reach the framer as valid.
     - high
     - A core soft reset also resets the second halfband, the carrier gathers and pending history writes, and the datapath restarts as after the pin reset.
     - bench run soft_core: pass
   * - R2-4
     - Asserting ``rst_n`` could cut a runt pulse on the divided and forwarded clocks.
     - medium
     - The divider registers are reset from the core synchronizer through two more core-clock registers without asynchronous reset.
     - ``tb/unit/`` clock and reset bench, and a bench assertion on the pulse widths of ``axi_aclk`` and ``frm_clk``: pass
   * - DR-9
     - With the divide-by-4 register reset at any edge, a reset that lands on the edge after a ``clk_out`` rise (``div2`` at 1, ``div4`` at 1) ends the ``frm_clk`` high phase after 813.8 ps, half its width, which the R2-4 assertion rejects.
     - medium
     - ``div4`` takes the reset only on edges where ``div2`` is 0, like its toggle, so it falls at its natural edge. The release timeline is unchanged.
     - ``tb/unit/`` clock and reset bench with ``rst_n`` asserted at each of the four phases, and bench run pin_reset: pass; the pin_reset run failed on the first RTL (``frm_clk high for 0.8140 ns``)
   * - DR-10
     - If "no write pending" is read as one flag, a master that sends the address first completes its AW handshake, the write becomes pending, ``axi_wready`` falls, and the data can never be taken.
     - medium
     - Each ready falls only when its own half is held, and both rise again after the response handshake.
     - bench run axi with address-first, data-first and simultaneous writes: pass
   * - DR-11
     - A coefficient read at address 0x400 cannot return at the edge after its address handshake, as a register read does, because the SRAM output is registered, unless the port address reaches the SRAM in the cycle of the handshake.
     - low
     - A read that arrives with no load running and no coefficient write held sends the port address to the SRAM at its handshake edge, through the mux with the set loader, and that path is timed inside the 749 ps AXI budget. Other coefficient reads wait and return later.
     - bench runs axi and coef_change: pass; the AXI input paths in the sign-off timing report
   * - DR-12
     - A coefficient high-half write with ``axi_wstrb`` of 0b0001 cannot keep bits 45 to 40 of the word, because the SRAM has no byte mask and the old word is not read.
     - low
     - The high half is staged in its own register, which obeys the strobes, and a high-half write stores both staging registers. Unstrobed high bytes come from the previous high-half write.
     - bench run axi: pass
   * - DR-13
     - If a second load may refill the staged coefficient set word by word before the core has adopted the first, an output boundary during the refill gives the core a mix of two sets, against the rule that an output uses one set.
     - medium
     - ``STATUS.coef_loading`` covers the load and the core's adoption, which the core acknowledges with a returned toggle, and coefficient accesses wait while it is 1. A ``COEF_SEL`` write meanwhile leaves one load waiting, which starts only after the toggle has returned.
     - bench run axi with a ``COEF_SEL`` write during a load, and the carrier unit bench: pass
   * - DR-14
     - The loop integrator keeps its value across searches. After a lost pilot it can stand at its limit of 2^31 - 1, and the first dump after the next handover drives the word to the clamp 250 MHz away, so the loop loses the pilot again and cycles through searches.
     - medium
     - The handover clears the integrator, the window count and the pilot NCO phase, and the loop word is the clamped Fc until the first dump.
     - bench runs drift and dark, and handover_clamp (after clamp, r45): pass
   * - DR-15
     - Fc = ``IF_WORD`` + 4096 bs wraps in 24 bits for an ``IF_WORD`` within 416 bins of either end. With ``IF_WORD`` at 0x100000 and bs = -416, the word until the first dump points near 2457 MHz, the mirror side.
     - low
     - Fc is formed without wrap-around and clamped to the loop's range of +/-250 MHz around the nominal beat.
     - bench runs clamp and handover_clamp (r45), which hold every loop word within the range from the handover on: pass
   * - DR-16
     - The port-skew bar was taken as 40.7 ps (5% of the core period). On ASAP7 the bar is the lesser of 5% and 30 ps, so an ADC capture register 35 ps from the mean fails sign-off.
     - medium
     - The plan holds every port register and forwarded clock within 30 ps of its domain's mean arrival.
     - the sign-off clock check (port skew) and the targets script
   * - DR-17
     - The divided clocks' limit of 420 ps leaves 70 ps above the core's 350 ps, but the divider and mux take about 100 ps, so a core tree of 340 ps meets its own limit and puts the divided trees at about 440 ps.
     - low
     - The core tree is planned at 320 ps or less, less again if the divider and mux measure above 100 ps.
     - the clock tree stage and the targets script; see the README's table
   * - DR-18
     - A baseband soft reset returns the loop to IDLE. With ``track_enable`` still 1 there is no rising edge after release, so no search starts and the mixer stays on ``IF_WORD``.
     - low
     - The loop takes ``track_enable`` at 1 on leaving reset as newly raised and starts a search.
     - bench run dark, which releases ``soft_rst_bb`` with ``track_enable`` at 1 and requires a search: pass
   * - DR-19
     - Synthesis merged the reset synchronizers' test bypass into gates that take ``rst_n`` on two inputs, so case analysis on ``test_mode`` cannot cut the pin from the domains' logic, and in func the raw reset reaches SRAM pins and registers.
     - high
     - The bypass stands behind one kept AND-OR cell (``test_mux``).
     - sign-off crossings: failed in r02, pass in r03
   * - DR-20
     - At 69 taps the first output's newest history word arrives 8 core cycles earlier in the frame grid than that of the phase whose newest word is latest, so the third frame waits once and the mean interval is 20.02 cycles.
     - medium
     - The first frame after a reset waits for one history word more than it needs, which covers every phase from 57 to 69 taps.
     - bench run workload (mean interval 20.000) and the carrier unit bench at 69 taps: pass
   * - DR-21
     - An output ends two core cycles earlier for each word fewer that it reads, so results left the FIR engine 18, 20 or 22 cycles apart, and after some reset phases the lanes delivered them 16 and 24 cycles apart against one every 20.
     - medium
     - Results are held and published at one fixed cycle of the following frame.
     - bench runs pin_reset, soft_core, soft_bb, soft_out and lanes, which hold outputs exactly 20 cycles apart, and the carrier unit bench: pass
   * - DR-22
     - In zero-delay simulation the divided clocks come from register outputs, so a register on ``clk_bb`` or ``clk_out`` takes the new value of a ``clk_core`` register that changes at a shared edge, where silicon takes the old one. A crossing that relies on a one-cycle pulse would pass in simulation and fail in silicon, or the reverse.
     - medium
     - Every core-to-divided crossing is held for its capture edge or toggle-coded, so simulation and silicon both capture each value exactly once. Latencies measured in simulation can be one divided-clock cycle shorter than in silicon, so the loop latency has 2 core cycles added in its margin (82 against 96).
     - none in simulation by its nature; the crossings are listed in *Copper-DFE specification*, section Crossings
   * - DR-23
     - In shift the forwarded clock ports were timed as data outputs against the scan clock, and hold at the tester missed by 15 to 18 ps, because a clock reaching a port is no data path.
     - low
     - The forwarded ports are generated clocks in shift as in func.
     - sign-off slack in shift: failed in r02, pass in r03
   * - DR-24
     - The sign-off rtl check failed on 180 registers of the baseband sample path. Its reading of the RTL lays the ascending unpacked array ``align_valid [0:2]`` of the carrier NCO out with element 0 in the top bit and names the bits by position, so the name ``align_valid[2]`` fell on ``z_valid``, and the check paired the RTL's ``valid_pipe[3]`` with the netlist's ``align_valid[2]``, two cycles later.
     - high
     - ``align_valid`` is a packed vector, which both readings name alike. The logic is unchanged.
     - the rtl check on the synthesized, scan-swapped, stitched and final netlists (r06), and in the closing run r07: pass on the final netlists of r05 (recoded RTL) and r07
   * - DR-25
     - Four mutants survived the bench: the twiddle SRAM's clock inverted (stage 0 then takes W(k+1), which turns every odd bin by 0.35 degrees, and no run compared an odd-bin power exactly), the peak picker's pipeline valid left out of reset, a queued coefficient load folded into the one starting, and a reset value of the second halfband's history.
     - medium
     - The axi run ends with a search of a tone on odd bin 37 compared exactly with the bench's transform, and with six searches cut by a baseband soft reset around the last butterfly, after which ``SEARCH_RESULT`` and ``PEAK_POWER`` must read 0. The coef_change run sweeps three ``COEF_SEL`` writes after each core soft reset and requires equal lanes. The halfband reset value is an equivalent mutant (*r07: the closing run, make signoff from a clean checkout*, section Mutants).
     - sign-off mutants in r07: 29 of 30 and 20 of 20 caught, the one survivor equivalent, pass
   * - DR-26
     - The reset value of ``LOSS_THRESHOLD`` (0x100) lay 2.5 dB above the mean power of a dark dump at 6 LSB rms of noise, so 17% of dark dumps reached it and a loss took about 20 dumps, or about 750 at 10 LSB rms. The plan derived neither it nor the value that the drift run programs.
     - medium
     - The threshold is derived from the pilot and noise levels, the reset value is 0x4000 (a 16 LSB pilot at a 16-sample window), and software writes 64 M^2 for a window of M samples.
     - the model's threshold check in ``make model_check`` (lit and dark at M = 16, 8, 4 and 1, seen to fail on 0x100), and bench runs drift and axi in r07: reacquisition 8.85 us with the reset values, pass
   * - DR-27
     - The pilot loop mapped a window of 0 or above 16 and a ``LOSS_COUNT`` of 0 again after the register block had mapped them, and the search kept a pending start that the pilot loop never let it set. Both stood behind coverage exclusions.
     - low
     - Both are removed from the RTL and their exclusions dropped. The search launches on a start in IDLE, and ``STATUS.start_ignored`` still comes from the pilot loop.
     - sign-off coverage in r07 and the search unit bench's early-start case: lines 99.6% and branches 99.6% with 3 of 607 points excluded, pass
   * - DR-28
     - The loop latency script and the search unit bench wrote into a fixed folder outside the build folder, and five of the project's own failure tests worked in ``/tmp``, so a checkout on a new machine wrote where make did not look.
     - low
     - Every path is taken from the build folder.
     - ``make ci`` from a clean clone with an empty HOME, and the closing run r07: pass
   * - DR-29
     - The README's picture showed every routed wire, which hides the floorplan and the data flow.
     - low
     - ``make handoff_image`` draws the standard cells coloured by unit, the SRAMs with their names and the pins, without routing.
     - the picture of r07 in the README, drawn by ``make signoff``
   * - DR-30
     - The plan said that soft resets keep the twiddle table, but the search and its table loader are reset by a baseband soft reset, which reloads the table (``twiddle_ready`` is 0 for about 260 cycles).
     - low
     - The documents state the RTL's behaviour. Only the FFT waits for ``twiddle_ready``, and a capture ends at least 1,088 cycles after the reset, so a search after a baseband reset or a BIST run's edge D is as long as any other.
     - bench run search_after_reset (after soft_bb, r45), whose searches after a baseband soft reset are as long as one started in TRACK: pass
   * - DR-31
     - On the netlist of the current RTL, the tree stage gave the ``frm_clk`` buffer a wider master where it was held since placement, and it overlapped the end cap beside it (DPL-0033).
     - low
     - The forwarded clock buffers are legalized again after their size is chosen and held after that.
     - the clock tree stage and the sign-off placement check of r07: pass
   * - DR-32
     - The block's Liberty models carry the 5% OCV derate on their setup and hold arcs but not on their clock-to-output arcs, so at the chip's top an output path from the abstract would read up to 5% of the block's share too fast.
     - low
     - The abstract SDC of each corner derates the block's cell by 5% early and late.
     - ``make read_views`` in r07, which times the abstract against its SDC: pass
   * - DR-E1
     - ``power`` and the dump registers behind it have no reset, so a read of 0x03C after the pin reset or a baseband soft reset, before the first dump, returned unknown bits, and a reset on ``power`` alone is overwritten two cycles later. The two-state bench and the four-state run (handshakes only) did not see it.
     - high
     - A flag register ``power_loaded``, reset by ``bb_track_rst`` and set by the dump's valid as the power register takes the dump, masks the read to 0, and so does ``bb_track_rst`` itself. Cost to the frozen table: one new register, a new clock sink excepted from ``clock_tree``.
     - four-state run (reads of 0x03C after the pin reset and during and after ``soft_rst_bb``), bench runs pin_reset and soft_bb, and the gate-level bench of the sign-off command from random starts: pass (r10)
   * - DR-E2
     - The final database of release 1.0 is filled to the last site and has no spare cells, so new cells have no free sites and a metal-only change is not possible.
     - high
     - The ECO removes filler and decap cells only where its new cells go, with every release 1.0 cell locked, and fills again after routing. ``base_layers`` is left out of the frozen table.
     - frozen check with ``placement`` kept, and the ECO's goals on the frozen figures: pass, 88 cells added and none moved (r10)
   * - DR-E3
     - With a window of 8 or fewer, a dump of samples still in the pipeline completes after a loss in SEARCH, so ``power`` changes while no comparison uses it, and a model that stops the loop at the loss disagrees.
     - medium
     - Every dump updates ``PILOT_POWER`` in any loop state, and the model does the same.
     - bench read in SEARCH after a loss with a short window: pass (r10)
   * - DR-E4
     - The interface document said that the loop sees z = 0 during ``soft_rst_core`` and can lose lock, while the RTL clears the second halfband's valid pipe, so the loop receives no samples.
     - medium
     - The document states the RTL's behaviour, refined by DR-E7.
     - bench read of ``PILOT_POWER`` and ``loss_event`` while ``soft_rst_core`` is held in TRACK longer than ``LOSS_COUNT`` dumps: pass (r10)
   * - DR-E5
     - No read can be made while the pin reset is held (the read ready is low and ``axi_aclk`` stops), and the top bench already has the twelve runs that the sign-off design check accepts.
     - low
     - Reads during soft resets only, and for the pin reset a read in the first cycle after release. The reads go into the existing runs.
     - bench runs pin_reset, soft_core, soft_bb, soft_out, axi and drift: pass (r10)
   * - DR-E6
     - The loop leaves TRACK also when ``track_enable`` is cleared or software starts a search, and the four samples in its valid pipe then still reach the integrator, so a dump completes in IDLE or SEARCH at any window length whenever the window lacked at most four samples. The written change allowed such a dump only after a loss with a window of 8 or fewer.
     - high
     - The interface document and the specification give the rule for every exit from TRACK, and the model keeps the window count and the tail of samples at each exit.
     - bench reads after ``track_enable`` is cleared and after a software start in TRACK, run soft_out at a window of 16: pass (r10)
   * - DR-E7
     - ``soft_rst_core`` clears the halfband's valid pipe one edge after B and leaves the loop's own pipe, so up to five samples still reach the integrator, and a dump that they complete is compared and can end in a loss, with the loop leaving TRACK up to the ninth edge after B.
     - high
     - The document says so, and that from the ninth edge after B the loop receives no samples, makes no dump and cannot lose lock while the bit is 1. No gate changes release 1.0's behaviour.
     - bench run soft_core: reads after the ninth edge of the hold, ``loss_event`` and ``tracking`` over a hold longer than ``LOSS_COUNT`` dumps: pass (r10)
   * - DR-E8
     - A flag register left out of the scan chains breaks the rule that every functional register can be scanned, and the select of the 32 new read data terms could not be set from scan.
     - medium
     - ``power_loaded`` is a scan flip-flop in the chain of ``error_valid``, right after it, so that chain grows by one register.
     - scan shift simulation through every chain of the ECO netlist: pass, chain 1 with 663 registers (r10)
   * - DR-E9
     - The specification's argument against resetting the dump registers counted two cycles of an old value readable after a soft reset, where it is one.
     - low
     - Corrected.
     - none needed (text)
   * - DR-E10
     - When the change was written, nothing built it: the make include, the bench and model patches, the ECO stage and its sign-off configuration did not exist yet.
     - low
     - All of them are part of release 1.1, and ``make signoff`` builds release 1.0 and then the ECO from a clean checkout.
     - the closing run of release 1.1: SIGNOFF PASS on release 1.0, SIGNOFF OPEN on release 1.1 with the equivalence check pending, every own check passing (r10)
   * - DR-E11
     - With a window of 1, the dump that completes one edge after the one that decides a loss is still compared in TRACK, so with a ``LOSS_COUNT`` of 1 the loop can signal a second loss, while the document said that no dump of the tail is compared.
     - low
     - The document states the RTL's behaviour, and the model follows it. The logic of release 1.0 is kept, since the ECO changes no comparison.
     - model self-test of the second loss at a window of 1; not in the bench
   * - DR-E12
     - The model still compares a dump that completes one or two edges before the loop leaves TRACK on a cleared ``track_enable`` or a search start, where the RTL no longer does, so the model can count a low dump, or a loss, that the RTL does not.
     - low
     - The model compares each dump three edges after it completes and only while the loop is in TRACK, and drops the waiting comparisons at every exit, as the RTL does. The document gives the edges (*Copper-DFE ports and registers*, section PILOT_POWER).
     - model self-tests of the exit edges at windows of 16, 8, 4, 2 and 1 for every exit, and bench run soft_out: a search start one edge after a low dump with ``LOSS_COUNT`` at 1, which fails on cases made by the old model: pass (r10)
   * - DR-P1
     - A coefficient read of a free carrier drives ``coef_ce`` from the AXI pins in the cycle before the handshake edge A. A gate enable taken from a register opens at A+1, so ``axi_rvalid`` rises at A+2 where the interface gives A+1. An enable made from ``axi_arready`` keeps the gate open through the workload and saves nothing.
     - high
     - The macro gates take exactly release 1.1's ``ce_in`` decodes (``coef_ce``, ``history_ce`` and the search's). The coefficient gate's enable is an AXI input path, timed by the gating check at the gate.
     - bench runs axi and coefficient_change (locked), the RTL equivalence proof with release 1.1, and the gating check at ``u_carrierC.u_gate_coeffs.u_cell/ENA``: see bench runs axi and coefficient_change pass (r13); slack at the coefficient gates' enables +178.8 and +221.1 ps at SS and +445.1 ps at FF (r13)
   * - DR-P2
     - A history write is decided at e1 from the toggle captured at e1. An enable registered a cycle ahead cannot see it, so the write moves to e3, and a set load that lands just after a boundary is adopted one boundary later. The locked bench accepts either set around a switch, so it would pass while the function differs.
     - medium
     - The history gate takes release 1.1's ``history_ce``. The RTL is proved equal to release 1.1's register by register with the gates read as enables, before the first layout, and the proof is shown to fail on an enable with a term missing.
     - ``make rtl_equivalence``: EQUIVALENT, 10,594 registers paired one to one, 69 gates read as enables; ``make rtl_equivalence_bad``: NOT-EQUIVALENT on the FIR's adoption gate without its reset and on the history gate without its read term
   * - DR-P3
     - A macro clock led by the removal of its hold buffers alone (about 75 ps at FF, 113 ps at SS) breaks the 80 ps skew limit. The coefficient SRAMs end AXI input paths and are held to the 30 ps port-skew bar, and the history SRAMs' inputs come from ``clk_bb``, so their lead spends that crossing's budget. Crossing banks were listed both as gated and as not gated.
     - medium
     - The lead is planned at 45 ps at SS for the search and history SRAMs and 15 ps for the coefficient SRAMs, within the skew limit at both corners and the port-skew bar. The rarely loaded crossing banks (coefficient sets, AXI configuration) are gated, the crossing registers that load on every cycle are not.
     - targets script (skew over every sink, SRAMs included), sign-off port skew, the cross-ratio report with each SRAM's lead, and the hold cell count on SRAM inputs: the SRAM clocks lead their domains' register mean by 24 to 49 ps at SS and 17 to 41 ps at FF, skew over every sink is 41.5 ps (core) and 76.3 ps (bb) at SS, the coefficient SRAMs stand at -23.7 and -27.0 ps against the 30 ps bar, the worst port skew is 26.3 ps, and 983 hold cells remain on SRAM inputs against 2,820 in r11 (r13)
   * - DR-P4
     - The FIR's ``operand`` registers load the I half in a read data cycle and ``q_hold`` in the next, so on every cycle of a frame. Gating the whole read bank on ``data_valid`` makes the Q products reuse the I samples.
     - low
     - Only ``q_hold``, the coefficient operands and the first and last flags are gated, on ``data_valid``.
     - bench workload at 57, 65 and 69 taps (locked) and the RTL equivalence proof: pass
   * - RV-1
     - ``u_carrierC.ack_q`` (and the ``coef_seen`` it follows) has no reset, so after a power-up reset a coefficient read handshaken at e9 can see ``coef_loading`` from power-up values: ``axi_rvalid`` rises at A+2, or ``axi_arready`` stays unknown in four states. The gates carry the unknown into ``coef_read_data``.
     - medium
     - None in release 1.2, which must equal release 1.1 cycle for cycle. The fix is a reset of ``ack_q`` with ``coef_rst``. The fault is listed as an open item.
     - unit bench ``coef_first_read``: fails as expected from a four-state start and with ``staged_toggle`` at 1, passes with it at 0 and on a copy with the reset; listed in ``tb/pending``
   * - RV-2
     - The specification said that every register takes its release 1.1 value at every edge. The butterfly stages of the search load ``rd_out`` on every edge, and a gated SRAM keeps its last word where the 1.1 model gave an unknown value after an idle edge, so in simulation they differ outside a search.
     - low
     - The specification states equality by load conditions and ports, and names the ``rd_out`` followers.
     - none needed (text); the RTL equivalence proof takes an edge with ``ce_in`` low as changing nothing that the design reads, which is not itself proved
   * - RV-3
     - The coefficient gate's enable from the AXI pins is checked at the gate's clock pin, which leads the SRAM's by the gate's delay, and no budget covered it.
     - medium
     - The layout hangs the coefficient gates on the tree so that their SRAMs lead by at most 15 ps, and the gating check times the enable against the gate's own clock.
     - gating check at SS and FF on ``u_carrierC.u_gate_coeffs.u_cell/ENA``: +178.8 and +221.1 ps at SS, +445.1 ps at FF (r13)
   * - RV-4
     - Insertion and skew were not recomputed with a gate level in the trees.
     - low
     - The targets script reads insertion and skew over every sink, gated registers and SRAM clock pins included.
     - targets script: insertion 274.4 ps (core) and 391.1 and 353.3 ps (divided) at SS, skew as in DR-P3 (r13)
   * - RV-5
     - The estimate's 1.5 uW for a held register on ``clk_core`` is not in the baseline's record, and the goal's source was not given.
     - low
     - The basis is stated as twice the ``clk_bb`` figure, and the goal as 20% below release 1.1's 71.5 mW (run r10).
     - the power breakdown of the closing run beside the estimate: 53.20 mW against the estimate of about 53 mW; SRAMs -14.70 mW against -14.4, registers -2.33 against -3.1, clock trees -0.71 against -0.8 (r13)
   * - RV-6
     - The specification said that every functional register has a synchronous reset, while eight gated banks of data registers have none, as in release 1.1.
     - low
     - Corrected: data registers have no reset and control registers a synchronous one.
     - none needed (text)
   * - RV-7
     - Lint reports that ``u_search.capture_word`` and ``u_carrierC.staged_coefficients`` are driven from processes on different gated clocks.
     - low
     - Kept, so that the registers keep their release 1.1 names, which the equivalence proof pairs by. The simulators run them correctly.
     - bench and RTL equivalence proof: pass
   * - DR-S1
     - Read as 65% of the period, the ADC budget would be 481.8 ps at 739.82 ps, although it is the converter's flight across the die and does not shrink with the clock; the views would promise the chip 48 ps that the converter cannot give. At 530 ps the window inside the block is 209.8 ps, and release 1.2's worst ADC path was at -58.9 ps at that grade (run r14).
     - high
     - The ADC budget stays 530 ps at both grades and the limits are unchanged. The ADC capture window is written out in the specification before the first layout change and is the first closure item, with its hold padding sized on the routed parasitics and the capture clock led inside the port-skew bar.
     - sign-off slack on the ``adc_sample*`` ends at both grades and sign-off's port skew: ADC -58.9 ps in r14, +2.0 ps in r15
   * - DR-S2
     - The ADC entry of the limits rewritten as a share would pass 529.995 ps at 1228.8 MHz, under 530 ps, and release 1.2 would no longer pass the lock from its own commit.
     - medium
     - Dropped with DR-S1: the limits do not change.
     - ``signoff lock`` in CI: passes
   * - DR-S3
     - A power goal of 62.9 mW scales all of release 1.2's 57.2 mW by the clock, although the 27 mW that sign-off adds for the SRAMs and the 1.24 mW of leakage do not scale, and allows 8.8% more energy per sample.
     - medium
     - The goal is (57.2 - 27 - 1.24) x 1.1 + 28.24 = 60.1 mW at 1351.68 MHz, with added leakage counted against it, and 57.2 mW at 1228.8 MHz on the same layout.
     - sign-off power at each grade, with the bench at that grade's period
   * - DR-S4
     - Setup uncertainties derived from the faster period (22.19, 44.39, 88.78 ps) fall under the limits' least of 24.414, 48.828 and 97.656 ps, and the sign-off ``sdc`` check fails on all five functional clocks.
     - low
     - Setup uncertainty is the larger of 3% of the period and the 1228.8 MHz figure, 24.42, 48.83 and 97.66 ps at both grades.
     - sign-off ``sdc`` at both grades: passes at 1351.68 MHz (r14, r15)
   * - RV-S1
     - The first written ADC window took the capture clock at the mean and omitted its 21 ps lead on the sign-off reference pin, so it predicted -33.9 ps for r14's path where sign-off gave -58.9 ps, and the expected +40 to +60 ps was out of reach; at an 8 ps hold margin, whole hold cells leave about +7 ps.
     - high
     - The window counts the reference pin's late arrival against the capture clock's early one, as sign-off does, and reproduces r14 within 1 ps. The expected slack is about +7 ps, and a further capture lead up to the port-skew bar is the next means below +5 ps.
     - sign-off ADC slack at SS and hold at FF: +2.0 and +4.4 ps in r15 (under +5 ps, so the lead was taken in the next run)
   * - RV-S2
     - The Budgets table gave the ADC path 155 ps after the port skew, 23 ps more than the window allows once both clock paths' OCV are counted.
     - medium
     - The Budgets row points to the ADC capture window, which gives the figure once.
     - none needed (text)
   * - RV-S3
     - The lag cost was given as 1.3 ps per ps and the SS-to-FF spread as 2.3, where the plan's own terms give about 0.7 and 2.2 (2.5 for hold cells), and r14's FF input path as 75 ps where its figures give 76.2 ps.
     - low
     - Corrected in the window's text and table.
     - none needed (text)
   * - RV-S4
     - With an aim of 60 ps, the history SRAMs' lead plus the latest core sink (12 ps after the mean) and the tree's overshoot (up to 12 ps) reach 84 ps of core skew, over the limit.
     - medium
     - The aim is 50 ps, keeping the core skew under 74 ps; the setup on the history gates' enables and the hold on the SRAMs' outputs are counted.
     - targets script, skew over every sink at SS and FF at both grades
   * - RV-S5
     - The coefficient gates' enables come from the AXI pins and end at the gates' clock pins, which lead the SRAMs by the gate's delay, outside the 30 ps rule that the plan states for the coefficient SRAMs.
     - low
     - The bar covers registers and SRAM clock pins on port paths, as sign-off measures it; the gates' enables are timed by the clock gating checks.
     - gating setup at ``u_carrierC.u_gate_coeffs.u_cell/ENA``: +57.0 ps at SS in r14
   * - RV-S6
     - The minimum ADC input delay was not stated, and the hold padding that decides the window depends on it entirely.
     - low
     - Stated as 0, because the converter's minimum flight time is not documented.
     - the func constraints (``-min 0`` on the ADC inputs)
   * - RV-S7
     - The 60.1 mW goal was called the same energy per sample, although with the fixed part unscaled it is 4.5% stricter.
     - low
     - Reworded as the same dynamic energy per sample with the SRAMs' sign-off power and the leakage held fixed.
     - none needed (text)
   * - DR-M1
     - The release 1.1 ECO stage destroys and routes again every net whose pins change, on M2 to M7, where the clock trees run on M5 to M7. Per carrier four nets change (the data pin of ``ack_q``, the net into it, a leaf of the ``sync_bb`` reset, the spare's tie net), and the router also moves neighbours and clock trunks whatever their wire type, while lowering the top layer on a routed database stops at the old guides. A frozen entry holding M5 to M9 then fails, and release 1.4.1 becomes a seven-mask change with moved trunks where ``clk_bb`` skew is 73.7 of 80 ps.
     - high
     - The fix is routed with held masks: from release 1.4's final DEF, every unchanged net made special, the changed nets alone routed with M4 on top, the reset leaf joined by a branch instead of losing its wires, and the wiring spliced into a patched DEF. ``[frozen]`` holds M5 to M9 and V4 to V8, and a mask that cannot be held is named with its reason.
     - ``[frozen]`` in release 1.4.1's sign-off at both grades: 16 of 16 items, M5 to M9 and V4 to V8 held, eight nets rerouted (r20); worst setup and hold of release 1.4.1 equal release 1.4's (+11.6 and +8.0 ps), and its trees are release 1.4's
   * - DR-M2
     - Spares kept by dont_touch and placed after global placement: a dont_touch spare flip-flop stops the clock tree builder, and the scan stitcher, which takes every scan flip-flop of the global placement, would chain spare flip-flops whose clock is a tie cell, so every chain through one loses its bits. Spares added after stitching would be missed by CI's checks, which ran on the stitched placement.
     - high
     - Spares are placed after scan stitching and before the clock tree; gates are dont_touch and flip-flops are not, and the stitcher never sees them. CI's flow runs through the spare stage.
     - chain lengths equal release 1.3's (floorplan check), all 656 spares counted by master at the clock tree, after routing and in the final database, scan shift through 16 chains on both releases' netlists: pass (r20)
   * - DR-M3
     - Under the plan's own rules a spare flip-flop could never be used: its clock must join a tree leaf, which adds a sink that the frozen clock tree check rejects, changes that leaf's M5 to M7 wiring and moves the skew of its sinks.
     - medium
     - Kept, one per cluster, for a fix that needs state. The specification states the cost of using one (an ``except`` entry with its reason, the leaf's masks, a skew check) and prefers gate-only fixes.
     - none (text); release 1.4.1 uses gates only
   * - DR-M4
     - A four-state run that needs ``axi_rdata`` known on a coefficient read at the earliest edge after power-up fails on a correct fix, since the SRAM contents are unknown until written. ``coef_rst`` is ``sync_bb`` alone, so "each reset that reaches ``coef_rst``" gave no read after the soft resets.
     - medium
     - At power-up the run checks ``axi_arready``, ``axi_rvalid``, ``axi_rresp`` and the A+1 timing; ``axi_rdata`` is checked on an earliest-edge read after a later pin reset, of a word written before. A read follows each soft reset in its first cycle.
     - ``make coef_xprop`` passes on release 1.4.1's RTL and ``make coef_xprop_bad`` sees it fail on release 1.4's at the power-up read (CI, r20)
   * - DR-M5
     - The unit bench ``coef_first_read`` forces ``u_carrier0.staged_toggle`` and releases it. The flat netlist has no such scope, and a released net returns to its driver, so on a netlist the bench either does not elaborate or passes on the unfixed release 1.4 too, and nothing tests the power-up behaviour of the ECO netlist, which is all that the ECO changes.
     - medium
     - A netlist form of the bench sets ``staged_toggle``, ``coef_seen`` and ``ack_q`` of both carriers by a scan load, then takes the pin reset and the earliest read.
     - ``make coef_netlist``: 5 of 5 checks pass on release 1.4.1's netlist, and it fails on release 1.4's at the power-up and scan-loaded reads (r20)
   * - DR-M6
     - 20 to 25 clusters cannot put every logic cell within 20 um: over r18's 20,076 um2 of placeable core a hexagonal lattice needs 37 clusters for 20 um, and 25 reach about 25 um. The channels between the search SRAMs are 42 um deep and each needs a cluster of its own.
     - low
     - About 37 clusters of 14 cells, one in each macro pin channel. The floorplan has two channels between search SRAMs, not three, since buffer 1 abuts buffer 2 and the twiddle SRAM abuts buffer 3.
     - floorplan check: 18.2 um on the spare stage's placement, pass; 25.5 um on the final layout, where 21 repair cells placed later stand beyond 20 um (open, release record)
   * - RV-M1
     - The lattice built for 20 um (34 um between neighbours, rows 30 um apart) leaves points 19.8 um from every cluster even in the open core, so the step that adds a cluster wherever a cell is beyond 18 um fires in nearly every triangle: on r18's placement about 60 clusters (960 cells, 1.7%), not 37. The size row's "about 520" did not count the two tie cells of each cluster.
     - medium
     - The lattice is 28 um between neighbours (16.2 um to the nearest point), a pruning step drops clusters that serve no cell alone, and the count is restated: 41 clusters, 574 spare cells and 82 ties.
     - spare stage in r20: 41 clusters, 18.2 um after legalization
   * - RV-M2
     - The step that adds a cluster at the farthest cell put two clusters inside the keep-outs, at (0.9, 54.1) at the clock root and (0.9, 83.8) in the ADC column, since only lattice points were moved out.
     - medium
     - A cluster is added at the free place nearest the farthest cell; the worst distance from a cell in a keep-out to a free place is 12.6 um.
     - floorplan check: no cluster in either keep-out (r20)
   * - RV-M3
     - The netlist bench as written cannot fail on release 1.4: a pin reset taken with the clocks running gives ``clk_bb`` one edge with ``coef_rst`` high, which clears ``staged_toggle``, and ``ack_q`` then takes ``coef_seen`` (0) at e5, so the scan-loaded values no longer matter.
     - medium
     - The bench loads ``staged_toggle`` = 1 by scan with ``rst_n`` held low (test mode holds the dividers in reset), keeps ``rst_n`` low while ``test_mode`` returns to 0, then releases it and reads at the earliest edge.
     - the netlist bench loads by scan with ``rst_n`` low and holds the dividers' reset, and fails on release 1.4's netlist (r20)
   * - RV-M4
     - Joining the reset leaf "at its nearest pin" needs that pin on two nets in the routing session, so the held wires of the leaf would land on another net's pin, and the splice must also put the connection back.
     - medium
     - A leaf whose wires lie on M1 to M4 alone is routed again whole within those layers; a leaf that reaches M5 keeps its wires and takes a branch. The splice carries the connections and the wiring, and the sign-off LVS and DRC judge the result.
     - sign-off LVS, DRC and routing of release 1.4.1 at both grades: pass after the routing session judged its own markers (r20 record)
   * - RV-M5
     - The NOR2 fallback on the inverted data term skips the crossing's hold cells (62.2 ps at FF) against about 35 ps of hold slack, so it breaks hold; an inverter after the last hold cell instead adds a net per carrier over the goal.
     - low
     - The fallback is dropped: the pin carries ``coef_seen`` in true polarity and leaves of the inverted reset (``net2032``, ``net2043`` in r18) lie within a micron of each ``ack_q``, so one AND2 serves.
     - hold into ``ack_q`` at FF on release 1.4.1: +48.5 and +42.6 ps (r20)
   * - RV-M6
     - The frozen table left out ``ports``, and ``clock_tree`` covers cells, places and sinks but no clock wiring on M1 to M4.
     - low
     - ``ports`` is kept, and the count of changed masks also lists the nets whose wires changed and fails if a clock net is among them.
     - ``make eco_masks``: seven masks (M1 to M4, V1 to V3), no clock net (r20)

   * - DR-C1
     - The 387-row die leaves almost no room: release 1.4's final layout (8,735.5 um2 of cells, 6,408.5 um2 of SRAMs, about 97 um2 of taps) is 69.4% of the new 21,949 um2 core against the targets script's 70% bound, 125 um2 of slack where the last three layouts of one netlist differed by 168 um2. The cells need 61% of the rows after the halos (45.5% in release 1.4) and more than the placement density of 0.62 once the pin channels are kept empty; the plan's 56% was measured before halos and channels.
     - high
     - Utilization is stated as the checks measure it. A trial on 387 rows went through global route and hold repair first, and the die may grow by whole rows to 394 only on a run record. The specification derives the bound (72%) from the rows and the density (0.72) from the rows outside the pin channels.
     - trial r22: no overflow, +1.2 ps at global route; r23: final utilization 69.5% against 72%, placement density 0.72, no overflow
   * - DR-C2
     - A locked goal of 22,280 to 22,300 um2 admits exactly one die, locked before any trial, so a trial that forced growth would leave no die that passes the goals check.
     - high
     - The locked goal is at most 23,100 um2, which covers 387 to 394 rows; the specification fixes the outline after the trial, and the floorplan check holds it.
     - sign-off goals at both grades and the floorplan check's outline item: die 22,290 um2 at both grades in r23, and ``outline_die`` 211.14 x 105.57 um
   * - DR-C3
     - A new locked file breaks the lock check at every older commit, a configuration named ``copper_dfe`` at the head includes release 1.4's limits, whose goal of 27,200 to 27,220 um2 fails release 2.0's die, and including both files gives goals that no die meets.
     - medium
     - The configurations ``copper_dfe_compact`` and ``copper_dfe_compact_1228``, with their drift runs, include only the derivative's limits; release 1.4's file stays as an unused locked copy, and the README says that the lock check at an older commit finds the derivative's file missing.
     - ``make signoff`` goals at both grades and the lock check in CI: goals held at both grades in r23; lock check passed in CI
   * - DR-C4
     - The requirements fix the outline from a starting utilization of 53%; the derivative's core holds that area at 64.8%, so "2:1 at 53%" in the README would be false for release 2.0.
     - medium
     - The specification records the change of that one rule for the derivative (65% of release 1.0's cell and macro area), that every target under the requirements' Targets heading holds, and that releases 1.0 to 1.4.1 keep 53%.
     - README targets table and the specification's Release 2.0 section (text)
   * - DR-C5
     - A strap pitch sized for 22% more current, the die average, is sized for the wrong load: the cells' 22.4 mW moves into 31% less core beside the SRAMs (34% less in rows), while the SRAMs keep their area and power.
     - low
     - The M5 pitch is derived for 34% more current (4.656 um) and the M6 pitch for the M5 straps' segments (4.864 um); the straps over the SRAMs land as before.
     - sign-off static IR drop at both grades: 1.80% and 1.80% (r23), within 3% but above release 1.4's 1.47%
   * - RV-C1
     - The spare stage sampled every fourth row piece in database order, but the taps cut the 387 rows into 996 pieces, so whole pieces (a channel's floor, a half of the die) could go unsampled; a hold cell at the floor of a search channel would lie 20.9 um from that channel's cluster with no sample to add one. A place between samples can also lie 1.14 um beyond the sampled worst, and the worst was only printed.
     - medium
     - A piece's row is counted from its height, so every piece of a sampled row is sampled, and the stage stops with an error if a sampled point is more than 18.86 um from its cluster after legalization.
     - spare stage: 6,700 row sites, worst 17.9 um (r23 the same; 18.0 um on the final layout)
   * - RV-C2
     - The specification said that the floorplan check measures the reach on the final layout, but no target ran it there, so release 1.4's 21 cells at 20.8 to 25.5 um would have passed again.
     - medium
     - ``final_floorplan`` runs the floorplan check on the final DEF in ``make signoff``; its bad-input run moves every spare to one point and must fail.
     - ``make final_floorplan`` and ``final_floorplan_bad``: 18.0 um on r23's final layout; on r23's final DEF the bad-input run fails ``spare_distance`` and the seven other broken copies
   * - RV-C3
     - The placement figures counted the pin channels' gross boxes (2,488 um2) with their halo edges, which hold no rows: global placement sees about 12,440 um2 of rows, the cells fill 62% of it, and a density of 0.72 leaves 10 points, not 7.
     - low
     - The figures are corrected; the setting stands.
     - text
   * - RV-C4
     - The rails' drop depends on the M5 pitch alone, since M5 is vertical; at 4.86 um it is 1.34 x (4.86 / 5.4)^2 = 1.085 of release 1.4's, not within 8%, and 4.86 um is 101.25 M5 tracks.
     - low
     - M5 at 4.656 um (97 tracks) holds the rails at 1.00 of release 1.4's drop, and M6 at 4.864 um (76 tracks) holds the M5 straps' segments at 0.94.
     - sign-off static IR drop at both grades: 1.80% and 1.80% (r23), within 3% but above release 1.4's 1.47%
   * - RV-C5
     - The locked goal bounds the die from above only, and the floorplan check judged only the 2:1 ratio, so a 380-row or an unrecorded 394-row die would pass.
     - low
     - The floorplan check holds the die at exactly 211.14 x 105.57 um; a growth must change that figure with its record.
     - ``check_floorplan_bad``: a 388-row DIEAREA fails ``outline_die`` (seen)
   * - RV-C6
     - The plan changed the requirements' 53% rule on its own wording, with a growth clause beside it.
     - medium
     - The specification lists the departure as a change of the specification for release 2.0 alone, with the figure that it rests on, and the growth clause as part of the same change.
     - text; README
   * - RV-C7
     - "The 2:1 core nearest to the target" is the smallest at or above it (386 rows give 21,836 um2, under 21,877); the die, not the core, is 2:1; 51.3% should read 51.4%; 996 is a count of row pieces, not a size.
     - low
     - Text corrected.
     - text
   * - RV-C8
     - The specification's rule "every crossing is register to register with no logic between" is broken by the ``ack_q`` reset, which puts an AND gate of the baseband reset on the returned toggle from ``coef_seen`` (core).
     - low
     - The rule allows the capturing register's own synchronous reset gate, timed as a synchronous crossing.
     - sign-off crossings and the cross-ratio report, path ``coef_seen`` to ``ack_q``: setup +438.0 ps at SS and hold +29.9 ps at FF in r23's cross-ratio report; crossings passed at both grades

Recomputed for this plan and found to hold: the FIR's words per output (8, 9 and 10 at 57, 65 and 69 taps) and its share of the history port, the coefficient SRAM's use of 30 of 32 words, the ADC, framer and AXI budgets, the macro area of 6,408 um2 and the core of 212 x 106 um at 53%, pin escape on the macros' M4 edges, the 16-bit headroom through the halfbands and the FFT, the loop latency of 80 cycles at a 16-sample window, and reacquisition near 9 us.

Checked for release 1.2 and found to hold: every gate enable holds its bank's synchronous and soft resets, the FIR's adoption term covers an idle engine, no register lost its own condition behind a wider gate, the macro gates take exactly release 1.1's ``ce`` decodes, the kit cell's model gives a gated register the old value at a shared edge, the 69 gates and their bit counts in the specification match the RTL, and the power estimate's arithmetic. A lockstep simulation of the two releases' RTL over 11 ms of random traffic with resets, outside the project, found no difference at the ports or in any gated bank, and it caught two enables with a reset term removed.

Checked for release 1.3 and found to hold: the faster grade's periods and their setup uncertainties (3.30% of each), the ADC budget as 65.1% and 71.6% of the two core periods, the AXI and framer budgets at both grades, the baseline's counts and totals by class, the power goal's arithmetic and the SRAMs' per-edge energy in its scaled part, the search SRAMs' lead against the ``clk_bb`` skew, and that no check that passes at 739.82 ps can fail at 813.8 ps on the same layout, since every period-dependent budget is longer there and hold, skew and the SLVT share are the layout's.
Not settled by the reading: the leakage that threshold swap adds, the static IR drop at the faster grade, the SRAMs' own period and pulse-width limits at 739.82 ps, and the history gates' enable slack after the longer lead; the closing run reports each.

Checked for releases 1.4 and 1.4.1 and found to hold: the macro positions and the two 14 um channels between search SRAMs, the data pin of each ``ack_q`` driven by the last hold cell alone and carrying ``coef_seen`` in true polarity, the scan order through both ``ack_q`` unchanged by the fix, setup slack of 395.2 and 416.4 ps at SS and hold slack of 35.0 and 34.5 ps at FF into the two ``ack_q`` in r18, the cycles of the first read (A+2 or unknown in release 1.4, A+1 at e11 in 1.4.1), tie fanouts of 15 and a cluster of 1.78 um2, and the SLVT share falling with the spares.
Not settled by the reading: whether the sign-off timing check accepts a spare flip-flop whose clock is tied, whether the equivalence checks accept the unconnected spare registers, and whether the held-mask routing finds a path on M1 to M4 with every other net fixed; the runs of release 1.4 and 1.4.1 report each.

Checked for release 2.0 and found to hold: the outline arithmetic (14,220 um2 at 65% is 21,877 um2, and 387 rows give the smallest core at or above it, in a 22,290 um2 die that is 82% of release 1.4's), the 394-row limit under the locked 23,100 um2, the nine macro positions and their snapping, every gap beside a macro at least 14 um or abutted, the track counts through the channels and along the history SRAMs' pin edges, the pin positions and counts on each edge, the mesh pitch, the SRAM leads of the settings, the spare lattice's covering radius and cluster count, the keep-outs, the equality of release 1.4.1's AND gate with a synchronous reset on ``coef_rst``, and the configuration names and limits files.
Not settled by the reading: the order of the row pieces in the database, how the macro placer snaps x, and the routability of the north pins in line with M5 straps; r23 routed with no marker.

Release 2.1
-----------

Rows DR-S1 to DR-S3 of this table were found on the plan of release 2.1 (the SRAMs held in test mode) before it was written into the specification; release 1.3's rows of the same names stand in the table above.
Rows RV-T1 to RV-T8 were found by one reviewer with no part in the change, who read its written form (*Copper-DFE specification*, section Release 2.1: SRAMs held in test mode) against release 2.0's RTL, constraints, flow scripts, the kit gate's Liberty and release 2.0's sign-off reports, before the trial; each fix went into the specification before the trial was judged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-S1
     - Holding ``test_mode`` at 1 need not stop ``clk_scan`` at the SRAMs in the timers. The kit gate's output is a state function of its latch, which the sign-off timer does not read, and its clock arcs carry ``when`` conditions that the two timers treat differently at held pins, so all 972 SRAM inputs could keep their shift hold checks in one timer and lose them in the other.
     - high
     - Both shift constraint files hold the nine macro gates' ``GCLK`` pins at 0 by case analysis, found by query from the SRAM clock pins, with the reason beside it.
     - trial r25: the case on exactly the nine ``GCLK`` pins, no ``clk_scan`` at the SRAM clock pins in ``shift`` in either timer on the synthesized netlist and the placed database, ``clk_core`` and ``clk_bb`` at them in ``func``, early run passing in both modes; SRAM hold cells in the release layout
   * - DR-S2
     - The netlist bench could not fail on release 2.0. A random shift edge writes a coefficient SRAM only when the AXI write staging holds a coefficient word with no load running, some 2^-18 per edge and carrier, so about 97% of runs would read every word back on 2.0, and with no capture cycle a gate closed on ``scan_en`` alone would pass too.
     - medium
     - The bench loads patterns that set up a coefficient write of each carrier, gives capture as well as shift edges, and counts edges at the nine SRAM clock pins by phase.
     - ``make test_mode_srams``: fails on release 2.0's final netlist of r24 (29,790 shift and 22 capture edges, 4 of 64 words lost), passes on release 2.1's; its bad input closes the gates on ``scan_en`` alone and fails on the capture count
   * - DR-S3
     - A macro-gate wrapper holding its own kit cell breaks the four-state gated clock run, whose gate list stops on a kit gate outside ``clock_gate``.
     - low
     - ``macro_clock_gate`` holds a ``clock_gate`` instance, with the term in front of ``enable`` and ``test_enable`` tied 0.
     - ``make gated_clocks``: 69 gates at 51 sites, pass
   * - RV-T1
     - With the SRAM clocks held, the ``shift`` SDC views leave 971 SRAM inputs and 288 registers fed from ``rd_out`` alone without a clock, and the reading of the views fails them as unconstrained, so ``make signoff`` would fail while the sign-off command passes.
     - high
     - The reading of the views counts those ends as held by the case and fails on any other end that carries no clock; the integration notes say that they are untimed in ``shift`` on purpose.
     - ``make read_views``: 971 and 288 held, pass
   * - RV-T2
     - Nothing ordered the entry to test mode. ``test_mode`` is untimed, so if it rises while a coefficient write is under way the gate's enable falls inside the latch's setup window as the clock mux switches, and a short pulse with ``we_in`` high can corrupt a word that the release promises to keep.
     - medium
     - The specification and *Copper-DFE ports and registers* give the entry order: the block quiet, then ``test_mode`` with ``scan_clk`` low, then ``scan_en``.
     - ``make test_mode_srams`` enters in that order
   * - RV-T3
     - *Copper-DFE ports and registers* called ``test_mode`` and ``scan_en`` static, and the integration notes said that every gate opens on ``scan_en``, although the pin order now decides what survives a test.
     - medium
     - A Test mode section in *Copper-DFE ports and registers* with the entry and exit orders and what is kept; a release 2.1 section in the integration notes.
     - documents
   * - RV-T4
     - No RTL bench raises ``test_mode``, and the proof holds it at 0, so a mutant that drops the ``~test_mode`` term survives every RTL check.
     - medium
     - A run of the extra RTL bench writes the sets, enters test mode, makes a coefficient write of each carrier, leaves test mode and reads every word back.
     - ``make test_mode_rtl``: passes on the RTL, fails on release 2.0's RTL and on the mutant
   * - RV-T5
     - After only two ``scan_clk`` edges the dividers, which are on no chain, need not be in reset: ``div2`` clears at the third edge and ``div4`` at the fourth, so ``axi_aclk`` and ``frm_clk`` could rise when the clock muxes switch.
     - low
     - Step 2 of the exit gives at least four ``scan_clk`` edges and leaves ``scan_clk`` low while ``test_mode`` falls.
     - ``make test_mode_srams`` checks that neither forwarded clock rises as ``test_mode`` falls
   * - RV-T6
     - The targets script's check that no SRAM clock pin takes ``clk_scan`` reads the timer, whose clocks follow the case itself, so on release 2.0's netlist with release 2.1's constraints it passes.
     - low
     - Stated in the specification; the netlist bench and the placement check show the gates closed. The script's bad input opens the gates and removes the case.
     - ``make targets_bad``, ``make place_checks``
   * - RV-T7
     - The lead table gave over 700 ps of setup into the search SRAMs; the twiddle SRAM has 411.3 ps.
     - low
     - Corrected; the aim of 45 ps stands.
     - specification
   * - RV-T8
     - The exit text had the history write term clear at the second edge; the core reset gates it at the first, and only the read term waits for the second.
     - low
     - Corrected.
     - specification

Checked for release 2.1 and found to hold: every SRAM enable is 0 after two ``scan_clk`` edges with ``rst_n`` low in test mode and stays 0 while ``test_mode`` falls, the enable registers have D equal to Q there so a runt edge changes nothing, ``ENA = 0 & x`` has no hazard, the query finds nine ``GCLK`` pins on release 2.0's layout, release 2.0's layout with the new shift constraints passes the sign-off command's early, timing and crossings checks, the enable setup slack at the history and coefficient gates (109.5 to 142.5 ps at SS) leaves room for the new term, and the hold figures behind the 25 ps history lead (20 ps left on the address at FF).

Release 2.2
-----------

Rows DR-B1 to DR-B4 were found on the plan of release 2.2 (the memory BIST and the observation of the SRAM inputs) before it was written into the specification.
Rows RV-B1 to RV-B8 were found by one reviewer with no part in the change, who read its written form (*Copper-DFE specification*, section Release 2.2: memory BIST and SRAM input observation, and *Copper-DFE ports and registers*, section Memory BIST) against release 2.1's RTL, constraints and flow scripts and the SRAM models, before the RTL was written; each fix went into the specification before the RTL.
The tests and runs named in the last column belong to this release; where one has not been run yet the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-B1
     - A ``COEF_SEL`` write during a run is an ordinary register write, so it answers OKAY and queues a set load. The FIR engines adopt the staged set every cycle while in reset, so the load starts at once, drives the coefficient SRAM's enable for ten cycles while the collar holds it, and the staged and active coefficients take March patterns or stale words with a passing status.
     - high
     - During a run a ``COEF_SEL`` write answers SLVERR with no effect and queues no load, as a coefficient access does, and while the controller owns an SRAM its macro gate takes the BIST access alone.
     - main bench: ``COEF_SEL`` write during a run answers SLVERR, then coefficients written after the run give the model's outputs; interface, section Colliding requests
   * - DR-B2
     - The utilization bound of the compact die is 72%, and release 2.1 stands at 69.5%, so 549 um2 remain. The additions are about 460 um2 at synthesis before buffer trees, hold repair and chain links, so a trial judged only by overflow, congestion and timing would find the overrun on the final layout.
     - medium
     - The unchanged 72% bound, with the reserve for later growth, is a pass criterion of the trial; the even and odd comparators are taken. If the trial exceeds the bound, the die grows by whole rows (at most 394) and the bound is derived again for that die.
     - trial record with the utilization against the bound; targets script and floorplan check on the final layout
   * - DR-B3
     - With the main bench unlocked for the release, a late commit could drop or weaken a BIST check together with an RTL change, and the lock check would still pass, because it compares only the files that it holds.
     - medium
     - The work is done in two parts: the RTL, the benches with coverage and mutants on the RTL, and the trial first; the bench diff is then read and the extended bench is locked before the layout and sign-off.
     - lock check in CI and at ``--release`` on the extended bench
   * - DR-B4
     - The main bench cannot kill a mutant in the pattern or compare logic with the fault-free SRAM models: a comparator input stuck at its expected value or a background held at solid leaves every normal run passing, and the fault bench does not count at a release.
     - low
     - One collar module holds the pattern and compare logic of all nine SRAMs, and ``MBIST_CTRL`` offers a read-only run against a chosen background, so the main bench plants a word over AXI4-Lite and checks that exactly that SRAM fails.
     - main bench: read-only runs with planted words; sign-off mutants on the RTL with the main bench
   * - RV-B1
     - With the functional case on the observation gates' outputs, the 126 observation registers have no clock in ``func`` while their data pins are driven, and the project's placement check fails on every unconstrained ``func`` end. The tree builder, which runs under the functional constraints, may also leave them without a balanced tree, although ``shift`` times them.
     - high
     - The case stays, with its reason, as the release asks. The placement check counts exactly those data pins as held by the case and fails on any other unconstrained end. The trial reports the registers' tree, skew and insertion in ``shift``, and the flow gives them a tree if the builder does not.
     - CI placement check on the trial's database; trial record (``func`` ends held, ``shift`` skew and insertion of the observation registers)
   * - RV-B2
     - A single fault does not always flip one observation register: the collar's even pattern net drives every even write data pin of an SRAM, and with four of them in each eight-pin tree a stuck-at on that net, with the collar owning the SRAM, flips four pins of every tree and no register changes.
     - medium
     - Every tree of eight write data pins holds three even and five odd bits or five even and three odd, so a fault on either pattern net flips every such tree. The specification's claim is limited to functional nets.
     - netlist bench: a forced collar pattern net with the ownership scan-loaded to 1 changes the unload
   * - RV-B3
     - Mutants of the controller that keep the run length and the final zeros survive the main bench with fault-free SRAMs: M3 and M4 counting up, the March background held at solid, or one element's compare strobe held off, since the inverted run still fails all nine.
     - medium
     - ``MBIST_CTRL.invert_element`` inverts the reads of one element only, and ``MBIST_STATUS`` records the first failing compare of ``u_mbist_bb`` (address, element, background), so the order and background of every element show at the ports. Both controllers are one module.
     - main bench: an inverted run of each element with its first fail record; sign-off mutants on the RTL
   * - RV-B4
     - "``invert`` makes every selected SRAM fail" is false for a read-only run: with ``inverse`` and ``invert`` both at 1 after a full run, every word is expected 0 and all nine pass.
     - low
     - The interface says that a run which passes without ``invert`` fails every selected SRAM with it.
     - interface, section Memory BIST; main bench read-only runs
   * - RV-B5
     - The history fail bits come from ``clk_core``; a plain copy into ``clk_bb`` still shows the last run's fails to a read at B+1, against "every fail bit cleared at B".
     - low
     - Their copies in ``MBIST_STATUS`` are ``clk_bb`` registers, cleared at B and loaded when the core part ends.
     - main bench: status read right after an accepted start that follows an inverted run
   * - RV-B6
     - The specification did not say that a coefficient collar drops the compare at addresses 32 and above; if it compared there, element M1 would compare the held word 31 against word 32's expectation and fail both coefficient SRAMs on every fault-free run.
     - low
     - A coefficient collar takes an access, and compares its read, only below address 32.
     - main bench: a full run passes on all nine; fault bench with faults in words 0 and 31 of the coefficient SRAMs
   * - RV-B7
     - No byte-strobe rule was given for ``MBIST_CTRL.start``, and a status read sent before the start's write response could show the last run's ``done`` and fail bits.
     - low
     - ``start`` acts only with byte 3 strobed, and a read handshaken after the write response shows the start's outcome.
     - interface, section Memory BIST; main bench polls only after the write response
   * - RV-B8
     - The plan gives 971 SRAM input pins and about 122 observation registers; the pins are 972 and the trees 126, and the scan registers take about 82 um2.
     - low
     - The specification gives 972 pins and 126 trees.
     - ``make sram_only_logic`` on release 2.2; trial record of cells and area

The reviewer also worked these cases and found them to hold: the run lengths of 5,122 and 258 cycles, the core part's end well before D, the budgets and counts (631 ps, 549 um2, 972 pins, 126 trees), the March C- table leaving every word 0 and finding every listed fault class with models that return the old word on a write, the exact even and odd compare, the refusals (a ``COEF_SEL`` write can come no later than three edges before B and is refused, a coefficient read handshaken one edge before B is refused, one at B answers OKAY and one at B+1 SLVERR), the status values of a refused start and of the test program, a ``soft_rst_bb`` cleared during a run, the pin reset in a run, and the exit from test mode.
It did not check the timing of the AXI to coefficient SRAM path or of the history gate enables with the collar mux, the capture hold on the XOR trees, the bench's wall time and coverage, the mutant draw, the form of the equivalence proof, or the area after buffering and hold repair.
