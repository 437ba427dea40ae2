# every stage
TOP = copper_dfe
THREADS = 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_32x46
FUNC_SDC = constraints/copper_dfe_func.sdc
SHIFT_SDC = constraints/copper_dfe_shift.sdc

# floorplan
CLOCK_CELLS = u_clock_reset.*.u_cell u_clock_reset.*.u_first u_clock_reset.*.u_second
CORE_UTILIZATION = 53
MACRO_HALO = 2.0
MACRO_CHANNEL = 14.0
TAP_DISTANCE = 20
WEST_PIN_SPAN = 40

# global placement
PLACE_DENSITY = 0.62
PLACE_SEED = 1

# scan
SCAN_CHAINS = 16
SCAN_EXCLUDE = u_clock_reset.u_div*
