# spares by master against the number that the spare stage placed; a stage stops on any difference
proc check_spares {stage} {
    set placed {}
    set listing [open $::env(BUILD_DIR)/6_1_spares.tsv]
    gets $listing
    while {[gets $listing line] >= 0} {
        dict incr placed [lindex [split $line \t] 4]
    }
    close $listing

    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::env(SPARE_CELLS) [$inst getName]]} {
            dict incr found [[$inst getMaster] getName]
        }
    }
    set total 0
    set differ {}
    foreach master [lsort -unique [concat [dict keys $placed] [dict keys $found]]] {
        set want [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}]
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        if {$want != $have} { lappend differ "$master $have of $want" }
        incr total $have
    }
    if {[llength $differ]} {
        error "spares: at $stage the spare count differs from the spare stage's: [join $differ {, }]"
    }
    puts "spares: $stage holds all $total spares by master, as placed"
}
