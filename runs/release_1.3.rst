Release 1.3
===========

Release 1.3 is release 1.2 closed at a faster speed grade: a 1351.68 MHz core
clock with 675.84 and 337.92 MHz divided clocks, for a converter that runs 10%
faster. One layout is signed off at both 1351.68 MHz and 1228.8 MHz, with
release 1.2's function in cycles, outline, pins, pin order and view names, so
that the chip replaces the views and nothing else. The RTL is release 1.2's,
unchanged. Run r18 built and signed it off with ``make signoff THREADS=8``
from a clean checkout of commit 5b27603::

    SIGNOFF PASS copper_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS copper_dfe_1228: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: command and checks passed at both grades, 1 items open in tb/pending

The command also ran with ``--release`` on r18's build, once a grade
(``r18_release_verdicts.txt``)::

    SIGNOFF PASS copper_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS copper_dfe_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sustained workload draws 55.02 mW at 1351.68 MHz and 52.59 mW at
1228.8 MHz, within the release's goals of 60.1 and 57.2 mW. Every target of
the requirements holds at both grades, and the project's own checks passed
at both. The item open in ``tb/pending`` is release 1.1's fault, kept (see
Open at release).

.. image:: release_1.3_layout.png
   :width: 720

The picture is the hand-off picture of r18 (``make handoff_image``): standard
cells coloured by unit, the SRAMs with their instance names, and the pins.

What changed
------------

Run r14 timed release 1.2's layout at the faster grade and found 224 failing
setup ends in three classes (run record *r14: release 1.2 at the faster
grade*). The ADC capture window and the closure plan were written into the
*Copper-DFE specification*, section Speed grades, from that report before
any layout changed. The changes, each from the run that called for it:

* Constraints: the core period is one variable, and every clock, port budget
  and bound follows it except the setup uncertainties and the ADC budget,
  which the limits fix. The same SDC files serve both grades; each grade has
  its own sign-off configuration (commit 6af0f71).
* Synthesis and every repair of the layout work at 739.82 ps, and the hold
  cells on failing setup paths are taken out at global route and on the
  routed database before hold repair sizes them again (r14 to r15).
* The history SRAMs' clock lead aim rose from 45 to 50 ps, derived in the
  specification, section SRAM clock leads at the faster grade (r15).
* The 21 ADC capture registers hang on a clock leaf of their own, aimed 20 ps
  ahead of the core register mean; the tree's taps gave 12.1 ps at SS (r16).
* The coefficient SRAMs' gates are hung by their worst corner at an aim of
  10 ps, down from 15 ps at the slow corner alone, since these SRAMs end AXI
  port paths and run r17 saw one lead by 31.3 ps at FF against the 30 ps
  port-skew bar (r17, r18).

No report called for an RTL change, so the RTL equivalence with release 1.1
stays in ``make ci`` for every unit.

Before and after
----------------

The baseline at 1351.68 MHz is run r14: release 1.2's final database from
run r13, timed by the sign-off command's timing group with the faster
grade's constraints and nothing else changed. At 1228.8 MHz it is run r13,
release 1.2 itself. The layout figures (cells, leakage, SLVT, wire, skew,
leads, hold cells) of both before columns are those of r13's layout, which
r14 timed. r14 ran timing alone, so the power, drift and IR figures of
release 1.2's layout at 1351.68 MHz were not measured; the dash marks
them.

