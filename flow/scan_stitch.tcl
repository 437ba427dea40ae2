source $env(FLOW_DIR)/setup.tcl
load_stage 5_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $env(SCAN_CHAINS)

# a clock net by the cell or port that drives it, looking through the clock gates, whose registers
# shift with the rest of their domain
proc clock_source {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [clock_source [[$inst findITerm CLK] getNet]]
        }
        return [$inst getName]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# the gate of a clock net, or its domain where no gate drives it
proc clock_group {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return [clock_source $net]
}

# scan flops by domain, and within it by clock gate, each group ordered along rows of bands that
# turn at the edges. A gate's branch of the tree may arrive some picoseconds apart from the free
# one, so a chain that passed between them at every flop would need hold cells at half of its links.
set band [expr {round(5.4 * $dbu)}]
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend groups [list [clock_source $net] [clock_group $net]] [list $row $key $inst]
}
set order {}
set counts {}
foreach group [lsort [dict keys $groups]] {
    set flops [lsort -integer -index 1 [dict get $groups $group]]
    set flops [lsort -integer -index 0 $flops]
    dict incr counts [lindex $group 0] [llength $flops]
    foreach flop $flops {
        lappend order [lindex $flop 2]
    }
}
dict for {clock count} $counts {
    puts "scan: domain $clock has $count flops"
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# a lockup latch, open while the launching clock is low, where a chain passes from one
# clock tree to another, so that skew between the trees in shift cannot cost a bit; it stands
# at the capturing flop, because its output has only half a cycle
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches 0
proc lockup_latch {previous next} {
    global block latch_master latches
    set name scan_lockup_$latches
    incr latches
    set latch [odb::dbInst_create $block $latch_master $name]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect [[$previous findITerm QN] getNet]
    [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    lassign [$next getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $output
}

set total [llength $order]
set length [expr {($total + $chain_count - 1) / $chain_count}]
set listing [open $env(BUILD_DIR)/scan_chains.txt w]
puts $listing "chain\tposition\tinstance\tclock"
set longest 0
# The SRAM input observation registers have no clock in func, where a chain that ended at one
# would leave its scan_out port without timing in the functional views; such a chain is walked
# the other way round, which keeps its flops and the number of its lockup latches.
proc observed {flop} {
    string match *.u_observation.u_gate_observe.u_cell [clock_group [[$flop findITerm CLK] getNet]]
}
set reversed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {[observed [lindex $flops end]] && ![observed [lindex $flops 0]]} {
        set flops [lreverse $flops]
        incr reversed
    }
    set previous ""
    set position 0
    foreach flop $flops {
        if {$previous eq ""} {
            set input [port_net $block "scan_in\[$chain\]"]
        } elseif {[clock_source [[$previous findITerm CLK] getNet]] ne [clock_source [[$flop findITerm CLK] getNet]]} {
            set input [lockup_latch $previous $flop]
        } else {
            set input [[$previous findITerm QN] getNet]
        }
        [$flop findITerm SI] connect $input
        puts $listing "$chain\t$position\t[$flop getName]\t[clock_source [[$flop findITerm CLK] getNet]]"
        set previous $flop
        incr position
    }
    set longest [expr {max($longest, $position)}]

    # the scan output leaves its tie cell for the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect [[$previous findITerm QN] getNet]
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
}
close $listing

puts "scan: $total flops in $chain_count chains of at most $longest, $latches lockup latches,\
    $reversed walked the other way round to end at a functional register"

global_connect
save_stage 6_scan_stitch
