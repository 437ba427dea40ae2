# hooks of the late stages: the stage scripts call these procs where they exist

# the tree builder takes limits of skew and slew, and would otherwise delay a tree to spare hold
# cells on paths into a later one; the three trees are not padded to meet one another
proc clock_tree_options {} {
    list -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_tree_balance
}

# failing setup ends by register, with the share of logic, wire and skew in each
proc after_stage {stage} {
    report_failing_paths -format tsv -file $::env(BUILD_DIR)/$stage.failing.tsv
}
