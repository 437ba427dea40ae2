# The observation trees tap each SRAM input at the net that the collar drives. Repair may later
# put buffers or pairs of inverters between that net and the SRAM pin, and a fault on the nets
# behind them would then go unseen, so each tap is moved onto the net at the pin itself. A tap
# moved past an odd number of inverters gives its observation register the inverse of its tree,
# which a scan test reads as well, and is counted.
proc repeater_kind {master} {
    set name [$master getName]
    if {[regexp {^(BUF|HB)} $name]} { return buffer }
    if {[regexp {^INV} $name]} { return inverter }
    return ""
}

# a load is a tap when every path forward from it, through combinational cells, ends at an
# observation register; the other loads of the collar's nets, such as a macro gate's enable, stay
proc feeds_observation_only {inst} {
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    set reached 0
    for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
        set next {}
        foreach cell $queue {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} { return 0 }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set other [$load getInst]
                    set name [$other getName]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    set master [$other getMaster]
                    if {[string match *.u_observation.observed* $name]} {
                        set reached 1
                    } elseif {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
                        return 0
                    } else {
                        lappend next $other
                    }
                }
            }
        }
        set queue $next
    }
    expr {$reached && ![llength $queue]}
}

proc move_observation_taps {} {
    set block [ord::get_db_block]
    set moved 0
    set inverted 0
    set pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL"} continue
            incr pins

            # the repeaters between the collar's net and the pin, nearest first
            set net $pin_net
            set inversions 0
            set chain {}
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set repeater [$driver getInst]
                set kind [repeater_kind [$repeater getMaster]]
                if {$kind eq ""} break
                if {$kind eq "inverter"} { incr inversions }
                set input {}
                foreach candidate [$repeater getITerms] {
                    if {[$candidate isInputSignal]} { lappend input $candidate }
                }
                if {[llength $input] != 1 || [[lindex $input 0] getNet] eq "NULL"} break
                set net [[lindex $input 0] getNet]
                lappend chain [list $net $inversions $repeater]
            }

            # the taps on those nets, or repeaters towards them
            set on_chain [lmap link $chain {[lindex $link 2] getName}]
            foreach link $chain {
                lassign $link net parity
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set cell [$load getInst]
                    if {[$cell getName] in $on_chain || [[$cell getMaster] isBlock]} continue
                    if {![feeds_observation_only $cell]} continue
                    if {$parity % 2} {
                        incr inverted
                    }
                    $load disconnect
                    $load connect $pin_net
                    incr moved
                }
            }
        }
    }
    puts "observation: $moved taps moved onto the SRAM pin nets of $pins pins, $inverted of them past an odd number of inverters"
    return $moved
}
