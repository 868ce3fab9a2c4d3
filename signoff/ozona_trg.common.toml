# Deskew SRAMs, scan, crossings and structure of the block, shared by release 1.0, its ECO,
# the 1.25 GHz grade and the 256x128 derivative. Each configuration names its own decode
# table SRAM.

# Deskew SRAMs: the kit's views, the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains, which the RTL only declares; scan_en at 0 is the functional path"

# Crossings: the register bridge between hclk and clk_qtr
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_hclk.request"]
to = ["u_bridge_qtr.u_request_sync.stage1"]
reason = "request of the four-phase handshake, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_qtr.acknowledge", "u_bridge_qtr.ready"]
to = ["u_bridge_hclk.u_acknowledge_sync.stage1", "u_bridge_hclk.u_ready_sync.stage1"]
reason = "acknowledge of the handshake, and the clk_qtr side's ready level"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_hclk.held_write", "u_bridge_hclk.held_address", "u_bridge_hclk.held_data"]
to = ["u_bridge_qtr.access_write", "u_bridge_qtr.access_address", "u_bridge_qtr.access_data"]
reason = "the held access is stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_qtr.response_error", "u_bridge_qtr.response_data"]
to = ["u_bridge_hclk.error", "u_bridge_hclk.read_data"]
reason = "the response is loaded before the acknowledge rises and held until the request falls"

# Crossings: resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through one synchronizer per domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in shift mode the resets are held inactive and every register runs on clk_samp"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes single accesses, so NONSEQ and SEQ are handled alike, as are IDLE and BUSY: only htrans[1] decides"
