==============================
Copper-DFE ports and registers
==============================

Copper-DFE takes ADC samples on its west edge at the core clock, delivers two carrier lanes to the framer on its east edge at a quarter of that rate, and is configured through an AXI4-Lite slave on its north edge at half the rate.
The AXI master and the framer are clocked by the block's own divided clocks, which it forwards on ``axi_aclk`` and ``frm_clk``.
The numerics, the pipeline and the clock structure are specified in *Copper-DFE specification*.

Ports
=====

Budgets count from the mean clock arrival at the domain's registers.
Every input is driven by ``BUFx4_ASAP7_75t_R`` in timing, and every output carries 5 fF.

=====================  ===  =====  ==============  =====  ==================================
port                   dir  width  clock           edge   budget
=====================  ===  =====  ==============  =====  ==================================
``clk_core``           in   1      is the clock    west   1228.8 MHz
``rst_n``              in   1      asynchronous    west
``scan_clk``           in   1      is the clock    west   100 MHz, shift only
``test_mode``          in   1      static          west   0 in func, 1 in test (see `Test mode`_)
``scan_en``            in   1      static          south  0 in func, 1 in shift (see `Test mode`_)
``scan_in[15:0]``      in   16     ``scan_clk``    south  2.0 ns in shift
``scan_out[15:0]``     out  16     ``scan_clk``    south  2.0 ns in shift
``adc_sample0[9:0]``   in   10     ``clk_core``    west   input 530 ps max, 0 min
``adc_sample1[9:0]``   in   10     ``clk_core``    west   input 530 ps max, 0 min
``axi_aclk``           out  1      ``clk_bb``      north  within 30 ps of the bb mean
``axi_awvalid``        in   1      ``axi_aclk``    north  input 0.80 ns max, 0 min
``axi_awaddr[11:0]``   in   12     ``axi_aclk``    north  input 0.80 ns max, 0 min
``axi_awready``        out  1      ``axi_aclk``    north  output 0.80 ns max, 0 min
``axi_wvalid``         in   1      ``axi_aclk``    north  input 0.80 ns max, 0 min
``axi_wdata[31:0]``    in   32     ``axi_aclk``    north  input 0.80 ns max, 0 min
``axi_wstrb[3:0]``     in   4      ``axi_aclk``    north  input 0.80 ns max, 0 min
``axi_wready``         out  1      ``axi_aclk``    north  output 0.80 ns max, 0 min
``axi_bvalid``         out  1      ``axi_aclk``    north  output 0.80 ns max, 0 min
``axi_bresp[1:0]``     out  2      ``axi_aclk``    north  output 0.80 ns max, 0 min
``axi_bready``         in   1      ``axi_aclk``    north  input 0.80 ns max, 0 min
``axi_arvalid``        in   1      ``axi_aclk``    north  input 0.80 ns max, 0 min
``axi_araddr[11:0]``   in   12     ``axi_aclk``    north  input 0.80 ns max, 0 min
``axi_arready``        out  1      ``axi_aclk``    north  output 0.80 ns max, 0 min
``axi_rvalid``         out  1      ``axi_aclk``    north  output 0.80 ns max, 0 min
``axi_rdata[31:0]``    out  32     ``axi_aclk``    north  output 0.80 ns max, 0 min
``axi_rresp[1:0]``     out  2      ``axi_aclk``    north  output 0.80 ns max, 0 min
``axi_rready``         in   1      ``axi_aclk``    north  input 0.80 ns max, 0 min
``frm_clk``            out  1      ``clk_out``     east   within 30 ps of the out mean
``frm_data0[31:0]``    out  32     ``frm_clk``     east   output 1.40 ns max, 0 min
``frm_valid0``         out  1      ``frm_clk``     east   output 1.40 ns max, 0 min
``frm_data1[31:0]``    out  32     ``frm_clk``     east   output 1.40 ns max, 0 min
``frm_valid1``         out  1      ``frm_clk``     east   output 1.40 ns max, 0 min
=====================  ===  =====  ==============  =====  ==================================

All inputs are sampled and all outputs launched on rising edges.
``scan_out`` is meaningful only in shift, and its chains are added in layout.

Clocks
======

``clk_core`` comes from the converter PHY and runs through every reset.
``axi_aclk`` is ``clk_bb`` and ``frm_clk`` is ``clk_out``, each through a forwarded clock buffer whose arrival is within 30 ps of its domain's mean register arrival.
``axi_aclk`` runs at 614.4 MHz and ``frm_clk`` at 307.2 MHz, and both rise only on rising edges of ``clk_core``.
Every rising edge of ``frm_clk`` is a rising edge of ``axi_aclk``.
Every high phase lasts its nominal width (813.8 ps for ``axi_aclk`` and 1627.6 ps for ``frm_clk``), and both clocks stop low while ``rst_n`` is low.
In shift both carry ``scan_clk``.

ADC input
=========

