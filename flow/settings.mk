# every stage
TOP = copper_dfe
THREADS = 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_32x46
FUNC_SDC = constraints/copper_dfe_func.sdc
# the layout is built at the faster speed grade's core period, in ps, which the constraints read
# from CORE_PERIOD; the 1228.8 MHz grade is the same layout timed at 813.8 ps
CORE_PERIOD = 739.82
SHIFT_SDC = constraints/copper_dfe_shift.sdc

# floorplan: release 2.2's outline, 213.84 x 106.92 um (392 rows), in um; releases 2.0 and 2.1 had
# 211.14 x 105.57 um (387 rows)
CLOCK_CELLS = u_clock_reset.*.u_cell u_clock_reset.*.u_first u_clock_reset.*.u_second
DIE_HEIGHT = 106.92
MACRO_HALO = 2.0
MACRO_CHANNEL = 14.0
TAP_DISTANCE = 20
# pins: offsets of the control pins and the ADC samples above the clk_core pin, the AXI span's
# length, and the framer span's middle (a share of the die height) and length
WEST_PIN_OFFSETS = 14.88 26.30
NORTH_PIN_SPAN = 13.0
EAST_PIN_SPAN = 0.75 20.0

# utilization bound of the floorplan and targets checks, in percent of the core, derived in the
# specification for this outline
UTILIZATION_LIMIT = 72
export UTILIZATION_LIMIT

# global placement
PLACE_DENSITY = 0.72
PLACE_SEED = 1

# placement regions at the west edge, in um
CLOCK_REGION_CELLS = u_clock_reset.u_*_mux.u_cell u_clock_reset.u_div*.u_cell
CLOCK_REGION_WIDTH = 4.32
CLOCK_REGION_HEIGHT = 4.32
ADC_CAPTURE_CELLS = u_adc_capture.*
ADC_COLUMN_WIDTH = 3.24
ADC_COLUMN_MARGIN = 2.7
export CLOCK_REGION_CELLS CLOCK_REGION_WIDTH CLOCK_REGION_HEIGHT ADC_CAPTURE_CELLS ADC_COLUMN_WIDTH ADC_COLUMN_MARGIN

# spare cells, placed after scan stitching: master, count and tie group of each cluster's cells, the
# lattice pitch and the reach that the stage aims at, in um, under the specification's bound of 20
SPARE_MIX = INVx2_ASAP7_75t_R 2 0 BUFx2_ASAP7_75t_R 2 0 NAND2x1_ASAP7_75t_R 1 0 NOR2x1_ASAP7_75t_R 1 0 \
	AND2x2_ASAP7_75t_R 1 0 OR2x2_ASAP7_75t_R 1 0 AOI21x1_ASAP7_75t_R 1 0 OAI21x1_ASAP7_75t_R 1 1 \
	XOR2x1_ASAP7_75t_R 1 1 XNOR2x1_ASAP7_75t_R 1 1 AO22x1_ASAP7_75t_R 1 1 SDFHx1_ASAP7_75t_R 1 1
SPARE_TIE = TIELOx1_ASAP7_75t_R
SPARE_PITCH = 26
SPARE_REACH = 18
SPARE_DISTANCE_LIMIT = 20
# keep-outs: margin around the ADC capture registers, and the box east of the clk_core pin
# (reach east, and north and south)
SPARE_ADC_KEEPOUT = 10
SPARE_CLOCK_KEEPOUT = 12 10
SPARE_CELLS = spare_*
export SPARE_MIX SPARE_TIE SPARE_PITCH SPARE_REACH SPARE_DISTANCE_LIMIT SPARE_ADC_KEEPOUT SPARE_CLOCK_KEEPOUT SPARE_CELLS

# detailed placement: ports that buffer_ports leaves out, buffered by net
PORT_BUFFER_INPUTS = test_mode scan_en scan_clk rst_n
PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
SLEW_MARGIN = 10
export PORT_BUFFER_INPUTS PORT_BUFFER_CELL SLEW_MARGIN

# scan
SCAN_CHAINS = 16
SCAN_EXCLUDE = u_clock_reset.u_div*
# release 2.2's chain lengths, which the spare stage must keep (scripts/chain_lengths.sh); releases
# 1.3 to 2.1 kept release 1.3's
SCAN_REFERENCE_LENGTHS = ref/release_2.2/scan_chain_lengths.txt
