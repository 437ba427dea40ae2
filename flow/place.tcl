source $env(FLOW_DIR)/setup.tcl
load_stage 4_scan_swap
load_timing

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 0.27

# cells of an instance pattern list, found in the database
proc find_cells {patterns} {
    set found {}
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# a region that holds its cells and leaves room for others; the box is in microns and snapped to rows
proc hold_in_region {name cells box} {
    lassign $box x0 y0 x1 y1
    set bottom [expr {[$::core yMin] / double($::dbu)}]
    set y0 [expr {$bottom + floor(($y0 - $bottom) / $::row_height) * $::row_height}]
    set y1 [expr {$bottom + ceil(($y1 - $bottom) / $::row_height) * $::row_height}]
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "place: region %s holds %d cells in (%.2f %.2f) - (%.2f %.2f)" $name [llength $cells] $x0 $y0 $x1 $y1]
}

# extent of some ports' pins on the west edge, {low high} in microns
proc pin_span {ports} {
    set low 1e30
    set high -1e30
    foreach port $ports {
        foreach pin [[$::block findBTerm [get_name $port]] getBPins] {
            set box [$pin getBBox]
            set low [expr {min($low, [$box yMin] / double($::dbu))}]
            set high [expr {max($high, [$box yMax] / double($::dbu))}]
        }
    }
    list $low $high
}

set west [expr {[$core xMin] / double($dbu)}]

# clock muxes and divider registers just inside the west edge, centred on the clk_core pin, so
# that the core root starts beside its pin
set clock_cells [find_cells $env(CLOCK_REGION_CELLS)]
lassign [pin_span [get_ports clk_core]] low high
set middle [expr {($low + $high) / 2}]
set half [expr {$env(CLOCK_REGION_HEIGHT) / 2}]
hold_in_region clock_root $clock_cells [list $west [expr {$middle - $half}] \
    [expr {$west + $env(CLOCK_REGION_WIDTH)}] [expr {$middle + $half}]]

# ADC capture registers in a column at the west edge beside their pins, because the input budget
# leaves little for wire
set capture_cells [find_cells $env(ADC_CAPTURE_CELLS)]
lassign [pin_span [get_ports {adc_sample0* adc_sample1*}]] low high
set margin $env(ADC_COLUMN_MARGIN)
hold_in_region adc_capture $capture_cells [list $west [expr {$low - $margin}] \
    [expr {$west + $env(ADC_COLUMN_WIDTH)}] [expr {$high + $margin}]]

global_placement -timing_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

save_stage 5_global_place
