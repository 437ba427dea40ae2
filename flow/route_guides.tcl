source $env(FLOW_DIR)/setup.tcl
load_stage 9_global_route

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stem $env(BUILD_DIR)/9_global_route

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "guides: 9_global_route has no gcell grid"
    exit 1
}
write_guides $stem.guide

set die [$block getDieArea]
set core [$block getCoreArea]
set out [open $stem.grid.txt w]
puts $out "# gcells, layers, SRAMs and blockages of 9_global_route, written by flow/route_guides.tcl"
puts $out "units [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# the last gcell of a row or column reaches the die edge
foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] end [list [$die xMax] [$die yMax]] {
    set size [expr {[lindex $lines 1] - [lindex $lines 0]}]
    foreach low [lrange $lines 0 end-1] high [lrange $lines 1 end] {
        if {$high - $low != $size} {
            puts "guides: gcell $axis lines not evenly spaced at $low"
            exit 1
        }
    }
    puts $out "gcells $axis [lindex $lines 0] $size [llength $lines] $end"
}

# routing layers: direction, width and spacing, tracks across the direction and the adjustment
set bottom [$tech findRoutingLayer [$block getMinRoutingLayer]]
set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
puts $out "routing_layers [$bottom getName] [$top getName]"
set others {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && ([$layer getRoutingLevel] < [$bottom getRoutingLevel] || \
        [$layer getRoutingLevel] > [$top getRoutingLevel])} {
        lappend others [$layer getName]
    }
}
puts $out "other_layers $others"
set layers {}
for {set level [$bottom getRoutingLevel]} {$level <= [$top getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set name [$layer getName]
    set direction [string tolower [$layer getDirection]]
    lappend layers $name
    puts $out "layer $name $direction [$layer getPitch] [$layer getWidth] [$layer getSpacing] [$layer getLayerAdjustment]"
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
        puts "guides: no tracks on $name"
        exit 1
    }
    if {$direction eq "horizontal"} {
        set count [$tracks getNumGridPatternsY]
        set pattern getGridPatternY
    } else {
        set count [$tracks getNumGridPatternsX]
        set pattern getGridPatternX
    }
    for {set index 0} {$index < $count} {incr index} {
        puts $out "tracks $name [$tracks $pattern $index]"
    }
}

# SRAMs, with their signal pins counted by the nearest edge
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeram* [$master getName]]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right upper
    puts $out "sram [$inst getName] [$master getName] $left $bottom $right $upper"
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set gaps [list west [expr {[$pin xMin] - $left}] east [expr {$right - [$pin xMax]}] \
            south [expr {[$pin yMin] - $bottom}] north [expr {$upper - [$pin yMax]}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        dict incr sides $side
    }
    dict for {side count} $sides {
        puts $out "sram_pins [$inst getName] $side $count"
    }

    # obstructions of the master, moved into place
    set transform [$inst getTransform]
    foreach shape [$master getObstructions] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} continue
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        puts $out "blockage $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]"
    }
}

foreach shape [$block getObstructions] {
    set box [$shape getBBox]
    if {[$box getTechLayer] eq "NULL"} continue
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} continue
    puts $out "blockage $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction"
}

# power straps and rails; the grid's short fill pieces are left out
set fill 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $layers} continue
            if {[$wire getWireShapeType] eq "DRCFILL"} {
                incr fill
                continue
            }
            puts $out "blockage $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$net getName]"
        }
    }
}
puts $out "# $fill power fill pieces on the routing layers left out"
close $out
puts "guides: $stem.guide and $stem.grid.txt written, [llength $layers] routing layers, $fill fill pieces left out"
