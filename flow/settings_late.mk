# every late stage
TIMING_CORNERS = ss ff
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M5-M7
# the tree builder and repair size the clock gates too, and the trees keep no RVT cell
DONT_USE = DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG*_ASAP7_75t_R
SLVT_LIMIT = 32
SETUP_MARGIN = 0
HOLD_MARGIN = 8
# setup slack, in ps, that the ECO stages' hold repair leaves on any path it pads, and the hold
# margin of the second round on the routed database
ECO_SETUP_GUARD = 4
ECO_REPAIR_HOLD_MARGIN = 2
LAYOUT_SHIFT_SDC = constraints/copper_dfe_shift_layout.sdc

# clock tree
CLOCK_WIRE_LAYER = M5
CLOCK_CELL_VT = L
CTS_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
CTS_MAX_SKEW = 40
CTS_MAX_SLEW = 60
CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
CTS_DELAY_LIMIT = 8
# hanging gates and SRAM drivers on the tree: the nearest nets and those above them are tried,
# with the arrivals read at a sample of each gate's registers
CTS_TAP_NEAREST = 4
CTS_SAMPLE_PINS = 128
CTS_GROWTH_WEIGHT = 3
GATE_OFFSET_LIMIT = 12
# planned lead of an SRAM clock on its domain's register mean at the slow corner, in ps, derived for
# func alone in the specification (Release 2.1, SRAM clock leads for func): the search SRAMs on
# clk_bb are bound by the skew limit, the history SRAMs on clk_core need only keep their address
# hold without cells, and the coefficient SRAMs end AXI input paths and keep within the port skew
# bar at both corners, less the tree's overshoot of up to 16 ps
SRAM_LEAD = 45
SRAM_CORE_LEAD = 25
SRAM_PORT_LEAD = 10
# planned lead of the ADC capture registers' clock on the core register mean at the slow corner, in
# ps, and the leaf buffer's sizes; the specification's ADC capture window derives it, and the port
# skew bar of 30 ps bounds it
ADC_LEAD = 20
ADC_CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
SRAM_GATE_CELLS = ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
FORWARD_CANDIDATES = 12
FORWARD_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
	BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL

# routing
ROUTE_THREADS = 8

# finish
FILL_CELLS = $(foreach vt,R L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
	DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
IMAGE_RESOLUTION = 0.3

# hand-off views
VIEW_CORNERS = ss ff