======================================  ===============  ===============  ===============  ===============
figure                                  r14 at 1351.68   r18 at 1351.68   r13 at 1228.8    r18 at 1228.8
======================================  ===============  ===============  ===============  ===============
core clock period                       739.82 ps        739.82 ps        813.8 ps         813.8 ps
setup WNS (func SS)                     -101.3 ps        +9.4 ps          +14.9 ps         +83.4 ps
setup TNS                               -6,740.3 ps      0                0                0
failing setup ends                      224              0                0                0
hold WNS (FF)                           +9.7 ps          +1.8 ps          +9.7 ps          +1.8 ps
power, sustained workload (goal)        \-               55.02 mW (60.1)  53.20 mW (57.2)  52.59 mW (57.2)
power, drift run (figure)               \-               61.06 mW         58.65 mW         58.07 mW
leakage                                 1.24 mW          1.25 mW          1.24 mW          1.25 mW
SLVT share of cells                     6.4%             9.0%             6.4%             9.0%
cells after synthesis                   48,237           48,648           48,237           48,648
standard cells after the layout         56,270           55,587           56,270           55,587
hold cells, all                         5,007            4,329            5,007            4,329
hold cells on SRAM inputs               983              1,249            983              1,249
cell area                               8,903.2 um2      8,767.2 um2      8,903.2 um2      8,767.2 um2
wire length                             342,300 um       338,637 um       342,300 um       338,637 um
port registers from the mean, worst     26.3 ps          19.3 ps          26.3 ps          19.3 ps
static IR drop                          \-               1.47%            1.46%            1.46%
======================================  ===============  ===============  ===============  ===============

Hold in r18 is +5.3 ps in ``func`` and +1.8 ps in ``shift``, both on the ADC
inputs at FF, whose capture clock now leads the core mean (see Open at
release). The leakage figure is the sign-off power check's and is counted in
the groups below as well.

Failing setup ends by class at 1351.68 MHz, from the sign-off timing
reports (``scripts/failing_classes.py``; r14's table in
``r14_failing_classes.txt``). r18's worst setup slack is positive in every
group at both grades, so no class has a failing end:

============  ==================  ===================================  ==============  ===========
capture       class               r14: ends, worst, total              r18 at 1351.68  r18 at 1228.8
============  ==================  ===================================  ==============  ===========
``clk_core``  ADC pin to capture  20, -58.9 ps, -875.5 ps              0               0
``clk_core``  register            136, -59.1 ps, -2,993.6 ps           0               0
``clk_bb``    register            68, -101.3 ps, -2,871.2 ps           0               0
all           enables, crossings  0                                    0               0
============  ==================  ===================================  ==============  ===========

The specification's estimate for these classes (SLVT share up to 10 to 12%,
leakage up by up to 0.5 mW, the ADC paths at +5 to +10 ps) came out at 9.0%,
+0.01 mW and +9.4 ps in r18, where an ADC input is the grade's worst setup
end; the ADC window took the clock leaf of r16 as well as re-sized hold
cells.

Power by group
--------------

From the sign-off power check (``r13_power.txt``, ``r18_power.txt``):

==============  ==============  ==============  ==============  =============
group           r13 at 1228.8   r18 at 1228.8   r18 at 1351.68  plan, 1351.68
==============  ==============  ==============  ==============  =============
clock           3.57 mW         3.63 mW         3.99 mW         \-
sequential      11.82 mW        11.16 mW        12.27 mW        \-
combinational   5.72 mW         5.73 mW         6.30 mW         \-
macro           32.09 mW        32.07 mW        32.46 mW        \-
leakage         1.24 mW         1.25 mW         1.25 mW         \-
total           53.20 mW        52.59 mW        55.02 mW        about 56.5
==============  ==============  ==============  ==============  =============

The plan expected about 56.5 mW at 1351.68 MHz and about 54 mW at
1228.8 MHz on the new layout. Both came in lower: the added leakage was
0.01 mW and not up to 0.5 mW, and at 1228.8 MHz the new layout draws
0.61 mW less than r13's, nearly all in the registers (11.16 against
11.82 mW, most in the carriers, the IF mixer and the search). The cause of
the registers' drop was not traced; the 678 fewer hold cells account for
0.07 mW of it at most (0.20 mW for all hold cells in r13, 0.14 in r18).
The groups without leakage add up to the total. Every SRAM figure rests on
the SRAMs' typical-only Liberty and is an estimate.

Clock trees
-----------

Skew and insertion over every sink, SRAM clock pins included, from the
targets script on the sign-off parasitics (``r13_targets.txt``,
``r18_targets.txt``). The trees are the same at both grades, since one
layout serves both.

