# the RTL as generic gates for the RTL equivalence proof, every register kept under its
# RTL name; inputs come from tools/rtl_equivalence.sh

set_thread_count $env(GATES_THREADS)

foreach lib $env(GATES_LIBS) {
    read_liberty $lib
}

# registers that are constant or equal to others stay, so that both releases pair one to one
set_register_policy keep
set_keep_registers

read_rtl -top $env(GATES_TOP) {*}$env(GATES_FILES)
link_design $env(GATES_TOP)

# the design is written where it is first split into bits, before any mapping to cells
synthesize -dump blast=$env(GATES_OUT) -stop_after blast
