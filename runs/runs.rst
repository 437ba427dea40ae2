Runs
====

One row for each run of the flow that decided something. Timing is at SS with
5% derates and the specified uncertainty; hold is at FF. A dash marks a figure
that the run did not reach. The record of each run is beside this table.

=====  ========  ===============  ============  ===========  ============  ==========  =========  ==========  ==================================
run    commit    stage reached    setup WNS     setup TNS    hold WNS      overflow    DRC        area        record
                                  (ps)          (ps)         (ps)                                 (um2)
=====  ========  ===============  ============  ===========  ============  ==========  =========  ==========  ==================================
r01    239c49f   detailed place   +29.8 core    0            \-            \-          \-         14,057      r01_trial_placement.rst
=====  ========  ===============  ============  ===========  ============  ==========  =========  ==========  ==================================
