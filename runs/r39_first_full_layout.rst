r39 to r42: first full layouts of release 2.2
=============================================

Runs r39 and r42 are ``make signoff THREADS=8`` in clean clones, r39 of commit be0dcbc and r42 of
commit aa41804, and r40 is r39's database built again from the ECO stage with the change below.
They are trials of the full layout ahead of the release's sign-off, which is to be given on the
locked main bench, and none of them was recorded (``--record`` was not given), so the record
group fails on every figure that moved since release 2.1, as it must until the release run.

r39: what the first full layout found
-------------------------------------

The sign-off command passed 27 groups at each grade and failed only ``electrical`` and
``record``::

    FAIL  electrical   11 of 13 items passed, 360 s
            fail slew/func/SS: 9 pins over; worst load_slew2683/A 0.3421 ns (at most 0.32), _081544_/A 0.342 ns (at most 0.32)

The nine pins are the loads of one INVx1, the inverse of ``test_mode``, which drives the three
clock muxes and five gates. The functional and shift constraints hold ``test_mode`` by case, so
the flow's timer gives that net no slew; detailed placement lifts the cases for its slew repair,
and the later stages did not. Three of the project's own checks failed as well, each on a
release 2.2 addition that it did not yet know:

==================================  ==========================================================
check                               cause
==================================  ==========================================================
test-mode netlist bench             the scan load left ``u_mbist_bb``'s busy and ownership bits
                                    random, so the coefficient collars took the SRAM pins from
                                    the staged write (setup checks 0 to 3 failed)
targets script, func                the 66 ``clk_core`` and 60 ``clk_bb`` observation registers,
                                    held by the functional case, counted as clock pins that the
                                    timer did not reach and as registers off the trees
reading of the views, func          252 inputs of the observation registers and 9 ends launched
                                    by them alone had no clock in the flat views, and
                                    ``scan_out[7]`` none in the flat and abstract views, since
                                    chain 7 ended at an observation register
==================================  ==========================================================

At 1351.68 MHz the command gave setup +8.8 ps and hold +4.8 ps, 55.70 mW on the sustained
workload (release 2.1: 55.23 mW, +0.8%), and 2,891 hold cells, 14 of them on SRAM inputs
(release 2.1: 2,558 and 39).

r40: the slew repair on the routed parasitics
---------------------------------------------

Commit c862d97 makes the ECO rounds lift the cases on ``scan_en`` and ``test_mode`` for a slew
repair on the routed parasitics, as detailed placement does. On r39's database rebuilt from the
ECO stage the repair found the one net (``RSZ-0034 Found 1 slew violations``), and the sign-off
command's ``electrical`` group passed 13 of 13 with ``slack`` at setup +10.2 ps and hold
+5.2 ps. On the same database the test-mode netlist bench, with the memory test held idle in its
scan load (commit 0d94165), passed 19 of 19 and failed on its bad inputs; the targets script,
with the observation registers held in func (commit 57be179), passed, and its new check failed
on constraints that open those gates; the reading of the views, with held registers counted
apart, left only ``scan_out[7]`` in func. Commit aa41804 then walks a chain that would end at an
observation register the other way round (chain 7), which keeps the chain lengths.
Run r41, the same sign-off on commit d50a01f, was stopped in its first grade once r40 had shown
those causes, and r42 took its place.

r42: the full layout with the fixes
-----------------------------------

``make signoff`` on commit aa41804 took 90.6 min. The sign-off command passed 28 groups at each
grade and failed only the record group, on the figures that release 2.2 moves (``synth_cells``
52,148 against 49,307, the die, core and cell areas, ``exceptions`` 8 against 7, the timed
endpoints, the wire length) and on ``bench_mbist_cycles``, which is not yet in
``runs/signoff.csv``. Every project check passed: pins, floorplan, hold cells, scan shift through
all 16 chains, the clock gates on ``scan_en``, loop latency (80 cycles), the four-state runs, the
gated clock check, the first-read bench, the proof against release 2.1, the placement check, the
test-mode netlist bench and RTL run with their bad inputs, the BIST fault bench, the SRAM-only
logic count (0), the netlist bench of the observed inputs (20 of 20) and, at each grade, the
views, targets, cross-ratio report, the reading of the views (8 of 8), failing classes, worst
paths and power.

=================================  ===============  ===============  ===============
figure                             r30 (2.1)        r39              r42
=================================  ===============  ===============  ===============
setup at 1351.68 MHz               +12.4 ps         +8.8 ps          +8.7 ps
setup at 1228.8 MHz                +86.3 ps         +82.8 ps         +82.7 ps
hold, both modes                   +5.3 ps          +4.8 ps          +5.4 ps
electrical                         pass             9 pins over      pass
power, workload, 1351.68 MHz       55.23 mW         55.70 mW         55.53 mW
power, workload, 1228.8 MHz        52.78 mW         53.20 mW         53.05 mW
cell area                          8,753 um2        9,219 um2        9,202 um2
hold cells, all / SRAM inputs      2,558 / 39       2,891 / 14       2,695 / 9
skew core / bb / out, SS           38.3 / 54.3 /    \-               32.5 / 53.9 /
                                   0.8 ps                            4.7 ps
insertion core / bb / out, SS      269.0 / 360.5 /  \-               278.0 / 364.2 /
                                   347.0 ps                          343.6 ps
SLVT share of cells                6.9%             \-               6.5%
=================================  ===============  ===============  ===============

The BIST and the observation cost 0.54% of power on the sustained workload at 1351.68 MHz, within
the 1% aim. The drift run draws 50.31 mW at 1351.68 MHz and 48.79 mW at 1228.8 MHz; its bench now
holds the BIST additions, so these figures are not comparable with release 2.1's drift figures.
Not done: the release run itself, with ``--record`` and then ``--release``, which belongs to the
release once the main bench is locked again, and the release record against r30.

After r42, ``make read_views_bad`` on its views showed the reading's rule of aa41804 too wide: a
register left unclocked in shift read as held. Commit 24c6543 takes only the observation
registers as held; on r42's views the reading then passed 8 of 8 and every bad input failed.