Each rising edge of ``clk_core`` samples one ADC pair, ``adc_sample0`` earlier in time than ``adc_sample1``, as 10-bit signed values.
The block accepts a pair on every cycle without stall.
While the core datapath is in reset the samples are discarded.
The pair sampled at the second ``clk_core`` edge after the datapath start is sample 0 of the model (see `Resets`_).

AXI4-Lite slave
===============

The slave has 12-bit byte addresses and 32-bit data, without PROT signals.
Every register is a 32-bit word, and an address whose bits 1 and 0 are not both 0 is unmapped.
The slave takes one write and one read at a time, and the two run independently of each other.

Writes
------

``axi_awready`` is high while no write address is held and ``axi_wready`` while no write data is held, each only when no write response is outstanding.
Address and data may arrive in either order, or together, and each is held after its handshake, during which its ready is low.
Edge H is the ``axi_aclk`` edge at which the later of the two handshakes completes.
The write takes effect at the next edge, edge B, and ``axi_bvalid`` rises at B with the response.
``axi_bvalid`` stays high until the handshake with ``axi_bready``, and both readies are high again after that edge.
The readies do not depend on the address, so a coefficient write is accepted like any other while a set load runs.
A coefficient write that meets a set load goes to the SRAM (or, for a low half, to the staging register) once ``STATUS.coef_loading`` has fallen, and ``axi_bvalid`` rises at the edge after the fall instead of at B.
The access waits at most 24 ``axi_aclk`` cycles for each load that it meets, so at most 48 behind a running load and a waiting one (see `Coefficient window`_).
A high-half write otherwise takes effect at B, when the SRAM takes it.
Holding a ready low by address would need a combinational path from the address inputs to the ready outputs, which the 0.8 ns input and output budgets do not leave room for.
With a master that is always ready, a write takes three ``axi_aclk`` cycles.

Reads
-----

``axi_arready`` is high while no read is outstanding.
Edge A is the ``axi_aclk`` edge of the address handshake.
For a register, ``axi_rdata`` samples the register at edge A+1, and ``axi_rvalid`` rises at that edge.
A coefficient word read that finds its carrier's SRAM free sends its address to the SRAM in the cycle before edge A and returns at A+1.
If a high-half write of the same carrier reaches the SRAM in that same cycle, the write goes first, the read goes to the SRAM one cycle later and ``axi_rvalid`` rises at A+2.
A read that meets a set load waits as a write does, goes to the SRAM in the cycle after ``coef_loading`` falls and raises ``axi_rvalid`` at the second edge after the fall.
``axi_rvalid`` and the data stay until the handshake with ``axi_rready``, and ``axi_arready`` is high again after that edge.

Responses and strobes
---------------------

