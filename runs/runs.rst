Runs
====

One row for each run of the flow that decided something. Timing is at SS with
5% derates and the specified uncertainty; hold is at FF. A dash marks a figure
that the run did not reach. The record of each run is beside this table.

From run r14 on, timing is that of the 1351.68 MHz grade (core period 739.82 ps) unless a row says otherwise; r14 times release 1.2's layout of run r13 at that grade, and r15 and r16 ran the sign-off command's timing group alone on their layouts.

The area column is the sign-off figure ``cell_area_um2``: the area of the
standard cells, without the SRAMs and without filler and decap cells. For
scale, the die is 27,210 um2 up to release 1.4.1, 22,290 um2 in releases 2.0
and 2.1 (from r22) and 22,864 um2 from release 2.2 (r34), and the nine SRAMs take 6,408 um2 of it. Rows r22 and r33 to r38 give the figures
at global route, where the trial was judged. Run
r01 stopped at detailed placement, before sign-off, so its figure is the
placed standard cells and the SRAMs together (7,649 and 6,409 um2).

=====  ========  ===============  ============  ===========  ============  ==========  =========  ==========  ==================================
run    commit    stage reached    setup WNS     setup TNS    hold WNS      overflow    DRC        area        record
                                  (ps)          (ps)         (ps)                                 (um2)
