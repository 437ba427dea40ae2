set stage [expr {[info exists env(NETLIST_STAGE)] ? $env(NETLIST_STAGE) : "6_1_spares"}]
read_db $env(BUILD_DIR)/$stage.odb

# well taps, fill and end caps carry no logic and have no timing view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        if {[$master getName] ni $physical} { lappend physical [$master getName] }
    }
}
puts "netlist: physical cells left out: $physical"

write_verilog -remove_cells $physical $env(BUILD_DIR)/$stage.v
