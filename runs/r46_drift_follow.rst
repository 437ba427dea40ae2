r46: the beat drift that the pilot loop follows
===============================================

Run r46 is ``make drift_follow THREADS=8`` in a clean clone of commit e3c488b. It writes
``runs/r46_drift_model.txt`` (the model, ``model/drift_follow.py``) and
``runs/r46_drift_rtl.txt`` (the loop path's RTL, ``scripts/drift_follow.sh`` with
``tb/unit/drift_follow_tb.sv``), both committed as generated, and took 1 min 53 s. A second run in
the working tree gave the same two files byte for byte. It gives the figures of the
specification, section Pilot loop, on the drift that a search and the locked loop follow, and the
sentence in section Search on a pilot that another bin outweighs.

What was run
------------

Every run is at the register reset values (``LOOP_CONFIG`` 0x00060210, ``LOSS_THRESHOLD``
0x4000, ``LOSS_COUNT`` 8, ``IF_WORD`` 0x400000) with Gaussian noise of 6 LSB rms, and a pilot of
96, 48 or 32 LSB, alone or, at 96 LSB, beside two carriers built as the testbench's are (six
tones of 40 LSB each around -100 and +120 MHz, placed by the noise seed). The beat starts 0 to
0.45 MHz from the nominal beat, so that the coarse word's error covers half a bin.

- Once locked (model and RTL): the beat stays still until 3 us after the loop enters TRACK, then
  drifts at the rate for 30 us. The model's search hands over; the RTL bench's search hands over
  bin 0 at once and its drift starts 3.8 us after TRACK.
- During a search (model only): the beat drifts from before ``track_enable``, through the search
  and on, and the word is compared from 3 us to 23 us after the handover.

The figure is the largest distance, over the window, between the loop's word (the value of
``IF_WORD_IN_USE``) and the beat of the pair at the ADC inputs at that edge. The model also gives
the word at its mixer, which follows the loop word by its behavioural loop latency.

Once locked
-----------

Largest distance of the loop word from the beat, MHz; runs = noise seeds times offsets:

==============================  ========  =======================  =======================
pilot                           MHz/us    model (runs)             RTL (runs)
==============================  ========  =======================  =======================
96 LSB alone                    +/-0.9    0.207 (16 each way)      0.235 (16 each way)
96 LSB beside carriers          +/-0.9    0.306 (15 each way)      0.333 (16 each way)
96 LSB alone or with carriers   +/-1.0    29 to 30, pilot lost     29 to 30, pilot lost
48 LSB alone                    +/-0.4    0.178 (8 each way)       0.180 (8 each way)
48 LSB alone                    +/-0.45   13.1 (+), 0.17 (-)       12.7 both ways
32 LSB alone                    +/-0.2    0.178 (8 each way)       0.146 (8 each way)
32 LSB alone                    +/-0.3    8.9, pilot lost          8.7, pilot lost
==============================  ========  =======================  =======================

The fastest drift that the locked loop follows scales with the pilot: the loop's proportional and
integral terms both come from the phase error, whose largest value is set by the pilot's
amplitude, so a ramp that asks for more than that slips. At 1.0 MHz/us and 96 LSB the model
declares no loss of lock within the 30 us in any run, although the word ends 29 MHz off; by
reasoning, the pilot 29 MHz off still passes the 16-sample integration with enough power to keep
the dumps at or above ``LOSS_THRESHOLD`` (the summary does not print the dumps). The RTL bench's loop path sets
``LOSS_THRESHOLD`` to 0x100, not the reset value, so it says nothing about losses.

The specification gives 0.24 MHz (pilot alone) and 0.34 MHz (beside carriers), the RTL's largest
figures rounded up. A read of ``IF_WORD_IN_USE`` over AXI4-Lite is not simulated here; it returns
the word a few ``axi_aclk`` cycles old, which at 0.9 MHz/us moves the beat by less than 0.01 MHz.

During a search (model)
-----------------------

Eight runs per rate and direction (offsets 0, 0.15, 0.3 and 0.45 MHz, two seeds):

==============================  =============================  ================================
pilot                           pulled in, largest distance    off the pilot (> 1 MHz)
==============================  =============================  ================================
96 LSB alone                    up to +/-0.1 MHz/us, 0.071     0.12: 2 of 8 each way; 0.15: 2 to 4
                                                               of 8; 0.2 and faster: all
96 LSB beside carriers          up to +/-0.1 MHz/us, 0.295     0.12: 1 of 8 each way; 0.15: 4 of 8;
                                                               0.2 and faster: all
48 LSB alone                    +/-0.03 MHz/us, 0.106          0.05: none, but up to 0.40 MHz off
==============================  =============================  ================================

The search hands over the bin that the beat held during its capture, about 5 us before the
handover (capture midpoint at 0.9 us, handover at 6.0 us), so at 0.12 MHz/us the beat has moved
0.6 MHz, a bin, beyond the loop's pull-in. At 0.2, 0.4 and 0.9 MHz/us the word comes up to 7,
13 and 26 MHz from the beat by 23 us after the handover, and no run declares a loss.

Another peak
------------

One run of each rate at 96 LSB beside carriers once locked (seed 4, offset 0.3 MHz) handed over a
word 139.5 MHz above the beat: the seed puts two carrier tones of 40 LSB each 0.19 MHz apart in
one bin, and the pilot, half a bin off, has lost 3.9 dB of its bin's power. The search takes the
largest bin, so it took the carrier's. The tables above leave those runs out. No testbench run
meets this (the bench's scenes have no two tones in one bin), and nothing in the design guards
against it; the README lists it.

Checks and misses
-----------------

- ``scripts/drift_follow.sh`` fails when a case does not run or its log lacks a figure. It was
  seen to fail on a bad input: with the case list's columns misread, every case was given 3 pairs
  and a drift from pair 41,780, and the bench stopped each one ("do not fit").
- The searches under drift are the model's alone; the RTL bench has no search. The model's search
  is bit-exact and its loop behavioural; once locked, the largest distances of the model and the
  RTL differ by at most 0.032 MHz.
- The noise is one seed per run, so the largest distances are those of 16 runs, not bounds.
- Run r47, ``make ci`` in a clean clone of commit ddfb460 (this record and the documents) with an
  empty HOME, passed every step in 19 min 35 s; ``make drift_follow`` is not one of its steps.
