# MEMORIES AND THE SLICE
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# TEST PORT BUDGETS
# In function the scan ports carry nothing, and get half the core period on
# each side like the slice ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter through a two-flop synchronizer in their own domain"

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

[[crossing]]
scheme = "qualified"
from = ["u_query_table.g_stage[*].value"]
to = ["u_query_table.staged"]
reason = "staged query words, which the ring holds still while the commit that captures them passes the ring node's request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_slice[*].u_slice.core_clk_req"]
reason = "each slice's clock request, a ring-domain register in the slice, taken into the core domain by the clock control"

[[crossing]]
scheme = "reset"
from = ["u_spine.top_ring_reset_n"]
reason = "the top stop's ring reset, taken into clk by the stop's own two-flop synchronizer to clear the core half of its crossing"

[[crossing]]
scheme = "reset"
from = ["u_clock_control.u_ring_reset_sync.q"]
reason = "the synchronized ring reset, taken into the core domain only to hold the slice clock gates open"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "g_slice[*].u_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains through the top's segment and lockup latches into each slice; in function a slice's scan input feeds only scan muxes that scan_en holds, so it is held at 0 in both netlists"

# Each chain passes a lockup latch where it leaves the top's clock for a
# slice's gated clock, so that the next flop takes the bit a half cycle later.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between the top's segment and each slice, inserted by the layout flow"

# The interface fixes tlast at 1 on every beat and the top three user bits of
# each slot at 0.
[[allow]]
what = "constant_output"
names = ["m_axis_tlast", "m_axis_tuser[5]", "m_axis_tuser[6]", "m_axis_tuser[7]", "m_axis_tuser[13]", "m_axis_tuser[14]", "m_axis_tuser[15]", "m_axis_tuser[21]", "m_axis_tuser[22]", "m_axis_tuser[23]", "m_axis_tuser[29]", "m_axis_tuser[30]", "m_axis_tuser[31]"]
reason = "the interface fixes m_axis_tlast at 1 and bits 7:5 of every slot's user field at 0"
