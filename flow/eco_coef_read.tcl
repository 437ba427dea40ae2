source $env(FLOW_DIR)/setup.tcl
read_db $env(ECO_START)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# registers that take the reset, by name
set registers {}
foreach inst [$block getInsts] {
    if {[string match $env(ECO_REGISTERS) [$inst getName]]} { lappend registers $inst }
}
set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
if {[llength $registers] != $env(ECO_REGISTER_COUNT)} {
    error "eco: [llength $registers] registers match $env(ECO_REGISTERS), expected $env(ECO_REGISTER_COUNT)"
}

# the inverted baseband reset: the net after the synchronizer's test bypass, which is high once the
# reset is released, and the buffer tree below it, with inverters changing the polarity
set bypass [$block findInst $env(ECO_RESET_SOURCE)]
if {$bypass eq "NULL"} {
    error "eco: no instance $env(ECO_RESET_SOURCE)"
}
set released {}
set queue [list [list [[$bypass findITerm Y] getNet] 1]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net high_when_released
    if {$high_when_released} { lappend released $net }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV)} $master kind]} continue
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        lappend queue [list [$output getNet] [expr {$kind eq "INV" ? !$high_when_released : $high_when_released}]]
    }
}
puts "eco: [llength $released] nets carry the released baseband reset"

set used {}
set changed {}
set branches {}
set index 0
foreach register $registers {
    set data [$register findITerm D]
    set hold_net [$data getNet]
    set place [centre $register]

    # nearest free spare AND2
    set spare ""
    foreach inst [$block getInsts] {
        if {![string match $env(ECO_SPARE_GATE) [$inst getName]] || [dict exists $used [$inst getName]]} continue
        if {$spare eq "" || [distance [centre $inst] $place] < [distance [centre $spare] $place]} {
            set spare $inst
        }
    }
    if {$spare eq ""} {
        error "eco: no free spare matches $env(ECO_SPARE_GATE)"
    }
    dict set used [$spare getName] 1
    set spare_place [centre $spare]

    # the released reset's leaf whose nearest load is nearest the spare, and that load's pin
    set leaf ""
    set join ""
    foreach net $released {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set reach [distance [centre [$iterm getInst]] $spare_place]
            if {$join eq "" || $reach < $best} {
                set best $reach
                set leaf $net
                set join $iterm
            }
        }
    }

    set tie_net [[$spare findITerm A] getNet]
    puts [format "eco: %s/D takes %s (%.1f um away) on %s and leaf %s, joined at %s (%.1f um from the spare)" \
        [$register getName] [$spare getName] [distance $spare_place $place] [$hold_net getName] [$leaf getName] \
        [pin_name $join] $best]

    # connections: the spare leaves its tie, takes the hold cell's net and the leaf, and drives the data pin
    $spare setDoNotTouch 0
    $tie_net setDoNotTouch 0
    [$spare findITerm A] disconnect
    [$spare findITerm B] disconnect
    $data disconnect
    set data_net [odb::dbNet_create $block $env(ECO_NET_PREFIX)$index]
    [$spare findITerm Y] connect $data_net
    $data connect $data_net
    [$spare findITerm A] connect $hold_net
    [$spare findITerm B] connect $leaf
    $tie_net setDoNotTouch 1
    $spare setDoNotTouch 1

    lappend changed [$hold_net getName] [$data_net getName] [$tie_net getName]
    lappend branches [list [$leaf getName] [pin_name $join] [pin_name [$spare findITerm B]]]
    incr index
}

# nets routed again whole, and leaves that keep their wires and take a branch from one of their pins
set listing [open $env(ECO_DIR)/eco_nets.txt w]
foreach name $changed {
    puts $listing "route\t$name"
}
foreach branch $branches {
    puts $listing "branch\t[join $branch \t]"
}
close $listing

# the data pins' setup and hold with the placement's wire estimate, before routing
load_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach register $registers {
    report_checks -path_delay min_max -through [$register getName]/D -format end
}

write_db $env(ECO_DIR)/eco_connected.odb
write_def $env(ECO_DIR)/eco_connected.def
puts "eco: [llength $changed] nets to route again, [llength $branches] leaves to branch"
