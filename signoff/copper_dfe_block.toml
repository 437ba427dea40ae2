# The block's sign-off settings that both speed grades share: SRAMs, scan,
# crossings, coverage and the extra bench. Each configuration includes this file with the
# specification's limits, and adds its design description, files, modes at its core period and
# the release's goals at that grade.

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and reaches only the two-register synchronizers of the three domains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, so that shift keeps its hold margin"

[[coverage.exclude]]
module = "fft_butterfly"
text = ["if (floor_re) begin", "if (floor_im) begin"]
reason = "the floor case needs a last-stage input of -32768 against 32767, but every FFT value stays within the z bound of about 29,400, because each stage halves the sum and rotates the halved difference"

[[coverage.exclude]]
module = "search"
text = ["if (!twiddle_ready) begin"]
reason = "the transform starts at least 1,088 clk_bb cycles after the search's reset, since the flush takes 64 and the capture 1,024, and the twiddle table is loaded 257 cycles after that reset, so the wait never holds"

[[coverage.exclude]]
module = "search"
text = ["default: begin"]
reason = "the state register holds one of the five named codes from reset on, so no input leads to the three unused codes"

# The main bench is locked for this release. This bench adds three runs that it lacks: coefficient
# writes that interleave the two carriers' low and high halves, read back word by word and used
# by the lanes, func traffic with scan_clk running while test_mode is 0, and coefficient words
# kept through test mode while a coefficient write is made there.
[[extra_bench]]
top = "copper_dfe_extra_tb"
files = ["tb/axi_lite_master.sv", "tb/framer_lane_checker.sv", "tb/forwarded_clock_checker.sv",
         "tb/copper_dfe_extra_tb.sv"]
plusargs = ["+test=coef_interleave", "+test=scan_clk_func", "+test=test_mode_coefficients"]

# release 2.2: a full memory BIST run on all nine SRAMs lasts exactly 5,122 clk_bb cycles from the
# starting write's edge to done (Copper-DFE ports and registers, section Memory BIST), as the main
# bench measures it; a goal of the project, not a limit of the specification
[[goal]]
figure = "bench_mbist_cycles"
min = 5122
max = 5122