==========================================  ======================  ======================  ==========
figure                                      r13                     r18                     limit
==========================================  ======================  ======================  ==========
skew core / bb / out, SS                    41.5 / 76.3 / 1.9 ps    46.8 / 73.7 / 1.3 ps    80 ps
skew core / bb / out, FF                    31.6 / 59.5 / 1.9 ps    39.4 / 56.6 / 2.8 ps    report
skew ``clk_scan`` (shift), SS               76.3 ps                 73.7 ps                 80 ps
insertion core / bb / out, SS               274.4 / 391.1 / 353.3   306.4 / 404.4 / 378.4   350 / 420
insertion core / bb / out, FF               184.1 / 249.9 / 225.3   202.7 / 266.4 / 238.8   report
offset bb after core, SS / FF               90.1 / 51.5 ps          78.1 / 45.2 ps          report
ADC capture clock ahead of the core mean    within 1 ps             12.1 ps SS, 7.9 FF      30 ps bar
==========================================  ======================  ======================  ==========

The ADC capture lead is the clock tree stage's own figure (r14's report for
r13, the stage's log for r16 and r18).

SRAM clock leads and hold cells
-------------------------------

The lead of each SRAM's clock on its domain's register mean, from the same
targets reports (negative: the SRAM clocks earlier), beside the planned aim
at SS and the hold cells on its inputs (``make hold_buffers``; a cell that
reaches inputs of several SRAMs counts in each row and once in the total):

================================  =========  ==================  =========  ==================  ==============
SRAM                              aim r13    r13 SS / FF         aim r18    r18 SS / FF         hold cells
================================  =========  ==================  =========  ==================  ==============
``u_carrier0.u_history``          45         -26.2 / -17.9       50         -35.8 / -30.9       687 to 549
``u_carrier1.u_history``          45         -29.9 / -20.4       50         -28.5 / -20.5       282 to 605
``u_carrier0.u_coeffs``           15         -27.0 / -19.5       10         -7.0 / -14.4        17 to 22
``u_carrier1.u_coeffs``           15         -23.7 / -16.2       10         -4.9 / -0.3         7 to 42
``u_search.u_buffer0`` to ``3``   45         -36.2 to -46.4 /    45         -30.9 to -42.1 /    0 to 56
                                             -25.2 to -36.1                 -15.1 to -28.3
``u_search.u_twiddle``            45         -49.4 / -41.4       45         -51.5 / -36.0       0 to 0
all                                                                                             983 to 1,249
================================  =========  ==================  =========  ==================  ==============

The hold cells on SRAM inputs rose by 266 although the history aim rose, and
a rebuild of both layouts read by the new ``make sram_hold_paths`` report
gives the cause (``r18_sram_hold_paths.txt``). The cells are set by the
shift mode at FF, where ``clk_bb`` and ``clk_core`` both come from the scan
clock: each history SRAM's data inputs are launched on ``clk_bb`` by the
history word bank behind its own gate and captured on ``clk_core``, so the
hold the repair pays for is the SRAM clock's late arrival less the launch
clock's early arrival:

* ``u_carrier1.u_history``: +1.8 ps in r13, +17.8 ps in r18, so 605 cells
  against 280 on the data inputs. Of the 16 ps, 7.3 ps come from the core
  tree, which ends later against ``clk_bb`` in shift (two delay buffers after
  its mux against one), 7.7 ps from the second carrier's history word gate,
  which the tree stage hung anew to lead ``clk_bb`` by 12.5 ps at SS, and
  1.0 ps from the SRAM's lead, which stayed near 20 ps at FF against its aim
  of 50 ps at SS because the nearest tap gave no more.
* ``u_carrier0.u_history``: +9.8 ps in r13, +5.1 ps in r18, so 549 cells
  against 687: its lead grew by 13.8 ps, more than the core tree's 7.3 ps.
