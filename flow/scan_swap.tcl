source $env(FLOW_DIR)/setup.tcl
load_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net from its port
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# the divider registers are clock cells, whose outputs must carry no scan load
set excluded $env(SCAN_EXCLUDE)

# each functional flop becomes the scan flop of its size and threshold; SDFH has only QN,
# like DFFHQN, so the functional polarity stays and the chains invert at every stage.
# Flops with an asynchronous clear or preset (the reset synchronizers) have no scan twin and stay.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    set name [$inst getName]
    set clock_cell 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} { set clock_cell 1 }
    }
    if {$clock_cell} {
        lappend kept "$name ($master)"
        continue
    }
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge size vt]} {
        lappend kept "$name ($master)"
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

puts "scan: $swapped flops swapped for scan flops, [llength $kept] kept"
foreach flop $kept {
    puts "scan: kept $flop"
}

global_connect
save_stage 4_scan_swap