=====  ========  ===============  ============  ===========  ============  ==========  =========  ==========  ==================================
r01    239c49f   detailed place   +29.8 core    0            \-            \-          \-         14,057      r01_trial_placement.rst
r02    80d8389   signoff (whole)  +16.6 func    0            -18.5 shift   0           91 (M7)    9,197       r02_first_signoff.rst
r03    bc6bb0c   signoff (whole)  +22.3 func    0            +10.4 func    0           0          9,113       r03_port_buffers_and_grid.rst
r04    7f1cd3a   signoff (9)      +22.3 func    0            +10.2 func    0           0          9,089       r04_scan_enable_slew_and_ir.rst
r05    24adf59   signoff (whole)  +22.3 func    0            +10.2 func    0           0          9,089       r05_rtl_freeze_final.rst
r06    6b88f3d   signoff (rtl)    \-            \-           \-            \-          \-         \-          r06_rtl_check.rst
r07    06be28e   signoff (whole)  +17.7 func    0            +10.4 func    0           0          9,138       r07_closing_signoff.rst
1.0    06be28e   signoff release  +17.7 func    0            +10.4 func    0           0          9,138       release_1.0.rst
r08    7b00c34   ECO, signoff     +17.9 func    0            +10.4 func    0           0          9,145       r08_pilot_power_eco.rst
r09    9080e90   signoff (both)   +17.9 func    0            +10.4 func    0           0          9,145       r09_closing_signoff.rst
r10    c01600b   signoff (both)   +17.9 func    0            +10.4 func    0           0          9,145       r10_closing_signoff.rst
1.1    c01600b   ECO, OPEN        +17.9 func    0            +10.4 func    0           0          9,145       release_1.1.rst
r11    e6d4959   signoff (whole)  +2.1 func     0            +10.5 func    0           0          9,159       r11_baseline.rst
r12    8f13a80   signoff (whole)  +17.9 func    0            +10.5 func    0           0          8,755       r12_gated_layouts.rst
r13    3a6c079   signoff (whole)  +14.9 func    0            +9.7 func     0           0          8,903       r13_closing_signoff.rst
1.2    3a6c079   signoff release  +14.9 func    0            +9.7 func     0           0          8,903       release_1.2.rst
r14    6af0f71   timing at 1351   -101.3 func   -6,740.3     +9.7 func     \-          \-         8,903       r14_baseline_faster_grade.rst
r15    4e69dc4   timing at 1351   +2.0 func     0            +2.6 shift    0           0          \-          r15_first_layout_faster_grade.rst
r16    1fef6a6   timing at 1351   +7.9 func     0            +3.6 shift    0           0          \-          r16_adc_capture_lead.rst
r17    38d989b   signoff (both)   +7.9 func     0            +3.6 shift    0           0          8,772       r17_closing_attempt.rst
r18    5b27603   signoff (both)   +9.4 func     0            +1.8          0           0          8,767       r18_closing_run.rst
1.3    5b27603   signoff release  +9.4 func     0            +1.8          0           0          8,767       release_1.3.rst
r19    e8f4038   signoff (1351)   -7.3 func     -12.1        +10.0 func    0           0          8,829       r19_first_layout_with_spares.rst
r20    10f0397   signoff (both)   +11.6 func    0            +8.0 shift    0           0          8,736       r20_closing_run.rst
1.4    10f0397   signoff release  +11.6 func    0            +8.0 shift    0           0          8,736       release_1.4.rst
1.4.1  cc43af2   ECO, release     +11.6 func    0            +8.0 shift    0           0          8,736       release_1.4.rst
r21    937d43a   signoff (both)   +11.6 func    0            +8.0 shift    0           0          8,736       r20_closing_run.rst
r22    e7242bb   trial, routed    +1.2 func     0            -0.4 shift    0           0          \-          r22_trial_387_rows.rst
r23    e7242bb   signoff (both)   +3.5 func     0            +6.1 shift    0           0          8,762       r23_release_run.rst
r24    cba4d52   signoff (both)   +3.5 func     0            +6.1 shift    0           0          8,762       r24_confirming_run.rst
2.0    cba4d52   signoff release  +3.5 func     0            +6.1 shift    0           0          8,762       release_2.0.rst
r25    d359cb1   signoff (1351)   +6.6 func     0            -0.5 shift    0           \-         8,750       r25_trial_test_mode.rst
r26    9d868bc   signoff (both)   +10.0 func    0            +2.0 shift    0           0          8,809       r25_trial_test_mode.rst
r28    a566b77   stopped          \-            \-           \-            0           \-         \-          r25_trial_test_mode.rst
r30    d7327f9   signoff (both)   +12.4 func    0            +5.3 shift    0           0          8,753       release_2.1.rst
2.1    d7327f9   signoff release  +12.4 func    0            +5.3 shift    0           0          8,753       release_2.1.rst
r32    \-        tree (stopped)   \-            \-           \-            \-          \-         \-          r32_trial_bist.rst
r33    2089d32   trial, GR        +9.9 func     0            +8.3 shift    0           \-         \-          r32_trial_bist.rst
r34    a97131a   trial, GR        +0.2 func     0            +8.2 shift    0           \-         \-          r32_trial_bist.rst
r35    81eed56   trial, GR        +0.3 func     0            +8.2 shift    0           \-         \-          r32_trial_bist.rst
r36    977d32b   signoff (bench)  \-            \-           \-            \-          \-         \-          r36_bench_coverage_mutants.txt
r37    bfbd01a   signoff (bench)  \-            \-           \-            \-          \-         \-          r37_rtl_checks.rst
r38    786371b   trial, GR        +7.7 func     0            +8.3 shift    0           \-         \-          r32_trial_bist.rst
r39    be0dcbc   signoff (both)   +8.8 func     0            +4.8          0           0          9,219       r39_first_full_layout.rst
r40    c862d97   ECO, electrical  +10.2 func    0            +5.2          \-          \-         \-          r39_first_full_layout.rst
r41    d50a01f   stopped          \-            \-           \-            \-          \-         \-          r39_first_full_layout.rst
r42    aa41804   signoff (both)   +8.7 func     0            +5.4          0           0          9,202       r39_first_full_layout.rst
r43    70c0114   signoff (both)   +5.5 func     0            +4.6 func     0           0          9,184       release_2.2.rst
r44    f725a3d   signoff release  +5.5 func     0            +4.6 func     0           0          9,184       release_2.2.rst
r45    5374546   CI               \-            \-           \-            \-          \-         \-          release_2.2.rst
r46    e3c488b   drift runs       \-            \-           \-            \-          \-         \-          r46_drift_follow.rst
r47    ddfb460   CI               \-            \-           \-            \-          \-         \-          r46_drift_follow.rst
=====  ========  ===============  ============  ===========  ============  ==========  =========  ==========  ==================================
