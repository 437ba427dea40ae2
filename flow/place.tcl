source $env(FLOW_DIR)/setup.tcl
load_stage 4_scan_swap
load_timing

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

global_placement -timing_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

save_stage 5_global_place
