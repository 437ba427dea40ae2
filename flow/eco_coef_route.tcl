# held-mask routing of the ECO: a session of its own, read from the DEF, in which every net but the
# changed ones is held as special wiring, so that the router can move none of it
source $env(FLOW_DIR)/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $env(ECO_DIR)/eco_connected.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $env(ECO_TOP_LAYER)]
set top_level [$top_layer getRoutingLevel]

set reroute {}
set leaves {}
set listing [open $env(ECO_DIR)/eco_nets.txt]
while {[gets $listing line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "route"} {
        dict set reroute [lindex $fields 1] 1
    } else {
        dict set leaves [lindex $fields 1] [lrange $fields 2 3]
    }
}
close $listing

# the wire of a net as special wiring of the same net; the box of a via gives its origin through
# the via's own box
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    set count 0
    while {[$itr next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set origin_box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin_box xMin]}] \
                [expr {[$box yMin] - [$origin_box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# the highest routing level that a net's wire reaches
proc wire_top {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    set top 0
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        set top [expr {max($top, $level)}]
    }
    return $top
}

# changed nets lose their wires; they must lie under the top layer, or the masks above would change
dict for {name flag} $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    set top [wire_top $net]
    if {$top > $top_level} {
        error "eco: $name has wires above $env(ECO_TOP_LAYER), so routing it again would change those masks"
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# a leaf keeps its wires as special wiring of its own, and is routed from one of its pins to the
# spare's input alone; its other pins leave it for this session only. The pins are tried nearest
# the spare first, and ECO_JOIN_RANK (leaf rank ...) names a later one, where an earlier try left a
# violation against a held net that the router cannot move.
set ranks [expr {[info exists env(ECO_JOIN_RANK)] ? $env(ECO_JOIN_RANK) : ""}]
set left_out {}
dict for {name pins} $leaves {
    set net [$block findNet $name]
    lassign $pins join spare_pin
    set spare_box [[$block findInst [lindex [split $spare_pin /] 0]] getBBox]
    set candidates {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin eq $spare_pin || ![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend candidates [list [expr {hypot([$box xCenter] - [$spare_box xCenter], [$box yCenter] - [$spare_box yCenter])}] $pin]
    }
    set candidates [lsort -real -index 0 $candidates]
    set rank [expr {[dict exists $ranks $name] ? [dict get $ranks $name] : 0}]
    if {$rank >= [llength $candidates]} { error "eco: leaf $name has no pin left to join" }
    set join [lindex $candidates $rank 1]
    hold_wire $net
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin ni [list $join $spare_pin]} {
            dict set left_out $pin $name
            $iterm disconnect
        }
    }
    foreach bterm [$net getBTerms] { error "eco: leaf $name reaches a port" }
    dict set leaves $name [list $join $spare_pin $rank]
    puts "eco: leaf $name joined at $join (pin $rank by distance), branch to $spare_pin"
}

# every other net is held
set held 0
set shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $reroute $name] || [dict exists $leaves $name]} continue
    incr shapes [hold_wire $net]
    $net setSpecial
    incr held
}
puts "eco: $held nets held with $shapes shapes, [dict size $reroute] routed again, [dict size $leaves] branched"

set_routing_layers -signal $env(ECO_SIGNAL_LAYERS)
lassign [split $env(ECO_SIGNAL_LAYERS) -] bottom_layer top_name
global_route -verbose
set_thread_count $env(ROUTE_THREADS)
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_name \
    -output_drc $env(ECO_DIR)/eco_route.drc.rpt -verbose 1
set_thread_count $env(THREADS)

# the router's markers: a leaf's held wires on the pins that left it for this session, and their
# pieces on M1, are of this session alone; any other marker is a fault of the routing, and one
# that a branch leaves against a held net is tried again from the leaf's next pin
set stream [open $env(ECO_DIR)/eco_route.drc.rpt]
set report [read $stream]
close $stream
set session_only 0
set faults {}
set retry {}
foreach {- kind sources layer} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $report] {
    set nets {}
    set pins {}
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> net]} { lappend nets $net }
        if {[regexp {^iterm:(.*)$} $source -> pin]} { lappend pins $pin }
    }
    set leaf [expr {[llength $nets] == 1 && [dict exists $leaves [lindex $nets 0]] ? [lindex $nets 0] : ""}]
    set own 1
    foreach pin $pins {
        if {![dict exists $left_out $pin] || [dict get $left_out $pin] ne $leaf} { set own 0 }
    }
    if {$leaf ne "" && $own && ($kind eq "Short" && [llength $pins] || $kind eq "Min Area" && $layer eq "M1")} {
        incr session_only
        continue
    }
    lappend faults "$kind on $layer: $sources"
    foreach net $nets {
        if {[dict exists $leaves $net]} { dict set retry $net [expr {[lindex [dict get $leaves $net] 2] + 1}] }
    }
}
puts "eco: router markers: $session_only of this session alone, [llength $faults] faults"
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] { puts "eco: fault $fault" }
    set stream [open $env(ECO_DIR)/eco_retry.txt w]
    dict for {name rank} $ranks {
        if {![dict exists $retry $name]} { dict set retry $name $rank }
    }
    puts $stream $retry
    close $stream
    error "eco: the routing left [llength $faults] faults"
}

# the routed nets alone go to the splice
set routed [concat [dict keys $reroute] [dict keys $leaves]]
set stream [open $env(ECO_DIR)/eco_routed_nets.txt w]
foreach name $routed {
    set net [$block findNet $name]
    set top [wire_top $net]
    puts $stream "$name\t[expr {[$net getWire] ne "NULL"}]\t$top"
    if {[$net getWire] eq "NULL"} { error "eco: $name was not routed" }
    if {$top > $top_level} { error "eco: $name was routed above $env(ECO_TOP_LAYER)" }
}
close $stream
write_def $env(ECO_DIR)/eco_routed.def
puts "eco: [llength $routed] nets routed under $env(ECO_TOP_LAYER)"
