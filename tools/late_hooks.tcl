# late-stage hooks: the stage scripts call these procs where they exist

# failing setup ends by register, with the share of logic, wire and skew in each
proc after_stage {stage} {
    report_failing_paths -format tsv -file $::env(BUILD_DIR)/$stage.failing.tsv
}
