# PORT BUDGETS
# Every slice port is registered at both ends of the spine, and each side
# starts from half the core period. An input arrives no earlier than a spine
# flop's clock-to-output at FF. Ring ports keep the top's ring budget.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The bench runs the slice inside the top, whose descriptor queue needs its
# model too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["ring_reset_n"]
reason = "the slice stop's ring reset, taken into clk by the stop's own two-flop synchronizer to clear the core half of its crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "request and acknowledge of the four-phase handshake between the ring and core domains"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_data"]
reason = "the held ring packet, read by the core domain only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold"]
reason = "core read data, held until the acknowledge has passed its synchronizer into the ring domain"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains"

# Header bits 47:36 are reserved and always 0, so nothing in the slice reads
# them; the port keeps the interface's width.
[[allow]]
what = "unread_input"
names = ["disp_hdr[36]", "disp_hdr[37]", "disp_hdr[38]", "disp_hdr[39]", "disp_hdr[40]", "disp_hdr[41]", "disp_hdr[42]", "disp_hdr[43]", "disp_hdr[44]", "disp_hdr[45]", "disp_hdr[46]", "disp_hdr[47]"]
reason = "reserved bits of the dispatch header, which the interface fixes at 0"

# SLICE BENCH
# The slice alone at its own ports, with its clk free-running, where the top's
# gating would hide a wrong core_clk_req.
[[extra_bench]]
top = "tsf_slice_tb"
files = ["rtl/tsf_pkg.sv", "rtl/tsf_sync.sv", "rtl/tsf_clock_gate.sv", "rtl/tsf_sram_64x256.sv", "rtl/tsf_rf_128x64.sv", "rtl/tsf_ring_node.sv", "rtl/tsf_bit_window.sv", "rtl/tsf_prefetch.sv", "rtl/tsf_ts_decoder.sv", "rtl/tsf_value_decoder.sv", "rtl/tsf_filter.sv", "rtl/tsf_lane.sv", "rtl/tsf_compactor.sv", "rtl/tsf_row_fifo.sv", "rtl/tsf_slice.sv", "tb/tsf_slice_tb.sv"]
plusargs = ["+test=mix", "+test=stream", "+test=latency", "+test=full", "+test=ring"]