A mapped address answers OKAY (2'b00).
An unmapped address answers SLVERR (2'b10), a read of it returns 0, and a write to it changes nothing.
A write to a read-only register or field is ignored with OKAY.
Byte lanes whose ``axi_wstrb`` bit is 0 keep their old value in every RW register and in the coefficient staging registers.
A W1C bit is cleared only when its byte lane is strobed, and ``search_start`` acts only when byte 0 is strobed.
The SRAM has no byte mask, so the high half is staged too (see `Coefficient window`_).
Fields not listed read 0 and ignore writes.
A field value that acts as another, in ``window``, ``LOSS_COUNT`` or ``COEF_SEL``, reads back as written.

Register map
============

Registers are clocked by ``clk_bb`` and reset only by ``rst_n``.

=========  ====================  ======  ============  ===============================================
address    name                  access  reset         content
=========  ====================  ======  ============  ===============================================
0x000      ``ID``                RO      0xC0DFE001    block identifier
0x004      ``CTRL``              RW      0x00000300    control, see below
0x008      ``STATUS``            RO/W1C  0x00000000    status, see below
0x00C      ``IF_WORD``           RW      0x00400000    23:0 open-loop and search start word
0x010      ``IF_WORD_IN_USE``    RO      0x00400000    23:0 word driven to the mixer
0x014      ``SEARCH_THRESHOLD``  RW      0x00010000    31:0 least peak power for a handover
0x018      ``SEARCH_RESULT``     RO      0x00000000    see below
0x01C      ``PEAK_POWER``        RO      0x00000000    31:0 peak power of the last search attempt
0x020      ``LOOP_CONFIG``       RW      0x00060210    see below
0x024      ``LOSS_THRESHOLD``    RW      0x00004000    31:0 least pilot power in lock
0x028      ``LOSS_COUNT``        RW      0x00000008    7:0 dumps below threshold for a loss (0 acts as 1)
0x02C      ``PILOT_WORD``        RW      0x00000000    23:0 pilot NCO word
0x030      ``CARRIER0_WORD``     RW      0x00000000    23:0 carrier 0 NCO word
0x034      ``CARRIER1_WORD``     RW      0x00000000    23:0 carrier 1 NCO word
0x038      ``COEF_SEL``          RW      0x00000000    see below
0x03C      ``PILOT_POWER``       RO      0x00000000    31:0 power of the last pilot dump (from release 1.1)
0x044      ``MBIST_CTRL``        RW      0x000001FF    memory BIST run, see `Memory BIST`_ (from release 2.2)
0x048      ``MBIST_STATUS``      RO      0x00000000    memory BIST result, see `Memory BIST`_ (from release 2.2)
0x400+8w   ``COEF0`` low, w<32   RW      SRAM          31:0 of carrier 0 coefficient word w
0x404+8w   ``COEF0`` high, w<32  RW      SRAM          13:0 hold bits 45:32 of carrier 0 word w
0x500+8w   ``COEF1`` low, w<32   RW      SRAM          31:0 of carrier 1 coefficient word w
0x504+8w   ``COEF1`` high, w<32  RW      SRAM          13:0 hold bits 45:32 of carrier 1 word w
=========  ====================  ======  ============  ===============================================

Every other address is unmapped, 0x040 and 0x04C to 0x3FC among them.
Release 1.0 has no ``PILOT_POWER`` and answers SLVERR at 0x03C, and releases before 2.2 answer SLVERR at 0x044 and 0x048.
The SRAM contents are unknown after power-up until software writes them.

``CTRL``

===  =================  ======  =====  ======================================================
bit  field              access  reset  meaning
===  =================  ======  =====  ======================================================
0    ``track_enable``   RW      0      1 closes the loop, and a rising edge starts a search
1    ``search_start``   W       0      writing 1 starts a search, reads 0
4    ``soft_rst_core``  RW      0      holds the core datapath in reset while 1
5    ``soft_rst_bb``    RW      0      holds the baseband and core datapaths in reset while 1
6    ``soft_rst_out``   RW      0      holds the framer lanes in reset while 1
8    ``lane0_enable``   RW      1      delivers carrier 0 on lane 0
9    ``lane1_enable``   RW      1      delivers carrier 1 on lane 1
===  =================  ======  =====  ======================================================

``STATUS``

===  ==================  ======  =====  ======================================================
bit  field               access  reset  meaning
===  ==================  ======  =====  ======================================================
0    ``tracking``        RO      0      the loop is in TRACK
1    ``searching``       RO      0      a search runs, from its start event to its handover
2    ``twiddle_ready``   RO      0      the twiddle table is loaded
3    ``coef_loading``    RO      0      a set load runs or waits for the core to adopt it
8    ``start_ignored``   W1C     0      a start event arrived during a search
9    ``loss_event``      W1C     0      a loss of lock occurred, set at the edge at which the loop leaves TRACK
10   ``saturation0``     W1C     0      a carrier 0 output clamped
11   ``saturation1``     W1C     0      a carrier 1 output clamped
===  ==================  ======  =====  ======================================================

``SEARCH_RESULT``

=====  ==================  ======================================================
bits   field               meaning
=====  ==================  ======================================================
9:0    bin                 signed bin bs of the last search attempt
31:16  ``search_misses``   attempts below ``SEARCH_THRESHOLD``, saturating at 65,535
=====  ==================  ======================================================

``SEARCH_RESULT``, ``PEAK_POWER`` and the miss count are updated at the end of every search attempt and cleared by the pin and by ``soft_rst_bb``.
The bin and ``PEAK_POWER`` change at one edge E, and the attempt compares its peak with ``SEARCH_THRESHOLD`` as it stood before E.
The loop ends the attempt at E+1 with ``track_enable``, and ``IF_WORD`` for Fc, as they stand after E, so ``STATUS`` shows the loop's new state from E+1 and the miss count changes at E+2.

``LOOP_CONFIG``

=====  ==============  ===============  ======================================================
bits   field           reset            meaning
=====  ==============  ===============  ======================================================
4:0    ``window``      16               samples per dump, 1 to 16, where 0 and above 16 act as 16
12:8   ``kp_shift``    2                proportional shift KP
20:16  ``ki_shift``    6                integral shift KI
=====  ==============  ===============  ======================================================

Edge I is the ``clk_bb`` edge at which the last sample of a window is integrated.
A window takes its length from ``window`` as it stands after the edge before the one at which its first sample is integrated, which with a sample at every edge is edge I of the window before, so a write applies from the next window.
The dump of the window that ends at edge I takes ``kp_shift`` and ``ki_shift`` as they stand after edge I+1.
The reset value of ``LOSS_THRESHOLD`` suits a window of 16 samples, and a window of M samples needs a threshold of 64 M^2 (*Copper-DFE specification*, section Loss threshold).

``PILOT_POWER``

``PILOT_POWER`` holds the power of the last dump of the pilot loop, ``(SI >>> 4)^2 + (SQ >>> 4)^2`` as unsigned 32 bits (*Copper-DFE specification*, section Pilot loop), which is the value that the loss-of-lock comparison holds against ``LOSS_THRESHOLD``.
It takes each dump's power at one ``axi_aclk`` edge, all 32 bits together, one edge before the comparison uses it.
The comparison is made at edge I+3 with ``LOSS_THRESHOLD`` and ``LOSS_COUNT`` as they stand after edge I+2, and only if the loop is in TRACK at edges I+2 and I+3, so a dump that completes one or two edges before the loop leaves TRACK is not compared.
Every dump updates it, in any loop state.
The four samples in the loop's pipeline at the edge where it leaves TRACK still reach the integrator, and a dump that they complete updates ``PILOT_POWER`` although no comparison uses it.
After ``track_enable`` is cleared or software starts a search, this happens when at most four samples of the window were missing, at any window length.
After a loss of lock, which leaves TRACK four edges after the dump that decided it, eight samples follow that dump, so a further dump completes only with a window of 8 or fewer.
With a window of 1 the first of these dumps completes while the loop is still in TRACK and is compared, so with a ``LOSS_COUNT`` of 1 it can signal a second loss, which sets ``STATUS.start_ignored`` two edges later as a start during a search.
When the loop takes a cleared ``track_enable`` or a software start at the edge at which a loss is decided (a write whose edge B is one edge before it), the loss still counts and the loop leaves TRACK one edge earlier, so seven samples follow the deciding dump.
A software start that the loop sees at the edge at which a loss makes it leave TRACK merges with the loss's own start and is not flagged.
No other dump completes in IDLE or SEARCH, so the register then keeps its value.

After the pin reset, and from the edge B of a write that sets ``CTRL.soft_rst_bb``, ``PILOT_POWER`` reads 0.
It keeps reading 0 after the reset ends until the first dump after the release.
The core and output soft resets do not change it.
Software can use it to set ``LOSS_THRESHOLD`` from the pilot level that a fiber delivers (*Copper-DFE integration notes*, section Setting the loss threshold).

``COEF_SEL``

=====  ===========================  ==============================
bits   field                        meaning
=====  ===========================  ==============================
1:0    set of carrier 0             0 to 2, where 3 acts as 2
5:4    set of carrier 1             0 to 2, where 3 acts as 2
=====  ===========================  ==============================

A write to ``COEF_SEL`` requests a load of both carriers' selected sets, even if the value is unchanged.

Use of the words
----------------

When ``IF_WORD`` is the word in use, ``IF_WORD_IN_USE`` takes a new value at the ``clk_bb`` edge after the write's edge B.
The ADC pair sampled at the second ``clk_core`` edge after ``IF_WORD_IN_USE`` changes is the first mixed with the new word, so for an ``IF_WORD`` write the pair at the fourth ``clk_core`` edge after B.
The second halfband delivers z[m] at ``clk_bb`` edge S + m + 10, S being the datapath start, and the phase of z[m] in the carrier NCOs and the pilot loop adds ``CARRIERc_WORD`` or ``PILOT_WORD`` as it stands before that edge, so a new word first enters the phase of the sample delivered at B+1.
With ``track_enable`` at 0 the word in use is always ``IF_WORD``.
With ``track_enable`` at 1 it is ``IF_WORD`` in IDLE and during a search, and the loop word in TRACK.

Coefficient window
==================

Each carrier's 32 x 46 SRAM appears as 32 pairs of words.
Word w of carrier 0 has its bits 31:0 at 0x400 + 8w and its bits 45:32 in bits 13:0 of 0x404 + 8w, and carrier 1 is alike at 0x500.
Set s occupies words 10s to 10s+9, with coefficient t in word 10s + t/7, bits [6*(t mod 7)+5 : 6*(t mod 7)], and words 30 and 31 are free.

Each carrier has a low and a high staging register, which obey the strobes.
A write to a low half updates the low staging register and leaves the SRAM unchanged.
A write to a high half updates the high staging register and stores ``{high staging, low staging}`` into word w of the SRAM, whichever word the low half was written for.
A byte lane of a high half that is not strobed therefore takes its bits from the previous high-half write, not from the SRAM word.
A read of either half returns the SRAM word's bits, never the staging register, with bits 31:14 of a high half reading 0.
The staging registers reset to 0.
A write to the words of the active set changes nothing in use until the next ``COEF_SEL`` write.

A ``COEF_SEL`` write takes effect at its edge B like any register, sets ``STATUS.coef_loading`` and requests a load of both carriers' selected sets.
The load reads the (T + 6) / 7 words of each carrier's selected set that hold its T taps (``FIR_TAPS``: ten at this release's 69, nine from 57 to 63), and the core adopts the new set at the next output boundary of each carrier, or at once while that carrier's datapath is in reset or has no output in progress.
A ``COEF_SEL`` write while a load runs or waits for the core leaves one load waiting, which starts after the core has adopted the previous set and loads the sets that ``COEF_SEL`` holds then, so of several such writes the last is loaded.
``coef_loading`` stays 1 until that set has been adopted by both carriers, and falls 13 to 25 ``axi_aclk`` cycles after B for a single load.
No output mixes two sets, and every output after the first with the new set uses it.

Memory BIST
===========

The memory BIST tests the nine SRAMs in ``func``, each at its own clock, under software control.
It is started by a write to ``MBIST_CTRL`` and reports in ``MBIST_STATUS``.
The SRAMs are numbered as in the specification (*Copper-DFE specification*, section Release 2.2: memory BIST and SRAM input observation):

======  =================================
number  SRAM
======  =================================
0       twiddle table
1 to 4  search buffers 0 to 3
5, 6    coefficients of carrier 0 and 1
7, 8    history of carrier 0 and 1
======  =================================

``MBIST_CTRL``

=====  ==================  ======  =====  ==========================================================
bits   field               access  reset  meaning
=====  ==================  ======  =====  ==========================================================
8:0    ``select``          RW      0x1FF  bit n selects SRAM n for the run
16     ``read_only``       RW      0      0 runs March C-, 1 reads and compares every word once
17     ``checkerboard``    RW      0      background of a read-only run: 0 solid, 1 checkerboard
18     ``inverse``         RW      0      a read-only run expects the inverse of the background
20     ``invert``          RW      0      expected values are inverted, so a run that passes fails
26:24  ``invert_element``  RW      0      with ``invert``: 0 inverts every read, 1 to 5 only those of M1 to M5, 6 and 7 none
31     ``start``           W       0      writing 1 with byte 3 strobed requests a run, reads 0
=====  ==================  ======  =====  ==========================================================

``MBIST_STATUS``

=====  ==================  ======  =====  ==========================================================
bits   field               access  reset  meaning
=====  ==================  ======  =====  ==========================================================
0      ``busy``            RO      0      a run is under way
1      ``done``            RO      0      the last accepted run has ended
2      ``refused``         RO      0      a start was refused since the last accepted start
6:4    ``fail_element``    RO      0      element (1 to 5) of the first failing compare of SRAMs 0 to 6, 0 if none or read-only
7      ``fail_solid``      RO      0      that compare was in the solid background
15:8   ``fail_address``    RO      0      address of that compare
24:16  ``fail``            RO      0      bit n: SRAM n failed in the last accepted run
=====  ==================  ======  =====  ==========================================================

Writes to ``MBIST_STATUS`` are ignored with OKAY.

Runs
----

A full run is March C- over every word, first on the checkerboard background and then on the solid one, and leaves every word of every selected SRAM 0.
In the solid background a word is all zeros or all ones.
In the checkerboard background bit i of word a is 1 where i + a is odd, or the inverse.
A read-only run reads every word once in ascending address order and compares it with the background that ``checkerboard`` and ``inverse`` choose, writing nothing.
With ``inverse`` at 0 the solid background is all zeros, and the checkerboard one has bit 0 of word 0 at 0.
With ``invert`` at 1 a comparison expects the inverse of what it would otherwise expect, so a run that passes without it fails every selected SRAM with it.
In a full run ``invert_element`` limits the inversion to the reads of one element, in both backgrounds, and a read-only run ignores it.
The first failing compare among SRAMs 0 to 6 is recorded in ``fail_address``, ``fail_element`` and ``fail_solid``.
In a read-only run ``fail_solid`` is 1 where ``checkerboard`` is 0, whatever ``inverse`` holds.
A full run with ``invert`` at 1 therefore records element n at address 255 for M3 and M4 and address 0 for M1, M2 and M5, in the checkerboard background, and address 0 with element 0 for a read-only run.
An SRAM fails when any word that it returns differs from the expected word in any bit.
The run length does not depend on ``select``.

Run timeline
------------

The ``MBIST_CTRL`` write with ``start`` at 1 takes effect at its edge B.
A start is accepted when, in the cycle before B:

- ``CTRL.soft_rst_bb`` is 1,
- ``STATUS.coef_loading`` is 0, so no set load is queued, running or waiting for the core,
- no coefficient read is waiting for its carrier, and no coefficient read has been handshaken without its ``axi_rvalid`` handshake having completed.

An accepted start, at B, takes the fields of the write, sets ``busy``, clears ``done``, ``refused``, every ``fail`` bit and the first fail record, and holds every datapath reset.
The fail bits of the history SRAMs are copied into ``MBIST_STATUS`` on ``clk_bb`` when the core part of the run ends.
The first access reaches the SRAMs at edge B+1.
``done`` rises and ``busy`` falls at edge D, with every ``fail`` bit final:

==========  =============  ==========================
run         D              at 1228.8 / 1351.68 MHz
==========  =============  ==========================
full        B + 5,122      8.34 / 7.58 us
read-only   B + 258        0.42 / 0.38 us
==========  =============  ==========================

A refused start, at B, takes the fields of the write and sets ``refused``, and changes nothing else.
No SRAM is accessed, and ``done`` and ``fail`` keep the result of the last accepted run.
A write to ``MBIST_CTRL`` without ``start``, or without byte 3 strobed, while no run is under way, takes its strobed fields and starts nothing.
A read of ``MBIST_STATUS`` handshaken after the write response of a start shows the start's outcome, ``busy`` or ``refused``.

During a run
------------

From edge B+1 to edge D:

- a coefficient word access, read or write of either half, answers SLVERR, a read returns 0, and no staging register or SRAM changes,
- a ``COEF_SEL`` write answers SLVERR, ``COEF_SEL`` keeps its value and no set load is queued,
- a write to ``MBIST_CTRL`` answers OKAY and is ignored, with or without ``start``, and is not flagged,
- every datapath stays in reset whatever ``CTRL`` holds, and ``CTRL`` takes writes as usual,
- every other register access behaves as outside a run, and ``STATUS.twiddle_ready`` reads 0.

A coefficient read handshaken at edge B itself went to its SRAM at B, ahead of the run, and returns its word with OKAY at B+1.
At edge D each soft reset bit that is then 0 ends its reset as at an edge B' (see `Soft resets`_), so a ``soft_rst_bb`` cleared during the run takes effect at D, and with ``track_enable`` at 1 a search starts at the edge after D.
The search loads its twiddle table again whenever the baseband reset ends.

The pin reset stops a run at once.
``MBIST_CTRL`` and ``MBIST_STATUS`` take their reset values, and the words of every SRAM that the run had selected are unknown.
A run is also stopped by test mode, whose exit order asserts the pin reset (see `Test mode`_).

Software sequence
-----------------

1. Write ``CTRL`` with ``soft_rst_bb`` at 1.
2. Wait until ``STATUS.coef_loading`` reads 0, and complete every coefficient read.
3. Write ``MBIST_CTRL`` with ``select``, the kind of run and ``start`` at 1.
4. Read ``MBIST_STATUS`` until ``done`` or ``refused`` reads 1.
   With ``refused`` at 1, check steps 1 and 2 and start again.
5. Read the ``fail`` bits.
6. After a full run, write the coefficient sets of both carriers again and write ``COEF_SEL``.
7. Write ``CTRL`` with ``soft_rst_bb`` at 0.

A read-only run after step 6 checks the coefficient words that software wrote only where they equal the chosen background, so it is meant for the zero words after a full run or after software has written a background of its own.

Test program sequence
---------------------

The test program runs the BIST in ``func`` before the scan test, with ``clk_core`` at its rate and ``test_mode`` at 0:
pin reset and release (see `Pin reset`_), a ``CTRL`` write with ``soft_rst_bb`` at 1, a full run with ``select`` at 0x1FF, a wait of at least 5,122 ``axi_aclk`` cycles after B, and a read of ``MBIST_STATUS``, which must read 0x00000002.
A second full run with ``invert`` at 1 and ``invert_element`` at 0 must read 0x01FF0012, which shows every compare and status path.
The scan test follows in the order of `Test mode`_.

Framer lanes
============

Lane C carries carrier C.
``frm_dataC`` is ``{out_I[15:0], out_Q[15:0]}`` of one FIR output, I in bits 31:16 and Q in bits 15:0.
``frm_validC`` is high for exactly one ``frm_clk`` cycle per output, and ``frm_dataC`` carries that output in the same cycle.
``frm_dataC`` is not defined while ``frm_validC`` is low, and the framer must not use it then.
In steady traffic the valid cycles of a lane are 5 ``frm_clk`` cycles (20 core cycles) apart, and the framer samples both at the rising edge of ``frm_clk``.
The lanes carry no back-pressure, and the framer must take every valid word.
After a reset behind a lane, ``frm_validC`` stays low until the lane's first FIR output.

``CTRL.laneC_enable`` is sampled at the ``frm_clk`` edge before the one that would raise ``frm_validC``.
With it at 0 the lane holds valid low while the carrier keeps computing, so an output is delivered whole or not at all.
A disabled lane may still change ``frm_dataC`` as the results pass.
After the enable returns to 1 the first output delivered is the next FIR result whose toggle the lane sees, and the outputs made in between are dropped.
The latency from the FIR result register to ``frm_validC`` is fixed, so the index of that output follows from the number of 20-cycle output slots that have passed since the last output delivered.

Resets
======

Pin reset
---------

``rst_n`` is asserted asynchronously.
At once ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``, ``frm_valid0`` and ``frm_valid1`` go low, forced by their domain's synchronizer, and an AXI transfer in progress is lost.
Within four ``clk_core`` edges ``axi_aclk`` and ``frm_clk`` stop low, without a shortened high phase.
The other AXI and framer outputs go to 0 at the first edge of their clock after ``rst_n`` falls, which can come before the clock stops or after the release.
``rst_n`` must stay low across at least four rising edges of ``clk_core``, so that both clocks have stopped before the release.

The release counts rising ``clk_core`` edges e1, e2 and so on after ``rst_n`` rises between two edges.

====  ==================================================================================
edge  event
====  ==================================================================================
e2    core synchronizer released
e4    divider reset released
e5    first rising edge of ``axi_aclk`` (then every second edge) and ``frm_clk`` (then every fourth)
e7    baseband synchronizer released, ``axi_awready``, ``axi_wready`` and ``axi_arready`` high after it
e9    earliest AXI handshake, ADC pair 0 sampled, output synchronizer released
e11   earliest write edge B for handshakes at e9
====  ==================================================================================

The registers hold their reset values, the active coefficients are 0, the loop is IDLE and the mixer uses ``IF_WORD``.
``STATUS.twiddle_ready`` rises about 260 ``axi_aclk`` cycles after e7, and again about 260 cycles after edge B' of a baseband soft reset, which reloads the table.

A coefficient word read handshaken at e9 finds its carrier's coefficient control idle in releases 1.4.1 and 2.0, so the word goes to the SRAM in the cycle before A and ``axi_rvalid`` rises at A+1 (e11), as for any later read.
Release 1.4.1 makes the reset of ``ack_q`` in metal, and release 2.0 has it in the RTL.
In releases 1.1 to 1.4, ``ack_q`` of each carrier has no reset, so after power-up ``coef_loading`` can read 1 with no load running, and the same read can raise ``axi_rvalid`` at A+2 (e13) or leave ``axi_arready`` unknown in a four-state simulation.
The soft resets do not reach the coefficient control, and a coefficient read in the first cycle after the write response that ends a soft reset answers at A+1 in every release.

Soft resets
-----------

Each soft reset bit in ``CTRL`` holds its part of the datapath in reset from the write's edge B while the bit is 1.
Software clears it with a second write, whose edge B' ends the reset.
The AXI slave, the registers, the coefficient store and the clocks run through every soft reset, so the write that clears the bit completes normally, and an access in the first cycle after its response is served as usual.
The shortest soft reset that two writes can make lasts three ``axi_aclk`` cycles, which always includes a ``frm_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 12 30 26 32

   * - bit
     - reset while 1
     - keeps running
     - ports and first access after B'
   * - ``soft_rst_core``
     - ADC capture, mixer and its phase, both halfbands, carrier NCOs and gathers, pending history writes, FIR engines, framer lanes
     - search and pilot loop, which receive no samples from the ninth ``axi_aclk`` edge after B while the bit is 1 (see below), the word in use
     - ADC samples are discarded and both valids are low. The pair at the second ``clk_core`` edge after B' is sample 0, and each lane's valid stays low until its first output.
   * - ``soft_rst_bb``
     - all that ``soft_rst_core`` resets, and the search and pilot loop with their results and miss count, so ``PILOT_POWER`` reads 0
     - word selection, which falls back to ``IF_WORD``
     - As for ``soft_rst_core``. The loop is IDLE after B'. With ``track_enable`` at 1 the loop takes B' as a rising ``track_enable``, so a search starts at the edge after B'.
   * - ``soft_rst_out``
     - framer lane registers
     - the whole datapath, whose outputs during the reset are dropped
     - Both valids are low from the first ``frm_clk`` edge after B. After B' each lane delivers the next FIR result whose toggle it sees, and from then on a contiguous run of the model's outputs.

A start event is ignored while ``soft_rst_bb`` is 1.
The core soft reset clears the second halfband's valid pipe at the first edge after B, so one more sample leaves the halfband after B, and the samples already in the loop's pipeline still reach the integrator.
A dump that these samples complete is compared like any other, so it can be the last low dump of a loss of lock, and the loop can leave TRACK up to the ninth edge after B.
From that edge on, the search and the loop receive no samples while the bit is 1.
The loop then makes no dump and cannot lose lock, it stays in its state with its word and window count, and ``PILOT_POWER`` keeps its value.
After B' the loop, and a search capture under way, resume with the first sample that reaches them.

Test mode
=========

While ``test_mode`` is 1 the three clocks carry ``scan_clk``, the resets follow ``rst_n`` directly, and ``scan_en`` selects shift (1) or capture (0).
The nine SRAMs see no clock edge in shift or in capture, so the coefficient sets, the twiddle table and the other SRAM words, and each SRAM's read output, keep their values through the whole test.
Registers that load from an SRAM's read output take the last word read before the test.
Release 2.0 clocked the SRAMs in test mode, and a scan test there could overwrite any word.

From release 2.2 each SRAM's data, address and enable pins are observed in test mode.
They feed XOR trees of at most eight pins of one SRAM, and each tree ends in an observation register on the scan chains, 126 in all, which captures at every capture edge.
A stuck-at fault on one SRAM input pin, or in the logic in front of it, therefore changes the unload.
The observation registers are clocked only while ``test_mode`` is 1, and software cannot read them.

Test mode is entered in this order:

1. No AXI4-Lite transfer is open, ``STATUS.coef_loading`` reads 0 and ``MBIST_STATUS.busy`` reads 0, or ``rst_n`` has been low for at least nine ``clk_core`` edges.
2. ``test_mode`` rises while ``scan_clk`` is low.
3. ``scan_en`` rises.

It is left in this order:

1. ``scan_en`` falls.
2. ``rst_n`` is asserted, and ``scan_clk`` gives at least four rising edges and then stays low.
3. ``test_mode`` falls while ``rst_n`` is low and ``scan_clk`` is low.
4. ``rst_n`` rises with ``clk_core`` running, and the release follows `Pin reset`_.

After this exit every coefficient word reads back as it was written before the test, and ``axi_aclk`` and ``frm_clk`` do not rise while ``test_mode`` falls.
In any other order an SRAM can be written at a random address, the coefficient SRAMs included, and the coefficient sets must be written again after a pin reset in func.

Colliding requests
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests that meet
     - outcome
   * - a read and a write of one register, the read sampled at the write's edge B
     - the read returns the value before the write, and a read sampled after B the new value
   * - a coefficient read and a high-half write of the same carrier that reach the SRAM in the same cycle
     - the write goes first, and the read goes one cycle later, returns the new word and raises ``axi_rvalid`` at A+2 instead of A+1
   * - a W1C write and a hardware set of one ``STATUS`` bit at one edge
     - the bit stays set
   * - a clamp and a W1C of its saturation flag
     - a clamp in an output made at or after B sets the flag again
   * - a coefficient word access, read or write of either half, during a set load
     - the access is accepted on its handshakes and waits for the load as `Writes`_ and `Reads`_ give
   * - a ``COEF_SEL`` write during a set load, or before the core has adopted the last set
     - the write takes effect at its edge B and leaves one load waiting, which loads the sets that ``COEF_SEL`` holds when it starts (see `Coefficient window`_)
   * - a low-half write and a high-half write of different words
     - the high-half write stores the last staged low half, whatever word it was written for
   * - a search start event during a search
     - ignored, and ``STATUS.start_ignored`` is set
   * - two start events at one edge
     - one search starts and nothing is flagged
   * - a loss of lock during a search
     - cannot occur, because the loss counter is held at 0 from the start to the handover
   * - ``track_enable`` cleared during a search
     - the attempt runs to its end and updates ``SEARCH_RESULT`` and ``PEAK_POWER``, and the loop then returns to IDLE without a handover, so the mixer keeps ``IF_WORD``
   * - an ``IF_WORD`` write during a search
     - the mixer takes it as in `Use of the words`_ and the search runs on, with Fc formed from ``IF_WORD`` at the end of the attempt, so software should not do this
   * - a soft reset bit set while samples, outputs and AXI traffic run
     - the datapath part resets from B, the output in progress and pending history writes are dropped, and the AXI write completes with OKAY
   * - a soft reset bit set together with ``search_start`` or a rising ``track_enable``
     - ``soft_rst_bb`` wins and no search starts while it is 1, and at B' a search starts only if ``track_enable`` is 1, while with ``soft_rst_core`` alone the search starts on the held datapath
   * - a lane enable change while an output is in flight
     - the enable sampled one ``frm_clk`` edge before the one that would raise valid decides, and the output is delivered whole or dropped
   * - a read of ``PILOT_POWER`` sampled at the edge at which a dump updates it
     - the read returns the previous dump's power, and a read sampled after that edge the new one, each whole
   * - a read of ``PILOT_POWER`` sampled at the edge B of a write that sets ``soft_rst_bb``
     - the read returns the value before the reset, and a read sampled after B returns 0
   * - a write to ``PILOT_POWER``
     - ignored with OKAY, as for every read-only register
   * - a second write or read while one is outstanding
     - its ready is low, and the master waits
   * - a BIST start and a coefficient read handshaken at the start's edge B
     - the read goes to its SRAM at B, ahead of the run, and returns its word with OKAY, and the start is accepted
   * - a BIST start while a coefficient read waits for its carrier or has not completed its ``axi_rvalid`` handshake
     - the start is refused and ``MBIST_STATUS.refused`` is set
   * - a BIST start while a ``COEF_SEL`` load is queued, running or not yet adopted, or while ``soft_rst_bb`` is 0
     - the start is refused and ``MBIST_STATUS.refused`` is set
   * - a coefficient word access or a ``COEF_SEL`` write during a BIST run
     - answers SLVERR with no effect, and no set load is queued
   * - a write to ``MBIST_CTRL`` during a BIST run
     - answers OKAY and is ignored, so a second start neither restarts the run nor is flagged
   * - ``soft_rst_bb`` cleared during a BIST run
     - ``CTRL`` reads the new value from B', and the datapath leaves reset at the run's edge D
   * - a search start event or a rising ``track_enable`` during a BIST run
     - ignored as while ``soft_rst_bb`` is 1, and with ``track_enable`` at 1 and ``soft_rst_bb`` at 0 at edge D a search starts at the edge after D
   * - the pin reset or a scan test during a BIST run
     - the run stops, both BIST registers reset, and the selected SRAMs' words are unknown
