# Sign-off settings of kvg that every layout of the block shares: macro models,
# scan, port budgets of the shift mode, crossings and structure

# Our own macro models: the kit's fakeram model ORs writes and its
# fakeregfile model has other ports than the LEF.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Scan ports: in function they show the last flop of each chain, so they
# take the index stream's budget; in shift every port is timed at 10 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["apb.enable", "control.busy", "count_sync.acknowledge", "count_sync.request", "event_sync.acknowledge", "event_sync.request"]
reason = "the enable, busy and both four-phase handshakes cross through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["presetn", "rst_n"]
reason = "outside resets, asserted asynchronously and released through reset synchronizers"

# Structure
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]", "m_axi_araddr[9]", "m_axi_araddr[10]", "m_axi_araddr[11]"]
reason = "every read fetches a whole 4 KB tile, so address bits 11 to 0 are always 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are 32-bit words, so the byte address bits are ignored, and no register has a writable bit above 27"
