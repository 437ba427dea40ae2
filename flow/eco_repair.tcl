# the second round on the routed database repairs only the ends that the first round's routing
# left under a small margin, with the parasitics of that routing; the full margin would pad again
# every end that the first round left between it and zero
set ::eco_input 11_eco
set ::eco_stage 11_1_eco
set ::eco_trim 0
set ::eco_hold_margin $env(ECO_REPAIR_HOLD_MARGIN)
source $env(FLOW_DIR)/eco.tcl