* The search buffers and the coefficient SRAMs lead less at FF than in r13,
  by the coefficient aim of 10 ps and the worst-corner hang, and their
  address, data and enable inputs took 96 more cells.

The history lead saves hold cells only where the tree reaches it; the
second carrier's did not, and no stage aligns the history word gates with
their SRAMs. The figures are on the flow's own extraction at FF.

IR drop
-------

The static IR drop is 1.47% of 0.7 V at 1351.68 MHz and 1.46% at 1228.8 MHz
in r18, against 1.46% in r13 and the limit of 3%. The power grid is release
1.2's.

Pins, outline and views
-----------------------

``release_1.3_pins.txt`` compares r18's LEF pin section and DEF pins with
release 1.2's, both layouts rebuilt from their commits: all 233 LEF pins and
231 signal pins of the DEF are equal, shape for shape and in the same order,
and so are the outline (233.28 x 116.64 um) and the names of the 13 view
files. Each grade has its own SDC and Liberty views from the one layout
(*Copper-DFE integration notes*, Release 1.3).

Checks
------

=============================================  ====================================================  ========
check                                          result                                                run
=============================================  ====================================================  ========
sign-off command, 1351.68 MHz                  SIGNOFF PASS, 28 passed                               r18
sign-off command, 1228.8 MHz                   SIGNOFF PASS, 28 passed                               r18
sign-off command, ``--release``, each grade    SIGNOFF PASS, 29 passed                               r18
power goals, sign-off goals check              55.02 of 60.1 mW, 52.59 of 57.2 mW                    r18
locked bench at each grade's period            pass, both grades                                     r18
gate-level runs, mutants, coverage             pass at both grades in the ``--release`` run          r18
RTL equal to release 1.1's                     EQUIVALENT, in ``make ci``                            CI
targets at both grades                         pass (skew, insertion, SLVT, loop latency 80)         r18
pins equal to release 1.2's                    233 LEF and 231 DEF pins, in order                    r18
hold cells on SRAM inputs                      1,249 (a figure)                                      r18
scan shift, 16 chains                          pass                                                  r18
four-state run and gated clock check           pass                                                  r18
cross-ratio report                             written, every crossing with slack                    r18
views read                                     pass, both grades                                     r18
``make ci``, clean clone, empty HOME           passed in 694 s, lock included, on commit 7020dd5     CI
=============================================  ====================================================  ========

The mutant and coverage scores of r18 were not itemized; the ``--release``
verdicts give those groups as passed (2 of 2 and 6 of 6 items). The RTL is
release 1.2's, whose scores are in *Release 1.2*, section Checks.

Open at release
---------------

* ``tb/pending`` lists the unit bench ``coef_first_read``, release 1.1's
  fault, kept because the function in cycles stays release 1.2's
  (*Release 1.2*, section Open at release).
* Hold is the thinnest margin: +1.8 ps in ``shift`` and +5.3 ps in ``func``
  at FF, on the ADC inputs, whose capture clock leads the core mean by
  12.1 ps at SS for the setup of the ADC window. The chip's minimum input
  delay on the ADC pins is 0 in the views.
* ``clk_bb`` skew is 73.7 ps at SS against the limit of 80 ps.
* The second carrier's history SRAM reached a lead of 28.5 ps at SS against
  its 50 ps aim, and its data inputs carry 605 hold cells (see above).
* On the routed database every history data input keeps at least 28.7 ps of
  hold slack at FF in ``shift`` (flow extraction), about two hold cells'
  delay; the cells are placed at the clock tree stage and at global route on
  estimated wires, and no stage removes a surplus one. All 4,329 hold cells
  draw 0.15 mW. The signed-off layout was left as it is.
* The locked bench computes ``reacquire_us`` from cycles at 1228.8 MHz: its
  figure is 8.81 us at both grades, and the real time at 1351.68 MHz is
  8.01 us.
* Run r17's 1228.8 MHz figures were lost with its build folder
  (run record *r17: first closing run at both grades, stopped by the
  coefficient SRAM's clock*).
